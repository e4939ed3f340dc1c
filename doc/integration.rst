Integration notes
=================

``srme`` is a hard block for the drive tester chip, which carries two of them,
one for each emulated machine. Each sits in a tall strip between the
gate-capture block on its west side and the analog-output block on its east
side. The drive input faces the gate-capture block, the model output faces the
analog-output block, and everything else enters from the south.

Outline and pins
----------------

The die is 840.96 um wide and 3,363.84 um tall (2,828,855 um2), four times as
tall as wide, with a core of 820.80 by 3,337.74 um. The flow derives it from the
synthesized area of the frozen netlist at 52% starting utilization, as the
specification's Floorplan section shows. Both revisions have the same outline
and pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - position
   * - west
     - drive input (``in_valid``, ``in_gate``, ``in_vdc``, ``in_angle``)
     - near mid-height, at lane B
   * - east
     - model output
     - each phase's current and flux at its own lane, ``out_torque`` and
       ``out_valid`` at lane B
   * - south
     - register port, clocks, resets, ``scan_en``, ``test_mode``, scan chains
     - along the whole edge

The LEF abstract gives every pin's layer and position. The block routes
signals on Metal1 to TopMetal1, so the chip can route over it only on
TopMetal2, which carries the chip's grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - source
   * - ``clk``
     - 115 MHz (8.695 ns)
     - 25 MHz
     - the chip's model clock
   * - ``host_clk``
     - 50 MHz (20 ns)
     - 25 MHz
     - the chip's host bus clock, asynchronous to ``clk``

The drive input and the model output have no synchronizers, so the blocks on
either side must run on ``clk`` and meet the port budgets of the interface
specification, section Ports. The register port is synchronous to
``host_clk``. Every input is budgeted for an ``sg13g2_buf_4`` driver and every
output for a 20 fF load. Every input pin drives one buffer beside it, and the
Liberty models hold for any driver from ``sg13g2_buf_1`` up (see Using the
timing model). A smaller load is safe, and a larger one needs the block's
timing rechecked.

Run ``host_clk`` at its 50 MHz. The register port's behaviour at the pins was
proved for 2 or 3 ``clk`` edges in each ``host_clk`` cycle, a host clock of 38
to 57 MHz with ``clk`` at 115 MHz (runs/087). With ``host_clk`` as fast as
``clk`` a status read that follows a model reset can return a stale value.

Resets and test pins
--------------------

``rst_n`` and ``host_rst_n`` are active low and may be asserted at any time.
Each must stay low for the minimum length given in the interface
specification, section Resets, while both clocks run, and the two may be
released in either order. At power-up, start both clocks before you release
either reset. Tie ``test_mode`` to 0 in functional operation. In scan,
``test_mode`` = 1 bypasses the reset synchronizers so that the tester drives
both resets from the pins.

There are eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0
to 6 shift on ``clk`` and chain 7 on ``host_clk``. While ``scan_en`` is high the
SRAMs are disabled, and their built-in self-test pins are tied off inside the
block, so the chip can test the SRAMs through the register port by writing and
reading back every word while the engine is halted.

Supply
------

The block's supply pins are its TopMetal1 vertical straps, ``VDD`` and ``VSS``,
with the SRAMs connected to them inside. Nothing of the block is drawn on
TopMetal2, so the chip's TopMetal2 grid can run over the whole block and reaches
the straps through vias. The spacing of wide TopMetal2 lines is therefore the
chip's own to meet. The block's static IR drop stays within 3% of the supply on
each rail, measured from its TopMetal1 pins. The chip's drop on TopMetal2 adds
to that, so the chip's share of the drop budget must allow for it.

Hand-off views
--------------

The base revision ``srme`` goes to the tester line as frozen. The ECO revision
``srme_eco`` follows once the power-device model that it implements is
approved, and both are delivered. ``make views`` builds the same set of views
for a revision from its routed database and stream (``final.odb`` and
``final.gds``) and checks them. It does not run the flow, so build the revision
with ``make final`` first. It runs 24 OpenROAD timing sessions, most of them
side by side. With four sessions at a time at two threads each
(``-j4 NUM_THREADS=2``, as in the commands below and in ``make signoff``), it
took about two minutes a revision in the release 1.1 run (runs/080).

