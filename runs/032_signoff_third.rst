Third whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
02310a4 at 8 threads, with repair of slew and capacitance on global-route
parasitics (20% margins) and a hold margin of 0.1 ns at global route. The flow
took about 20 minutes and the checks about 9. Verdict lines are in
``032_signoff_third.txt``::

    SIGNOFF FAIL srme (not signed off): 23 passed; failed: antenna, drc, lvs, clocks, electrical, record;
    open: slack; not applicable: frozen, rebuilt, levels, faults

Antenna, drc, lvs, clocks, electrical and record failed only on pending rows
that the checkout still held and that now cover nothing: each of those checks
passed, and the rows are gone. One item is open:

- slack: one hold path from ``scan_in[6]`` to ``u_lane_a.u_flux_integrator.total_sum[8]``
  (the first flop of chain 6) at -0.034 ns at the fast corner, in both modes.
  The flow's own timing reads the path as met (worst hold +0.042 ns at the fast
  corner on its extraction), so its hold repair, with a margin of 0.05 ns in
  run 031 and 0.1 ns here, does not touch it. Sign-off's fast corner uses
  minimum RC (0.88 of the extracted capacitance).

Every project check passed.

==============================  =====================  ==================  ==================
figure                          first run (030)        second run (031)    this run
==============================  =====================  ==================  ==================
setup slack, slow (ns)          +0.414                 +0.483              +0.403
hold slack, worst (ns)          -0.090                 -0.043              -0.034
setup slack, fast / shift (ns)  +3.646 / +23.486                           +3.683 / +23.771
clock latency, skew (ns)        2.825, 1.172                               2.848, 1.001
clock pin slew, typical (ps)    160.7                                      99.1
static IR drop                  0.076%                                     0.064% (0.76 mV)
power (mW)                      15.89                  15.93               15.94
logic cells                     36,496                                     36,668
cell area (um2)                 591,523                595,339             597,578
utilization                     54.9%                                      55.1%
router / DRC / LVS faults       0 / 216,036 / 317,082  0 / 0 / 0           0 / 0 / 0
antenna nets                    26                     0                   0
mutants, control mutants        93.3%, 95%                                 93.3%, 100%
coverage lines / branches       98.6% / 96.6%                              98.6% / 96.6%
==============================  =====================  ==================  ==================

``runs/signoff.csv`` holds this run's figures.
