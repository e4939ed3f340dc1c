Release 1.4: boundary buffers at every port and local spare ties
=================================================================

Release 1.4 fixes one buffer beside every port of the base layout
(specification, section Boundary buffers), lays each spare tie beside the
spares that it serves (section Spare cells), and makes the ECO revision again
as a metal-only change on the new base. The Liberty models now write setup
and hold as tables over the data pin's transition. No RTL, constraint or limit
changed since release 1.3 (runs/086), and the bench is the locked one. The
base was placed again, so release 1.4 has new front-end masks, and its ECO
metal fits only its own base.

Run
---

The repository at commit 0000a69 was cloned into a new folder beside the
locked limits, with a build folder that began empty and an empty ``HOME``.
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads rebuilt both revisions to
GDS, wrote and checked their views, ran ``signoff run`` on each and the own
checks of both, and ended with status 0 after 77 minutes::

    SIGNOFF PASS srme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on both revisions: voltage flops, voltage slack (base),
spare flops on the lane-B clock leaves (base), clock report (``clk`` spread
0.430 and 0.449 ns at slow, every SRAM 0.55 to 0.95 ns ahead of its capture
flops), clock power, TopMetal2, scan shift through all eight chains (2,799
flops), the four-state check, the new pin capacitance and spare tie checks,
and, for the ECO revision, ``scripts/gds_layers`` with every layer below Metal1
identical. The views' port check passed on both revisions with both drivers.

A second clean clone of the same commit was built beside it with ``make
final`` and ``make eco-copy eco_synth eco`` at 8 threads. Its ``1_synth.v``,
``6_place.odb``, ``7_cts.odb``, ``9_route.odb``, ``10_repair.odb`` and final
netlist are identical to the release build's, and its ``make
release-digests`` listing was committed as ``runs/release_digests.txt``
(commit 5795cfc). The release clone was brought to that commit, and ``make
release`` ran there on the same build folder::

    SIGNOFF PASS srme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS srme_eco: 31 passed; not applicable: rebuilt, levels, faults
    layout_digest: PASS, 4 layouts compared with runs/release_digests.txt

It ended with status 0 after 30 minutes, so the release build and the second
build give the same layouts of both revisions.

Four release builds failed or were stopped before this one, each on a check
that the trials had not run:

- 6f98131 was stopped before its ECO, after an ECO trial on the same base
  found an antenna pin with no free spare diode within 300 um (trial e2).
- 385ae80 failed the clocks check on both revisions: the port skew of
  ``host_clk`` at slow was 0.767 ns (at most 0.6), the ungated branch of the
  register port arriving at 0.81 ns against a mean of 1.58 ns. The tree
  builder, given the root buffer's output in place of the port, found no clock
  for the net and inserted no latency-balancing delay (spread 1.09 ns at the
  tree stage against 0.48 ns in release 1.3). Commit 63c2358 builds the tree
  from the port and puts the root buffer back ahead of it. The same build read
  removal in ``shift`` at the fast corner at +0.043 ns, ``rst_n`` to
  ``u_reset_sync_model.stage_2/RESET_B`` (release 1.3: +0.117 ns), since the
  buffer at the pin brings the reset to the synchronizer earlier. Commit
  4e5a9e5 puts an ``sg13g2_dlygate4sd3_1`` behind ``rst_n``'s buffer (+0.215 ns
  in this release, now at ``host_rst_n``).
- 4e5a9e5 failed the parasitics check on both revisions: ``spare_tie_net_176``
  extracted as two pieces, the extractor missing where one wire starts on
  another, although LVS passed. ``flow/spef_opens.py`` finds such nets in the
  flow's own extraction, and the routed repair and the ECO route them again
  (commit 2214c7f); one round removed this one. The same build's
  ``scripts/clock_report`` failed at a ``clk`` spread of 0.513 ns: the routed
  repair had lifted a wide early branch in lane C by two pads and taken its
  late registers from 4.17 to 4.36 ns, past the latest register (4.26 ns).
  Commit 0000a69 lifts a branch only as far as its own latest register stays
  within 0.02 ns of the latest, and the spread came to 0.430 ns.
- 2214c7f was stopped for that change before its sign-off.

Figures
-------

