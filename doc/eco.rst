ECO plan
========

The ECO revision ``srme_eco`` models the voltage drop of the power devices. A
12-bit register ``Vd`` at address 0x0008 lowers the voltage of a phase that
carries current with at most one gate on. With both gates of a phase off and
``i`` > 0 the phase voltage is ``-(Vdc + Vd)`` instead of ``-Vdc``, and with
exactly one gate on and ``i`` > 0 it is ``-Vd`` instead of 0. Every other case
is as in the base revision. The behaviour is specified in the specification,
section ECO revision (srme_eco), and the register in the interface
specification, section ECO revision (srme_eco).

The base revision ``srme`` is frozen, and its RTL, testbench, model and scripts
stay as they are, so that make rebuilds its database. The ECO revision is built
by a script on the routed base database, in metal and vias only, from the spare
cell pool that the base carries (specification, section Spare cells). No cell
is added, moved, resized or removed, fill included, so both revisions share
every layer up to and including the contacts. Its source changes are patches in
``eco/`` that make applies to a copy of the base sources in ``build/eco/src``.

Voltage path
------------

Each lane stores both candidates for ``v`` at the end of s0 (the conducting
voltage for ``i`` > 0 and the idle voltage for ``i`` <= 0) and picks one in s4
by the current-positive flag loaded in s3. The ECO changes only the conducting
voltage. The idle voltage, the flag, the s4 choice and the ``voltage`` register
stay as they are.

.. list-table:: Conducting voltage loaded at the end of s0
   :header-rows: 1

   * - gates of the phase
     - base
     - ECO
   * - both on
     - ``+Vdc``
     - ``+Vdc``
   * - both off
     - ``-Vdc``, the snapshot sign-extended
     - ``-(Vdc + Vd)``, the off voltage
   * - exactly one on
     - 0
     - ``-Vd``, the one-on voltage

The addition is made ahead of the input snapshot, where the path from the
holding register has about half a cycle to spare, and not in s0, where only the
4.5 ns reserve is left. In the base the snapshot register ``negative_vdc``
holds ``-Vdc`` in 17 bits. In the ECO it is loaded, on the same edges, with
bits 16:1 of ``-(Vdc + Vd)`` formed from the holding register and ``Vd``, and
with ``Vdc[0]`` in bit 0. Bit 0 of ``-(Vdc + Vd)`` is ``Vdc[0]`` xor
``Vd[0]``, and that xor follows the snapshot. The reason is that bit 0 of
``-Vdc`` equals ``Vdc[0]``, so the base netlist holds one flop for bit 0 of
both snapshot registers. Keeping its input unchanged keeps that flop, and the
ECO adds no flop on the snapshot's gated clock.

The 17 bits that reach the lanes are therefore the low bits of ``-(Vdc +
Vd)``. That value lies from -69,630 to 0, never below -2^17, so bit 17 of the
18-bit off voltage is set exactly when any of the low 17 bits is set, and each
lane forms it as their OR. With ``Vd`` = 0 the 17 bits are the base's
``-Vdc`` and the OR equals its sign bit, so every output of the ECO revision
is bit-identical to the base.

The one-on voltage ``-Vd`` is a 13-bit negation of the ``Vd`` flops, formed
once beside them in lane B and sign-extended in the lanes. It is an ordinary
single-cycle path into the conducting voltage's choice and has no timing
exception.

