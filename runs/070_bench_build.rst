Bench build time
================

``make bench`` builds the testbench with ``verilator --binary`` and then runs
the eleven bench runs. Its C++ build took about half an hour. Verilator inlines
the register transfer task (``host_transfer``) and the checks it calls at each
of its calls, so the testbench's main initial block becomes one C++ coroutine of
386,593 lines (``eval_initial__TOP__Vtiming__3__1`` in
``Vsrme_tb___024root__0.cpp``, 31.7 MB, with 220 copies of the transfer task's
time-out message). g++ spends nearly the whole build optimizing that one
function at Verilator's default ``-Os``, on a single core, so more build jobs
do not help.

The sign-off bench builds the same testbench in a few minutes because its
output options place that long file among the slow classes, which are compiled
without optimization (``OPT_SLOW`` is empty), and it compiles in about 70 s
there.

Fix
---

``tb/bench.mk`` now passes ``-MAKEFLAGS OPT_FAST=-O0``, so the whole model is
compiled without optimization. Nothing that the runs drive or check changed.
The other options were tried on the same sources first:

- ``/*verilator no_inline_task*/`` on ``host_transfer`` is refused by Verilator
  5.046, because the task drives the module's own signals::

      %Error-IMPURE: build/probe/tbA/srme_tb.sv:560:18: Unsupported: External variable referenced by non-inlined function/task: 'srme_tb.host_transfer'

  It would also have changed ``tb/srme_tb.sv``, which ``eco/tb.patch`` is made
  against.
- ``--output-split-cfuncs 1000`` with ``OPT_FAST=-O1`` (the sign-off build's
  optimization) cannot split a coroutine. The file kept its one function,
  Verilator itself took about 4 minutes, and g++ had not finished that file at
  ``-O1`` after 11.7 minutes, when it was stopped.

Results
-------

The build before was the unchanged command, run into a scratch folder on this
commit's sources while the machine was shared with other jobs. The run times
are the sum of the eleven runs, one after another, with seed 1.

==================================  ==================  ==================
figure                              before (``-Os``)    after (``-O0``)
==================================  ==================  ==================
Verilator                           75 s                112 s
C++ build                           1,776 s             72 s
build in total                      30 min 52 s         3 min 4 s
eleven runs, one after another      21.7 s              149.3 s
``make bench BENCH_JOBS=4``         about 31 min        3 min 50 s
==================================  ==================  ==================

Verilator's own time varies with the load on the machine (75 to 120 s over
these builds) and does not depend on the optimization level. The longest run
(``workload``) now takes 24 s with four runs in parallel, and all eleven runs
passed::

    workload: PASS in 23.7 s
    reset_model: PASS in 23.2 s
    bench: all runs passed

The sign-off command builds the bench itself, so its figures do not depend on
``tb/bench.mk``. ``make function SIGNOFF_OUT=build/signoff NUM_THREADS=4`` was
run after the change to confirm them. It ended with ``SIGNOFF PARTIAL``, as
``--only`` gives, after 7 min 47 s::

    PASS  bench        15 of 15 items passed, 348 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 466 s

=====================  ============================================
figure                 sign-off report
=====================  ============================================
bench runs             11 of 11 pass, 8 cycles per step
mutants                96.7% (29 of 30 caught, survivor 11)
control mutants        100% (20 of 20 caught)
line coverage          98.6% (363 of 368)
branch coverage        96.6% (172 of 178)
=====================  ============================================

They are the base revision's figures of the release run (run 060). The
``lock`` check was not applicable in this worktree, which has no lock folder
beside it.

Not checked
-----------

``make bench`` was run at ``BENCH_JOBS=4`` and seed 1 only. The build time
before was measured once, and the time on an idle machine may be shorter. The
ECO revision's bench was not run, because no ECO patch touches
``tb/bench.mk`` and the sign-off command builds that bench on its own.
``make eco-copy`` still applies every patch.