================================================  =====================  ================  =====================  ================
figure                                            ``srme`` 1.3           ``srme`` 1.4      ``srme_eco`` 1.3       ``srme_eco`` 1.4
================================================  =====================  ================  =====================  ================
setup slack func, slow / fast (ns)                +0.424 / +3.315        +0.419 / +3.376   +0.419 / +3.317        +0.397 / +3.376
hold slack func, fast / slow (ns)                 +0.070 / +0.161        +0.071 / +0.128   +0.070 / +0.155        +0.071 / +0.104
hold or removal shift, fast (ns)                  +0.070                 +0.071            +0.070                 +0.071
setup slack shift, slow (ns)                      +23.850                +23.162           +23.808                +23.033
``clk`` spread, slow (own report, ns)             0.406                  0.430             0.443                  0.449
sign-off clock skew (ns)                          0.498                  0.500             0.499                  0.504
port skew at slow, ``clk`` / ``host_clk`` (ns)    0.152 / 0.284          0.262 / 0.279     0.197 / 0.285          0.267 / 0.284
clock pin slew, typical (ps)                      121.4                  118.5             121.4                  118.5
static IR drop                                    0.066% (0.80 mV)       0.057% (0.69 mV)  0.067% (0.80 mV)       0.058% (0.69 mV)
power, of it clock tree (mW)                      15.66, 3.80            15.67, 3.81       15.69, 3.81            15.71, 3.82
cell area (um2), utilization                      589,446, 56.4%         592,416, 56.5%    589,446, 56.4%         592,416, 56.5%
largest input pin, slow (fF)                      166.95 (``host_clk``)  9.79 (``clk``)    166.96 (``host_clk``)  9.79 (``clk``)
longest spare tie net, half perimeter (um)        1,035                  60.0              1,025                  98.7
model less flat with ``sg13g2_buf_1``, slow (ps)  -136.3 / +106.1        +3.1 / -6.8       not checked            +3.1 / -6.8
ECO cells added, moved, resized, removed                                                   0, 0, 0, 0             0, 0, 0, 0
old-cone inputs left switching                                                             122                    0
mutants, control mutants                          96.7%, 95% (100%)      96.7%, 100%       96.7%, 100%            96.7%, 100%
================================================  =====================  ================  =====================  ================

The model row gives setup / hold at slow in ``func``; release 1.3's models
were checked only with ``sg13g2_buf_4`` at the time, and its figure here is
from the new check run on that release's base views. The ECO revision draws
0.035 mW more than the base (at most 0.15). ``scan_en`` presents 6.08 fF in
both revisions. On the ECO revision 73 loads of spare tie nets are inputs of
old-cone gates, and the longest spare tie net spans 98.7 um. The base's setup slack at slow lost 5 ps and
its shift setup 0.7 ns against release 1.3; the boundary buffers add a stage
to every port path, which the budgets allow.

Pin capacitance
---------------

``scripts/check_pin_cap`` reads each revision's final database with the slow
corner's extraction and the kit's slow Liberty, and gives each port the
capacitance that the chip's timer sees at the pin (wire and every load pin).
Release 1.3's figures come from running the script on that release's build;
the script failed there, which is its failing input.

Largest pin of each group at the slow corner (fF), with the port:

=====================  =====  ======================================  ===================================  ====
group                  ports  release 1.3                             release 1.4                          bar
=====================  =====  ======================================  ===================================  ====
drive input            39     135.41 (``in_vdc[8]``)                  8.09 (``in_angle[5]``)               10
register port inputs   50     9.00 (``host_addr[10]``)                8.07 (``host_addr[5]``)              10
clocks                 2      166.95 (``host_clk``), 60.12 (``clk``)  9.79 (``clk``), 6.52 (``host_clk``)  15
resets                 2      4.19 (``host_rst_n``)                   5.77 (``host_rst_n``)                10
scan inputs            10     5.20 (``scan_in[6]``)                   6.42 (``scan_in[5]``)                10
model outputs          113    5.79 (``out_current_c[14]``)            4.92 (``out_current_c[5]``)          none
register port outputs  33     5.39 (``host_rdata[15]``)               4.22 (``host_rdata[1]``)             none
scan outputs           8      3.48 (``scan_out[6]``)                  3.34 (``scan_out[0]``)               none
=====================  =====  ======================================  ===================================  ====

Release 1.3 missed the structure at every port: 34 drive inputs had their
buffer 440 to 455 um away with antenna diodes on the pin's net, five reached
no cell, nine register port and scan inputs reached a hold cell first, the
clock pins reached the trunk or the tree 204 to 410 um away, and no buffer was
fixed. In release 1.4 every port has its one buffer within 25 um, fixed, and
the ECO revision's figures are the same to 0.01 fF.