Source changes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change
   * - ``rtl/srme_voltage_drop.sv`` (new)
     - The ``Vd`` register (12 flops with load-enable muxes, cleared by the
       model reset), loaded by a lane-B register write with select 6, and the
       negation ``-Vd``.
   * - ``rtl/srme_input_register.sv``
     - ``Vdc + Vd`` and its negation ahead of the snapshot, as described
       above.
   * - ``rtl/srme.sv``
     - Instance ``u_voltage_drop``, the xor that completes bit 0 of the off
       voltage, and the wiring of ``Vd``, the off voltage and the one-on
       voltage.
   * - ``rtl/srme_lane.sv``
     - Takes the off voltage and the one-on voltage. Register select 6 reads
       ``Vd`` zero-extended, which lanes A and C tie to 0.
   * - ``rtl/srme_voltage_select.sv``
     - The conducting choice takes the off voltage, with bit 17 as the OR of
       its 17 bits, for both gates off and the one-on voltage for one gate on.
   * - ``rtl/srme_access_unit.sv``
     - Address 0x0008 becomes a lane access to lane B with register select 6.
   * - ``model/srme_model.py``, ``model/test_model.py``,
       ``model/make_cases.py`` (``eco/model.patch``)
     - ``Vd`` in the reference model, its self-test and the ECO cases.
   * - ``tb/srme_tb.sv`` (``eco/tb.patch``)
     - The ``eco`` run, and ``Vd`` in the port model and in the register map,
       reset and start order runs.

The patches are made with ``git diff --full-index`` against the committed
files (the bench patch against the bench that its index line names), so that
``make eco-copy`` stops if a base file has changed.

Registers
---------

The only new register is ``Vd``. No voltage register is added or widened. The
conducting voltage and ``voltage`` of each lane already have 18 distinct flops
(design review, R12), and the snapshot keeps its flops and their names.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - register (netlist name)
     - bits
     - ECO revision
   * - ``Vd`` (``drop``)
     - 12
     - New. Twelve of the base's spare scan flops, with asynchronous model
       reset on ungated clock leaves in lane B, loaded through a 2:1 mux.
   * - ``-Vdc`` snapshot (``negative_vdc``)
     - 17
     - Same flops, bits 16:1 loaded with ``-(Vdc + Vd)``. Bit 0 is shared with
       ``Vdc[0]`` of the snapshot, as in the base.
   * - conducting voltage, each lane
     - 18
     - Same flops, with one more choice input in front of each bit.
   * - read-back register, lane B
     - 32
     - Same flops, bits 11:0 with ``Vd`` as one more input.
   * - ``voltage``, idle voltage, current-positive flag, each lane
     - 18, 16, 3
     - Unchanged.

The ECO script pairs the registers of the base netlist with those of the
synthesized ECO netlist by name. The layout keeps the spare flops' names, so
``drop[n]`` of the synthesized netlist is ``spare_flop_m`` of the layout, with
m = 8 * (n / 4) + n % 4. The flow's synthesis of the patched RTL keeps
the name of every base flop and adds exactly the 12 flops ``drop[0]`` to
``drop[11]``. This was checked by synthesizing ``build/eco/src/rtl`` with the
flow's synthesis and comparing the flop names with the base netlist. It is the
reason for the instance name ``u_voltage_drop``: Yosys names a flop after the
alphabetically first wire on its output, and an instance name that sorts
before ``u_lane_b`` would rename the lane-B write-data flops after its ports.

Clock leaves
~~~~~~~~~~~~

``Vd`` is written while the engine is halted, when every stage clock gate is
closed, so its flops must sit on ungated leaves (design review, R8). The base
clock tree hangs the 24 spare flops on three ungated leaves of eight in lane B,
under lane B's tap and above lane B's voltage selection. The ECO takes the
first four spare flops of each leaf and connects only their data inputs and
outputs, so no clock net changes.

.. list-table::
   :header-rows: 1

   * - leaf net
     - leaf buffer
     - spare flops
     - ``Vd`` bits
   * - ``clk_leaf_b_0``
     - ``clk_leaf_buffer_b_0``
     - ``spare_flop_0`` to ``spare_flop_7``
     - 3:0 on ``spare_flop_0`` to ``spare_flop_3``
   * - ``clk_leaf_b_1``
     - ``clk_leaf_buffer_b_1``
     - ``spare_flop_8`` to ``spare_flop_15``
     - 7:4 on ``spare_flop_8`` to ``spare_flop_11``
   * - ``clk_leaf_b_2``
     - ``clk_leaf_buffer_b_2``
     - ``spare_flop_16`` to ``spare_flop_23``
     - 11:8 on ``spare_flop_16`` to ``spare_flop_19``

