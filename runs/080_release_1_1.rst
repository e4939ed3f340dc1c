Release 1.1: hand-off views for chip integration
================================================

Release 1.1 adds to the views of both revisions what a chip team needs to
place, route, time and check the block: antenna data on every signal pin of
the abstract and an obstruction over the whole outline, Liberty models for
``func`` and ``shift`` at the slow, typical and fast corners with the block's
OCV in their checks, and a netlist without the physical-only cells. No RTL,
constraint, limit, ECO script or flow stage up to GDS changed since release
1.0 (runs/060).

Run
---

The repository at commit c0b48bf was cloned into a new folder, with a build
folder that began empty and an empty ``HOME``. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt both revisions to GDS, wrote and checked their
views, ran ``signoff run`` on each and the own checks of both, and ended with
status 0 after 66 minutes (base flow 19 minutes, ECO layout 12, views 2 for
each revision, sign-off runs 12 and 16). The clone sat where the locked limits are
not beside it, so ``lock`` was not applicable in these two runs. The clone was
then moved beside them unchanged and ``make release`` ran there, which repeats
every check with the release bars, ``lock`` included, and compares the figures
with ``runs/signoff.csv``. Verdict lines are in ``080_release_1_1.txt``::

    SIGNOFF PASS srme: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srme_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS srme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS srme_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both revisions: voltage flops, voltage slack (base,
worst 5.58 ns), clock slots (base), clock report (``clk`` spread 0.405 ns and
0.413 ns at slow), TopMetal2 spacing, scan shift through all eight chains (2,775
and 2,787 flops) and the four-state check.

Views
-----

``make views`` passed on both revisions inside ``make signoff``.

==========================================  ==================  ==================
view check                                  ``srme``            ``srme_eco``
==========================================  ==================  ==================
signal pins with all 13 antenna values      257 of 257          257 of 257
pins recounted from GDS and netlist         257, all agree      257, all agree
instances in ``.v`` / ``_pg.v``             44,315 / 142,112    44,547 / 142,177
abstract obstruction, Metal1 to TopMetal1   whole outline       whole outline
model pins against the netlist ports        257 in 6 models     257 in 6 models
==========================================  ==================  ==================

Each Liberty model was compared with flat timing of the routed block with the
``func`` or ``shift`` derates, at every port (492 figures in ``func``, 500 in
``shift``). The worst difference of each kind, model less flat, in ps:

======  =======  ======  ===========  ======================  ======================
mode    corner   setup   hold         clock-to-output latest  clock-to-output earliest
======  =======  ======  ===========  ======================  ======================
func    slow     -0.1    -3.5         -0.9                    -0.7
func    typ      +0.0    -1.8         -0.8                    -0.7
func    fast     +0.0    -1.1         -0.7                    -0.6
shift   slow     -0.1    -3.5         -0.9                    -0.7
shift   typ      -0.0    -1.8         -0.8                    -0.6
shift   fast     +0.0    -1.1         -0.7                    -0.6
======  =======  ======  ===========  ======================  ======================

These are the base revision's. The ECO revision's are the same to 0.1 ps. The
worst hold difference is at ``host_req`` in every case. The check fails beyond
20 ps. It was seen to fail on a model whose checks came from the write without
derates (184 figures, up to -260.6 ps) and with a margin of 1 ps. The antenna
recount was seen to fail on an abstract in which the Metal3 area of
``in_vdc[3]`` was lowered from 89.271 to 80.271 um2, and the pin check on an
abstract with one pin's antenna data removed.

Layout digests
--------------

``make release`` prints the SHA-256 of each revision's final GDS and DEF, and
of the GDS once more with the dates of its library and cell headers set to
zero (``scripts/layout_digest``). The release 1.0 files were hashed the same
way from the build folder of runs/060.

============  ====  ====================  ====================
revision      file  release 1.0           release 1.1
============  ====  ====================  ====================
``srme``      GDS   ``c2836f23...``       ``17f51101...``
``srme``      DEF   ``40a18264...``       ``57f6f22d...``
``srme_eco``  GDS   ``545971bf...``       ``300e67f2...``
``srme_eco``  DEF   ``eb60adcd...``       ``0196c235...``
============  ====  ====================  ====================

