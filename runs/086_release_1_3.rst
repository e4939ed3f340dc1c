Release 1.3: spare cells and a metal-only ECO
=============================================

Release 1.3 puts a pool of 984 spare cells and 289 ties into the base layout
(specification, section Spare cells) and makes the ECO revision from them in
metal and vias alone (runs/085). Both revisions hold the same cells in the same
places, fill included, and share every GDS layer up to and including the
contacts. No RTL, constraint or limit changed since release 1.2 (runs/084), and
the bench is the locked one.

Run
---

The repository at commit 7a0bb7a was cloned into a new folder beside the
locked limits, with a build folder that began empty and an empty ``HOME``.
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads rebuilt both revisions to
GDS, wrote and checked their views, ran ``signoff run`` on each and the own
checks of both, and ended with status 0 after 83 minutes::

    SIGNOFF PASS srme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The clone was then brought to commit 91b8bb2, which adds only the layout
digests below, and ``make release`` ran there on the same build folder::

    SIGNOFF PASS srme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS srme_eco: 31 passed; not applicable: rebuilt, levels, faults
    layout_digest: PASS, 4 layouts compared with runs/release_digests.txt

Every own check passed on both revisions: voltage flops, voltage slack (base),
spare flops on the lane-B clock leaves (base, 24 unused), clock report
(``clk`` spread 0.406 and 0.443 ns at slow, every SRAM 0.55 to 0.95 ns ahead
of its capture flops), clock power (parts within 2% of the power check),
TopMetal2, scan shift through all eight chains (2,799 flops), the four-state
check and, for the ECO revision, ``scripts/gds_layers`` with every layer below
Metal1 identical.

A second clean clone of commit 7a0bb7a was built beside it with ``make
final`` and ``make eco-copy eco_synth eco``, at 8 threads from an empty build
folder. Its ``1_synth.v``, ``6_place.odb``, ``7_cts.odb``, ``9_route.odb``,
``10_repair.odb``, final netlist and DEF of both revisions are identical to
the release build's, and ``8_grt.odb`` again differs in its bytes only, as in
runs/082 and runs/084. Its ``make release-digests`` listing equals
``runs/release_digests.txt``.

A first release build, of commit e6193fa, failed sign-off's grid check on both
revisions::

    fail pins: 2498 supply pins are on no net of their kind (global_connect ties cells that were
      added late): spare_lane_c_voltage_62/VDD, spare_lane_c_voltage_62/VSS, spare_tie_138/VDD, ...

and the IR check, which cannot count the current of those cells. The spares
were marked don't-touch before any ``global_connect`` reached them, and
``global_connect`` passes over a don't-touch cell. The trials had not run the
grid check. Commit 7a0bb7a joins the spares to the supply nets when they are
created, and the layout is otherwise the same (the DEF differs only in its
supply connections). Every other check of that build passed on both
revisions, LVS and DRC included.

Targets
-------

===============================================  ==============================  ================  ================
figure                                           target                          release 1.2       release 1.3
===============================================  ==============================  ================  ================
``power_mw`` on the workload, base               at most 16.2                    15.42             15.66
clock tree (``clock_power_mw``), base            at most 4.5                     3.70              3.80
setup slack, ``func``, slow, base / ECO (ns)     at least +0.25                  +0.367 / +0.352   +0.424 / +0.419
hold slack, both modes and corners, base / ECO   at least +0.05                  +0.081 / +0.074   +0.070 / +0.070
ECO power over the base (mW)                     at most 0.15                    0.10              0.03
ECO ``scan_en`` pin, slow (fF)                   the base's                      3.5               3.5
ECO cells added, moved, resized, removed         none (metal only)               284, 0, 0, 52     0, 0, 0, 0
GDS layers below Metal1 that differ              none                            5                 0
===============================================  ==============================  ================  ================

``[frozen]`` of ``srme_eco`` passed with ``placement`` and ``base_layers``
besides the ports, pins, pin order, outline and clock tree, with no exception.
The scan shift simulation shifted every chain of the ECO layout.

Figures
-------

==========================================  ==================  ==================  ==================  ==================
figure                                      ``srme`` 1.2        ``srme`` 1.3        ``srme_eco`` 1.2    ``srme_eco`` 1.3
==========================================  ==================  ==================  ==================  ==================
setup slack func, slow / fast (ns)          +0.367 / +3.339     +0.424 / +3.315     +0.352 / +3.342     +0.419 / +3.317
hold slack func, fast / slow (ns)           +0.081 / +0.166     +0.070 / +0.161     +0.074 / +0.160     +0.070 / +0.155
setup slack shift, slow / fast (ns)         +23.992 / +27.597   +23.850 / +27.549   +23.953 / +27.585   +23.808 / +27.535
hold slack shift, fast / slow (ns)          +0.081 / +0.207     +0.070 / +0.185     +0.074 / +0.206     +0.070 / +0.182
clock latency, sign-off skew (ns)           3.962, 0.532        3.948, 0.498        3.970, 0.528        3.954, 0.499
``clk`` spread, slow (own report, ns)       0.420               0.406               0.411               0.443
SRAM lead on capture flops, slow (ns)       0.73 to 0.83        0.73 to 0.84
port skew, ``clk`` at slow (ns)             0.185               0.284               0.197               0.285
clock pin slew, typical (ps)                126.1               121.4               126.1               121.4
static IR drop                              0.055% (0.66 mV)    0.066% (0.80 mV)    0.055% (0.66 mV)    0.067% (0.80 mV)
power, of it clock tree (mW)                15.42, 3.70         15.66, 3.80         15.52, 3.73         15.69, 3.81
cell area (um2), utilization                573,766, 55.9%      589,446, 56.4%      577,248, 56.0%      589,446, 56.4%
``scan_en`` pin, slow (fF)                  3.5                 3.5                 3.5                 3.5
ECO cells added, moved, resized, removed                                            284, 0, 0, 52       0, 0, 0, 0
mutants, control mutants                    96.7%, 100%         96.7%, 95% (100%)   96.7%, 95% (100%)   96.7%, 100%
coverage lines / branches                   98.6% / 97.2%       98.6% / 97.2%       98.7% / 97.2%       98.7% / 97.2%
==========================================  ==================  ==================  ==================  ==================

