Release run: both revisions signed off
======================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran with an empty
``HOME`` in a fresh worktree of the repository, whose build folder began empty.
The base flow was built there at commit d700215, and ``make signoff`` at commit
ab14642 then found every base stage's inputs unchanged by content (the two
commits differ only in the ECO, view and documentation files), so it went on
from the base's GDS: the base views, ``make eco-copy eco_synth eco``, the ECO
views, ``signoff run`` on ``srme`` and ``srme_eco``, and the own checks of both.
The base DEF is byte for byte the one of the development run ``build/srme3``,
so the flow repeats exactly at 8 threads. The flow took about 17 minutes, the
ECO layout about 15, the views 4 and each sign-off run about 10. Verdict lines
are in ``060_release.txt``::

    SIGNOFF PASS srme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the figures to
``runs/signoff.csv`` in this run. Every own check passed on both revisions:
voltage flops (R12), voltage slack (R10, R16, base only), clock slots (R8, base
only), clock report, TopMetal2 spacing, scan shift through all eight chains
(2,775 and 2,787 flops) and the four-state check. ``make views`` wrote and
checked the views of both revisions (model port timing within 20 ps of flat
timing at each corner).

``make release`` then ran ``signoff run --release`` on both revisions in the
same worktree, which runs every check again with the release bars and compares
the figures with ``runs/signoff.csv``::

    SIGNOFF PASS srme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS srme_eco: 31 passed; not applicable: rebuilt, levels, faults

==========================================  ==================  ==================
figure                                      ``srme``            ``srme_eco``
==========================================  ==================  ==================
setup slack func, slow / fast (ns)          +0.327 / +3.693     +0.325 / +3.692
hold slack func, fast / slow (ns)           +0.075 / +0.221     +0.075 / +0.219
setup slack shift, slow / fast (ns)         +23.800 / +27.531   +23.759 / +27.517
hold slack shift, fast / slow (ns)          +0.075 / +0.257     +0.075 / +0.254
clock latency, skew (ns)                    3.331, 0.424        3.335, 0.415
clock spread slow / fast (own report, ns)   0.414 / 0.179       0.415 / 0.179
port skew (ns)                              0.270               0.266
clock pin slew, typical (ps)                105.4               105.7
static IR drop                              0.056% (0.67 mV)    0.056% (0.67 mV)
power (mW), of it clock tree                17.67, 5.94         17.77, 5.97
synthesized cells (logic cells)             40,068 (36,668)     40,236 (36,836)
placed cells besides fill                   44,492              44,727
cell area (um2), utilization                581,107, 56.1%      584,594, 56.3%
die (um2)                                   2,828,855           2,828,855
ECO cells added, moved, resized, removed    none                284, 0, 0, 52
nets routed again                           none                990 (sign-off)
router / DRC / LVS faults                   0 / 0 / 0           0 / 0 / 0
mutants, control mutants                    96.7%, 100%         96.7%, 100%
coverage lines / branches                   98.6% / 96.6%       98.7% / 96.7%
==========================================  ==================  ==================

Against the third whole run of the old outline (run 032), the base's setup
slack fell from +0.403 to +0.327 ns on the 3% smaller core, and hold went from
-0.034 to +0.075 ns. Power rose from 15.94 to 17.67 mW, most of it in the
clock tree's balancing pads (595 ``sg13g2_buf_2`` cells), which brought the
spread of ``clk`` from 1.13 to 0.41 ns.

The ECO spends the reserve it was given: the worst setup slack into the
conducting voltage is 1.120 ns (lane A) against 5.8 ns in the base, and into
the ``-Vdc`` snapshot 1.706 ns against 3.770 ns. The ECO layout keeps the base's
ports, pins, outline and clock tree (``frozen`` passes, the twelve ``Vd`` flops
being the only new clock sinks), and its 284 added cells stay under the limit
of 300 with 16 to spare.
