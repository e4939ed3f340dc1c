Interface specification
=======================

``srme`` has four interfaces. The drive input and the model output run on
``clk`` and carry one step's input and one step's results. The register port
runs on ``host_clk`` and reaches the model through synchronizers, and you use
it to load grids and coefficients while the engine is halted and to start and
stop the engine. The clock, reset and test pins complete the set. The numbers
and formats of the model itself are in the specification, section Numerics.

Ports
-----

The module header lists the ports in the order of this table. Every input is
budgeted for an ``sg13g2_buf_4`` driver and every output for a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 18 20 24

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``clk``
     - in
     - 1
     -
     - south
     - 8.695 ns period, 40 ns in shift
   * - ``host_clk``
     - in
     - 1
     -
     - south
     - 20 ns period, 40 ns in shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous, released on ``clk``
     - south
     - none, see Resets
   * - ``host_rst_n``
     - in
     - 1
     - asynchronous, released on ``host_clk``
     - south
     - none, see Resets
   * - ``scan_en``
     - in
     - 1
     - ``clk`` and ``host_clk``
     - south
     - input delay 25% of the period
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - input delay 25% of the period
   * - ``scan_in``
     - in
     - 8
     - chains 0 to 6 ``clk``, 7 ``host_clk``
     - south
     - input delay 25% of the period
   * - ``scan_out``
     - out
     - 8
     - chains 0 to 6 ``clk``, 7 ``host_clk``
     - south
     - output delay 25% of the period
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west, lane B
     - input delay 3.9 ns
   * - ``in_gate``
     - in
     - 6
     - ``clk``
     - west, lane B
     - input delay 3.9 ns
   * - ``in_vdc``
     - in
     - 16
     - ``clk``
     - west, lane B
     - input delay 3.9 ns
   * - ``in_angle``
     - in
     - 16
     - ``clk``
     - west, lane B
     - input delay 3.9 ns
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east, lane B
     - output delay 3.5 ns
   * - ``out_current_a``, ``out_current_b``, ``out_current_c``
     - out
     - 16 each
     - ``clk``
     - east, each at its lane
     - output delay 3.5 ns
   * - ``out_torque``
     - out
     - 16
     - ``clk``
     - east, lane B
     - output delay 3.5 ns
   * - ``out_flux_a``, ``out_flux_b``, ``out_flux_c``
     - out
     - 16 each
     - ``clk``
     - east, each at its lane
     - output delay 3.5 ns
   * - ``host_req``, ``host_write``
     - in
     - 1 each
     - ``host_clk``
     - south
     - input delay 10 ns
   * - ``host_addr``
     - in
     - 16
     - ``host_clk``
     - south
     - input delay 10 ns
   * - ``host_wdata``
     - in
     - 32
     - ``host_clk``
     - south
     - input delay 10 ns
   * - ``host_ack``
     - out
     - 1
     - ``host_clk``
     - south
     - output delay 10 ns
   * - ``host_rdata``
     - out
     - 32
     - ``host_clk``
     - south
     - output delay 10 ns

In ``shift`` every port's budget is 25% of the 40 ns period, in and out.
``test_mode`` must be 0 in functional operation.

Drive input
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - ``in_gate[2k+1]``
     - upper switch of phase k (A = 0, B = 1, C = 2), 1 = on
   * - ``in_gate[2k]``
     - lower switch of phase k, 1 = on
   * - ``in_vdc[15:0]``
     - DC-link voltage, unsigned
   * - ``in_angle[15:0]``
     - rotor angle, unsigned, wraps at 2^16

The drive input is a valid-only bus and never pushes back. Every ``clk`` edge
at which ``in_valid`` is high loads ``in_gate``, ``in_vdc`` and ``in_angle``
into the holding register. Each step works on a snapshot of the holding
register, taken at the edge just before the step's s0. For the first step
after run that is the edge at which the run write is performed, and for every
later step it is the edge that closes s7 of the step before. The snapshot takes
the value that the holding register had before that edge.

A step therefore uses the last value whose ``in_valid`` edge came strictly
before the step's snapshot edge. In terms of step n while the engine runs:

.. list-table::
   :header-rows: 1

   * - ``in_valid`` high in
     - value is first used by
   * - s0 to s6 of step n
     - step n + 1
   * - s7 of step n
     - step n + 2
   * - a cycle while halted, before the cycle in which run = 1 is performed
     - the first step
   * - the cycle in which run = 1 is performed
     - the second step

