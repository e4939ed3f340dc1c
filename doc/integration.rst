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
output for a 20 fF load. Every input pin drives one buffer beside it. Where
your drivers or loads differ from the budget's, time the ports with the
Liberty models, which cover input edges up to 0.5 ns and loads up to 156 fF at
slow (see Using the timing model).

Run ``host_clk`` at its 50 MHz. The register port's behaviour at the pins was
proved for a ``host_clk`` period of 17.39 to 26.085 ns (38.3 to 57.5 MHz) with
``clk`` at 115 MHz (runs/087). With ``host_clk`` as fast as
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
took about 19 minutes a revision in the release 1.5 run (runs/088), since
each model and each side of the check is timed at every point of its tables.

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

A model is written from its mode's constraint file with a set input transition
in place of the constraints' driver on every data input and clock pin. In
``func``, ``scan_en`` and ``test_mode`` keep their case analysis at 0, because
the chip ties them off in operation, so the ``func`` models have no arcs on
them. In ``shift`` both are left free. ``srme_shift.sdc`` holds them at 1 by
case analysis, which would remove their arcs, and the chip must time the paths
that switch them between shift and capture.

OpenSTA's ``write_timing_model`` sets the derates aside, so the setup and hold
values are written on delays annotated with the mode's derates (0.95 on the
early and 1.05 on the late delays of every cell and net). The wires take them
from a scaled SDF. Every cell arc is annotated from its own computed delay,
because an SDF keeps one delay for each output edge of a pin pair and so loses
the input edge of a non-unate arc, such as a mux select. The cells' timing
checks keep their library values at the computed transitions. The arcs from a
port to the registers of the other clock (``scan_en`` and ``test_mode`` to
``host_clk`` in ``shift``) are written once more with ideal clocks, because
the constraints bound those crossings without clock latency
(``set_max_delay -ignore_clock_latency``), and take their checks from the SDF,
since an ideal clock would time them at a sharp clock edge. These writes are
made at every point of the tables below, so each setup and hold value is a
table over the data pin's transition (``constrained_pin_transition``) and the
clock pin's (``related_pin_transition``). The clock tree delay of each clock
pin comes from writes without derates, as a table over the clock pin's
transition.

The clock-to-output delays and output transitions are timed flat without
derates, from the clock pin to the port, at each clock pin transition and
load, and become tables over both (``input_net_transition`` and
``total_output_net_capacitance``). The writer's own output tables are the
output buffer's library table at the port's load plus the pin's capacitance.
Flat timing holds the delay level until the port's load passes about that
capacitance (2 to 5 fF) and then rises along the buffer's table, so the
writer's values were up to 7 ps late at 156 fF. The output pins therefore
declare no capacitance, and the tables count your net's load alone.

.. list-table::
   :header-rows: 1

   * - corner
     - data pin transition (ns)
     - clock pin transition (ns)
     - load (pF)
   * - slow
     - 0.020, 0.0966, 0.174, 0.3294, 0.500
     - 0, 0.0966, 0.174, 0.250
     - 0, 0.0025, 0.005, 0.0936, 0.156
   * - typical
     - 0.013, 0.0966, 0.174, 0.330
     - 0, 0.0966, 0.165
     - the same
   * - fast
     - 0.010, 0.0966, 0.174, 0.210
     - 0, 0.0966, 0.105
     - the same

The data pin transitions run from the edge that an ``sg13g2_buf_16`` gives
into a pin of about 6 fF (24, 16 and 11 ps at slow, typical and fast, rounded
down) to the edge of an ``sg13g2_buf_1`` into 78 fF, which is 0.5 ns at slow
and 0.324 and 0.209 ns at typical and fast (rounded up). The clock pin
transitions run from a sharp edge to that of an ``sg13g2_buf_1`` into 38 fF,
0.25 ns at slow and 0.162 and 0.104 ns at typical and fast. Both edges are
read from the kit's Liberty tables of the two buffers with their sharpest
input (18.6 ps), so the same drivers and nets set the range at each corner.
The points between are the kit's own table points (0.0966, 0.174 and
0.3294 ns), where the delays of the input and root buffers bend, so your
timer's interpolation between the model's points follows flat timing. The
loads run from none past 100 fF to 156 fF, a table point of the output buffers
(``sg13g2_buf_4``), with its point at 93.6 fF between, and two points below
5 fF where the flat delay bends.