Port skew of ``clk``
--------------------

The record of release 1.3 gave the port skew of ``clk`` at slow as 0.185 ns in
release 1.2 and 0.284 ns in release 1.3. The two figures are of different
clocks. Sign-off's ``port_skew_ns`` figure is the largest over both clocks,
and in both releases that is ``host_clk`` (0.278 ns in 1.2, 0.284 ns in 1.3,
at ``host_rdata[27]`` and ``host_rdata[21]``). The 0.185 ns was the ``clk``
item of release 1.2's clocks check. Read item by item from the two releases'
sign-off reports, the port skew of ``clk`` at slow fell from 0.185 to 0.152 ns
on the base and stayed at 0.197 ns on the ECO revision, and that of
``host_clk`` rose by 6 ps. Nothing in the pool or the layout raised it, so
nothing was changed for it. Release 1.4's items are in the table above.

Trials
------

Each trial ran the flow from the floorplan at 8 threads on the committed
synthesis of release 1.3, and each ECO trial ran ``flow/eco.tcl`` on a trial's
routed base.

=====  ==========================================================  ==================================================================
trial  change                                                      result
=====  ==========================================================  ==================================================================
b1     boundary buffers fixed beside the pins, clock roots,        stopped in the routed repair's legalizer (DPL-0033): the setup
       spare ties within 60 um                                     repair had sized 57 output buffers up where they stood fixed at
                                                                   the east edge. Before that, don't-touch buffers had stopped
                                                                   ``repair_design`` (RSZ-3006), and ties laid from the region's
                                                                   centre had made 918 ties and a 556 um net
b2     a resized boundary buffer is free to move while the         routed; every input pin at most 8.06 fF, ``clk`` 9.81 fF; 114
       cells around it are legalized                               output buffers sized up (92 to ``buf_8``, 25 to ``buf_16``) and
                                                                   moved up to 164.5 um from their pins; with ``sg13g2_buf_1``
                                                                   the models missed flat setup by up to 15.0 ps
b3     setup repair holds the boundary buffers don't-touch and     routed; every buffer within 24.4 um of its pin; three output
       removes no buffer                                           buffers left placed at global route; flow setup +0.45 ns, hold
                                                                   +0.08 ns; models with transition tables within 7.2 ps
b4     every boundary buffer fixed again after each                pin capacitance, spare ties and floorplan checks pass
       legalization and before the final database
c1     ``host_clk``'s tree built from its port (b4 from the        ``host_clk`` spread 0.477 ns at slow (b4: 1.015 ns), shift
       clock tree stage)                                           removal at the fast corner +0.06 ns in the flow's report
=====  ==========================================================  ==================================================================

=====  ====  ==========================================================  ==========================================================
trial  base  change                                                      result
=====  ====  ==========================================================  ==========================================================
e1     b3    every input of a dead old-cone gate tied                    setup +0.306 ns, hold +0.064 ns; 252 inputs tied, 16 left
e2     b4    only inputs that live logic drives tied                     188 tied, 80 driven by dead gates, 0 left; stopped: six
                                                                         antenna pins by lane B's read-back register, the sixth
                                                                         without a spare diode within 300 um
e3     b4    spare diodes up to 600 um where the nearer are taken        setup +0.412 ns, hold +0.066 ns, 0 DRC, 0 antenna; three
                                                                         diodes 350 to 419 um away
=====  ====  ==========================================================  ==========================================================

Local spare ties and the legalizer of runs/085
-----------------------------------------------

Release 1.3 filled each spare tie with the next eight inputs in the order the
spares were laid. The spares of a region are laid in rings around its centre,
so consecutive spares can sit on opposite sides of the ring, and the count
ran on from one region into the next: seven nets joined two regions, one ran
1,035 um (half perimeter) between the access unit and lane B's read-back
spares, and the median within a region was 100 to 260 um. An input now joins
the open tie whose net spans least, within 60 um, and a new tie is laid on the
free lattice place nearest the input. The first try laid new ties at the next
free place from the region's centre, which is again on the far side of the
ring; 918 ties were made and the flow's own span check stopped it at 556 um.

