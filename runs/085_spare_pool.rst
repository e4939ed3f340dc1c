Spare cell pool
===============

Release 1.2's ECO revision adds 284 cells to the routed base, so it needs its
own front-end masks. This record covers the trials that put a pool of spare
cells into the base layout and made the ECO in metal and vias alone, on the
plan of the specification (sections Spare cells and ECO revision (srme_eco))
and design review R42 to R53. Base trials s1 to s7 ran the flow at 8 threads
from release 1.2's floorplan (the synthesized netlist is unchanged), s5 and s7
from s4's routed database. ECO trials e1 to e8 ran ``flow/eco.tcl`` on one of
them. s1 and s2 ran while the design review of the plan was held, and the
plan was fixed from its findings before s3. Slack is in ns, setup at the slow corner and hold at the fast corner, as
the flow's final stage reports them on sign-off's parasitics.

Base trials
-----------

=====  ===============================================================  ======  ======  ======  ==================================
trial  change                                                           setup   hold    spread  sign-off checks run
=====  ===============================================================  ======  ======  ======  ==================================
s1     pool split by share, spare flops at lane B's voltage selection   +0.27   +0.07   0.446   none
s2     spare flops raised into lane B's band                            +0.14   +0.07   0.481   none
s3     pool by region and type from e1's gate places, routed setup      +0.30   +0.07   0.406   11 pass, electrical fails
       repair to +0.3 ns
s4     a slew repair after the routed setup repair                      +0.30   +0.07   0.406   electrical fails
s5     a second slew repair on the extracted, repaired layout           +0.30   +0.07   0.406   electrical, slack, antenna pass
s6     ties within 20 um of their spares (385 ties)                     none    none    none    stopped in route_repair (DPL-0033)
s7     s5 with the routed setup repair to +0.4 ns and resized cells     +0.42   +0.07   0.406   none
       unlocked before legalizing
=====  ===============================================================  ======  ======  ======  ==================================

s1 placed the spare flops at the centre of lane B's voltage selection, which
global placement puts below lane B's band (y 1,266 um against a band from
1,377 um). ``scripts/check_clock_slots`` looks for the ECO's flops in lane B's
band, as the specification places ``Vd`` in lane B, so s2 raised them to 20 um
above the band's foot. s2's setup came out at +0.14 ns, since the routed repair
repaired setup only to zero. s3 repairs it to +0.3 ns.

The pool of s1 and s2 gave each region each type in the pool's proportions.
e1 showed that this left regions short of the types that their gates need
(the read-back register needs 32 ``a22oi`` and had 17), so the ECO took spares
up to 640 um away. From e1's gate places (``reports/eco_places.txt``, each gate
where its inputs and loads pull it before any spare is taken), s3 gives each
region twice its gates of each type and one of each type more, as the
specification's tables give. The pool became 984 spares and 289 ties, 14,497
um2, 2.9% of the standard-cell area at global placement and 2.5% of the routed
block's. A region for the lane A bus stage (``select_a``, ``target_a``) was
added, since 15 gates of the change lie there.

On s3 the sign-off's structure, equivalence, RTL, crossings, placement,
routing, antenna, LVS, power, slack and clocks checks passed, so the 24 spare
flops and the pool's open outputs and unconnected diodes need no entry (R47).
Power was 15.66 mW on the workload, 3.80 mW of it in the clock tree (release
1.2: 15.42 and 3.70). The electrical check failed::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_lane_a.u_bank_current_odd.u_sram/A_DIN[15]
      0.9469 ns (at most 0.5952), u_lane_a.u_bank_current_even.u_sram/A_DIN[15] 0.9467 ns (at most 0.5952)

The net, driven by an ``sg13g2_buf_1``, ran from lane A's channel to a wire
buffer 500 um north. The routed repair's ``repair_design`` had not seen it, and
a repair of the final layout found it at once, so the hold buffers and the
routes after the repair had made it. s4's extra ``repair_design`` right after
the setup repair changed nothing. s5 writes the repaired layout, extracts it
in a session of its own and repairs slew again, and the check passed.

s6 placed each tie within 20 um of its spares, since s5's ties join spares up
to 1 mm apart in the column. It needed 385 ties, and the legalizer of the
routed repair then left two cells overlapping at the SRAM column's edge. The
change was taken back, so the pool's ties still span up to about 1 mm. s7
repairs setup to +0.4 ns, because e7 lost 0.07 ns on a base path beside the
ECO, and its first try stopped when two cells that the setup repair had
resized overlapped their locked neighbours. Resized cells are now unlocked
before the legalizer runs.

