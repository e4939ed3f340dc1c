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
12-bit register at 0x0008, to the voltage selection (doc/eco.rst). The base
layout carries a pool of 984 spare cells, and the ECO revision is made from
them in metal and vias alone, so both revisions share every layer up to and
including the contacts. Both revisions are handed over with GDS, netlists, an
abstract LEF, Liberty models, SPEF and SDC, written by `make views`
(doc/integration.rst).

## Targets and results

The RTL was frozen at commit 2ec4f2f (runs/003) and changed once since, at
d7be399, for design review R16 (runs/005). The base revision `srme` and the ECO
revision `srme_eco` (the customer's functional ECO, made in metal and vias on
the base's routed database by `flow/eco.tcl`) come from release 1.4: one `make
signoff` at commit 0000a69 from a clean checkout, with an empty build folder and
an empty `HOME`, then `make release` (runs/087). Each figure below is from that
run unless a row names another.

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
| size | about 31,000 cells planned; corrected to the measured size at FRAC_W = 6 | 40,068 synthesized cells (36,668 without 3,392 tie cells and 8 port buffers) | 40,236 synthesized cells (36,836 logic cells) |
| SRAMs | twelve 512x32 | twelve, 956,638.8 um2 | unchanged (frozen) |
| outline | four times as tall as wide from 52% starting utilization | die 840.96 x 3,363.84 um (2,828,855 um2), 52.07% starting, 56.5% routed | same outline (frozen) |
| layers | Metal1 to TopMetal1, TopMetal2 is the chip's | nothing on TopMetal2 | same |
| static IR drop | 3% per rail | 0.057% (0.69 mV), fed over the TopMetal1 pins | 0.058% (0.69 mV) |
| power | at most 16.2 mW on the workload, 4.5 mW of it in the clock tree | 15.67 mW on the workload, 3.81 mW in the clock tree (release 1.3: 15.66 and 3.80) | 15.71 mW, 3.82 mW in the clock tree (0.03 mW over the base) |
| DRC, LVS, antennas | kit decks, no waiver | 0, 0, 0 | 0, 0, 0 |
| ECO cells | at most 300 added or moved; clock tree and SRAMs frozen | 984 spare cells and 325 spare ties in the layout, the longest spare tie net 60 um | 0 added, 0 moved, 0 resized, 0 removed (fill included); `frozen` passes with `placement` and `base_layers` |
| ECO masks | metal and via layers only, every layer below Metal1 shared | | Activ, GatPoly, Cont, pSD and NWell identical to the base; Metal1 to TopMetal1 and Via1 to TopVia1 differ (`scripts/gds_layers`) |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | 96.7%, 100% |
| coverage | 90% of lines and branches | 98.6% lines, 97.2% branches | 98.7% lines, 97.2% branches |

## Status

Both revisions are signed off: the release 1.4 run (runs/087) ended with
`SIGNOFF PASS srme` and `SIGNOFF PASS srme_eco`, and every own check passed on
both. `signoff/pending` is empty. `make release` (`signoff run --release` and
the layout digests) then passed on both, against the digests of a second
clean build of the same commit.

Every port has one buffer fixed within 25 um of its pin, so every input pin
presents at most 8.1 fF at slow (release 1.3: up to 135 fF on the drive input
and 167 fF on `host_clk`), and the Liberty models, whose setup and hold now
follow the pin's transition, agree with flat timing within 6.8 ps for any
driver from `sg13g2_buf_1` up. Each spare tie serves spares within 60 um.

What is known and left as it is:

- Mutant 11 (`u_host_port.finish` without its state term) survives on both
  revisions, and `make prove-mutant-11` proves it equal to the register port
  at the pins under the interface's rules (abc pdr, about a minute, outside
  CI; runs/087). The proof covers the host side, the synchronizers, the access
  unit and the sequencer, with the lanes' read-back data constrained by the
  register map rather than proved, and it holds for 2 or 3 `clk` edges per
  `host_clk` cycle (a host clock of 38 to 57 MHz with `clk` at 115 MHz). With
  one `clk` edge per `host_clk` cycle, outside the interface's clocks, a
  trace shows a status read after a model reset acknowledged with the late
  done of the read before it, so the original returns 0x0 for 0x5 and the
  mutant differs from it. With four edges one lemma of the proof fails, and no
  pin difference was found there, which is not proved.
- Control mutant 97 (`port_capture` held at 1 in the capture enable of lane
  C's even current bank) survived in the base's `make signoff` run of release
  1.3, as in earlier releases, when the command's analysis that sets such a
  mutant aside did not finish. In release 1.4 the command set it aside in both
  revisions' runs. It only reloads the capture register from an SRAM output
  that still holds the last word read.
- The ECO's routing moved neighbouring wires: a base path beside it lost
  0.07 ns in a trial, and the routed repair of the base therefore repairs
  setup to +0.4 ns. The spread of `clk` reads 0.449 ns on the ECO layout
  against 0.430 ns on the base, with the same tree.
- Gates of the old cones that the ECO leaves without loads stay in place
  (93). Every input of theirs that live logic drives is tied to a tie whose
  net stays within 100 um (188 inputs), and the other 80 are driven by such
  gates, so none switches.
- Lane B's read-back region holds two spare diodes. In a trial ECO on an
  earlier base six antenna pins around it took diodes up to 419 um away
  (runs/087), and the ECO now looks up to 600 um when the nearer ones are
  taken. The release's ECO needed four, all within 300 um.
- The pool serves logic and ungated `clk` registers near the regions that the
  specification names. A change that needs a `host_clk` register, a gated
  register or a register outside lane B needs new front-end masks.
- Releases 1.0 and 1.1 do not repeat: `optimize_mirroring` decided the
  orientation of five clock buffers differently between runs on the same
  inputs (runs/080). Since commit 90c4582 the flow leaves it out. Two builds
  of one commit from empty build folders at 8 threads give the same DEF and GDS
  for both revisions (runs/082, runs/084 and runs/086), and `make release`
  holds the layout to `runs/release_digests.txt`.
- The sign-off's `clock_skew_ns` figure is 0.500 ns in release 1.4 (0.498 ns
  in release 1.3), while the spread of the register clock pins of `clk` that
  the specification limits is 0.430 ns. The clock pin slew at the typical
  corner is 119 ps against the command's 150 ps.
- The flow's extractor can read a routed net as two pieces where a wire
  starts on another one, which sign-off's parasitics check then fails (one
  spare tie net in a release 1.4 build). The routed repair and the ECO now
  find such nets in their own extraction and route them again; the cause in
  the extractor was not traced.
- The routed repair lifts early `clk` branches only as far as their own
  latest register stays within 0.02 ns of the latest, since a wide branch
  lifted by whole pads once set a new latest register (spread 0.513 ns in a
  release 1.4 build).
- Most `host_clk` flops are placed in the foot of lane A rather than in the
  south region.
- IR drop is fed over all the block's TopMetal1 pins (the command's default);
  the chip's feed points are not known here.

The runs that led here are recorded in `runs/`: the outline at 52% (runs/040),
the flow's timing on sign-off's parasitics (runs/041), the clock tree balanced
by branch (runs/042), balanced scan chains and shared tie cells (runs/043), the
ECO on the routed base (runs/050), release 1.0 (runs/060), the bench's build
time (runs/070), release 1.1 (runs/080), the bench's check of read data
held through the acknowledge (runs/081), the flow made to repeat (runs/082),
the clock tree's power (runs/083), release 1.2 (runs/084), the spare cell pool
and the metal-only ECO (runs/085), release 1.3 (runs/086) and release 1.4
with its boundary buffers and trials (runs/087).

## Releases

| release | design commit | signed off in | what changed |
|---|---|---|---|
| 1.0 | ab14642 | runs/060 | first release of `srme` and `srme_eco` |
| 1.1 | c0b48bf | runs/080 | views for chip integration: antenna data and a whole-outline obstruction in the abstract, Liberty models for `func` and `shift` at slow, typical and fast with the block's OCV, a netlist without fill cells and diodes. Same RTL, constraints and flow. The layout was rebuilt and differs from 1.0's in five clock buffers' orientation and the routing that follows |
| 1.2 | 773cb44 | runs/084 | clock power: delay behind the clock gates and in delay cells, trees of `sg13g2_buf_2` and `sg13g2_buf_4`, the SRAMs' lead held at their capture flops (15.42 mW, 3.70 mW in the clock tree). A flow without `optimize_mirroring`, whose layout repeats and is held to committed digests. The ECO revision's `scan_en` keeps the base's pin load. Same RTL and constraints |
| 1.3 | 7a0bb7a | runs/086 | a pool of 984 spare cells (816 gates of 14 types, 96 buffers, 24 delay cells, 24 diodes, 24 scan flops on three lane-B clock leaves) and 289 ties in the base, laid by region from the data flow; the ECO revision made from them in metal and vias alone, with the same cells and fill as the base; the routed repair takes setup to +0.4 ns and repairs slew again on the extracted layout. Same RTL and constraints |
| 1.4 | 0000a69 | runs/087 | a buffer fixed beside every port (clock roots included, the clock trees built after them) and a delay cell behind `rst_n`'s; spare ties within 60 um of their spares; nets that extract open routed again; Liberty setup and hold as tables over the pin's transition, checked with `sg13g2_buf_4` and `sg13g2_buf_1` at 10 ps; the ECO revision made again on the new base in metal and vias alone. New front-end masks. Same RTL and constraints |

Cell counts: sign-off's size check counts every standard cell of the
synthesized netlist (40,068, SRAMs aside). The figure of 36,668 leaves out the
3,392 tie cells and 8 port buffers of that same netlist. The placed and routed
block holds more (45,958 cells besides fill in release 1.4, the spare pool
and boundary buffers included), since placement shares the ties (1,045 left) and the clock tree,
its balancing pads, the repairs and the spare pool add cells.

The SDC sets no clock-path slew limit, so no own clock-slew script stands
beside the command's typical-corner check.

## Using the repository

The test command is `make test`. It runs the reference model's own checks,
compares the committed vectors with the generator, and runs the installed
`signoff` command on the bench, its mutants and coverage. `.ci/run` runs it,
then the ECO revision's patches, model and bench, the flow through placement
with its checks, the floorplan check and `signoff run --early` on the placed
database (about 15 minutes at 8 threads, measured on a clean clone of commit
419bb82 with an empty `HOME`).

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
| `make signoff` | both revisions to GDS and views, the whole `signoff run` on each, and the own checks |
| `make release` | `signoff run --release` on both revisions, after `make signoff`, and the layouts held to `runs/release_digests.txt` |
| `make release-digests` | the digest listing of the layouts just built, to commit with a release |
| `make own-checks`, `make eco-own-checks` | the project's own checks on each revision's final database |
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
