Release 1.5: timing models over the chip's range and the worst paths
=====================================================================

Release 1.5 hands over the layouts of release 1.4 (runs/087) with new timing
models and with the worst paths of both revisions on record. The models'
setup and hold tables now run over the data pin's and the clock pin's
transition, their clock-to-output and output transition tables over the clock
pin's transition and the load, and every pin declares where its tables end.
The RTL, the constraints, the locked limits and the flow through GDS did not
change, apart from one comment in the flow, and the bench is the locked one.
The layouts of both revisions are release 1.4's, as the digests show.

Run
---

The repository at commit aa2f3cf was cloned into a new folder beside the
locked limits, with a build folder that began empty and an empty ``HOME``.
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads rebuilt both revisions to
GDS, wrote and checked their views, ran ``signoff run`` on each, the own
checks of both and the worst paths of both, and ended with status 0 after
171 minutes::

    SIGNOFF PASS srme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS srme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on both revisions: voltage flops, voltage slack (base),
spare flops on the lane-B clock leaves (base), clock report (``clk`` spread
0.430 and 0.449 ns at slow, every SRAM 0.55 to 0.95 ns ahead of its capture
flops), clock power, TopMetal2, scan shift through all eight chains (2,799
flops), the four-state check, pin capacitance, spare ties, the new wire
ordering check, and, for the ECO revision, ``scripts/gds_layers``. The worst
paths report of each revision ended with each case's worst slack equal to
the sign-off run's. The views' port check passed in both modes at every
corner on both revisions. ``--record`` wrote ``runs/signoff.csv`` again with
the same figures as release 1.4, to the last digit.

The run took 48 minutes to the base's GDS, 19 minutes for each revision's
views (against about two in release 1.1, runs/080, since every model and
each side of the check is now timed at every point of its tables), 20 minutes for the ECO,
23 and 33 minutes for the two ``signoff run`` calls, and 8 minutes for the
own checks and worst paths.

Then ``make release`` ran on the same build folder::

    SIGNOFF PASS srme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS srme_eco: 31 passed; not applicable: rebuilt, levels, faults
    layout_digest: PASS, 4 layouts compared with runs/release_digests.txt

It ended with status 0 after 55 minutes. The GDS and DEF of both revisions
match release 1.4's digests, so release 1.5 hands over release 1.4's masks,
and ``runs/release_digests.txt`` is unchanged. No second build was made, as
the layouts did not change.

In both revisions the control mutant 97 (``port_capture`` held at 1 in the
capture enable of lane C's even current bank) survived, at 95% against the
bar of 70%, in ``make signoff`` and again in ``make release``. The command set
it aside as changing only unused reads in release 1.4's runs, and let it
survive in the base's ``make signoff`` of releases 1.1 and 1.3 (runs/080, which
gives the mutant's effect, and runs/086). The bench is the locked one and was
not changed.

Excerpts of the port check's and the worst paths' reports are in
``runs/088_release_1_5.txt``.

Timing models
-------------

The models of release 1.4 wrote setup and hold as tables over the data pin's
transition from 20 to 80 ps at slow, with a sharp edge at the clock pins, and
took their delays from the timing model writer. Release 1.5 changes four
things in ``flow/views_model.tcl`` and checks them in a new way in
``flow/views_ports.tcl``.

- Setup and hold are written at every point of a table over the data pin's
  transition and the clock pin's (integration notes, section Hand-off views,
  for the axes and their derivation). The clock tree delays become tables over
  the clock pin's transition.
- Clock-to-output delays and output transitions are timed flat from the clock
  pin to the port at each clock pin transition and load, and the output pins
  declare no capacitance. The writer's own tables were the output buffer's
  library table at the port's load plus the pin's capacitance, while flat
  timing holds the delay level until the port's load passes about that
  capacitance.
- Each input pin takes the rising and the falling capacitance of the net
  inside, as flat timing reads it, in place of the writer's larger value for
  both edges.
- Every input declares ``max_transition`` and every output
  ``max_capacitance`` at its tables' end.