.. code-block:: sh

   # base revision, into build/srme/views/
   make views -j4 NUM_THREADS=2

   # ECO revision, into build/srme_eco/views/
   make views -j4 NUM_THREADS=2 VIEW_BUILD=build/srme_eco VIEW_NAME=srme_eco

ECO revision masks
~~~~~~~~~~~~~~~~~~

The ECO revision is made from the base revision's spare cells, in metal and
vias alone. Both revisions hold the same cells in the same places, fill
included, so every layer up to and including the contacts is the same, and
wafers of release 1.4 held before Metal1 can be finished as either revision.
Release 1.4 placed the base again, so its ECO metal does not fit wafers of an
earlier release. Order the ECO
revision's masks for the layers that the table gives as different. The table is
written by ``scripts/gds_layers`` from the two GDS files of release 1.4
(runs/087), and the ECO revision's own checks run the same script and fail if
a layer below Metal1 differs.

.. include:: eco_layers.inc

The file names below are the base revision's, and the ECO revision's begin
with ``srme_eco`` instead. Inside, every view keeps the routed database's cell
name, so the GDS top cell, the LEF macro, the Liberty cell and the Verilog
module agree.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - GDS
     - ``srme.gds``
     - a copy of the stream that sign-off checks
   * - netlist
     - ``srme.v``, ``srme_pg.v``
     - ``write_verilog`` from the routed database. ``srme.v`` is for
       simulation and timing and leaves out the physical-only cells (the fill
       cells and antenna diodes, found as the masters without an output signal
       pin). ``srme_pg.v`` is for LVS and holds every cell with its ``VDD``
       and ``VSS`` pins.
   * - abstract
     - ``srme.lef``
     - ``write_abstract_lef``, then each signal pin's antenna data and an
       obstruction over the whole outline on Metal1 to TopMetal1 added by
       ``flow/views_abstract.py`` (below)
   * - timing model
     - ``srme_func_slow.lib`` and five more, one for each mode and corner
       (below)
     - ``write_timing_model`` from the mode's constraints, in an OpenROAD
       session of its own for each mode and corner with only that corner and
       its SPEF loaded
   * - parasitics
     - ``srme_slow.spef``, ``srme_typ.spef``, ``srme_fast.spef``
     - one extraction with the kit's rules, its capacitance scaled by 1.12, 1.0
       and 0.88 as sign-off does
   * - constraints
     - ``srme_func.sdc``, ``srme_shift.sdc``
     - the mode's constraints read on the routed block with the slow and fast
       parasitics, then written out by ``write_sdc`` with every value resolved
   * - register map
     - the interface specification, section Register map
     - the ECO revision adds ``Vd`` at 0x0008

The timing models cover both sign-off modes at the slow, typical and fast
corners of the kit. Each library is named after its file and its corner.

.. list-table::
   :header-rows: 1

   * - file
     - library
     - kit libraries
     - SPEF
   * - ``srme_func_slow.lib``, ``srme_shift_slow.lib``
     - ``srme_func_slow_1p08V_125C``, ``srme_shift_slow_1p08V_125C``
     - ``sg13g2_stdcell_slow_1p08V_125C``, SRAM ``slow_1p08V_125C``
     - ``srme_slow.spef``
   * - ``srme_func_typ.lib``, ``srme_shift_typ.lib``
     - ``srme_func_typ_1p20V_25C``, ``srme_shift_typ_1p20V_25C``
     - ``sg13g2_stdcell_typ_1p20V_25C``, SRAM ``typ_1p20V_25C``
     - ``srme_typ.spef``
   * - ``srme_func_fast.lib``, ``srme_shift_fast.lib``
     - ``srme_func_fast_1p32V_m40C``, ``srme_shift_fast_1p32V_m40C``
     - ``sg13g2_stdcell_fast_1p32V_m40C``, SRAM ``fast_1p32V_m55C``
     - ``srme_fast.spef``

The ECO revision's libraries begin with ``srme_eco_`` in the same way. Every
model's cell is ``srme``, so load one mode's models at a time.