The GDS digests are those without dates. The full digests are in
``080_release_1_1.txt``. The files differ, so release 1.1 is not release
1.0's layout.

The stages were compared in turn. Synthesis, floorplan, macros, power grid and
placement came out the same (identical synthesized netlist and identical DEF
of the placed database). The clock tree stage did not. Its log differs from
release 1.0's in a single line::

    release 1.0   [INFO DPL-0020] Mirrored 16863 instances
    release 1.1   [INFO DPL-0020] Mirrored 16862 instances

and its DEF in the orientation of five clock buffers only (for example
``clkbuf_1_0_1_u_lane_c.result_clk`` at S in 1.0 and FS in 1.1).
``optimize_mirroring`` at the end of the clock tree stage decides these ties
differently from run to run. The stage was run twice more by hand on release
1.0's placed database, at 8 threads each: one run gave release 1.0's DEF and
the other release 1.1's, so the same inputs give either layout. The OpenROAD
project has a change titled "dpl: make optimize_mirroring deterministic" (pull
request 10573). The installed build shows the behaviour, and which builds
carry that change was not checked. The development run and the release 1.0
run had happened to take the same branch.

Global routing, repair and detailed routing then follow from the changed
placement. Against release 1.0 the base has 2 fewer hold buffers (175
``sg13g2_dlygate4sd3_1``) and 5 fewer antenna diodes (182), and 91 instances
sit elsewhere or turned. The ECO revision, built on that base, differs in the
same way (175 delay cells, 186 diodes).

Figures
-------

==========================================  ==================  ==================
figure                                      ``srme``            ``srme_eco``
==========================================  ==================  ==================
setup slack func, slow / fast (ns)          +0.308 / +3.690     +0.310 / +3.690
hold slack func, fast / slow (ns)           +0.074 / +0.229     +0.074 / +0.226
setup slack shift, slow / fast (ns)         +23.746 / +27.512   +23.692 / +27.494
hold slack shift, fast / slow (ns)          +0.074 / +0.262     +0.074 / +0.264
clock latency, skew (ns)                    3.335, 0.414        3.336, 0.413
clock spread slow / fast (own report, ns)   0.405 / 0.177       0.413 / 0.181
port skew (ns)                              0.267               0.271
clock pin slew, typical (ps)                103.7               106.6
static IR drop                              0.055% (0.66 mV)    0.055% (0.66 mV)
power (mW), of it clock tree                17.68, 5.95         17.78, 5.97
placed cells besides fill                   44,485              44,721
cell area (um2), utilization                581,047, 56.1%      584,540, 56.3%
ECO cells added, moved, resized, removed    none                284, 0, 0, 52
nets routed again                           none                998 (sign-off)
router / DRC / LVS faults                   0 / 0 / 0           0 / 0 / 0
mutants, control mutants                    96.7%, 95% (100%)   96.7%, 100%
coverage lines / branches                   98.6% / 96.6%       98.7% / 96.7%
==========================================  ==================  ==================

Against release 1.0 the base's setup slack at slow moved from +0.327 to +0.308
ns and hold at fast from +0.075 to +0.074 ns. The rest moved by as little.

In ``make signoff`` the base revision's control mutant 97 (``port_capture``
held at 1 in the capture enable of lane C's even current bank) stayed a
survivor, at 95% against the bar of 70%. The command sets such a mutant aside
when its analysis shows that it changes only reads that no output uses, and
its help says that this analysis may not finish on a large design. In release
1.0, in the ECO revision of this run and in ``make release`` (the figure in
parentheses) it was set aside, so the score there is 100%. The mutant makes
the bank reload its capture register on every cycle, from an SRAM output that
holds the last word read, so it is left as it is.

What was not done
-----------------

- The release was not repeated until the layout matched release 1.0's, and
  the clock tree stage was not changed, since this release changes no flow
  stage. Both layouts are signed off. A later change to the layout can make
  the flow repeat by leaving out ``optimize_mirroring`` (also called in the
  placement stage) or by moving to an OpenROAD that has the upstream change,
  and will then be a new layout. Whether the later stages hold other such
  ties was not tested.
- The views of release 1.0's databases were written by the same commit and
  passed every view check as well (antenna recount of all 257 pins, timing
  models within 3.7 ps), but those databases are not part of this release.