Trial s6 of runs/085 placed ties within 20 um of their spares and stopped in
the routed repair's legalizer (DPL-0033) with two cells overlapping at the
SRAM column's edge. Its logs were not kept. Trial s7 of the same record
stopped in the same legalizer when two cells that the setup repair had
resized overlapped their locked neighbours, and the routed repair has since
freed every resized locked cell before legalizing. Trial b1 here stopped
there once more (DPL-0033), with 57 output buffers that the setup repair had
sized up where they stood fixed at the east edge. Every trial with the local
ties (b1 to b4, 325 ties) otherwise legalized without a miss. The cause of s6
is therefore taken to be the resize of cells that the repair could not move,
which the unlocking of release 1.3 and the boundary handling of this release
remove, and not the ties' places. This rests on the later trials and on the
same message, since s6 itself cannot be rerun as it was.

Mutant 11
---------

``make prove-mutant-11`` builds a miter of the register port as the pins see
it: both reset synchronizers, the host side twice (as written, and with
``finish`` stripped of its state term by a checked text substitution into the
build folder), the level synchronizers, the access unit and the sequencer,
with ``scan_en`` and ``test_mode`` at 0. The two host sides drive one model
side, which the original drives, and the miter checks that both send it the
same request and command, so the sharing is exact. ``host_rdata`` is
compared while ``host_ack`` is high on a read, the only time the interface
specification (section Handshake) defines it, and every other output always.
Each clock is modelled as a tick, and the rules of the interface
specification are assumed: 2 or 3 ``clk`` edges in each ``host_clk`` cycle
(section Ports), both resets at power-up and held for at least four edges
(section Resets), the four-phase handshake with its holds (section
Handshake), the lapse of those holds in a host reset, and read data that
changes only through a write, another lane read, a running step or a model
reset (section Register map). Two lemmas on the original design are proved
first and then assumed: a load of the read data between a read's finish and
the fall of ``host_ack`` repeats the last load, and such a repeat loads the
value that the read data already holds.

=======  ===========  ========  ======  ===================================================
task     engine       expected  result  time
=======  ===========  ========  ======  ===================================================
repeat   abc pdr      PASS      PASS    32 to 48 s
value    abc pdr      PASS      PASS    3 s
prove    abc pdr      PASS      PASS    9 s
sanity   abc pdr      FAIL      FAIL    9 s, at step 29: ``finish`` on ``Acknowledging``
cover    smtbmc       PASS      PASS    5 s, a whole read, a repeated load, the mutant's
                                        reload during an acknowledge
=======  ===========  ========  ======  ===================================================

The mutant does reload ``host_rdata`` during an acknowledge, after a model
reset has made the model side perform a read a second time. The second read
returns the same value, so nothing changes at the pins. The lanes' read-back
data is a free input bounded by the register map rule, which is argued from
the register map and not proved on the lane RTL. Outside the interface's
clocks the proof does not hold. With one ``clk`` edge per ``host_clk`` cycle a
trace tells the copies apart: a model reset arrives, a read of 0x1001 starts
on a stale ready level and is acknowledged with its first done while the host
side retries, the read is performed again after the acknowledge, and the late
done of that second performance acknowledges the following status read
(0x0001) before the model side performs it, so the original returns 0x0 for
0x5 and the mutant, which reloads when the status read is performed, returns
0x5. With four edges per cycle the repeat lemma fails, and no difference at
the pins was found there, which is not proved. The synchronizers are ideal in
the proof.

What failed or went unchecked
-----------------------------

- The release builds before this one failed as listed under Run. Each trial
  judged the flow's own reports, the own checks and the views, not the
  sign-off command, so the host clock's port skew, the removal in ``shift``
  and the open extraction were first seen in release builds.
- The spread rule holds at 0.449 ns on the ECO revision, 0.05 ns inside the
  limit, and the ECO's setup at slow is +0.397 ns.
- The cause in the extractor of the open ``spare_tie_net_176`` was not
  traced; the flow routes such nets again.
- ``host_req``'s hold is the model's largest difference (-6.8 ps with
  ``sg13g2_buf_1``, -4.7 ps with ``sg13g2_buf_4``, optimistic); its cause was
  not found.
- The model tables end at 80 ps at slow; OpenSTA extends them in a straight
  line, and a timer that holds the end value is optimistic on setup for a
  slower edge.
- Lane B's read-back region holds two spare diodes; in trial e2/e3 three
  antenna pins took diodes 350 to 419 um away.
- s6 of runs/085 was not rerun; its cause is inferred.