Scan chain
~~~~~~~~~~

The spare flops are stitched into the chains with every other flop of the base,
so the ``Vd`` flops are on the chains already and the ECO changes no scan link
and no ``scan_en`` load. The ECO script walks every chain from its ``scan_in``
to its ``scan_out`` afterwards and checks that every scan flop is on one. The
scan shift simulation of the ECO revision shifts every chain of the ECO layout.

Timing budget
-------------

The ECO touches three kinds of path, all timed at the slow corner against the
8.435 ns left of the period after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - path
     - base
     - ECO
   * - holding register and ``Vd`` to the snapshot
     - 16-bit negation (3.2 ns) and local wire
     - 17-bit add and negation, about 4.3 to 4.9 ns (a)
   * - snapshot to the conducting voltage (s0)
     - wire from lane B and a 3:1 choice, inside the 4.5 ns reserve
     - also a 17-input OR on bit 17 and the xor on bit 0, about 0.5 ns, and
       one more choice input, about 0.2 ns
   * - ``Vd`` to the conducting voltage (s0)
     - none
     - 13-bit negation, about 2.6 ns (b), and the wire to lanes A and C,
       about 1.0 ns (c)

(a) An independent scratch synthesis at the slow corner gave 3.24 ns for an
18-bit subtract against 2.11 ns for a 16-bit negation. Scaled to the 3.2 ns
that the base's negation measured (run record Slack reserve on the voltage
flops), that is 4.3 to 4.9 ns.

(b) The same 3.2 ns scaled from 16 to 13 bits.

(c) Three wire buffers over about 1,000 um to lane C (run record Slack reserve
on the voltage flops).

The holding-to-snapshot path is where the ECO spends most of its delay. It is
local to lane B and in the base holds the negation, the clock-to-output and
setup of its flops and little wire, about 4 ns of 8.435 ns. The ECO adds 1.1 to
1.7 ns to it, and about 0.5 ns more on the paths from the ``Vd`` flops, which
sit beside lane B's voltage selection rather than beside the snapshot. The
expected ECO slack on these paths was therefore about 2.4 to 3.5 ns, an
estimate that assumed gates sized and placed for the change.

On drive-1 spares at fixed places it did not hold. In the metal-only ECO the
sum ``Vdc + Vd`` draws its operands from the ``Vd`` flops, about 280 um north
of the snapshot, and from the holding register, so its gates lie between the
two, and the first routing left the snapshot 0.38 ns short of the period (run
record Spare cell pool). The ECO script therefore puts a spare buffer beside
each driver on a path within 0.3 ns of missing setup whose output slews more
than 0.35 ns, and the snapshot then has about 0.7 ns to spare.

The s0 paths into the conducting voltage spend only a small part of the
reserve. The base holds at least 4.5 ns of setup slack on every path into the
conducting voltage and into ``voltage`` (design review, R10 and R16), and
``scripts/check_voltage_slack`` fails the routed base below that on either
register. The worst conducting-voltage slack at placement was 5.96 ns (run
record Conducting voltage reserve after RTL freeze), so about 5.3 ns is
expected after the ECO. The paths from ``Vd`` through the negation are about
4.2 ns long, so they meet the period with about 4 ns to spare without using the
reserve. The reserve of ``voltage`` is not spent, because the s4 path does not
change.

Register port access
--------------------

In the ECO revision the access unit decodes 0x0008 as a lane register of lane
B with register select 6. It travels the lane bus like a lane-B phase register.
The write strobe reaches lane B two cycles after the access unit issues the
access, and ``Vd`` loads at the end of that cycle. A read takes ``Vd`` into lane
B's read-back register and returns south through the read-back stages of lanes
B and A. The access unit waits its fixed lane latency in both cases, so a ``Vd``
access takes exactly as long as a phase-register access (interface
specification, section Handshake), and ``Vd`` holds its new value before done
rises.