A model is written from its mode's constraint file with a sharp edge at both
clock pins and, in place of the constraints' driver, a set input transition on
every data input. In ``func``,
``scan_en`` and ``test_mode`` keep their case analysis at 0, because the chip
ties them off in operation, so the ``func`` models have no arcs on them. In
``shift`` both are left free. ``srme_shift.sdc`` holds them at 1 by case
analysis, which would remove their arcs, and the chip must time the paths
that switch them between shift and capture.

OpenSTA's ``write_timing_model`` sets the derates aside, so each session
writes the model three times: on the computed delays, on delays annotated from
an SDF that the mode's derates scale (0.95 on the early and 1.05 on the late
delays of every cell and net), and once more with ideal clocks. The setup and
hold values come from the derated writes and every delay arc from the first.
The ideal clocks serve the arcs from a port to the registers of the other
clock (``scan_en`` and ``test_mode`` to ``host_clk`` in ``shift``), because
the constraints bound those crossings without clock latency
(``set_max_delay -ignore_clock_latency``). The derated and ideal-clock writes
are made once for each of three input transitions (20, 50 and 80 ps at slow,
13, 32 and 51 ps at typical, 9, 21 and 33 ps at fast), which span an
``sg13g2_buf_16`` into 3 fF to an ``sg13g2_buf_1`` into 10 fF at that corner.
Each setup and hold value is then a table over the data pin's transition
(``constrained_pin_transition``), so your timer applies the block's
sensitivity to your driver's edge. The values are linear in the transition to
within 0.4 ps.

Checks
~~~~~~

``make views`` fails when any of these checks fails. The results below are
from the views of release 1.4 (runs/087) for the base revision. The ECO
revision's timing figures agree with them to within 1 ps, and its instance
counts are the same, since it holds the same cells.

.. list-table::
   :header-rows: 1

   * - view
     - checked against
     - result in release 1.4
   * - netlist
     - the database's ports, bit by bit, with their directions, and its
       instances of each master: in ``srme.v`` those that drive a signal, in
       ``srme_pg.v`` all
     - 257 port bits, and 259 with the supply pins, all match. ``srme.v`` has
       45,796 instances and ``srme_pg.v`` 143,798, as the database has.
   * - abstract
     - the database's ports (name, direction, use and every shape), the die
       size, the obstruction of every routing layer below TopMetal2, and the
       antenna data of every signal pin as read back from the file
     - 259 pins and 840.96 by 3,363.84 um match, and every signal pin touches
       the outline. Metal1 to TopMetal1 are obstructed over the whole outline,
       and nothing is on TopMetal2. All 257 signal pins carry every kind of
       antenna data on every layer.
   * - antenna data
     - a recount of every signal pin: metal and cut areas from the GDS, gate
       and diffusion areas from ``srme_pg.v`` and the kit's cell LEF
     - all 257 pins agree, to the last written digit
   * - GDS
     - the abstract's macro name and size
     - one top cell ``srme``, bounding box 840.96 by 3,363.84 um
   * - constraints
     - the source constraints, by reading each file alone in a fresh session
     - for both modes the constraints as read write out identically, and the
       worst slack of every path group at the slow and fast corners is the same
   * - timing model
     - the netlist's ports, and flat timing of the routed block with derates
       (below)
     - 257 pins match in each of the six models. With ``sg13g2_buf_4`` and
       with ``sg13g2_buf_1`` every port figure is within 6.8 ps (below).
   * - parasitics
     - none of their own
     - they are the parasitics that the constraint and timing model checks read

The timing model check times each mode and corner twice: the routed block flat
with its SPEF, and the Liberty model in a top that only wires its ports
through. Both sides read the mode's constraints with each port delay set to
zero on the port's own clock, 20 fF on every output, no driver on the clocks,
and the mode's derates on the whole design, which is the setup that Using the
timing model asks of you. In ``shift`` neither side holds ``scan_en`` or
``test_mode`` by case analysis.

