Clock tree balanced by branch
=============================

Run 020 measured ``clk`` at the slow corner from 2.261 to 3.387 ns over its
register clock pins (1.126 ns of spread), with region means from 2.572 ns
(lane C) to 3.026 ns (south region) and up to 0.73 ns inside one region. The
same spread was read again on the routed database of run 026 with sign-off's
parasitics (``scripts/clock_report``: 1.129 ns). Grouping the registers by the
cell that roots their branch showed two causes:

- The trunk climbed from the south edge through the south region, lane A, B
  and C in turn. Delay buffers ahead of the early taps matched the tap means on
  placement estimates, but once routed the trunk ran on the upper layers and
  lane C came out 0.25 ns earlier than the south region.
- Inside a tap, the branches behind a clock gate arrived up to 1.0 ns after
  the ungated ones, and the gates differed among themselves by the depth of
  their own trees (16 registers against 112). The flow padded only the mean of
  the ungated registers against the mean of the gated ones.

Fixes (``flow/cts.tcl``, ``flow/clock_balance.tcl``):

- The trunk now climbs to the middle between the south region's and lane C's
  registers and splits into a northern and a southern branch, so the two end
  taps see about the same trunk (8 buffers each way).
- Every branch (each clock gate, each tap's register tree, each ECO leaf) is
  padded with ``sg13g2_buf_2`` cells to the latest branch mean, in up to three
  rounds at the clock tree stage. A tap takes the pads that all its branches
  need. The latest gates are first hung one level higher where a slot is free
  (8 gates in this run), which lowered the target by about 0.35 ns and the pad
  count from 767 to 448.
- The branches are balanced again on global-route parasitics (147 pads), and on
  the extracted layout every branch whose earliest register is more than
  0.42 ns ahead of the latest register gets pads (none were needed here).
- An SRAM's clock buffer takes the same pads as its capture gate, so the SRAMs
  stay about 0.35 to 0.40 ns ahead of their capture flops.
- ``scripts/clock_report`` now fails when ``clk`` spreads more than 0.5 ns at
  the slow corner. It reads the late arrival without the OCV derates, which are
  a margin of the timing checks and not part of the tree. It was seen to fail
  on the routed database of run 026 (1.129 ns) and on an early trial of this
  work (0.514 ns with the derates still applied).

Development runs, all with sign-off's extraction at the slow corner:

==========================================  ===========  ===========  =================
run                                         spread (ns)  mean (ns)    clock pads
==========================================  ===========  ===========  =================
run 026 database (old trunk and padding)    1.129        2.736        
old trunk, branch pads, route pads 0.1 ns   0.490        4.304        782 + 244
split trunk, branch pads, route pads        0.526        4.026        767 + 269
split trunk, gates pulled, grt pads         0.417        3.330        448 + 147 + 0
==========================================  ===========  ===========  =================

The last row is ``build/srme3``, the release run's scripts before the slew repair at
``route_repair`` was added (the release run read 0.414 ns). Its clock
report at each corner, without OCV derates::

    corner   clock         flops     min (ns)    mean (ns)     max (ns)  skew (ns)
    slow     clk            2682        3.184        3.330        3.602      0.417
    slow     host_clk         93        1.180        1.383        1.604      0.424
    typical  clk            2682        1.960        2.046        2.219      0.260
    typical  host_clk         93        0.733        0.855        0.991      0.258
    fast     clk            2682        1.269        1.331        1.448      0.179
    fast     host_clk         93        0.483        0.562        0.650      0.167

What limits the spread now is a few leaves far from their gate: the result
gates of lanes A and C and the payload gate of lane C's port stage each have a
leaf about 0.3 ns behind their branch mean, because their registers lie far
apart. Padding whole branches cannot lift those leaves' neighbours without
lifting every branch. The three ECO leaves in lane B keep 4 free slots each
(12 in all, design review R8), as ``scripts/check_clock_slots`` checks on the
final layout.