.. list-table::
   :header-rows: 1

   * - corner
     - data pin transition (ns)
     - clock pin transition (ns)
     - load (pF)
   * - slow
     - 0.020 to 0.500, 5 points
     - 0 to 0.250, 4 points
     - 0 to 0.156, 5 points
   * - typical
     - 0.013 to 0.330, 4 points
     - 0 to 0.165, 3 points
     - the same
   * - fast
     - 0.010 to 0.210, 4 points
     - 0 to 0.105, 3 points
     - the same

The check times the block flat and through the model at every table point and
midpoint (63 settings at slow, 35 at typical and fast, with the load stepping
along with the data transition) and with each of ``sg13g2_buf_4``,
``sg13g2_buf_1`` and ``sg13g2_buf_16`` on every data input, in each mode at
each corner. It compares setup, hold, the latest and earliest clock-to-output
delay and the output transition for each edge apart, and fails above 10 ps or
where the model is more than 2 ps optimistic. An output transition counts as
optimistic either way, so it is held to 2 ps of flat timing.

Before and after
~~~~~~~~~~~~~~~~

"Before" is release 1.4's models of the base revision under the new check,
against the same flat timing (the model side of the check run on their
files). Each entry is the largest difference of the port group over all
figures, settings and drivers, model less flat, in ps. Both modes give the
same figures, and ``resets`` are timed only in ``shift``.

.. list-table::
   :header-rows: 1

   * - port group
     - slow, before
     - slow, after
     - typical, before
     - typical, after
     - fast, before
     - fast, after
   * - drive input
     - -206.9 (hold)
     - +1.9 (setup, buf_1)
     - -130.7
     - +1.4
     - -63.4
     - +0.8
   * - register port inputs
     - -230.9 (hold, ``host_req``)
     - +1.8
     - -137.2
     - +1.2
     - -71.0
     - +0.8
   * - resets
     - -218.0 (hold)
     - +1.4
     - -132.5
     - +0.9
     - -67.9
     - +0.6
   * - scan inputs
     - -219.6 (hold)
     - +1.6
     - -133.2
     - +1.1
     - -69.3
     - +0.7
   * - model outputs
     - -126.1 (clock-to-output)
     - +1.0
     - -76.8
     - +0.8
     - -43.0
     - +0.4
   * - register port outputs
     - -137.8
     - +1.1
     - -86.1
     - +0.6
     - -50.5
     - +0.4
   * - scan outputs
     - -137.8
     - +0.8
     - -85.9
     - +0.5
     - -49.8
     - +0.3

Every "before" entry is at the end of the clock pin table, since release 1.4's
models do not move with the clock pin's transition, and every one of them is
optimistic by its own size. With release 1.4's own setup (the constraints'
drivers and loads and a sharp clock edge) and each edge apart, its models
differ by up to -14.3 ps of hold at ``host_req`` (rising), -56.8 ps of setup at
``test_mode`` in ``shift`` (falling) and +6.8 ps of latest clock-to-output
delay at ``out_current_c[5]``, whose earliest delay is 6.2 ps optimistic.
Release 1.4's own check took the worse edge of each figure and reported at
most -6.8 ps. Over the tables the ECO revision's models of release 1.4 differ
by the base's figures to within 0.2 ps.

After, the largest optimism is 1.7 ps, the hold of ``in_vdc[1]`` with
``sg13g2_buf_1`` at slow, and at the tables' own points and midpoints 1.0 ps
(base, earliest clock-to-output of ``host_rdata[19]``) and 1.1 ps (ECO,
``out_current_a[13]``). The inputs agree within 0.5 ps at the tables' points
and midpoints, and the output transitions within 0.9 ps. The ECO revision's
figures agree with the base's within 0.1 ps.

The check was seen to fail on bad inputs. Each of release 1.4's twelve models
(both revisions, both modes, three corners) fails it. A copy of the new
``func`` model at slow with the first value of ``host_req``'s rising hold table
made 5 ps smaller fails at that point (-5.0 ps), at the two midpoints beside it
(-2.5 and -2.2 ps) and with each driver.

``host_req``'s hold
~~~~~~~~~~~~~~~~~~~