Each side is timed once for every driver in ``VIEW_CHECK_DRIVERS``, which is
placed on every data input in turn. The first is the constraints' own
``sg13g2_buf_4``, and the check stops if the constraints name another cell. The second, ``sg13g2_buf_1``, stands for a weak
driver in the chip. Every input's setup and hold and every output's latest and
earliest clock-to-output delay are compared for each driver (492 figures a
corner and driver in ``func``, 500 in ``shift``), and the check fails beyond
10 ps (``VIEW_MARGIN_PS``) for any of them. Each mode and corner has a report
of its own in the views' work folder (for example ``srme_ports_func_slow.txt``,
or ``.failed`` where it fails) with the three worst figures of each kind for
each driver and every figure beyond the margin. ``srme_ports.txt`` collects
the worst difference of each kind for each mode, corner and driver. The table
gives them for the base revision in ``func``, model less flat. ``shift``
gives the same figures, and the ECO revision's agree to within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - driver
     - setup (ps)
     - hold (ps, ``host_req``)
     - clock-to-output, latest (ps)
     - clock-to-output, earliest (ps)
   * - slow
     - ``sg13g2_buf_4``
     - +0.8
     - -4.7
     - -1.1
     - -0.9
   * - slow
     - ``sg13g2_buf_1``
     - +3.1 (``scan_in[6]``)
     - -6.8
     - -1.1
     - -0.9
   * - typ
     - ``sg13g2_buf_4``
     - +0.5
     - -2.6
     - -1.1
     - -0.9
   * - typ
     - ``sg13g2_buf_1``
     - +2.0
     - -4.0
     - -1.1
     - -0.9
   * - fast
     - ``sg13g2_buf_4``
     - +0.3
     - -1.5
     - -1.1
     - -0.9
   * - fast
     - ``sg13g2_buf_1``
     - +0.9
     - -2.3
     - -1.1
     - -0.9

The check has failed on these inputs, which shaped the models. The first four
were run on the release 1.0 layout.


- A ``func`` model at slow with its setup and hold values taken from the write
  without derates failed at 184 figures, by up to -260.6 ps of setup and
  -244.7 ps of hold (``scan_in[4]``).
- The same check with a margin of 1 ps failed at the hold of ``host_req``
  (-3.7 ps).
- Written with latency in its crossing arcs, the ``shift`` model at slow asked
  for 1,108.6 ps less setup at ``scan_en`` than flat timing, whose path to a
  ``host_clk`` register is bounded without clock latency.
- Written with only the driver's edge at each input, instead of the driver
  itself, the ECO revision's ``shift`` model at slow differed at ``scan_en``
  by +113.5 ps of setup and -90.5 ps of hold. The lumped pin capacitance
  (357 fF) hides the resistance of that input net, which the ECO routes
  1.5 mm north to the ``Vd`` flops. The other inputs differed by up to 16 ps
  for the same reason.
- A fast model written with the slow and fast corners loaded together failed
  at all 308 output figures (``scan_out[3]`` read 6.296 ns against 2.427 ns
  flat), which is why each corner has a session of its own.
- With an ``sg13g2_buf_1`` on every data input, release 1.3's models failed
  in both modes at every corner. The worst was ``in_vdc[8]`` (135 fF), by
  -136.3 ps of setup and +106.1 ps of hold at slow. The models' setup and
  hold were then single values, while the first buffer inside slows with the
  weaker driver's edge, by 134 ps behind ``in_vdc[8]``. Written as tables
  over the pin's transition, the models of release 1.3 still fail there (by
  +168.2 ps of setup and -123.7 ps of hold at slow with ``sg13g2_buf_1``, and
  +35.8 and -29.2 ps with ``sg13g2_buf_4``), since a lumped 135 fF gives the
  weak driver an 854 ps edge, far beyond the tables, which the long input net
  never shows the buffer inside. Release 1.4's boundary buffers keep every
  input pin under 10 fF.

Antenna data
~~~~~~~~~~~~

Every signal pin of the abstract carries the antenna data of its net inside the
block, in the ``OXIDE1`` model of the kit's technology LEF:

- ``ANTENNAGATEAREA`` is the gate area of every cell input on the net, from the
  kit's cell LEF.
- ``ANTENNADIFFAREA`` is the diffusion area of the driving output and of every
  antenna diode on the net.
- ``ANTENNAPARTIALMETALAREA`` on each of Metal1 to TopMetal1 and
  ``ANTENNAPARTIALCUTAREA`` on each of Via1 to TopVia1 give the area of the
  block's own wiring of the net on that layer: routed wires, the router's
  patches, every layer of each via, the pin shape and the Metal1 pin shapes of
  the cells on the net, with overlaps counted once.