Only 0x0008 issues register select 6. The addresses beside it (0x0009 to
0x000F) and offsets 6 and 7 of each phase window (0x0016, 0x0017, 0x001E,
0x001F, 0x0026 and 0x0027) stay unmapped, because the access unit's decode of
the phase registers still ends at offset 5. Lanes A and C answer select 6 with
0, but no address reaches them with it.

While the engine runs, a ``Vd`` access is refused like every phase-register and
bank access. A write has no effect, a read returns 0, both set the access error,
and neither enters the lane bus. ``Vd`` therefore changes only while the engine
is halted, and every step of a run uses one value. The first step to use a new
``Vd`` is the first step after the next accepted run = 1 write. The port
performs one transfer at a time, so that write can only be performed after the
``Vd`` write has completed.

In the base revision 0x0008 stays unmapped. It takes the one-cycle local path,
reads 0, ignores writes and never sets the access error.

Reset and start order
---------------------

The model reset clears ``Vd`` to 0 asynchronously, as it clears ``KV``, ``KR``
and ``M``. The host reset does not touch it. Because the model reset also sets
model reset seen, a run write after a reset is refused until you have cleared
that bit, and the start order reloads ``Vd`` with the coefficients and the flux
after the clear. A ``Vd`` write repeated after a model reset stores the same
value again. The interface specification gives the reset table, the repeated
accesses and the start order with ``Vd``.

Range of v
----------

The most negative voltage is ``-(65,535 + 4,095)`` = -69,630, which is
0x2F002 in 18 bits, with bit 17 set and bit 16 clear. In the base, bit 17 of
``v`` always equals bit 16, so a path that drops bit 17 passes every base test
(design review, R17). In the ECO every stage from the OR in the lane carries 18
bits: the conducting voltage, ``voltage`` and the loop multiplier's operand.
With the bit dropped, -69,630 would be read as +61,442.

The flux update needs no wider datapath. ``KV * v - KR * i`` is at least
-65,535 * 69,630 - 65,535 * 32,767 = -6,710,587,395, which fits in 34 bits,
and its rounded quotient -102,395 fits in 18 bits, as in the base.

Spare cells used
----------------

The ECO adds, moves, resizes and removes no cell. Its gates, buffers and delay
cells come from the spare cell pool of the base (specification, section Spare
cells) and from gates of the old cones that the change leaves without loads.
The pool was sized from this change: the mapping of its cones onto the pool's
14 logic types gives 338 gates and 12 flops, and the pool holds twice the
gates of each type that the change needs in each region. The ECO script
reports what it took and what is left, by type and by region, in
``reports/eco_pool.txt``, and the run records give the figures.

ECO netlist, equivalence and views
----------------------------------

The ECO netlist comes from synthesizing ``build/eco/src/rtl`` with the flow's
own synthesis (``make eco_synth``). ``flow/eco_cones.py`` pairs the registers of
the base and ECO netlists by name, finds every register and clock-gate input
whose fan-in cone differs (94 in all, with the 12 new flops), and maps the
changed cones again with ABC for the fewest cells onto the logic types of the
layout's spare pool. Every mapping is proved equal to the synthesized cone with
ABC's ``cec`` before it is used.

``flow/eco.tcl`` then reads the routed base database and works as follows:

* Each new gate is made as a scratch cell and placed where the cells that
  drive its inputs and load its outputs pull it. Its connections are then
  handed to the nearest free spare of its function, or to a gate of an old
  cone that has lost every load, whose output net is otherwise empty, within
  80 um. The spares' reach widens in steps (40 to 640 um), and the gates
  still unplaced are placed again after each step. The scratch cells are
  removed, and the ECO stops if a gate finds no spare.