Each input pin declares ``max_transition`` at its table's end (0.5 ns on the
data inputs and 0.25 ns on ``clk`` and ``host_clk`` at slow), and each output
``max_capacitance`` at 0.156 pF, so your timer flags an edge or a load beyond
the tables. Each input pin's capacitance is that of the net inside as flat
timing reads it, for a rising edge (``rise_capacitance``, also given as
``capacitance``) and a falling edge (``fall_capacitance``).

Checks
~~~~~~

``make views`` fails when any of these checks fails. The results below are
from the views of release 1.5 (runs/088) for the base revision. The ECO
revision's timing figures agree with them to within 1 ps, and its instance
counts are the same, since it holds the same cells.

.. list-table::
   :header-rows: 1

   * - view
     - checked against
     - result in release 1.5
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
     - 257 pins match in each of the six models. At every table point and
       midpoint every port figure is within 1.1 ps of flat timing, and with
       each of three drivers within 1.9 ps, at most 1.7 ps optimistic (below).
   * - parasitics
     - none of their own
     - they are the parasitics that the constraint and timing model checks read

The timing model check times each mode and corner twice: the routed block flat
with its SPEF, and the Liberty model in a top that only wires its ports
through. Both sides read the mode's constraints with each port delay set to
zero on the port's own clock and the mode's derates on the whole design, which
is the setup that Using the timing model asks of you. In ``shift`` neither side
holds ``scan_en`` or ``test_mode`` by case analysis.

Each side is timed at every point of the model's tables and at the midpoint
between neighbouring points: every clock pin transition with every data input
transition, with the load stepping along with the data transition, since no
figure depends on both (63 settings at slow, 35 at typical and fast). Each side
is then timed with each driver in ``VIEW_CHECK_DRIVERS`` on every data input,
with the constraints' 20 fF loads and a sharp clock edge. The first driver is
the constraints' own ``sg13g2_buf_4``, and the check stops if the constraints
name another cell. ``sg13g2_buf_1`` stands for a weak driver in the chip and
``sg13g2_buf_16`` for a strong one. At each setting, every input's setup and
hold and every output's latest and earliest clock-to-output delay and its
transition are compared, for the rising and the falling edge apart.

The check fails where a figure differs from flat timing by more than 10 ps
(``VIEW_MARGIN_PS``), or where the model is more than 2 ps optimistic
(``VIEW_OPTIMISM_PS``), that is, asks less setup or hold, gives a shorter
latest or a longer earliest clock-to-output delay, or gives an output
transition more than 2 ps away from flat timing either way. Each mode and corner has a
report of its own in the views' work folder (for example
``srme_ports_func_slow.txt``, or ``.failed`` where it fails) with the three
worst figures of each kind and every figure beyond the limits.
``srme_ports.txt`` collects the largest difference and the largest optimism
of each port group and figure for each mode, corner and source (the tables or
a driver).

The table gives the largest difference of each port group over all figures,
settings and drivers, model less flat, for the base revision. The two modes
give the same figures, and the ECO revision's agree with them to within
0.1 ps. On the inputs the largest is a setup with ``sg13g2_buf_1``, and at the
tables' own points and midpoints they are within 0.5 ps. On the outputs it is a
clock-to-output delay at the tables' points or midpoints.

.. list-table::
   :header-rows: 1

   * - port group
     - slow (ps)
     - typical (ps)
     - fast (ps)
   * - drive input
     - +1.9
     - +1.4
     - +0.8
   * - register port inputs
     - +1.8
     - +1.2
     - +0.8
   * - resets (``shift``)
     - +1.4
     - +0.9
     - +0.6
   * - scan inputs
     - +1.6
     - +1.1
     - +0.7
   * - model outputs
     - +1.0
     - +0.8
     - +0.4
   * - register port outputs
     - +1.1
     - +0.6
     - +0.4
   * - scan outputs
     - +0.8
     - +0.5
     - +0.3

The model is most optimistic on the hold of ``in_vdc[1]`` with an
``sg13g2_buf_1`` at slow, by 1.7 ps. Your timer drives the pin's capacitance as
one lumped load, while flat timing sees the short resistive net behind the
pin, so a weak driver's edge reads a little slower through the model. At the
tables' points and midpoints the most optimistic figure is an earliest
clock-to-output delay, by 1.0 ps (``host_rdata[19]``; 1.1 ps at
``out_current_a[13]`` on the ECO revision). The output transitions agree to
within 0.9 ps.

