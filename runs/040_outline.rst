Outline at 52% starting utilization
===================================

The outline of runs 003 to 032 was sized from the synthesis at ``FRAC_W`` = 8
(514,468 um2 of cells) and then typed into the flow settings. The frozen RTL at
``FRAC_W`` = 6 synthesizes to 469,886.6 um2 (port buffers aside), so cells and
SRAMs filled only 50.6% of that core at the start. The floorplan stage now
derives the core from its own synthesis report every run, at 52%, with the die
four times as tall as wide and the pin margins unchanged
(``flow/floorplan.tcl``)::

    floorplan: cells 469887 um2 and SRAMs 956639 um2 at 52% need 2743318 um2
    floorplan: starting utilization 52.07% of a 820.80 x 3337.74 um core
    floorplan: die 840.96 x 3363.84 um, core 820.80 x 3337.74 um at (10.08, 11.34)

The lanes shrink from 1,002.3 to 985.9 um, which leaves 100.6 um of spare
height in each lane for the gap between its pairs (at least 40 um). The south
region keeps 380 um and the channels 60 um. ``check_floorplan`` now checks the
starting utilization against the synthesis report (52% within half a point)
and was seen to fail with 465,801 um2 and with 530,000 um2 on this outline.

The "after" column is the development run ``build/srme3`` at commit 5cbec4b
plus the two fixes that followed it (the same scripts as the release run),
which also carries the new clock tree, scan chains and tie sharing.

==============================  ======================  ======================
figure                          before (run 032)        after (srme3)
==============================  ======================  ======================
core (um)                       832.80 x 3,386.88       820.80 x 3,337.74
die (um)                        852.96 x 3,411.84       840.96 x 3,363.84
die area (um2)                  2,910,163               2,828,856
starting utilization            50.6%                   52.07%
placed utilization              53.9%                   54.9%
routed utilization              55.1%                   56.1%
setup WNS, slow (ns)            +0.403 (sign-off)       +0.327 (flow, per corner)
hold WNS, fast (ns)             -0.034 (sign-off)       +0.075 (flow, per corner)
global-route overflow           0                       0
==============================  ======================  ======================

The locked limits hold the die area between 2,790,000 and 2,840,000 um2.