Release 1.4's check read ``host_req``'s hold 6.8 ps optimistic with
``sg13g2_buf_1``. Timed with a set transition at the pin instead of a driver,
the model was already short at its own table points, by 13.3 ps rising and
3.9 ps falling, while ``host_write`` matched to 0.1 ps. Reports of the path to
``u_host_port.state[0]`` in the writer's session and in flat timing with
derates differed in one line, the flop's library hold time (-0.262 against
-0.249 ns). The writer's session annotates its derated delays from an SDF, and
the SDF's timing check for that flop reads ``(HOLD (posedge D) (posedge CLK)
(-0.249052::-0.262323))``, its two values being the check at the earliest and
the latest path's transition at ``D``. ``read_sdf`` gives the hold check the
second. Flat timing computes the check on the earliest path, and only where
the two paths reach ``D`` with different transitions do the values differ.

The cause is in the model writer, and it is fixed there: the derated writes
leave the SDF's timing checks out, so that every check is computed from the
library at the computed transitions. With that, ``scan_en``'s crossing arcs in
``shift`` read 36 ps long, because the ideal-clock write then timed their
checks at a sharp clock edge, so that write keeps the SDF's checks, whose setup
values are the latest ones, as in flat timing. ``test_mode``'s setup in
``shift`` read 57 ps short, falling. Its path to the reset pins passes a mux's
select, and the SDF holds one delay for each output edge of a pin pair, which
loses the input edge of a non-unate arc and merges the conditional arc sets.
Every cell arc is now annotated from its own computed delay
(``sta::set_arc_delay``), and the SDF serves the wires alone.

Extraction
----------

In the release build of 4e5a9e5 (runs/087), sign-off's parasitics check failed
on ``spare_tie_net_176``, which the extractor read as two pieces although LVS
passed. The database of that build was read again for this record.

The net (45.0 um) joins ``spare_tie_176/L_LO`` to eight inputs of three spare
cells. Its stored wire holds 28 paths of one segment, via or patch each, and
no junction, short or zero-length segment. At (686.40, 1078.98) on Metal2 five
stored wire ends meet exactly: the top of a vertical, the foot of the vertical
above it that climbs to Metal3, two short horizontal arms, and the landing of
the Via1 on ``spare_snapshot_227/A2``. The second arm is stored right after the
first and starts on its last point.

OpenRCX orders every wire (``odb::orderWires``) before it builds resistor
networks. Run alone on the stored wire, the ordering gives the same two pieces
as the SPEF, and its junction numbers are the SPEF's node numbers: node 8 is
the crossing in the tie's piece, and node 70 is the same point reached from the
Metal3 side, joined to nothing. Changing only the order or direction of the
stored paths decides it:

.. list-table::
   :header-rows: 1

   * - stored wire of ``spare_tie_net_176``
     - pieces after the ordering
   * - as routed, or encoded again unchanged
     - 2
   * - the router's three patches removed
     - 2
   * - either arm reversed, so that they share no point
     - 1
   * - the second arm, or the upper vertical, moved to the end of the wire
     - 1
   * - the two verticals stored as one
     - 1
   * - either vertical reversed
     - 2

A copy of the database with the second arm reversed, extracted with
sign-off's own commands, gave one piece with the same resistor values
(247,777 resistors and 247,777 capacitors, against 247,778 capacitors for the
unchanged copy), and ``flow/spef_opens.py`` found no open.

The layout has no open, so it is a defect of the extractor's wire ordering,
which the router's path order happens to trigger. The mechanism inside the
ordering was not traced in the installed binary. Reading the public source, a
step that re-assigns the links between coincident wire ends assumes that the
kept links at a shared end point form a cycle, and here they form a chain, so
the foot of the upper vertical loses its link. That is inferred only.

The flow keeps its reroute of nets that extract open (``route_open_nets`` in
``flow/extract.tcl``, whose comment now gives this cause). A new route is
stored in another order, which removes the case without guarding against it.
``scripts/wire_shapes`` lists every crowded join and orders all wires in
memory as the extractor does, failing on a net that would extract in pieces,
in about 10 seconds a database. It runs among the own checks of both
revisions.

.. list-table::
   :header-rows: 1

   * - database
     - routed signal nets
     - shared end points with three or more other wire ends (nets)
     - nets in pieces after the ordering
   * - 4e5a9e5 base
     - 45,261
     - 5
     - 1 (``spare_tie_net_176``)
   * - 4e5a9e5 ECO
     - 45,485
     - 3
     - 1 (``spare_tie_net_176``)
   * - release 1.4 base
     - 45,260
     - 4 (``spare_tie_net_13``, ``_24``, ``_93``, ``_279``)
     - 0
   * - release 1.4 ECO
     - 45,484
     - 2 (``spare_tie_net_13``, ``_93``)
     - 0