A later ``in_valid`` before the same snapshot edge overwrites an earlier one,
which is then never used. Beat n appears in s0 of step n + 1, so an input that
you send in reaction to beat n is first used by step n + 2. While ``rst_n`` is
asserted, and at the first two ``clk`` edges after it rises, ``in_valid`` is
ignored, and the model reset clears the holding register to 0.

Model output
------------

.. list-table::
   :header-rows: 1

   * - port
     - value at beat n
   * - ``out_current_k``
     - current of phase k in step n, signed
   * - ``out_torque``
     - torque sum of step n, signed, saturated to 16 bits
   * - ``out_flux_k``
     - bits 23:8 of the flux of phase k after step n's update, which is the
       flux that step n + 1 starts from
   * - ``out_valid``
     - high for exactly one cycle per beat

The outputs change at the edge that closes s7 of step n, together with the
rise of ``out_valid``. ``out_valid`` falls at the next edge, and the outputs
hold their values until the next beat. While the engine runs, beats are exactly
8 cycles apart. The first beat after run comes 8 edges after the edge at which
the run write is performed. When you halt the engine, the step in progress
finishes with its beat, and no beat follows it. A model reset drives every
output to 0 and ``out_valid`` low, and a step cut by the reset gives no beat.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on
``host_clk``. One transfer runs in this order:

#. The host drives ``host_write``, ``host_addr`` and, for a write,
   ``host_wdata``, and raises ``host_req``. It keeps them stable until
   ``host_ack`` rises.
#. The block performs the access and raises ``host_ack``. For a read,
   ``host_rdata`` holds the data for as long as ``host_ack`` is high.
#. The host drops ``host_req``.
#. The block drops ``host_ack`` at the first rising edge of ``host_clk`` at
   which ``host_req`` is low.

``host_rdata`` is meaningful only while ``host_ack`` is high at the end of a
read. At any other time, and during a write's acknowledge, its value is
undefined. The host may raise the next request at any time after ``host_ack``
falls. The block starts it once the previous transfer has cleared the crossing
between the clocks, so the host may simply wait longer for the next
acknowledge.

Inside the block the request is captured in ``host_clk`` flops, crosses to
``clk`` as a level through a two-flop synchronizer, and is performed by the
access unit. A done level returns through another two-flop synchronizer and
raises ``host_ack``. A read, or a write to a writable register, of a phase
register or a bank while the engine is halted takes 9 ``clk`` cycles inside
the block, because it travels the lane bus. Every other access takes one,
including a refused access and an ignored write to ``CURRENT_k``. A run = 0
write also waits for the end of the step in progress. The handshake is the
same for every access. The port performs one transfer at a time, so two
accesses never meet inside the block.

With ``clk`` at 8.695 ns and ``host_clk`` at 20 ns, ``host_ack`` rises the
number of ``host_clk`` cycles in the table below after the transfer starts. A
transfer starts at the first rising edge of ``host_clk`` at which ``host_req``
is high, but never before the third or fourth edge after the edge at which the
previous ``host_ack`` rose (which one depends on the phase between the
clocks). A host that raises the next request as soon as ``host_ack`` falls can
therefore wait up to two cycles more. After either reset the table holds for a
request that is first seen at the fifth rising edge of ``host_clk`` after the
reset pin rises, or later. A transfer that a reset meets takes longer, as
described under Resets.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - access
     - ``host_clk`` cycles from start to ``host_ack``
   * - read of a phase register or a bank word while the engine is halted
     - 7 or 8
   * - write of ``KV_k``, ``KR_k``, ``M_k1``, ``M_k2``, ``FLUX_k`` or a bank
       word while the engine is halted
     - 7 or 8
   * - write of run = 0 while the engine runs
     - 4 to 8
   * - every other access, including every access refused while the engine
       runs and every write to ``CURRENT_k``
     - 4

Register map
~~~~~~~~~~~~

Addresses are 16-bit word addresses and data is 32 bits. Bits that the table
does not list read 0 and are ignored on a write, except where a value is
sign-extended.

