Read data held through the acknowledge
======================================

The interface (Register port, Handshake) says that after a read
``host_rdata`` holds the data for as long as ``host_ack`` is high. The bench
sampled ``host_rdata`` once, at the edge where it saw ``host_ack`` high, and
dropped ``host_req`` at once, so ``host_ack`` was high for one host cycle and
the host side's ``Acknowledging`` state never met ``host_req`` still high:
coverage listed ``rtl/srme_host_port.sv:74`` (the ``else`` of ``if
(!host_req)``) as the one uncovered branch of the register port.

Change
------

``host_transfer`` in ``tb/srme_tb.sv`` now holds ``host_req`` for 0, 1 or 2
more host cycles after the acknowledge, in turn by transfer count (no random
draw is added, so every run's random stream is the same as before). After a
read it compares ``host_rdata`` with the acknowledged value at every host
clock's falling edge while ``host_ack`` is high, both while the request is
held and while waiting for the acknowledge to fall. ``eco/tb.patch`` was made
again against the new bench with the same content.

No RTL, constraint, flow stage, limit or layout changed. The released
revisions (release 1.1, runs/080) are the same; the bench is not part of the
hand-off.

Seen to fail
------------

A copy of the sources in which the host side reloads ``host_rdata`` with the
inverted read data while acknowledging (read gate enabled by ``finish`` or
the ``Acknowledging`` state, data ``~read_data`` in that state) was run with
``signoff run signoff/srme.toml --only bench``. All 11 runs failed; the
``regmap`` run's first message::

    BENCH FAIL host_rdata changed from 0x00000000 to 0xffffffff while host_ack was high after the read of 0x0000 (at 363.3 ns)

With only the comparison and without the held request, the same copy had
passed all 11 runs, which is why the request is now held.

Results
-------

Runs on this commit's sources, 8 threads, build folder of the working copy:

==============================  ====================  ====================  ===================
figure                          release 1.1 (080)     ``srme`` now          ``srme_eco`` now
==============================  ====================  ====================  ===================
bench                           11 runs pass          11 runs pass          12 runs pass
line coverage                   98.6% / 98.7%         98.6% (363 of 368)    98.7% (377 of 382)
branch coverage                 96.6% / 96.7%         97.2% (173 of 178)    97.2% (176 of 181)
mutants, all                    96.7%                 96.7% (29 of 30)      96.7% (29 of 30)
mutants, control                95% / 100%            100% (20 of 20)       100% (20 of 20)
gate-level runs (``gatesim``)   pass                  22 of 22 pass         24 of 24 pass
==============================  ====================  ====================  ===================

``make function`` gave the ``srme`` column (``lock``, ``design``, ``bench``,
``coverage``, ``mutants``), ``make eco-test`` the ``srme_eco`` column. The
gate-level rows are ``signoff run --only gatesim`` with the new bench on
release 1.1's netlists of each revision (its build folder, read only). The
branch newly covered in both is ``rtl/srme_host_port.sv:74``.

Mutant 11 (``finish`` without its state term) still survives both. It reloads
``host_rdata`` from the model side's read data whenever done is high and the
model side is ready. Done stays high, with the read data unchanged, from the
access until the request has fallen, so in the acknowledge the mutant reloads
the value that the host already holds, now checked over up to three host
cycles; at any other time ``host_rdata`` is undefined by the interface. This
is an argument from the RTL, not a proof: no formal equivalence check of the
mutant was run.

``.ci/run`` on a clean clone of the commit that added this record (f569f61),
with an empty ``HOME`` at 8 threads, passed in 13 minutes 44 seconds.
