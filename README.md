# Quogue-SRME model engine

Quogue-SRME is the model engine of one emulated three-phase switched-reluctance
machine for a hardware-in-the-loop drive tester. Every 8 cycles of its 115 MHz
clock it turns each phase's gate bits and the DC-link voltage into a phase
voltage, integrates flux linkage, looks phase current and torque up in measured
grids held in twelve 512x32 SRAMs, corrects each phase's flux for coupling from
the other two, and sends the three currents, three fluxes and the torque to the
analog-output block. A request/acknowledge register port on a 50 MHz host clock
loads the grids and coefficients. The block, `srme`, is built flat in IHP SG13G2
as a tall strip, four times as tall as wide.

![Routed srme, west SRAM column and the logic column east of it](runs/srme_routed.png)

The ECO revision `srme_eco` adds the power devices' voltage drop `Vd`, a
12-bit register at 0x0008, to the voltage selection (ECO plan). It is made
from the base layout's 984 spare cells in metal and vias alone, so both
revisions share every layer up to and including the contacts. Both are handed
over with GDS, netlists, an abstract LEF, Liberty models, SPEF and SDC, written
by `make views` (integration notes).

## Targets and results

The masks are release 1.4's: one `make signoff` at commit 0000a69 from a clean
checkout, then `make release` (runs/087). Release 1.5 rebuilt the same layouts
from a clean checkout at commit aa2f3cf, matching release 1.4's digests, with
new timing models and records (runs/088). Each figure below is from the release
1.5 run, and every layout figure is also release 1.4's.