.. list-table::
   :header-rows: 1
   :widths: 13 12 8 8 8 25 26

   * - address
     - name
     - bits
     - access
     - reset
     - while halted
     - while running
   * - 0x0000
     - control
     - 0 run
     - RW
     - 0
     - run = 1 starts the engine, unless model reset seen is set
     - run = 0 halts at the end of the step in progress
   * - 0x0001
     - status
     - 0 halted
     - RO
     - 1
     - reads 1
     - reads 0
   * -
     -
     - 1 access error
     - W1C
     - 0
     - set by a refused access, cleared by writing 1
     - as while halted
   * -
     -
     - 2 model reset seen
     - W1C
     - 1
     - set by every model reset, cleared by writing 1
     - as while halted
   * - 0x0002
     - step count
     - 31:0
     - RO
     - 0
     - count of completed steps, wraps
     - readable, increments at the end of every s7
   * - 0x0008
     - ``Vd``, ECO revision (srme_eco) only
     - 11:0
     - RW
     - 0
     - unsigned, reads zero-extended
     - no effect, reads 0, sets access error
   * - 0x0010 + 8k
     - ``KV_k``
     - 15:0
     - RW
     - 0
     - unsigned, reads zero-extended
     - no effect, reads 0, sets access error
   * - 0x0011 + 8k
     - ``KR_k``
     - 15:0
     - RW
     - 0
     - unsigned, reads zero-extended
     - no effect, reads 0, sets access error
   * - 0x0012 + 8k
     - ``M_k1``
     - 15:0
     - RW
     - 0
     - signed, reads sign-extended
     - no effect, reads 0, sets access error
   * - 0x0013 + 8k
     - ``M_k2``
     - 15:0
     - RW
     - 0
     - signed, reads sign-extended
     - no effect, reads 0, sets access error
   * - 0x0014 + 8k
     - ``FLUX_k``
     - 23:0
     - RW
     - 0
     - ``psi``, signed, reads sign-extended
     - no effect, reads 0, sets access error
   * - 0x0015 + 8k
     - ``CURRENT_k``
     - 15:0
     - RO
     - 0
     - last current ``i``, reads sign-extended
     - no effect, reads 0, sets access error
   * - 0x2000 + 512b + w
     - bank b word w
     - 31:0
     - RW
     - none
     - SRAM word
     - no effect, reads 0, sets access error

Phase k is A = 0, B = 1 or C = 2, so the phase registers lie at 0x0010 to
0x0015, 0x0018 to 0x001D and 0x0020 to 0x0025. The bank number b is
``host_addr[12:9]`` and the word w is ``host_addr[8:0]``, for b = 0 to 11.

.. list-table::
   :header-rows: 1

   * - b
     - bank
   * - 4k + 0
     - current, even rows
   * - 4k + 1
     - current, odd rows
   * - 4k + 2
     - torque, even rows
   * - 4k + 3
     - torque, odd rows

The word layout and the row each word holds are given in the specification,
section Bank addressing and word layout. The SRAMs keep their contents through
both resets, and their contents after power-up are undefined.

Every address that the table does not list is unmapped, and so is 0x0008 in
the base revision. An unmapped address reads 0, ignores writes and never sets
the access error, while the engine runs and while it is halted. A write to a
read-only register or bit is ignored and sets no error, except that every
access to a phase register or a bank while the engine runs is refused as the
table shows, and so is every access to ``Vd`` in the ECO revision.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - write to control
     - state
     - outcome
   * - run = 1
     - halted, model reset seen clear
     - acknowledged, s0 of the first step follows in the next cycle
   * - run = 1
     - halted, model reset seen set
     - no effect, sets access error
   * - run = 1
     - running
     - no effect
   * - run = 0
     - running
     - the step in progress finishes through s7 and gives its beat, then the
       engine halts and the write is acknowledged
   * - run = 0
     - halted
     - acknowledged at once

The acknowledge of a run = 0 write always comes after the last step's beat.
Once it arrives, control reads 0 and status reads halted = 1. A write to
status clears each W1C bit whose write-data bit is 1 and leaves the others.

Access while halted
~~~~~~~~~~~~~~~~~~~

A write to ``FLUX_k`` sets ``psi`` of phase k, and ``psi_c`` follows from the
next edge as sat24(``psi`` - ``couple``), so the next step starts from the new
flux. A write to ``M_k1`` or ``M_k2`` first applies to the coupling products of
the next step, which form the ``couple`` of the step after it. ``CURRENT_k``
reads the current of the last step (0 after a model reset). In the ECO
revision a write to ``Vd`` first applies to the first step after the next run.

