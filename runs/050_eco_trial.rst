ECO trial on the routed base
============================

This run takes the ECO revision ``srme_eco`` through ``make eco_synth eco_layout`` at 4 threads, with
``eco/rtl.patch`` applied by ``make eco-copy``. The base is the routed database of the flow as it stood after
route repair (``final.odb``, 44,504 cells besides fill), copied into the run's own build folder. An earlier trial
on an older routed base without route repair (46,634 cells) gave the same counts and is noted at the end.

The ECO synthesis gives 2,787 flops, the base's 2,775 and the 12 ``Vd`` flops. A SAT sweep of both netlists
together finds the register and clock gate inputs whose function changed::

    eco_cones: registers and clock gates changed 94 (94 inputs)
    eco_cones: copied cone of 407 gates as synthesized, 329 mapped again by '&dc2; &synch2; &nf -a -R 1000'
    eco_cones: gates added 329 (45 complements of base nets, 0 ties)
    eco_cones: base gates left without loads in the synthesized netlist 132

They are the 54 conducting voltage flops, 16 bits of the ``-Vdc`` snapshot, 12 bits of lane B's read-back
register, 10 flops of the access unit and the lane-A port stage, and two clock gate enables. Every other
register's input equals a base net in function, although synthesis built much of the design differently around
the new logic. The cone of the changed inputs holds 407 gates as synthesized for delay, 45 of them inverters onto
base nets. Mapped again with unit area for every cell it takes 329, because the limit counts cells, not area.

Cause and fix
-------------

The first complete trial on the older base copied the cones gate for gate and would have added 362 cells before
any repair, against the limit of 300. Three steps brought the count down. The cone is mapped again for fewest
cells, as above. A gate of the old cones that no longer drives anything stays in place, disconnected, and takes
the connections of a new gate of the same function whose computed place lies within 80 um. 80 of 137 freed
gates were taken so, and 5 more took buffers of the repair. A new load of a base net is moved to the nearest net
of that net's buffer tree with a free slot below the fanout limit of 8, which left 16 fanout repairs instead of
24. During the repair every net that the ECO left unchanged is held (``setDoNotTouch``), so that hold repair does
not buffer base paths that sat between 0 and the 0.05 ns margin.

The lane-B leaves' existing sinks are no longer all on one chain after the chains were rebalanced::

    eco: 11 sinks of the lane-B leaves lie on chain 2
    eco: 1 sinks of the lane-B leaves lie on chain 3
    eco: 12 flops joined chain 2 after reg_rdata_b\[3\]$_SDFF_PN0_

The script now takes the chain that holds most of them. Every chain was traced again from ``scan_in`` to
``scan_out`` after the stitch (chain 2 with 395 flops, chains 0 to 6 otherwise 383 or 384, chain 7 93).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - edited, before repair
     - final
   * - setup worst slack, slow (ns)
     - -0.237 (8 endpoints)
     - +0.325
   * - hold worst slack, fast (ns)
     - +0.075
     - +0.075
   * - setup into conducting voltage A / B / C (ns)
     -
     - 1.120 / 1.368 / 1.132
   * - setup into the ``-Vdc`` snapshot / ``Vd`` (ns)
     -
     - 1.706 / 4.513
   * - setup into ``voltage`` A / B / C (ns)
     - 5.808 / 6.654 / 5.561
     - 5.808 / 6.659 / 5.559
   * - cells added / moved / resized / removed
     - 261 / 0 / 0 /
     - 284 / 0 / 0 / 52
   * - router DRC markers, antenna violations
     -
     - 0, 0

The failing paths before repair ran from ``Vd`` through the one-on negation to the conducting voltage of lane C.
``repair_design`` put 28 buffers on 16 nets over the fanout limit, which left 3 of the 8 endpoints failing, and
setup repair resized one gate for them. Hold repair found nothing. The script reports ``eco: added and moved 284
of at most 300`` and ``eco: nets routed again 622``, and times each mode at each corner in a session of its own::

    report: func slow setup WNS 0.3248 ns, hold WNS 0.2189 ns
    report: func fast setup WNS 3.6920 ns, hold WNS 0.0754 ns
    report: shift slow setup WNS 23.7587 ns, hold WNS 0.2544 ns
    report: shift fast setup WNS 27.5169 ns, hold WNS 0.0754 ns

The layout stage took 915 s and the ECO synthesis 32 s. A second run gave the same DEF.

Sign-off's checks on this layout, run with ``--only``:

============================  =====================================================================
check                         result
============================  =====================================================================
frozen                        PASS, 12 changes allowed on the clock tree (the ``Vd`` flops)
placement, routing, antenna   PASS
equiv                         PASS against the ECO synthesis, with ``scan_en`` = 0
parasitics, slack             PASS, setup +0.325 ns, hold +0.075 ns
electrical, clocks            PASS
goals                         ``eco_cells_added_moved`` = 284 (cells_added 284, cells_moved 0)
============================  =====================================================================

Sign-off counts 990 rerouted nets, against the 622 whose pins changed, because the router also moves wires of
neighbouring nets.

The trial on the older base (run 5 of this series in the scratch build) gave 284 cells added, 0 moved, 61
removed, setup met after repair (-0.893 ns before), hold +0.022 ns, 0 DRC markers and 0 antenna violations, and
passed frozen, placement, routing, antenna and equiv.

Not run or still open
---------------------

- The testbench, gatesim, the scan shift simulation through chain 2, DRC and LVS were not run on this layout.
- The base used here was copied from the flow's build at the time of the run, and the final base will give other
  counts. The margin to the limit is 16 cells.
- The ECO plan expects 183 logic cells and about 260 in all. The copied cones need 329 before the freed gates
  are taken, mainly for the ``Vdc + Vd`` adder and its negation (102 as synthesized) and lane B's read-back
  (60), which synthesis rebuilds whole where the plan counted one AND-OR gate for each bit.