ECO trials
----------

=====  ====  ==================================================================  =========================================
trial  base  change                                                              result
=====  ====  ==================================================================  =========================================
e1     s1    first metal-only ECO: gates to the nearest spare of their type      first routing -2.46 ns; repair stopped
                                                                                 (RSZ-3006, no buffer before a don't-touch
                                                                                 load)
e2     s1    base cells left free during repair, resized ones given back         2 of 33 repair buffers found no spare
                                                                                 within 160 um
e3     s3    pool by region and type, dead old-cone gates tied                   first routing -0.40 ns; 4 antenna pins,
                                                                                 no spare diode within 40 um
e4     s3    jumpers at global route for antennas                                detailed route stopped (DRT-1231) on
                                                                                 untouched nets; jumpers dropped
e5     s4    slow nets split by spare buffers, diodes within 300 um              0 DRC, 0 antenna; stopped at the length
                                                                                 report
e6     s5    as e5                                                               setup +0.123, hold +0.070
e7     s5    split nets chosen from 20 paths into each endpoint                  setup +0.231, hold +0.070
e8     s7    as e7                                                               setup +0.419, hold +0.070
=====  ====  ==================================================================  =========================================

e1's worst paths were the access unit's decode into the clock gate of lane A's
bus stage and lane B's read-back select, which took spares from other regions
and drove 14 loads at 4.8 ns of slew. Repair could not buffer nets whose loads
were held as don't-touch, so e2 holds only unchanged nets and gives a resized
cell its master back.

The snapshot's sum ``Vdc + Vd`` takes one operand from the ``Vd`` flops, about
280 um north of the snapshot, and the other from the holding register, so its
gates lie along that way. On drive-1 spares three stages drove 0.08 to 0.14 pF
at over 0.9 ns of slew, and the setup repair's rebuffering failed on every one
of them (RSZ-0075, ``makeBufferedNet failed``). From e5 the script puts a
spare buffer beside each such driver and moves its loads behind it. e6 chose
those drivers from one path per endpoint, which missed the holding register's
paths into the same snapshot bits. e7 takes 20 paths per endpoint and splits
12 nets, and the snapshot then had +0.739 ns. The worst path of e7 was a base
path beside the ECO (``u_lane_b.row_value[1][15]``, +0.30 in the base,
+0.231 in the ECO), whose driver's routed load grew from 0.062 to 0.070 pF when
the router rerouted its neighbours.

The antenna misses of e3 were on nets of lane B's write data. The ECO's ``Vd``
muxes added a branch to each, and the ``sg13g2_nor2_1`` at the far end of the
net reached a Metal4 ratio of 263 against 200. A diode within 40 um was found
for one of the four pins. Global-route jumpers (e4) changed the routing of
untouched nets, which the router then could not reach. From e5 the nearest
free spare diode within 300 um is taken, and the check passed after one round.

On e7's layout the ECO revision's sign-off checks of ``frozen`` (with
``placement`` and ``base_layers``), equivalence, structure, placement,
routing, antenna, slack and electrical passed. ``scripts/gds_layers`` found
Activ, GatPoly, Cont, pSD and NWell identical and Metal1 to TopMetal1 and
their vias different, with 0 of 45,924 standard cells and 0 of 97,814 fill
cells changed. ``scripts/trial_power`` with release 1.2's workload activity
gave 15.875 mW for the base and 15.845 mW for the ECO revision.

On e8 the snapshot had +0.746 ns, the conducting voltages +1.12 to +1.35 ns
and ``Vd`` +2.65 ns. The ECO took 296 spare gates, 39 spare buffers (12 for
split nets, 27 for the repair), 4 spare diodes and 12 spare flops, and rewired
42 gates of the old cones in place. Of the 825
nets whose pins it changed, the longest routed signal net is ``negative_vdc[5]``
(837 um, the snapshot bit to the three lanes), and the longest of all is a
spare tie net of the column (1,176 um).

What was not checked
--------------------

The trials ran the sign-off command only on the subsets named above. The
whole sign-off of both revisions is release 1.3's (runs/086).
