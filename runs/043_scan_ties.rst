Scan chains and tie cells
=========================

The chains were ordered by location, two for each lane, one for the south
region and one for ``host_clk``, and held 93 to 503 flops (run 032). Shift time
is set by the longest chain. ``place_global`` also gave every tied pin a tie
cell of its own (3,392 tie cells), because every scan flop of the kit has a
reset pin and ``repair_tie_fanout`` places one tie for each load.

Fixes:

- ``flow/scan_stitch.tcl`` lays every ``clk`` flop on one serpentine of 40 um
  bands from the south edge to the north edge, walks each SRAM channel once as a
  loop from its mouth, and cuts the serpentine into seven chains of nearly
  equal length, never inside a channel. Chain 7 keeps exactly the ``host_clk``
  flops. A chain never ends on a synchronizer's first stage.
- ``flow/place_global.tcl`` then merges ties of one kind and one fence, up to 8
  loads on a tie (the kit's fanout limit), with every load within 16 um of the
  tie before legalization, and moves each shared tie to the centre of its loads,
  inside its channel fence where it has one.
- ``scripts/check_floorplan`` traces every chain on the placed database and
  fails if chains 0 to 6 are not within 10% of their mean, if chain 7 holds a
  ``clk`` flop or misses a ``host_clk`` flop, or if a scan flop is on no chain.
  It was seen to fail on the old placed database (-34.5% to +31.3%), on a
  bypassed flop, on a ``clk`` flop moved into chain 7 and on a flop without
  scan. ``scripts/scan_shift_sim`` shifts every chain of the final netlist and
  now also fails on a flop that is on no chain, which it missed before.

================================  ====================  =====================
figure                            before (run 032)      after (srme3)
================================  ====================  =====================
chain lengths 0 to 6              93 to 503             383 to 384
chain 7 (``host_clk``)            93                    93
tie cells after place_global      3,392                 1,045
widest tie fanout                 1                     8
farthest tie load                 about 16 um           16.0 um as planned,
                                                        23.6 um legalized
                                                        (older outline)
================================  ====================  =====================

The scan links are as short as before (73.3 mm of flop-to-flop wiring on the
older outline, measured on both orderings). Repair at placement found the same
slew, fanout and capacitance misses as before, and no tie net was buffered.