The check has failed on these inputs, which shaped the models. The first four
were run on the release 1.0 layout and the last seven on release 1.4's.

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
- Release 1.4's models fail this check in both modes at every corner, on
  both revisions. Over the tables they differ by up to -230.9 ps of hold at
  ``host_req`` (slow, 0.25 ns clock edge), since their setup and hold and
  their clock-to-output delays take no account of the clock pin's transition.
  With the constraints' drivers, loads and a sharp clock edge they differ by
  -14.3 ps of hold at ``host_req`` (rising), -56.8 ps of setup at
  ``test_mode`` in ``shift`` (falling), and +6.8 ps of latest clock-to-output
  delay at ``out_current_c[5]``, whose earliest delay is 6.2 ps optimistic.
- ``host_req``'s hold was 13.3 ps short rising and 3.9 ps falling even at the
  table's own transitions. The derated writes took the cells' checks from the
  SDF, and ``read_sdf`` gives a hold check the value at the latest data
  transition, while flat timing computes it on the transition of the earliest
  path. At ``u_host_port.state[0]`` the two differ by 13 ps.
- ``test_mode``'s setup in ``shift`` read 57 ps short, falling, with the SDF's
  checks left out. Its path to the reset pins passes a mux's select, whose
  arcs the SDF held as one delay for each output edge.
- ``scan_en``'s setup in ``shift`` read 36 ps long when the ideal-clock write
  also left the SDF's checks out, since an ideal clock times them at a sharp
  clock edge.
- Output tables taken from the writer differed by +7.0 ps at 156 fF and by
  up to +6.3 ps on the earliest clock-to-output delay (``out_flux_a[0]``).
  Measured from flat timing with the pin's capacitance kept and points at 0,
  93.6 and 156 fF only, they still differed by up to +3.2 ps at a midpoint and
  +5.2 ps at the constraints' 20 fF, below the load where the flat delay
  bends.
- With the larger of the rising and falling capacitance on each input pin,
  an ``sg13g2_buf_1`` read the hold up to 3.6 ps optimistic.
- A model with the first value of ``host_req``'s rising hold table made 5 ps
  smaller failed at that point (-5.0 ps), at the two midpoints beside it
  (-2.5 and -2.2 ps) and with each driver.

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
     - 2.93 to 4.23 ns, 3.05 to 4.35 ns
     - 1.80 to 2.60 ns, 1.87 to 2.67 ns
     - 1.17 to 1.70 ns, 1.21 to 1.74 ns
     - 9.8 fF
   * - ``host_clk``
     - 1.21 to 1.95 ns, 1.33 to 2.08 ns
     - 0.75 to 1.19 ns, 0.82 to 1.28 ns
     - 0.49 to 0.77 ns, 0.53 to 0.82 ns
     - 6.5 fF

These are the base revision's figures from release 1.5 (runs/088), the
earliest and latest of the rising and falling values with a sharp edge at the
pin and at the table's end (0.25 ns at slow, 0.165 ns at typical, 0.105 ns at
fast). Each clock pin drives
only its root buffer, an ``sg13g2_buf_8`` for ``clk`` and an ``sg13g2_buf_4``
for ``host_clk``, beside the pin. The ECO revision's figures agree with them
to within 18 ps (the latest ``clk`` insertion at slow, 4.244 ns against
4.226 ns) and 1 fF.

A path from a port on one clock to the block's registers on the other crosses
between asynchronous clocks. Bound it as the block's constraints do, with
``set_max_delay -ignore_clock_latency`` of one ``clk`` period (8.695 ns) in
``func`` and 40 ns in ``shift`` in both directions between ``clk`` and
``host_clk``, and ``set_false_path -hold`` between them. The ``shift`` models'
arcs from ``scan_en`` and ``test_mode`` to ``host_clk`` hold no clock latency
for that reason.

The model's setup and hold values are tables over the data pin's and the clock
pin's transition, and its clock-to-output delays over the clock pin's
transition and your load, so your timer moves them with your edges and nets.
Your timer computes a driver's delay into the input pin's capacitance as one
lumped load. Every input pin drives one buffer within about 21 um of it, so the
lumped load differs little from the short resistive net inside, and any driver
from ``sg13g2_buf_1`` up gives flat timing within 2 ps (see Checks). Keep every
edge within the pins' ``max_transition`` and every load within 156 fF, where
the tables end, and time the block flat for anything beyond.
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
  derate. It agrees with flat timing to within 1.1 ps on both revisions
  (runs/088).
- The output transition tables are held to 2 ps of flat timing either way,
  since a faster edge is optimistic for your setup paths from the port and a
  slower one for your hold paths.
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
