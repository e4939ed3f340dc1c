run,date,commit_or_state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,2026-12-25,first RTL,synth,,,,,,457553,FRAC_W 6 to 10 give 35786 to 45822 cells; FRAC_W set to 6
002,2026-12-25,4869e4d,place,0.000,0.000,,,,465801,CI flow from a clean checkout; no timing repair; voltage slack 6.15 ns or more; synth area
010,2026-12-25,7270b0d rtl a94fc752,place,-0.003,-0.003,-0.349,,,611525,repair_design and repair_timing at placement; from -1.898 ns; hold on ideal clocks
011,2026-12-25,7270b0d rtl a94fc752,place,0.000,0.000,-0.349,,,612075,voltage reserve as setup uncertainty on the voltage flops; lane C 2.83 to 4.30 ns
012,2026-12-25,7270b0d rtl a94fc752,cts,-0.057,-0.249,-0.018,,,641383,trunk with four taps; gated and ungated branches 1.6 ns apart; database not written
013,2026-12-25,7270b0d rtl a94fc752,cts,-0.055,-0.264,-0.030,,,642660,tap balance and gated/ungated pads; SRAM clock 0.36 to 0.58 ns ahead; no voltage reserve in repair
014,2026-12-25,7270b0d rtl a94fc752,grt,-1.117,-114.964,-0.145,0,,642660,global route clean; repair closed to the voltage reserve; incremental route stopped with GRT-0228
015,2026-12-25,7270b0d rtl df285c69,place,0.000,0.000,-0.385,,,559033,restructured RTL; setup met at legalization; voltage slack 6.15 ns or more
016,2026-12-25,7270b0d rtl df285c69,cts,0.000,0.000,-0.014,,,590047,trunk and taps balanced to 2.79 ns; 373 hold buffers; 38 free ungated lane-B slots
017,2026-12-25,7270b0d rtl df285c69,grt,-0.008,-0.008,0.040,0,,591523,one antenna diode found no place (DPL-0036); removed and rerouted; 94 antenna nets left
018,2026-12-25,7270b0d rtl df285c69,route,,,,0,0,591523,router converged to 0 markers in 7 min; repair_antennas after routing crashed (signal 11)
019,2026-12-25,7270b0d rtl df285c69,route,,,,0,0,591523,diode name clash crashed repair_antennas; two diodes find no place in full channels; repair after routing dropped
020,2026-12-25,7270b0d rtl df285c69,final,0.704,0.000,0.012,0,0,591523,make final: routed and extracted at both corners; GDS with 12 SRAMs and vias; 26 antenna nets open
021,2026-12-25,a986ed8 + flow changes,grt,0.000,0.000,0.049,0,,595825,ties beside their channel flops; each channel scanned once from its mouth; own SRAM clock buffers; 10 diodes found no place in the fences; 21 antenna nets left
022,2026-12-25,a986ed8 + flow changes,route,0.000,0.000,0.045,0,0,595902,fences lifted for the antenna repair; repair counts 0 but check_antennas 27; 35 antenna nets after routing
023,2026-12-25,a986ed8 + flow changes,final,0.000,0.000,0.022,0,0,596027,check_antennas and a fresh repair at global route leave 0; detailed routing brings back 16 (jumpers not kept); lane-B SRAM clocks 0.14 to 0.20 ns ahead
024,2026-12-25,a986ed8 + flow changes,final,0.600,0.000,0.030,0,0,597293,diode-only repair at global route; own diodes on fresh routes do not converge (20 left); 23 antenna nets after routing; SRAM clocks 0.36 to 0.49 ns ahead
026,2026-12-25,a986ed8 + flow changes,final,0.600,0.000,0.033,0,0,597424,diodes beside the pins that check_antennas reports after detailed routing; 23 then 1 then 0 antenna nets; SRAM clocks 0.36 to 0.49 ns ahead
030,2026-12-25,ed54dd8,signoff,0.414,0.000,-0.090,0,216036,591523,first whole run; 23 checks pass; Metal1 rails across SRAMs; 26 antenna nets; port skew; SRAM pin slews
031,2026-12-25,d4e28ed,signoff,0.483,0.000,-0.043,0,0,595339,second whole run; DRC LVS antenna clocks pass; one net at 384 fF; one scan input hold path
032,2026-12-25,02310a4,signoff,0.403,0.000,-0.034,0,0,597578,third whole run; only the scan_in[6] hold path at the fast corner open
040,2026-12-25,5cbec4b srme3,final,0.327,0.000,0.075,0,0,581078,outline from the frozen netlist at 52.07% starting; die 840.96 x 3363.84 um; flow per-corner timing
041,2026-12-25,5cbec4b srme3,final,0.327,0.000,0.075,0,0,581078,flow timing with sign-off's extraction and capacitance spread; worst 5 setup and hold per corner equal sign-off's
042,2026-12-25,5cbec4b srme3,final,0.327,0.000,0.075,0,0,581078,split trunk and branch balancing; clk spread 1.129 to 0.417 ns at slow; 595 pads
043,2026-12-25,dfd8eb3 srme3,place,0.000,0.000,-0.115,,,546281,chains 383 to 384 flops; ties 3392 to 1045
050,2026-12-25,eco trial on the routed base,eco,0.325,0.000,0.075,0,0,584590,284 cells added 0 moved of 300; equiv frozen placement routing antenna slack electrical pass
060,2026-12-25,ab14642,signoff,0.327,0.000,0.075,0,0,581107,release run; SIGNOFF PASS srme and srme_eco; ECO setup +0.325 hold +0.075 284 cells added
070,2026-12-26,b406786,bench,,,,,,,make bench C++ at -O0; build 31 min to 3 min; sign-off bench mutants coverage unchanged
080,2026-12-26,c0b48bf,signoff,0.308,0.000,0.074,0,0,581047,release 1.1 from a clean checkout; SIGNOFF PASS srme and srme_eco and release bars; views checked; layout differs from 1.0 at CTS mirroring
081,2026-12-26,bench after 0fe6704,function,,,,,,,host_req held 0 to 2 cycles after ack and read data checked while host_ack high; branches 96.6 to 97.2%; mutants 96.7% control 100%; gatesim pass on release 1.1 netlists
082,2026-12-26,90c4582,signoff,0.266,0.000,0.055,0,0,580740,optimize_mirroring left out; two clean builds at 8 threads give identical DEF and GDS for both revisions; SIGNOFF PASS srme and srme_eco; release digests checked by make release
083,2026-12-26,a13c5d4 to 773cb44,cts,0.367,0.000,0.081,0,0,573766,clock power split by part; delay behind gates and in delay cells; trees of buf_2 and buf_4; SRAM lead held at capture flops; trials t1 to t7 estimated 15.4 mW and 3.7 mW in the clock tree
084,2026-12-26,773cb44,signoff,0.367,0.000,0.081,0,0,573766,release 1.2 from a clean checkout; SIGNOFF PASS srme and srme_eco; power 15.42 mW clock tree 3.70 mW; second build gives the same digests; ECO scan_en 3.5 fF
085,2026-12-26,6772740 to 7a0bb7a,eco,0.419,0.000,0.070,0,0,589446,spare pool of 984 cells and 289 ties in the base by region; metal-only ECO on it with 0 cells added moved resized or removed and front-end GDS layers identical; base trials s1 to s7 and ECO trials e1 to e8
086,2026-12-26,7a0bb7a,signoff,0.424,0.000,0.070,0,0,589446,release 1.3 from a clean checkout; SIGNOFF PASS srme and srme_eco; ECO in metal and vias only (0 cells added moved resized removed; layers below Metal1 identical); power 15.66 mW clock tree 3.80 mW; ECO 0.03 mW over the base; second build gives the same digests
087,2026-12-26,6f98131 to 0000a69,signoff,0.419,0.000,0.071,0,0,592416,release 1.4 from a clean checkout; SIGNOFF PASS srme and srme_eco; a buffer fixed beside every port (inputs at most 8.1 fF clk 9.8 fF at slow); spare ties within 60 um; Liberty checks as transition tables within 6.8 ps with sg13g2_buf_1; ECO 0 cells added moved resized removed; power 15.67 mW clock tree 3.81 mW; ECO 0.035 mW over the base; trials b1 to b4 c1 and ECO trials e1 to e3; four release builds failed before
088,2026-12-27,c3e648a to aa2f3cf,signoff,0.419,0.000,0.071,0,0,592416,release 1.5 from a clean checkout on release 1.4's layouts (digests equal); SIGNOFF PASS srme and srme_eco; Liberty tables over data and clock pin transition and load within 1.1 ps of flat timing at every point and midpoint and 1.9 ps with buf_1 buf_4 buf_16 (at most 1.7 ps optimistic); before: release 1.4 models up to -230.9 ps; worst paths of both revisions; extractor wire ordering check
089,2026-12-27,f361e1d with the locked limits of 31000 cells,size,,,,,,,lock and size checks of both revisions on the release netlists against cells = 31000 (bar 46500); PASS; srme 40068 synthesized 36668 counted; srme_eco 40236 and 36836; no layout run