A kind or layer that is zero is written as 0, so every signal pin carries 13
values (gate, diffusion, six metal layers and five cut layers). The gate and diffusion areas are given on the pin's own layer, as the
kit's cells and SRAMs give them. ``flow/views_abstract.py`` reads all of them
from the routed database (the net's cell pins, their masters' antenna models
and the net's wiring). The check ``flow/views_antenna.py`` counts them again
another way: KLayout traces each pin's net in the GDS from the pin through
Metal1 to TopMetal1 without contacts, so the net ends at the cells' Metal1, and
the gate and diffusion areas are summed from the cell pins that ``srme_pg.v``
puts on the port's net and the kit's cell LEF. It fails on a difference above
0.001 um2 of metal or cut area, or 0.0001 um2 of gate or diffusion area.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - on the net inside
     - gate (um2)
     - diffusion (um2)
     - metal (um2)
     - cuts (um2)
   * - ``clk``
     - south
     - ``sg13g2_buf_8`` input (the root buffer)
     - 0.7254
     - 0
     - 3.816, of which 3.473 on Metal2
     - 0.0361
   * - ``in_vdc[3]``
     - west
     - ``sg13g2_buf_4`` input
     - 0.3146
     - 0
     - 4.571, of which 4.157 on Metal3
     - 0.0722
   * - ``host_rdata[0]``
     - south
     - ``sg13g2_buf_4`` output
     - 0
     - 1.4136
     - 5.287
     - 0.1083
   * - ``out_torque[15]``
     - east
     - ``sg13g2_buf_4`` output
     - 0
     - 1.4136
     - 4.838
     - 0.0722

The figures are the base revision's from the views of release 1.4 (runs/087),
and the ECO revision has the same on these pins. Every input drives exactly
one buffer within about 21 um of its pin, and no input net reaches an antenna
diode. The five inputs ``in_angle[4:0]``, which the grid column and the 6-bit
angle fraction leave unused, each drive a buffer whose output is left open.
Every output is driven by a buffer within about 25 um of its pin and reaches
no gate inside the block.

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

Load the model of the mode that you time with the kit's libraries of the same
corner, for example ``srme_func_slow.lib`` with
``sg13g2_stdcell_slow_1p08V_125C``. The setup below is exactly the one that the
check uses on its model side, and the figures in the table above hold only
with it.

Apply the OCV derates of the sign-off constraints to every cell and net delay
of your design, the block's instance included:

.. code-block:: tcl

   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late 1.05 -cell_delay
   set_timing_derate -early 0.95 -net_delay
   set_timing_derate -late 1.05 -net_delay

The model's setup and hold values already hold the block's derates, and these
commands leave check arcs alone, so never derate the block with
``-cell_check``. Its clock-to-output arcs are written without derates, because
a Liberty arc has one delay for early and late paths, and your derates scale
them as they scale flat timing. A derate set only on the kit's lib cells (for
example ``[get_lib_cells sg13g2_stdcell*/*]``) or only on your own instances
leaves those arcs at their nominal delay, which times the block's outputs
without OCV. A lib cell derate also misses the drivers that
``set_driving_cell`` names.

Propagate the clocks in your top-level timing, even before your own tree is
built. With an ideal clock, OpenSTA subtracts the model's clock tree delay from
its arcs, which moves every port figure by the block's insertion delay. The
model gives that delay on each clock pin, without derates.

.. list-table::
   :header-rows: 1

   * - clock pin
     - insertion delay, slow
     - insertion delay, typ
     - insertion delay, fast
     - pin capacitance, slow
   * - ``clk``
     - 2.93 to 4.23 ns
     - 1.80 to 2.60 ns
     - 1.17 to 1.70 ns
     - 9.8 fF
   * - ``host_clk``
     - 1.21 to 1.95 ns
     - 0.75 to 1.19 ns
     - 0.49 to 0.77 ns
     - 6.5 fF

These are the base revision's figures from release 1.4 (runs/087), the
earliest and latest of the rising and falling values. Each clock pin drives
only its root buffer, an ``sg13g2_buf_8`` for ``clk`` and an ``sg13g2_buf_4``
for ``host_clk``, beside the pin. The ECO revision's figures agree with them
to within 10 ps and 1 fF.

A path from a port on one clock to the block's registers on the other crosses
between asynchronous clocks. Bound it as the block's constraints do, with
``set_max_delay -ignore_clock_latency`` of one ``clk`` period (8.695 ns) in
``func`` and 40 ns in ``shift`` in both directions between ``clk`` and
``host_clk``, and ``set_false_path -hold`` between them. The ``shift`` models'
arcs from ``scan_en`` and ``test_mode`` to ``host_clk`` hold no clock latency
for that reason.

The model's setup and hold values are tables over the data pin's transition,
so your timer moves them with your driver's edge. Your timer computes the
driver's delay into the pin capacitance as one lumped load. Every input pin
drives one buffer within about 21 um of it, so the lumped load differs little
from the short resistive net inside, and any driver from ``sg13g2_buf_1`` up
gives flat timing within the check's 10 ps (see Checks). The tables end at
80 ps at slow (50 ps at typical, 33 ps at fast), and OpenSTA extends them in a
straight line. A timer that holds the end value instead is optimistic on
setup for a slower edge, so drive each input with an edge within the table.
``scan_en`` is a single buffer's input on both revisions, since the ``Vd``
flops are spare flops whose scan enables the base already takes from the
buffered scan-enable net.

Tie ``scan_en`` and ``test_mode`` to 0 in functional timing, as the ``func``
models assume. Time scan shift with the ``shift`` models and drive both pins.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The timing models hold no internal paths and no power data.
- Each clock-to-output arc is written from the latest path to its output, so
  the earliest clock-to-output delay is that path's delay with your early
  derate. It agrees with flat timing to within 0.7 ps on both revisions.
- In ``func`` the reset inputs carry their recovery check as a setup arc and
  no removal check, because the ``func`` constraints take the hold relation
  off the raw reset pins. Those constraints give them no port delay, so the
  timing model check compares them only in ``shift``.
- The antenna data covers only the block's side of each net, and your wiring
  joins it at the pin. Run your antenna check and repair with the abstract
  loaded, so that they count the block's gates, diffusion and wiring on every
  net that crosses the edge and place your own diodes where your wiring to a
  block input needs them. No diode is needed beside the block otherwise. The
  metal and cut areas count the whole net on each layer, also where a piece
  reaches the gate only through a higher layer (the router's jumpers), so they
  are an upper bound.
- The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip
  can route over the block only on TopMetal2. The signal pins lie on the
  outline inside that obstruction. The supply pins are the eleven ``VDD`` and
  eleven ``VSS`` TopMetal1 straps, each 2.2 um wide, also inside it, so reach
  them only by TopVia2 from your TopMetal2 grid.
- Each SPEF carries its corner's scale in the ``*C_UNIT`` header line (for
  example ``*C_UNIT 1.12 PF``), with the same values in each file. A reader that
  ignores a unit other than 1 sees the nominal capacitance. Resistance is
  nominal at every corner.
- The constraint files are written by the timer, so the reasons for each
  exception stand only in the source constraints in ``constraints/``. Their
  port budgets are resolved against one register near the mean clock arrival
  at the slow and fast corners together. Sign-off picks that register at each
  corner alone, so a budget can differ from sign-off's by the gap between the
  two registers' arrivals.
- ``make views`` checks the GDS only for its top cell and outline. DRC and LVS
  on the same file are sign-off's.

Running the tests
-----------------

The sign-off command runs the testbench and every other check from the
project's root. The continuous integration runs the first of these commands
on every landing.

.. code-block:: sh

   # testbench runs on the RTL, as in CI
   signoff run signoff/srme.toml --only lock,design,bench

   # every check of the base revision, printing passed items too
   signoff run signoff/srme.toml -v

   # every level from a clean checkout to GDS, both revisions, and the
   # project's own scripts (takes hours)
   make signoff

Each bench run is listed in the design description with its ``+test=NAME``
argument, and the runs are described in the specification, section
Verification. A run prints its progress and ends with ``BENCH PASS`` or
``BENCH FAIL`` and a reason. The sign-off command writes its report and every
tool's log under ``build/signoff/``. The ECO revision is checked in the same way
with its own configuration ``signoff/srme_eco.toml``.

The reference model writes the test cases in ``tests/cases/``. Run
``python3 model/make_cases.py`` to regenerate them after a change to the model.