The base draws 0.24 mW more than release 1.2, 0.10 mW of it in the clock
tree, whose three spare flop leaves take 0.04 mW. The split of the rest
between the spare flops, the routed repair to +0.4 ns and the placement around
the pool was not traced. The port skew of ``clk`` rose from 0.185 to 0.284 ns
and the drive inputs' largest pin from 102 to 135 fF, both within the checks;
their cause was not traced either. The ECO revision draws 0.03
mW more than the base: its new logic switches little, since ``Vd`` changes
only while the engine is halted, and most old-cone gates that lost their loads
had their inputs tied. ``clk`` spreads 0.443 ns on the ECO layout against
0.406 ns on the base with the same tree, since the ECO's routing moved
neighbouring wires.

Spare pool use
--------------

The ECO took these spares (``reports/eco_pool.txt`` of the ECO build):

=========================  ====  ====  ====
spare type                 pool  used  left
=========================  ====  ====  ====
``sg13g2_a21o_1``          154   55    99
``sg13g2_a22oi_1``         84    36    48
``sg13g2_mux2_1``          74    32    42
``sg13g2_or2_1``           64    27    37
``sg13g2_xor2_1``          64    26    38
``sg13g2_xnor2_1``         60    21    39
``sg13g2_a21oi_1``         50    16    34
``sg13g2_and2_1``          48    16    32
``sg13g2_nor2_1``          48    16    32
``sg13g2_nand3_1``         42    7     35
``sg13g2_nor3_1``          38    14    24
``sg13g2_o21ai_1``         34    12    22
``sg13g2_inv_1``           28    9     19
``sg13g2_nand2_1``         28    9     19
``sg13g2_buf_4``           48    19    29
``sg13g2_buf_2``           48    20    28
``sg13g2_dlygate4sd3_1``   24    0     24
``sg13g2_antennanp``       24    4     20
``sg13g2_sdfrbpq_1``       24    12    12
=========================  ====  ====  ====

Of the 338 gates of the change, 296 took spares and 42 took gates of the old
cones that had lost their loads. 12 buffers split slow nets beside their
drivers and 27 came from the repair of fanout and slew (no hold delay was
needed), and 4 diodes mended the antenna ratio of lane B's write-data nets.
The free spares left by region are 220 at the snapshot, 78 at lane B's
read-back register, 61 at lane B's voltage selection, 47 at lane C's, 40 at
lane A's, 45 at the access unit, 36 at the lane A bus stage, 35 among the
spare flops and 59 in the column. 95 gates of the old cones stay in place
without loads. The ECO changed the pins of 825 nets and reroutes 1,068
(sign-off's count). The longest routed signal net among those it changed is
``negative_vdc[5]``, 837 um from the snapshot to the three lanes, and the
longest of all is a spare tie net of the column, 1,176 um.

Layers
------

``scripts/gds_layers`` compared the two GDS files (the table is in the
integration notes): Activ, GatPoly, Cont, pSD and NWell are identical, and
Metal1 to TopMetal1 with Via1 to TopVia1 differ, 11 layers in all. 45,924
standard cells, 97,817 fill cells and 12 SRAMs stand the same in both, with 0
moved or changed. The ECO revision's masks are those 11 layers.

Layout digests
--------------

=============  ====  =========================  =========================
revision       file  release 1.2                release 1.3
=============  ====  =========================  =========================
``srme``       GDS   ``1bdcbdfd...``            ``68bca354...``
``srme``       DEF   ``55a0faae...``            ``5ccb5544...``
``srme_eco``   GDS   ``8a0c948a...``            ``57763c08...``
``srme_eco``   DEF   ``6ebb6773...``            ``0ad25ef8...``
=============  ====  =========================  =========================

The GDS digests are those without dates. ``runs/release_digests.txt`` holds
them in full.

What failed or was not done
---------------------------

- The first release build failed the grid and IR checks, as above.
- The pool's ties join spares up to about 1 mm apart in the column; a pool
  with ties within 20 um of their spares did not legalize (runs/085).
- The base's control mutant 97 survived in ``make signoff``, for the reason
  given in runs/080 (the figure in parentheses is ``make release``'s, where it
  was set aside); in the ECO revision it was set aside in both runs.
- ``8_grt.odb`` differs in its bytes between two builds of one commit, with
  identical outputs downstream; not traced.
- The power of the trials in runs/085 was estimated from release 1.2's
  workload activity; only the figures above come from sign-off's own
  simulation of this layout.