| target | specification | `srme` | `srme_eco` |
|---|---|---|---|
| model clock | 115 MHz (8.695 ns) at slow, 1.08 V, 125 C, OCV 5%, uncertainty 0.26 ns | setup slack +0.419 ns (slow), +3.376 ns (fast) | +0.397 ns (slow), +3.376 ns (fast) |
| hold | fast corner too, uncertainty 50 ps | +0.071 ns (fast), +0.128 ns (slow) | +0.071 ns (fast), +0.104 ns (slow) |
| step | 8 cycles, 14.375 million steps per second | 8 cycles, 14.376 million steps per second | 8 cycles, 14.376 million steps per second |
| host clock | 50 MHz, asynchronous, 10 ns port budgets | sdc, constrained, exceptions and crossings checks pass | same |
| drive input, model output | west 3.9 ns, east 3.5 ns | budgets met; port skew at slow 0.262 ns (`clk`), 0.279 ns (`host_clk`) | budgets met; 0.267 ns, 0.284 ns |
| pins | one buffer within 40 um of every pin; at most 10 fF at inputs, 15 fF at the clocks (slow) | inputs at most 8.1 fF, `clk` 9.8 fF, `host_clk` 6.5 fF (`scripts/check_pin_cap`) | the same |
| scan shift | 25 MHz, full scan | setup +23.16 ns in `shift`; 8 chains, 386 or 387 flops on chains 0 to 6 (the 24 spare flops among them), 93 on chain 7 | setup +23.03 ns in `shift`; the same chains, the 12 `Vd` flops being spare flops on them |
| clock tree | spread of `clk` at most 0.5 ns at slow (SRAMs' early clock aside) | 0.430 ns slow, SRAMs 0.55 to 0.95 ns ahead of their capture flops (`scripts/clock_report`) | 0.449 ns slow, the base's tree (frozen) |
| size | about 31,000 cells, which sign-off holds to at most 1.5 times (46,500, buffers and ties aside) | 40,068 synthesized cells, 1.29 times the plan; the size check counts 36,668 without 3,392 tie cells and 8 port buffers (runs/089) | 40,236 synthesized cells, 1.30 times the plan; 36,836 counted |
| SRAMs | twelve 512x32 | twelve, 956,638.8 um2 | unchanged (frozen) |
| outline | four times as tall as wide from 52% starting utilization | die 840.96 x 3,363.84 um (2,828,855 um2), 52.07% starting, 56.5% routed | same outline (frozen) |
| layers | Metal1 to TopMetal1, TopMetal2 is the chip's | nothing on TopMetal2 | same |
| static IR drop | 3% per rail | 0.057% (0.69 mV), fed over the TopMetal1 pins | 0.058% (0.69 mV) |
| power | at most 16.2 mW on the workload, 4.5 mW of it in the clock tree | 15.67 mW on the workload, 3.81 mW in the clock tree (release 1.3: 15.66 and 3.80) | 15.71 mW, 3.82 mW in the clock tree (0.03 mW over the base) |
| DRC, LVS, antennas | kit decks, no waiver | 0, 0, 0 | 0, 0, 0 |
| ECO cells | at most 300 added or moved; clock tree and SRAMs frozen | 984 spare cells and 325 spare ties in the layout, the longest spare tie net 60 um | 0 added, 0 moved, 0 resized, 0 removed (fill included); `frozen` passes with `placement` and `base_layers` |
| ECO masks | metal and via layers only, every layer below Metal1 shared | | Activ, GatPoly, Cont, pSD and NWell identical to the base; Metal1 to TopMetal1 and Via1 to TopVia1 differ (`scripts/gds_layers`) |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | 96.7%, 95% |
| coverage | 90% of lines and branches | 98.6% lines, 97.2% branches | 98.7% lines, 97.2% branches |

## Status

Both revisions are signed off: the release 1.5 run (runs/088) ended with
`SIGNOFF PASS srme` and `SIGNOFF PASS srme_eco`, every own check passed on
both, and `make release` passed on both with the layouts equal to release
1.4's digests. `signoff/pending` is empty.

The Liberty models hold setup and hold as tables over the data pin's
transition (to 0.5 ns at slow) and the clock pin's (to 0.25 ns), and
clock-to-output and output transition over the clock pin's transition and the
load (to 156 fF), and declare those ends as pin limits. They agree with flat
timing within 1.1 ps at every table point and midpoint and within 1.9 ps with
drivers from `sg13g2_buf_1` to `sg13g2_buf_16`, and are at most 1.7 ps
optimistic anywhere the check looks (runs/088).

Open items, each left as it is:

- Control mutant 97 (lane C's even current bank reloading its capture
  register every cycle) survived on both revisions in the release 1.5 run, at
  95% against the bar of 70%, where release 1.4's run had set it aside as
  changing only unused reads. The bench is the locked one (runs/080,
  runs/088).
- Mutant 11 survives on both revisions. `make prove-mutant-11` proves it
  equal at the pins for 2 or 3 `clk` edges per `host_clk` cycle, with the
  lanes' read-back data constrained by the register map rather than proved
  (runs/087).
- The worst setup path of both revisions is lane A's s2 path from one s1
  capture flop to the `row_value` registers, which are placed about 870 um
  south of it (+0.419 ns, ECO +0.397 ns). Moving those registers into lane A's
  band is the first change that would gain margin (runs/088).
- The flow's extractor can read a connected net as two pieces where several
  wire ends meet on Metal2, a defect of its wire ordering. The flow routes such
  nets again and `scripts/wire_shapes` finds them; none is in either release
  layout (runs/088).
- The ECO layout's `clk` spread is 0.449 ns against 0.430 ns on the base with
  the same tree, and lane B's read-back region holds only two spare diodes
  (runs/087).
- The ECO leaves 93 dead gates of the old cones in place, each live-driven
  input tied, so none switches (runs/087). The spare pool serves only logic and
  ungated `clk` registers in the regions that the specification names.
- The sign-off's `clock_skew_ns` figure (0.500 ns) counts more than the spread
  of register clock pins that the specification limits (0.430 ns), and IR drop
  is fed over all TopMetal1 pins, since the chip's feed points are not known
  (runs/087).
- A model's earliest clock-to-output uses its latest path's delay, and the
  model's input pins are lumped loads, which reads up to 1.7 ps optimistic
  on hold with an `sg13g2_buf_1` driver (runs/088; integration notes, section Checks).

## Releases

| release | design commit | signed off in | what changed |
|---|---|---|---|
| 1.0 | ab14642 | runs/060 | first release of `srme` and `srme_eco` |
| 1.1 | c0b48bf | runs/080 | views for chip integration: antenna data and a whole-outline obstruction in the abstract, Liberty models for `func` and `shift` at slow, typical and fast with the block's OCV, a netlist without fill cells and diodes. Same RTL, constraints and flow. The layout was rebuilt and differs from 1.0's in five clock buffers' orientation and the routing that follows |
| 1.2 | 773cb44 | runs/084 | clock power: delay behind the clock gates and in delay cells, trees of `sg13g2_buf_2` and `sg13g2_buf_4`, the SRAMs' lead held at their capture flops (15.42 mW, 3.70 mW in the clock tree). A flow without `optimize_mirroring`, whose layout repeats and is held to committed digests. The ECO revision's `scan_en` keeps the base's pin load. Same RTL and constraints |
| 1.3 | 7a0bb7a | runs/086 | a pool of 984 spare cells (816 gates of 14 types, 96 buffers, 24 delay cells, 24 diodes, 24 scan flops on three lane-B clock leaves) and 289 ties in the base, laid by region from the data flow; the ECO revision made from them in metal and vias alone, with the same cells and fill as the base; the routed repair takes setup to +0.4 ns and repairs slew again on the extracted layout. Same RTL and constraints |
| 1.4 | 0000a69 | runs/087 | a buffer fixed beside every port (clock roots included, the clock trees built after them) and a delay cell behind `rst_n`'s; spare ties within 60 um of their spares; nets that extract open routed again; Liberty setup and hold as tables over the pin's transition, checked with `sg13g2_buf_4` and `sg13g2_buf_1` at 10 ps; the ECO revision made again on the new base in metal and vias alone. New front-end masks. Same RTL and constraints |
| 1.5 | aa2f3cf | runs/088 | views and records on release 1.4's masks: Liberty setup and hold as tables over the data pin's transition (to 0.5 ns at slow) and the clock pin's (to 0.25 ns), clock-to-output and output transition over the clock pin's transition and the load (to 156 fF), pin limits at the tables' ends, a check at every table point and midpoint within 10 ps and at most 2 ps optimistic; the worst paths of both revisions on record; the wire ordering check. Same RTL, constraints, flow through GDS and layouts |

## Using the repository

The test command is `make test`. It runs the reference model's own checks,
compares the committed vectors with the generator, and runs the installed
`signoff` command on the bench, its mutants and coverage. `.ci/run` runs it
side by side with the ECO revision's patches, model and bench, and with the
flow through placement with its checks, the floorplan check and `signoff run
--early` on the placed database (20 minutes at 8 threads, measured on a clean
clone of commit a73b9b7 with an empty `HOME`; one after another they took 39
minutes on the same machine). The ECO bench's Verilator build, 16 minutes on
one thread, sets that time.

| command | what it does |
|---|---|
| `make test` | model checks, vector check, `signoff run --only lock,design,bench,mutants,coverage` |
| `make bench` | the eleven bench runs in Verilator, without sign-off (about 4 minutes at `BENCH_JOBS=4`, 3 of them for the build; runs/070) |
| `make place` | synthesis, floorplan, SRAM column and pins, power grid, placement (`build/srme/`) |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make final` | clock tree, global and detailed routing, repair on the extracted layout, per-corner timing and GDS |
| `make views` | hand-off views of a routed revision (`VIEW_BUILD`, `VIEW_NAME`) |
| `make eco-copy`, `make eco-function` | the ECO's patched sources in `build/eco/src`, and their lock, design and bench checks |
| `make eco_synth eco` | the ECO revision's synthesis and its layout on the base's routed database (`build/srme_eco/`) |
| `make signoff` | both revisions to GDS and views, the whole `signoff run` on each, the own checks and the worst paths |
| `make release` | `signoff run --release` on both revisions, after `make signoff`, and the layouts held to `runs/release_digests.txt` |
| `make release-digests` | the digest listing of the layouts just built, to commit with a release |
| `make own-checks`, `make eco-own-checks` | the project's own checks on each revision's final database |
| `make worst-paths`, `make eco-worst-paths` | the five worst setup paths in `func` at slow and hold paths at fast in both modes, with stage and make-up, on the sign-off parasitics (`build/srme*/reports/worst_paths.txt`) |
| `make prove-mutant-11` | the proof that mutant 11 cannot be told apart at the pins (SBY, abc pdr; about a minute; not in CI) |

Every stage of the flow runs at `NUM_THREADS` threads, 8 unless you set it.
The placer and router give exactly the same layout only at the same thread
count, and every release is built at 8. `make signoff` as given rebuilds the
layout that `runs/release_digests.txt` lists, and `make release` fails if the
layout just built differs from it. With another count the flow builds a layout
that was never released.

Tools needed, all installed on the build machine: the `signoff` command (the
project's sign-off, configured in `signoff/`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, SBY with abc and Yices
(for `make prove-mutant-11` only) and the IHP SG13G2 PDK with its SRAMs in
`$PDK_ROOT`.

The documents are in `doc/`: the specification, the interface (ports,
registers of both revisions, handshake and resets), the ECO plan, integration
notes with the hand-off views, and the design review. Runs that decided
something are recorded in `runs/`.