Every crowded join found is on a spare tie net on Metal2, and in release 1.4
each orders and extracts as one piece. ``spare_tie_net_176`` has no such join
there, since the routed repair had routed it again (its log: ``round 1 routes
again 1 nets whose extraction leaves a pin apart: spare_tie_net_176``).

Worst paths
-----------

``scripts/worst_paths`` times each case in a session of its own on the
sign-off run's parasitics and constraints, keeps one path an endpoint over all
path groups, and checks its worst slack against the sign-off run's figure. A
path's stage is the step cycle whose closing edge loads its end register, or
scan link, register port, synchronizer or reset where one of those names it.

Both revisions have the same five worst setup paths in ``func`` at slow, all
from one s1 capture flop of lane A to the s2 ``row_value`` registers of the
same angle. Slacks are in ns, and "skew" is the capture less the launch clock
latency as timed, with the derates.

.. list-table::
   :header-rows: 1

   * - #
     - end (start ``u_lane_a.g_angle[3].u_interpolator.base[2]``)
     - stage
     - slack, base
     - slack, ECO
     - most of it
   * - 1
     - ``u_lane_a.row_value[3][15]/D``
     - s2, lane A
     - 0.419
     - 0.397
     - clock-to-output 0.957 (``sg13g2_sdfrbpq_1`` into 130.5 fF), xnor2
       0.552, ``wire5858`` (``sg13g2_buf_4``) 0.461, wire 0.033 over 472 um;
       skew -0.635 (ECO -0.658)
   * - 2
     - ``u_lane_a.row_value[3][12]/D``
     - s2, lane A
     - 0.455
     - 0.432
     - the same flop, xor2 0.825 (74.6 fF), buf_4 0.461; skew -0.674
   * - 3
     - ``u_lane_a.row_value[3][13]/D``
     - s2, lane A
     - 0.458
     - 0.436
     - the same flop, xnor2 0.668, buf_4 0.461; skew -0.674
   * - 4
     - ``u_lane_a.row_value[3][11]/D``
     - s2, lane A
     - 0.482
     - 0.460
     - the same flop, xnor2 0.641, buf_4 0.461; skew -0.675
   * - 5
     - ``u_lane_a.row_value[3][14]/D``
     - s2, lane A
     - 0.494
     - 0.472
     - the same flop, xor2 0.644, buf_4 0.461; skew -0.635