* Gates of the old cones that lose every load and are not reused stay in
  place. Each of their inputs that live logic drives moves to the tie, of the
  pool or of the logic, whose net grows least while it keeps at most eight
  loads and spans at most 100 um (half the perimeter of its pins' box), so that
  they stop switching. An input driven by another such gate stays, since that
  gate's inputs are tied. An input that finds no tie stays on its net, and the
  script lists it.
* A cone that starts at an input port takes the output of the port's boundary
  buffer, since the port's own net holds only that buffer. The script stops
  on a cone that would drive an output port's net.
* Each new register takes a spare flop on the ungated lane-B leaves. Its
  clock, reset, scan enable and scan link are the base's, and the script
  checks that its reset is the reset tree that the ECO netlist gives it.
* New loads of base nets move to the nearest net of the net's buffer tree
  with a free fanout slot.
* The changed nets are routed again and the layout is extracted and timed.
  Each driver on a path within 0.3 ns of missing setup whose output slews
  more than 0.35 ns gets a free spare buffer within 120 um, which takes over
  its loads. Then slew, capacitance, fanout and hold are repaired on the
  changed nets
  with every other net held and only the pool's buffer and delay cell types
  allowed. Each buffer or delay cell that the repair asks for is handed to
  the nearest free spare of its kind within 160 um, and a cell that the
  repair resized is given its own master back.
* A pin that still breaks the antenna rule after routing gets the nearest
  free spare diode within 300 um, or within 600 um where every nearer one is
  taken, and its net is routed again.
* The script counts cells added, moved, resized and removed against the
  base, fill and diodes included, and stops if any count is not zero.

Equivalence compares the ECO's final netlist with the synthesized ECO netlist,
and the RTL check compares it with the patched RTL. The ``[frozen]`` table of
``signoff/srme_eco.toml`` holds the ports, pins, pin order, outline and clock
tree to the base, and, with ``placement`` and ``base_layers``, every cell and
its place, fill included. ``scripts/gds_layers`` compares the two revisions'
GDS files layer by layer and fails if a layer below Metal1 differs.

The hand-off views of ``srme_eco`` (GDS, LEF, Liberty, netlist, SPEF and SDC)
are made by ``make views`` from the ECO layout, as for the base.

Reference model, cases and testbench
------------------------------------

``eco/model.patch`` adds ``Vd`` to the reference model (register, reset,
refusal while running and the voltage selection), to its self-test, and to the
case generator as the ``--eco`` option. ``eco/rtl.patch`` and ``eco/tb.patch``
hold the RTL and testbench changes. ``eco/eco.mk`` provides these targets:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - does
   * - ``make eco-copy``
     - Copies ``model``, ``rtl`` and ``tb`` to ``build/eco/src`` and applies
       every ``eco/*.patch``. It fails if a patched file is not exactly the
       version on the patch's index line, or if a hunk does not apply without
       fuzz.
   * - ``make eco-model-test``
     - Runs the patched model's self-test, checks that the patched generator
       with ``Vd`` at 0 writes the base cases in ``tests/cases`` unchanged, and
       checks the committed ECO cases.
   * - ``make eco-cases``
     - Writes the ECO cases into ``tests/cases/eco`` again.
   * - ``make eco-function``
     - The lock, design and bench checks of ``signoff/srme_eco.toml`` on the
       patched sources.
   * - ``make eco-test``
     - ``eco-model-test``, then the lock, design, bench, mutant and coverage
       checks of ``signoff/srme_eco.toml``.

The ECO cases use the file formats of the base cases, with one comment line at
the top of each file that names the generator.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - contents
   * - ``eco_limits``
     - ``Vd`` written with all ones and read back as 0x0000_0FFF, and with
       bits 31:12 ignored. A freewheel at ``Vdc`` = 65,535, ``Vd`` = 4,095 and
       ``KV`` = 65,535 with both gates off and ``i`` > 0, in which ``v`` =
       -69,630 on every phase for at least three steps and each such step gives
       another flux than ``v`` with bit 17 dropped. Both gates off at ``Vdc`` =
       0 with ``Vd`` = 1 and with ``Vd`` = 4,095 and ``i`` > 0 on every phase.
       Each gate pattern (both off, upper only, lower only) on each phase at
       ``i`` = 1, 0 and -1 from grid row 0. ``psi_c`` at 0 and -1 with the
       grid's current at 1, giving ``v`` = 0.
   * - ``eco_drive``
     - Hysteresis drive at ``Vd`` = 1,800 with many steps in both ECO rows, a
       ``Vd`` of 3,500 written while halted and first used by the next step
       with one gate on and current flowing, then a second drive at that
       ``Vd``.

The ECO testbench keeps every base run, so the base cases run on the ECO
revision with ``Vd`` at 0, and adds the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - added for the ECO revision
   * - ``eco``
     - The cases ``eco_limits`` and ``eco_drive``, each from the reset state,
       step by step against the patched model.
   * - ``regmap``
     - ``Vd`` after reset, a write of 0xFFFF_FFFF read back as 0x0000_0FFF,
       bits 31:12 ignored and two complementary patterns. A ``Vd`` read and
       write while running, each refused with the access error, with ``Vd``
       unchanged after the halt. Addresses 0x0009 to 0x000F and offsets 6 and 7
       of every phase window read 0 and set no error while running and while
       halted, and writes of all ones to them leave ``Vd`` unchanged.
   * - ``reset_model``
     - A model reset at every cycle offset of a ``Vd`` write, each followed at
       once by a read of ``Vd``, which returns the written value when the
       write was in flight and 0 when the reset followed its acknowledge. A
       ``Vd`` write, a write of ``M_B1`` and a bank read, each refused while
       running and hit by a model reset at eight offsets: a repeated write
       stores its data, a repeated read returns the word after the reset, and
       the access error is clear afterwards. ``Vd`` reads 0 after a reset.
   * - ``reset_host``, ``reset_both``
     - ``Vd`` is kept by every host reset and read 0 after both resets.
   * - ``start_order``
     - A ``Vd`` write in the start sequence, with a model reset at three
       points of it. After an accepted run ``Vd`` holds its loaded value, and
       after a reset anywhere after the clear the run is refused.

The port model of the testbench treats ``Vd`` as a lane register, so every
``Vd`` read is checked against the value that it predicts, and every ``Vd``
acknowledge is timed as a lane access.

Design review
-------------

The ECO plan was reviewed against the requirements in the same way as the
base plan. The findings and their fixes are rows R17 to R30 of the design
review.

Status
------

The patches apply, and ``make eco-model-test`` passes (model self-test, the
base cases unchanged with ``Vd`` at 0, and the committed ECO cases). On the
patched sources ``make eco-function`` passed all 12 bench runs in 27.1 s of
simulation, with 8 cycles per step. ``make eco-test`` gave these figures:

.. list-table::
   :header-rows: 1

   * - check
     - ECO revision
     - bar
   * - lines covered
     - 98.7% (377 of 382)
     - 90%
   * - branches covered
     - 96.7% (175 of 181)
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 14 of 20

The code left uncovered is the base's. The one surviving mutant lies in the
unchanged host side of the register port (``finish`` without its state term).
It survives on the base too, because it only reloads ``host_rdata`` with the
same read data, or while ``host_ack`` is low, when the interface leaves
``host_rdata`` undefined. With the bit-17 OR replaced by the base's sign
extension, the ``eco`` run fails at the first step of the freewheel at -69,630
while every base run still passes.

The ECO layout script and the ECO revision's sign-off have run with these
patches in every release since 1.0. The metal-only ECO on the spare cell pool
and its figures are recorded in the run records Spare cell pool and Release
1.3.