Resets
------

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer on its own clock. Each must be held low for at least 4 periods of
its own clock while both clocks run, which covers the two synchronizer stages
and leaves margin. The clocks must run because some state (the
copy of the model reset that disables the SRAMs, ``psi_c`` and the input
snapshot) reaches its reset value only on clock edges, and because the other
side of the port must see the request or done level fall. With ``test_mode`` =
1 the synchronizers are bypassed and the pins act directly. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - model reset ``rst_n``
     - host reset ``host_rst_n``
   * - clears
     - step pipeline, ``psi``, ``psi_c``, ``couple``, currents, torques,
       ``KV``, ``KR``, ``M``, control (run = 0), status (halted = 1, access
       error = 0, model reset seen = 1), step count, holding register and
       snapshot, outputs (0, ``out_valid`` low), the model side of the
       register port, and ``Vd`` in the ECO revision (srme_eco)
     - the host side of the register port (``host_ack`` low, no request
       pending)
   * - keeps
     - SRAM contents, the host side, and the data of a transfer held between
       the clocks
     - everything else
   * - while asserted
     - no access is performed, ``in_valid`` is ignored (also at the first two
       ``clk`` edges after ``rst_n`` rises), no beat is given
     - no request is accepted and ``host_ack`` stays low
   * - transfer in flight
     - performed after the model side leaves reset, and the host sees only a
       longer wait for its acknowledge, unless it was performed before the
       reset and is acknowledged within two ``host_clk`` cycles of the
       assertion
     - never acknowledged; a write may or may not take effect, and a read
       changes no register, except that a read refused while the engine runs
       may or may not set the access error

Model reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model side tells the host side when it is ready. A model reset clears that
ready level, and the model side sets it again once it has seen the request
level low after the reset. While ready is low the host side drops its request
level and ignores done, and afterwards it raises again only a transfer that it
has not acknowledged. A transfer that the model side has already performed
when ``rst_n`` asserts can still be acknowledged at one of the next two rising
edges of ``host_clk``, also while ``rst_n`` is asserted. It then counts as
performed before the reset: a read returns the value of before the reset, and
the reset clears what a write stored outside the SRAMs. Every other transfer in
flight is performed after the reset, even if the model side had already
performed it, and a read then returns the value after the reset. A transfer
that the host starts while ``rst_n`` is asserted waits until the model side
leaves reset. A done level from before the reset can never complete the next transfer.

Host reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer is cut by a host reset when ``host_rst_n`` asserts after
``host_req`` rises and before ``host_ack`` rises. ``host_ack`` is then never
raised for it. A cut write may or may not take effect, so you must write it
again or read it back. A cut read changes no register, except that a read
refused while the engine runs may or may not set the access error. If
``host_rst_n`` asserts while ``host_ack`` is high, the transfer has already
taken effect and ``host_ack`` falls at once. After the host reset you must
drive ``host_req`` low and start the transfer again.

The flops that hold the address, write data, write bit and read data between
the clocks have no reset and load only while the other side is idle. A reset on
one side therefore never changes data that the other side is sampling, and no
register other than the addressed one and the access error can change.

Both resets
~~~~~~~~~~~

Both resets may overlap in any order, each held for at least its own minimum,
and may be released in either order. The outcome is that of both. A transfer
in flight when both are asserted is never acknowledged, a cut write may or may
not take effect, and model reset seen is set.

After a reset
~~~~~~~~~~~~~

An access that you start in the first cycle after either reset ends is
performed normally. After power-up you must hold both resets for at least
their minimum lengths with both clocks running. Status then reads 0x5 (halted
and model reset seen).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - host access and a model step on one SRAM
     - Cannot happen. Bank accesses while the engine runs are refused, and the
       wrapper gives the macro to the port only while the engine is halted.
   * - host write of a phase register during a step, or of ``Vd`` in the ECO
       revision
     - Cannot happen. The write is refused and sets the access error.
   * - run = 0 write during a step
     - The step finishes through s7 with its beat, then the engine halts and
       the write is acknowledged. No step starts after it.
   * - ``in_valid`` in s7
     - The holding register takes the value, the snapshot takes the older
       one, and the value is first used two steps later.
   * - ``in_valid`` in the cycle in which run = 1 is performed
     - The first step uses the older value and the second step the new one.
   * - two ``in_valid`` before one snapshot edge
     - The later value is used and the earlier one is lost.
   * - ``FLUX_k`` write, then run
     - The first step starts from the new flux less the stored ``couple``.
   * - ``M`` write, then run
     - The first step's ``psi_c`` uses the stored ``couple``, and the new
       ``M`` applies to that step's coupling products.
   * - a W1C write and an event that sets the same status bit
     - Cannot happen in one cycle. The access error is set only by an access,
       the port performs one at a time, and model reset seen is set only while
       the model side performs nothing.
   * - step count read while running
     - Returns the count of some ``clk`` cycle after the rise of ``host_req``
       and before the rise of ``host_ack``.
   * - model reset and host reset together
     - As under Both resets, with the order free.
   * - access repeated after a model reset
     - See the next table.