From the base revision's report (``build/srme/reports/worst_paths.txt``)::

    setup func 1  slack 0.419 ns  (setup check, clk > clk)
      start  u_lane_a.g_angle[3].u_interpolator.base[2]$_DFF_P_/Q  [s1 word capture]
      end    u_lane_a.row_value[3][15]$_DFF_P_/D  [s2 angle row]
      data path 7.162 ns over 27 cells and 27 wires: cells 7.086 ns, wires 0.076 ns
      clocks launch 4.473, capture 3.838, skew -0.635 ns (capture minus launch),
        clock reconvergence pessimism 0.119, clock uncertainty -0.260, setup time -0.338
        2    0.1305    0.9566    5.4298 ^ u_lane_a.g_angle[3].u_interpolator.base[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        5    0.0419    0.4614    5.9241 ^ wire5858/X (sg13g2_buf_4)
        1    0.0483    0.5521   11.2000 ^ _41420_/Y (sg13g2_xnor2_1)
        1    0.0429    0.4214   11.6293 ^ wire3654/X (sg13g2_buf_4)

The hold paths at fast are the same in both modes, because ``scan_en`` at 0
selects the functional input but leaves the scan input's hold arc timed.

.. list-table::
   :header-rows: 1

   * - #
     - start
     - end
     - stage
     - slack, base
     - slack, ECO
   * - 1
     - ``u_torque_adder.phase_c[0]``
     - ``torque[2]/SCD``
     - scan link
     - 0.071
     - 0.071
   * - 2
     - ``u_torque_adder.phase_c[6]``
     - ``torque[12]/SCD``
     - scan link
     - 0.074
     - 0.074
   * - 3
     - ``u_lane_c.resistance[15]``
     - ``reg_rdata_c[15]/D``
     - register port, lane C
     - 0.076
     - 0.076
   * - 4
     - ``u_torque_adder.phase_c[15]`` (base)
     - ``torque[14]/SCD``
     - scan link
     - 0.079
     -
   * - 5
     - ``u_lane_b.u_voltage_select.conducting_voltage[10]`` (base)
     - ``u_lane_c.u_voltage_select.idle_voltage[9]/SCD``
     - scan link, lane B to C
     - 0.080
     -
   * - ECO
     - ``u_input_register.holding_angle[6]``
     - ``readback_b[20]/SCD``
     - scan link, lane B
     - (0.082)
     - 0.076
   * - ECO, ``func``
     - ``u_lane_b.bank_wdata[24]``
     - SRAM ``A_DIN[24]`` of ``u_lane_b.u_bank_current_even``
     - register port, lane B
     - (0.084)
     - 0.076
   * - ECO, ``shift``
     - ``u_lane_a.bank_wdata[26]``
     - ``out_current_a[5]/SCD``
     - scan link, lane A
     - (0.083)
     - 0.078

Each hold path is one flop's clock-to-output of about 0.14 ns and a local wire
against a capture clock 0.20 to 0.24 ns later as timed (at ``torque[2]``, skew
+0.208 ns, clock reconvergence pessimism -0.092 ns, hold time -0.095 ns). The
bracketed base figures are from the sign-off run's own list of endpoints: the
ECO's routing took 5 to 8 ps from those three. The worst recovery path has
3.014 ns (ECO 2.891 ns) and the worst removal path 0.215 ns, both outside the
lists.

The worst setup path is set by placement. Lane A's 64 ``row_value`` registers
and their row gate are placed at y = 144 to 386 um, below lane A's lowest SRAM
(y = 423 um), while lanes B and C hold theirs inside their own bands. The
launching flop sits in lane A's channel about 870 um further north, drives its
whole fan-out of 130.5 fF through the 472 um run to ``wire5858``, and a last
buffer (``wire3654``, 0.42 ns) covers the remaining 200 um. The row gate then
hangs on the south tap of the ``clk`` tree, so launch and capture share the
trunk only as far as ``clk_trunk_buffer_3``: the nominal skew is -0.22 ns, and
the 5% derates on the 3.4 ns of tree that the two do not share add 0.4 ns.

The first change to gain margin is to place lane A's ``row_value`` registers
and row gate inside lane A's band, at the mouths of the channels that feed
them, as in lanes B and C. That shortens the s2 run, removes the last
repeater, and puts the capture clock on lane A's tap, where more of the derate
returns as clock reconvergence pessimism. The s3 paths out of those registers
have 3.0 ns of setup slack to absorb the move. The ECO revision keeps the
base's placement and clock tree, so its first change would be to size the
launching flop up to ``sg13g2_sdfrbpq_2``. An estimate with ``replace_cell`` on
the signed-off parasitics, without a new extraction, gave 0.488 ns (base
0.510 ns), capped by the other capture flops of the same word. No change was
made.

What failed or went unchecked
-----------------------------

- The mechanism inside the extractor's wire ordering was read from the public
  source and not traced in the installed binary. The cause as far as the
  stored wire goes (which paths, in which order, give two pieces) was shown by
  running the ordering on edited copies of the wire.
- The "before" figures and the tries that shaped the models were run on a
  build of the release 1.4 layouts whose digests match
  ``runs/release_digests.txt``, before the release run; the "after" figures
  and the worst paths are the release run's.
- With an ``sg13g2_buf_1`` driver the models read up to 1.7 ps optimistic on
  hold, within the check's 2 ps, because the chip's timer drives the pin's
  capacitance as one lumped load.
- The first change proposed for the worst setup path was not made or tried.
  The ECO revision's estimate for a larger launching flop comes from
  ``replace_cell`` on the signed-off parasitics, without routing or
  extraction.
- A release build of commit c3e648a stopped when its machine was shut down,
  during the routed repair. A second build of that commit was stopped at
  placement, once the output transitions were given the 2 ps bound in
  aa2f3cf. The record's run is the next one, from a new clone and an empty
  build folder.
