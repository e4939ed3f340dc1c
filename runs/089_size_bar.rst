Size against the planned cells
==============================

The locked limits of both revisions now set ``cells = 31000``, the planned
size of about 31,000 cells, which sign-off's size check allows 1.5 times: a
bar of 46,500 cells. Before, both files set 62,000 ("twice the planned 31,000
cells"), which put the bar at 93,000, three times the plan. Nothing else in
the limits files changed. The RTL, the constraints, the flow and the layouts
did not change, so no layout or whole sign-off run was made for this; the
next whole run reads the new limits.

Run
---

On 2026-12-27 both locked limits files were copied into ``signoff/``
unchanged. On that checkout (commit f361e1d, whose RTL, constraints and flow
are release 1.5's, commit aa2f3cf, with only the two limits files and
documents changed) ``make synth`` and ``make eco-copy eco_synth`` wrote the
synthesized netlists of both revisions into an empty build folder in 28 and
27 seconds. Their SHA-256 digests begin 1077a7712327 (``srme``) and
bcdeb6b0fe45 (``srme_eco``), the digests that the repeatable-flow run
recorded (runs/082), and their cell counts equal those of release 1.5's
record in ``runs/signoff.csv``. Then::

    signoff run signoff/srme.toml --only lock,size --out build/signoff/size_srme
    signoff run signoff/srme_eco.toml --only lock,size --out build/signoff/size_srme_eco

Both ended with status 0 (excerpts in runs/089_size_bar.txt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 6 s
    figures: synth_cells=40068
    SIGNOFF PARTIAL srme (not signed off): 2 passed; not run: ...

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    figures: synth_cells=40236
    SIGNOFF PARTIAL srme_eco (not signed off): 2 passed; not run: ...

``signoff lock`` printed ``LOCK PASS`` (0 of 5 locked files missing or
changed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - revision
     - synthesized cells
     - against the plan
     - counted by the size check (buffers and ties aside)
     - bar
   * - ``srme``
     - 40,068
     - 1.29 times
     - 36,668 (1.18 times)
     - 46,500
   * - ``srme_eco``
     - 40,236
     - 1.30 times
     - 36,836 (1.19 times)
     - 46,500

The size check compares the count without buffers and tie cells (its item
text: "36668 cells (at most 46500), buffers and ties aside; 31000 planned");
the synthesized count of ``runs/signoff.csv`` includes the 3,392 tie cells and
8 port buffers of the base (3,400 in all in the ECO revision). Both revisions
pass with 9,832 and 9,664 cells to spare. The reason the block is above the
plan is given in the specification, section Sizing parameter: the slow corner
needs the delay-oriented mapping.

This run checked only the lock and the size. It did not rebuild or judge any
layout; the other checks of both revisions stand on release 1.5's run
(runs/088).