An access in flight during a model reset is performed again after it, unless
it is acknowledged within two ``host_clk`` cycles of the assertion as
described under Model reset during a transfer. The repeat has no side effect
beyond storing its data again, so it is harmless for every register except the
W1C bits, and of those only model reset seen matters.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - repeated access
     - outcome
   * - write of run = 1
     - Refused, because the reset has set model reset seen. The engine stays
       halted with access error and model reset seen set.
   * - write of run = 0
     - Acknowledged at once, because the engine is already halted.
   * - write of status clearing the access error
     - No change, because the reset has already cleared the bit.
   * - write of status clearing model reset seen
     - Clears the bit that the reset has just set, which hides the reset. The
       start order below makes this harmless.
   * - write of ``KV``, ``KR``, ``M``, ``FLUX``, or ``Vd`` in the ECO revision
     - Stores the same value again. Every other coefficient holds its reset
       value.
   * - write of a bank word
     - Stores the same word again. The SRAMs keep their contents through the
       reset.
   * - any read
     - Returns the value after the reset.
   * - an access refused while running (a phase register, a bank, or ``Vd``
       in the ECO revision)
     - Performed while halted, because the reset has halted the engine. A
       write stores its data, a read returns the value after the reset, and
       the access error stays clear. If the reset follows the acknowledge, the
       access stays refused and the reset clears the error.

Software start order
--------------------

Start the engine in this order:

#. Write status with bit 2 set (0x0000_0004) to clear model reset seen. You may
   set bit 1 too to clear the access error.
#. Load the grids, the coefficients and the flux of every phase, and in the ECO
   revision (srme_eco) also ``Vd``.
#. Write control with run = 1.
#. Read status. Halted = 0 means the engine runs. Halted = 1 with model reset
   seen set means a model reset struck during the sequence, so start again from
   the first write.

The order is safe against a model reset at any point. A reset after the clear
sets model reset seen again, so the run write is refused and the engine never
runs with cleared coefficients. A reset that cuts the clear itself makes the
clear repeat after the reset, but every load then comes after the reset, so
nothing that you load is lost. The SRAMs keep their contents through a model
reset, so after a model reset alone you need to reload only the coefficients
and the flux, and ``Vd`` in the ECO revision.

To change grids or coefficients, write run = 0, wait for its acknowledge, make
the writes and write run = 1 again.

ECO revision (srme_eco)
-----------------------

The ECO revision has the same ports, handshake and register map as the base
revision, except at address 0x0008. The voltage selection that uses ``Vd`` is
given in the specification, section ECO revision (srme_eco).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - 0x0008
     - base ``srme``
     - ECO ``srme_eco``
   * - contents
     - unmapped
     - ``Vd`` in bits 11:0, unsigned, bits 31:12 read 0 and are ignored on a
       write (a write of 0xFFFF_FFFF reads back as 0x0000_0FFF)
   * - reset value
     - reads 0
     - 0, cleared by the model reset and kept by the host reset
   * - read while halted
     - 0
     - ``Vd``
   * - write while halted
     - ignored
     - stores bits 11:0
   * - any access while running
     - read 0 or write ignored, no access error
     - no effect, reads 0, sets the access error
   * - time inside the block
     - one cycle, as every unmapped address
     - as a phase-register access (see Handshake)

``Vd`` lives in lane B, so an access to it travels the register-port bus to
lane B and back like a phase register of lane B. While the engine runs the
access unit refuses it before it enters the bus. ``Vd`` therefore changes only
while the engine is halted, and every step of a run uses the ``Vd`` that was
present when the run = 1 write was performed. The first step to use a new
``Vd`` is the first step after the next accepted run = 1 write. Because the
port performs one transfer at a time, that write is performed only after the
``Vd`` write has been acknowledged.

Only 0x0008 reaches ``Vd``. The addresses 0x0009 to 0x000F and offsets 6 and 7
of each phase window (0x0016, 0x0017, 0x001E, 0x001F, 0x0026 and 0x0027) stay
unmapped in the ECO revision, as in the base.

The model reset clears ``Vd`` together with the coefficients, as the reset
table shows. The start order loads it with the coefficients and the flux, so
the engine never runs with a ``Vd`` cleared by a reset that you did not see.
