Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Every finding
below is a failing case that the review could show, with the fix now in the
specification and the test or run that covers it. R1 to R12 come from that
review, R13 to R15 from a second reading of the plan, R16 to R19 from a
review of the restructured voltage path against the ECO revision, and R20 to
R30 from an independent review of the ECO plan, R31 to R41 from a review
of the clock tree's delay plan (specification, section Clock tree) held with
the specification alone, and R42 to R53 from a review of the spare cell pool
and the metal-only ECO (specification, sections Spare cells and ECO revision
(srme_eco)), held with the requirements, the specification and the ECO plan,
and R54 to R63 from a review of the boundary buffers and the local spare ties
(specification, sections Boundary buffers, Spare cells and Clock tree), held
with the requirements, the specification and the ECO plan. Later work that changes the architecture is reviewed
in the same way and adds rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - A model reset during a read clears done, the model side repeats the
       read, and its done completes the next transfer with the wrong data.
     - high
     - A model-ready level. While it is low the host side drops its request
       and ignores done, then raises again only an unacknowledged transfer.
     - bench run ``reset_model``
   * - R2
     - A reset clears the crossing address, data and write bit while the other
       clock samples them, so a write to a bank can become run = 1.
     - high
     - Crossing data flops have no reset and load only while the other side
       is idle.
     - crossings check in sign-off, bench runs ``reset_model`` and
       ``reset_host``
   * - R3
     - An asynchronous model reset inside the SRAM hold window changes
       ``A_ADDR`` and ``A_WEN`` and corrupts another word.
     - high
     - No asynchronous reset on flops that drive SRAM pins. ``A_MEN`` is
       cleared by a reset copy asserted and released on ``clk`` edges.
     - bench run ``reset_model`` (read-back after a reset in mid-write), gate
       simulation from random starts
   * - R4
     - A run write repeated after a model reset starts the engine with
       cleared coefficients and a normal status.
     - medium
     - Sticky model reset seen. While it is set, run = 1 has no effect and
       sets the access error.
     - bench run ``reset_model`` (reset during a run write)
   * - R5
     - On a grid with an offset in row 0, a freewheeling phase keeps its
       current and drives the flux to negative saturation.
     - medium
     - Current and phase torque are 0 wherever ``psi_c`` <= 0.
     - bench run and model case ``freewheel_offset``
   * - R6
     - The output flux was defined as the flux at the start of the step, which
       is overwritten before the outputs load.
     - medium
     - ``out_flux_k`` is the flux after the step's update.
     - step-by-step comparison with the reference model in every bench run
   * - R7
     - The schedule had no spare cycle, yet left a 24-bit subtract in s0.
     - medium
     - ``couple`` is registered at the end of s6 and ``psi_c`` at the end of
       s7, which takes the 24-bit subtract out of s0.
     - placed timing record in runs
   * - R8
     - The ECO's 12 flops had only 6 free clock slots, on leaves gated in s4
       that never load while halted.
     - high
     - At least 12 free fanout slots on ungated leaves in lane B.
     - ``scripts/check_clock_slots`` (free ungated lane-B leaf slots), the
       ECO's sign-off run
   * - R9
     - The first step after run used an input from before the halt.
     - medium
     - While halted, the snapshot follows the holding register every cycle.
     - bench run ``halt_resume``
   * - R10
     - The ECO's 18-bit adder of about 4 ns lies between the ``Vdc`` snapshot
       and ``v``, outside the 2.5 ns reserved on the select path.
     - medium
     - At least 4.5 ns of base setup slack on every path that ends at ``v``.
       The ECO's logic goes in s0, in front of the stored conducting voltage.
     - ``scripts/check_voltage_slack`` (worst slack into ``voltage`` at the
       slow corner)
   * - R11
     - A 70 um SRAM channel has 29,165 um2 but needs about 34,500 um2 for the
       capture flops and three interpolation stages.
     - high
     - Channels hold only capture flops, hold buffers, ties and wrapper
       muxes. The interpolators sit in the logic column at the channel mouth.
     - floorplan check and utilization map in runs
   * - R12
     - Synthesis merges ``v[17]`` with ``v[16]``, which the ECO needs apart.
     - medium
     - All 18 bits of ``v``, and of the conducting voltage in front of it, are
       distinct flops kept by attribute.
     - ``scripts/check_voltage_flops`` (18 flops and 18 distinct D nets per
       lane)
   * - R13
     - After a host flux write while halted, the first step used the old
       ``psi_c``.
     - medium
     - While halted, ``psi_c`` is recomputed every cycle from the stored
       ``psi`` and ``couple``. A new ``M`` first applies in that step's s4.
     - bench run and model case ``halt_resume``
   * - R14
     - A status write that clears model reset seen, cut by a model reset and
       repeated after it, hides the reset and lets the engine run with cleared
       coefficients.
     - medium
     - The specified start order, which clears model reset seen first, then
       loads, then writes run = 1.
     - bench run ``start_order``
   * - R15
     - The plan did not say which phase each coupling coefficient belongs to,
       so the model and the RTL could pair them differently.
     - medium
     - The phase order table A uses (B, C), B uses (A, C), C uses (A, B).
     - bench run and model case ``coupling``, with unequal coefficients on
       phase B
   * - R16
     - After the voltage choice moved to s0, the ECO's ``-(Vdc + Vd)`` lands
       in front of the conducting voltage, whose path from the snapshot
       (negation and 900 um of wire) had 2.5 ns of slack, while the reserve and
       its check covered only ``voltage``.
     - high
     - The snapshot holds ``-Vdc`` negated from the holding register, so the
       s0 path is wire and a 3:1 choice. The reserve and its check cover the
       conducting voltage too.
     - ``scripts/check_voltage_slack`` on both registers (placed estimate
       6.0 ns or more, against 2.5 ns before)
   * - R17
     - In the base, bit 17 of ``v`` always equals bit 16, so a slip that drops
       it on the way into the loop multiplier passes every base test and shows
       only in the ECO revision (for example ``v`` = -69,630 read as +61,442).
     - high
     - 18 bits on every stage from the lane's OR to the loop multiplier. The
       ECO case ``eco_limits`` holds ``v`` = -69,630 on every phase and checks
       in the generator that each such step differs from ``v`` with bit 17
       dropped.
     - model self-test, case ``eco_limits`` in the ECO revision's bench run
       ``eco``
   * - R18
     - ``Vd`` accesses are not specified: 0x0008 takes the one-cycle path of
       an unmapped address, but ``Vd`` sits in lane B, two bus stages away, and
       its outcome while running is open.
     - medium
     - In the ECO revision 0x0008 takes the lane path (9 cycles) to lane B
       with register select 6. While the engine runs it has no effect, reads 0
       and sets the access error.
     - ECO revision runs ``regmap`` (refused read and write, acknowledge
       timed as a lane access) and ``eco`` (case ``eco_drive``)
   * - R19
     - The reset table and the start order leave out ``Vd``, so software
       could run with ``Vd`` = 0 after a model reset.
     - low
     - The model reset clears ``Vd``, and the start order reloads it with the
       coefficients after the clear of model reset seen.
     - ECO revision runs ``reset_model`` and ``start_order``
   * - R20
     - The 18-bit subtract ``(-Vdc) - Vd`` in s0 does not fit the 4.5 ns
       reserve: scaled to the measured 3.2 ns negation it takes 4.3 to 4.9 ns,
       plus the choice and the drive.
     - high
     - The subtraction moves ahead of the snapshot, which stores the low 17
       bits of ``-(Vdc + Vd)`` in its 17 flops. s0 adds only an OR for bit 17,
       an xor for bit 0 and one choice input. ``-Vd`` is an ordinary path from
       the ``Vd`` flops, with no exception.
     - ECO revision bench runs, the ECO script's slack report (release run:
       1.706 ns into the snapshot, 1.120 ns into the conducting voltage), the
       ECO revision's sign-off timing
   * - R21
     - The reserve was budgeted on ``voltage`` alone in the specification,
       while the ECO lands in front of the conducting voltage and on the
       snapshot path, and the s0 row still named a negation there.
     - medium
     - The timing budgets give the reserve on both voltage registers and the
       snapshot path on its own row. The ECO plan budgets the new placement of
       the addition, and the ECO script reports the base slack of the snapshot
       path.
     - ``scripts/check_voltage_slack`` on both registers, the ECO script's
       report
   * - R22
     - Paths from the ``Vd`` flops at the lane-B leaves run through the
       subtractor with more wire than the snapshot's, with no margin left in
       s0.
     - medium
     - Settled by R20. ``Vd`` feeds the snapshot path, which has about half a
       cycle to spare, and the ``-Vd`` path, which does not use the reserve.
     - the ECO revision's sign-off timing
   * - R23
     - The cell estimate left out fanout buffers (model reset, ``scan_en``
       and the write strobe to 12 loads, the choice select of each lane, the
       ``-Vd`` sign bit to 18 loads), undercounted the adder and quoted 193
       and 183 cells for the same logic.
     - medium
     - Recounted from a synthesis of each changed module with the flow's
       mapping: 203 cells of logic, about 297 in all. Cells added, moved and
       resized count against the 300, and the ECO script must keep unchanged
       cells of each cone. The script maps the copied cones again for fewest
       cells and reuses dead gates in place, which gave 284 cells added and
       none moved in the release run.
     - the ECO script's count, the ``[frozen]`` figures of the ECO sign-off
   * - R24
     - ``scripts/check_voltage_flops`` counts only ``voltage``, so a merged
       conducting-voltage bit 17 would pass.
     - medium
     - The script also requires 18 distinct conducting-voltage flops per lane,
       and allows a shared D net only for bits 16 and 17, which are equal in
       the base.
     - ``scripts/check_voltage_flops``, seen to fail on a netlist without a
       conducting-voltage flop and on one with two bits on one D net
   * - R25
     - The ECO cases held no ``v`` < -65,536 on phases B and C, and no both-off
       step at ``Vdc`` = 0, where only the lowest bits set bit 17.
     - medium
     - ``eco_limits`` requires ``v`` = -69,630 on each phase, and adds both
       gates off at ``Vdc`` = 0 with ``Vd`` = 1 and 4,095 and ``i`` > 0 on each
       phase.
     - case ``eco_limits`` in the bench run ``eco``
   * - R26
     - The interface did not say what happens to an access refused while
       running and repeated after a model reset.
     - medium
     - It is performed while halted. A write stores its data, a read returns
       the value after the reset, and the access error stays clear.
     - ECO revision run ``reset_model`` (``Vd`` write, ``M_B1`` write and bank
       read at eight reset offsets)
   * - R27
     - Nothing showed that only 0x0008 reaches ``Vd``. A short decode would
       alias 0x0009 to 0x000F or the free phase offsets onto it.
     - medium
     - The access unit compares all 16 address bits with 0x0008. The interface
       lists the neighbours as unmapped.
     - ECO revision run ``regmap`` (the neighbours while running and while
       halted, with ``Vd`` unchanged)
   * - R28
     - The plan did not say how the ECO netlist is made, what equivalence
       compares, how the views are built or what ``[frozen]`` holds.
     - medium
     - The ECO plan names the synthesis of the patched RTL, the cone copy,
       both equivalence comparisons, ``make views`` and the ``[frozen]``
       contents.
     - the ECO revision's sign-off (equiv, rtl, frozen)
   * - R29
     - The plan claimed that the insertion delay does not change, yet three
       leaves gain four clock pins each.
     - low
     - Their delay and slew are timed again on the ECO layout.
     - the ECO revision's sign-off (clocks, slack)
   * - R30
     - The ``Vd`` read-back check ignored bits 31:12 instead of reading them.
     - low
     - A write of 0xFFFF_FFFF must read back as exactly 0x0000_0FFF.
     - case ``eco_limits`` and the ECO revision's ``regmap`` run
   * - R31
     - The balancing rounds could take away the SRAMs' early clock, which now
       rested on two chains, and nothing measured the lead at the capture
       flops. The flow measured it at the roots of the capture gate's tree,
       so the specification's 0.4 ns was in fact 0.73 to 0.79 ns at the
       flops in release 1.1.
     - high
     - SRAM pins belong to no branch. A capture branch takes its delay ahead
       of its gate in ``sg13g2_buf_2`` only, which the SRAM buffer climbs at
       the clock tree stage, and later rounds give the SRAM buffer an equal
       chain. The flow measures the lead at the capture flops and sets it
       again at the end of the clock tree stage. The specification gives the lead as measured
       at the flops.
     - ``scripts/clock_report`` holds each SRAM's lead between 0.55 and 0.95
       ns at the slow corner (seen to fail on release 1.1 with a 0.25 to
       0.55 ns window), sign-off's slack check at every SRAM pin
   * - R32
     - The SRAM's hold budget assumes its address and data flops are clocked
       after the macro, but the rules bound them only by the 0.42 ns window.
     - high
     - None in the plan. The driving flops are balanced to the same target
       as the capture flops, so they stay clocked after the macro.
     - sign-off's slack check (hold at every SRAM pin, both corners, both
       modes)
   * - R33
     - The power table did not follow from its own figures: the SRAM chains
       are all buffers, the gated duty varies, and later rounds add delay.
     - medium
     - The table is built from branch counts, the workload's gate duties,
       release 1.1's cost per pad and an allowance for later rounds, with the
       capture and SRAM chains on a row of their own.
     - ``scripts/clock_power`` on each run, its parts reconciled with the
       power check's clock figure
   * - R34
     - A 40 ps tolerance is finer than a 0.095 ns buffer, the rounds balance
       means while the limit is on pins, and the last round gave no amount.
     - medium
     - Whole steps nearest each need, three rounds, means within about 0.1
       ns. The last round takes the whole number of steps that brings the
       earliest register within 0.42 ns.
     - ``scripts/clock_report`` (spread of the register clock pins at each
       corner)
   * - R35
     - A delay cell could end a chain and drive a tree or several pins.
     - medium
     - A delay cell drives exactly one input. A chain that drives more than
       one input starts with ``sg13g2_buf_2``.
     - ``scripts/clock_report`` fails on a delay cell with more than one load
   * - R36
     - The ECO's leaves are balanced for their base load, and the ECO adds
       four flops to each. The reason given for ungated ``Vd`` flops did not
       match the coefficient registers, which are gated and written while
       halted.
     - medium
     - None for the balance, since the ECO may not change the tree. The
       reason now is that the ECO may not add a clock gate.
     - ``scripts/clock_report`` and sign-off's clocks and slack checks on the
       ECO revision
   * - R37
     - The specification did not say which clock cells sit in an SRAM
       channel.
     - medium
     - The capture gate sits at the channel's mouth, its leaf buffers and the
       SRAM clock buffer in the channel.
     - none beyond sign-off's placement and routing checks
   * - R38
     - The fast corner has no spread limit, and delay cells scale differently
       from buffers.
     - low
     - None. Hold is what a fast-corner spread endangers, and it is checked
       directly.
     - sign-off's slack check (hold at the fast corner), the fast spread in
       ``scripts/clock_report``
   * - R39
     - Delay behind a gate takes setup from the gate's enable, and nothing
       reported it.
     - low
     - The clock tree stage reports the worst setup slack into the gates'
       enables.
     - the clock tree stage's log, sign-off's slack check
   * - R40
     - ``scan_en`` is constant in both modes, so its paths to the gates' test
       enables are not timed, and shift clocks every gated tree.
     - low
     - None. ``scan_en`` is held by case analysis in each signed-off mode, and
       the chip times its switch between shift and capture with the shift
       models (integration notes). Shift power is not a target.
     - none
   * - R41
     - Nothing bounds the pulse width through chains of delay cells.
     - low
     - The rise and fall delays of a delay cell differ by about 0.03 ns, and a
       chain holds at most two of each kind.
     - none beyond sign-off's timing checks
   * - R42
     - The pool's types come from a mapping for fewest cells on drive-1 cells
       that the ECO cannot size or move, so the ECO's paths into the snapshot
       and the conducting voltage may miss setup where the ECO plan's
       estimates assumed free sizing and placement.
     - high
     - The mapping stays on cell count, since a spare cannot be sized. The
       whole metal-only ECO is run on the routed base with the pool before the
       base is released, and the pool is resized if it misses.
     - the ECO runs on the pool (runs/085), the ECO revision's timing check
       in release 1.3 (runs/086)
   * - R43
     - ``placement`` and ``base_layers`` compare database cells, while the
       claim is about the masks. The old ECO script still placed, filled and
       repaired antennas with new cells.
     - high
     - The ECO script places, fills and inserts nothing and stops on any
       added, moved, resized or removed cell, fill and diodes included.
       ``scripts/gds_layers`` compares both GDS files layer by layer and
       fails if a layer below Metal1, ``Cont`` included, differs. The flow
       writes no density fill.
     - ``[frozen]`` of ``srme_eco`` and ``scripts/gds_layers`` in release
       1.3 (runs/086); the script fails on release 1.2's pair of layouts
   * - R44
     - The pool was twice the change only in total. Per region the plan gave
       lane B's voltage selection 1.5 times and the read-back register 1.3
       times the cells that release 1.2's ECO placed there.
     - high
     - Region shares now give each region about twice release 1.2's cells
       there, and lanes A and C about 40 gates each. Types stay in the pool's
       proportions in every region, since lane B's voltage selection and the
       snapshot lie about 150 um apart and draw on each other.
     - the ECO runs' pool report of what was used and left by region and
       the distance of each spare taken (runs/085)
   * - R45
     - Wire buffers between lanes were spread thinly over the whole column.
     - medium
     - Buffer shares lean to lanes A and C. The voltage selections of the
       three lanes were found within about 300 um of each other after global
       placement (lane A at 980 um, lanes B and C at about 1,270 um), and
       release 1.2's ECO needed no wire buffer.
     - sign-off's slew, capacitance and fanout checks and the setup slack into
       the conducting voltages on the ECO revision (runs/085, runs/086)
   * - R46
     - A spare flop is wider than the 9.6 um lattice pitch, and the spares
       are fixed at centres from a placement that did not hold them.
     - medium
     - A wide cell claims every lattice place that it covers. No incremental
       global placement: legalization around the pool was measured instead.
     - the placement check of the flow and CI's floorplan check; the
       legalizer's displacement in runs/085
   * - R47
     - Base equivalence meets 24 registers that the synthesized netlist lacks,
       the ECO's ``Vd`` flops carry spare names, and LVS meets open outputs
       and unconnected diodes.
     - medium
     - None in the plan beyond stating them: the sign-off's equivalence,
       structure and LVS checks decide.
     - sign-off of both revisions in release 1.3 (runs/086)
   * - R48
     - Repair picks a cell type, size and place, and the script substitutes a
       spare that may differ in all three.
     - medium
     - Repair is barred from every type but the pool's buffers and delay
       cell, and a spare is taken only within 160 um of the place asked for.
       Because a spare cannot be sized and the repair could not rebuffer the
       spares' nets, the script also splits each slow net on a near-critical
       path with a spare buffer beside its driver. The layout is extracted
       and timed after the substitution, and sign-off times it again.
     - the ECO script's timing report and the ECO revision's timing check
       (runs/085, runs/086)
   * - R49
     - The ECO's nets must reach spares inside a routed base, and the pool's
       tie nets take Metal1 and Metal2 tracks among them.
     - medium
     - None beyond the lattice's spacing. The ECO's routing is judged by the
       router's markers and sign-off's DRC.
     - the ECO script's DRC marker count, sign-off's DRC (runs/085,
       runs/086)
   * - R50
     - Antenna protection relied on diodes of unstated place and on the
       flow's diode insertion, which adds cells.
     - medium
     - Spare diodes are split over the regions, a quarter of them in the
       column. A pin that still breaks the rule after routing gets the nearest
       free spare diode within 300 um (40 um at first, which left pins of lane
       B's write-data nets without one), and the ECO fails otherwise.
     - sign-off's antenna check on the ECO revision (runs/086)
   * - R51
     - The ECO plan, the clock tree section and ``scripts/check_clock_slots``
       still described cells added, free clock slots and a ``[frozen]``
       exception for the new flops.
     - medium
     - The ECO plan and the clock tree section describe the spare flops.
       ``scripts/check_clock_slots`` now counts unused spare flops on
       ungated lane-B leaves (24 needed in the base), and ``[frozen]`` has no
       exception.
     - ``scripts/check_clock_slots`` on the routed base, which fails on
       release 1.2's base without a pool
   * - R52
     - The pool cannot serve a change that needs a ``host_clk`` register, a
       gated register or a register outside lane B.
     - low
     - The specification states the pool's limits.
     - none
   * - R53
     - The three spare flop leaves each take their own balancing delay, and
       no figure was given for their clock power or for the ECO's power
       against the base's.
     - low
     - None to the tree: the leaves stay as the flow balances them. The clock
       power split and the power check give both figures.
     - ``scripts/clock_power`` and sign-off's power check on both revisions
       (runs/086)
   * - R54
     - The model's setup and hold values are single numbers written for the
       constraints' ``sg13g2_buf_4``. With an ``sg13g2_buf_1`` in the chip the
       boundary buffer sees a slower edge and slows by about 0.6 ps for each ps
       of input slew, which a scratch timing of the reviewer's put at 12 ps of
       setup with 4.4 fF at the pin. The plan also did not say how the derates
       enter the model.
     - high
     - The derates are already in the model (the derated delays are written
       into its checks, and the check applies the derates at the top). The
       slew case was confirmed on the first routed layout (15.0 ps with
       ``sg13g2_buf_1``), so setup and hold are now written as tables over
       the data pin's transition, characterized at three transitions per
       corner. The views' port check times every input with both drivers and
       fails beyond 10 ps.
     - the views' port check with ``sg13g2_buf_4`` and ``sg13g2_buf_1`` on
       both revisions (runs/087)
   * - R55
     - The pin table assumed 0.11 fF per um of wire from one 13 um net. The
       platform's layer values give about 0.19 fF per um at the slow corner,
       and 40 um of that with an ``sg13g2_buf_4`` is 11.1 fF against the
       10 fF bar, and 15.6 fF at ``clk``.
     - high
     - Each buffer takes the free site nearest its pin, which in the first
       layout lay at most 24.4 um away (east edge), and the table gives the
       measured figures. ``scripts/check_pin_cap`` measures the routed pins.
     - ``scripts/check_pin_cap`` on both revisions (runs/087)
   * - R56
     - Repair can size a boundary buffer up. An input's buffer would then
       present more than the bar, and a fixed buffer sized up where it stands
       overlaps its neighbour.
     - high
     - Seen in the first layout: the routed repair sized 57 output buffers up
       at the east edge, and its legalizer stopped (DPL-0033). Freed for
       legalization, 114 sized-up output buffers then moved up to 164.5 um
       from their pins. Every setup repair now holds the buffers don't-touch
       and removes no buffer (the removal check drops the flag and the fixed
       status), each legalization frees a buffer that a repair resized anyway
       and fixes every boundary buffer again after. The ports' nets are
       don't-touch. Slew and hold repair leave the buffers free, because
       ``repair_design`` stops on a net whose load is a don't-touch cell
       (RSZ-3006, also seen).
     - ``scripts/check_pin_cap`` on both revisions, which measures every
       input and checks each buffer's place and fixing (runs/087)
   * - R57
     - ``buffer_ports`` skips clock ports, ports held by case analysis and
       ports without loads, so ``clk``, ``host_clk``, the scan controls and
       ``in_angle[4:0]`` would keep no buffer.
     - medium
     - The flow step makes the two clock roots itself, frees ``scan_en`` and
       ``test_mode`` from case analysis before ``buffer_ports`` (as before),
       gives each unused input a don't-touch buffer of its own, and stops on
       any port without exactly one buffer.
     - the boundary step's own stop, and ``scripts/check_pin_cap``, which
       counts all 257 ports by group (runs/087)
   * - R58
     - Scan stitching after the boundary buffers would wire a chain's first
       flop straight to its ``scan_in`` pin.
     - high
     - None needed: global placement stitches the chains before
       ``buffer_ports``, so the scan ports get their buffers like the rest.
     - ``scripts/check_pin_cap`` (scan group) and the scan shift simulation
       on both revisions
   * - R59
     - The opening in lane B's gap admits any cell, and its rows may carry
       rails that join no supply strap.
     - medium
     - Every unfixed cell that a repair leaves in the SRAM column, the
       opening included, moves to the column's east edge, and the floorplan
       check allows only port buffers there. The gap's rows take the core
       grid's followpins like every other row.
     - floorplan check in CI, sign-off's grid, IR and LVS checks (runs/087)
   * - R60
     - The ``clk`` root buffer adds a stage to every clock path, which the
       output budgets might not allow for.
     - low
     - None: port budgets count from the mean clock arrival at the
       registers, so a stage common to every register cancels. The spread
       and the SRAM lead are unchanged for the same reason.
     - sign-off's port slack and ``scripts/clock_report`` (runs/087)
   * - R61
     - The documents disagreed on the dead old-cone inputs (tied where a slot
       is free, or left), and ties within 100 um of a gate can grow a tie net
       well past 100 um.
     - medium
     - The ECO plan now ties each such input to the tie of the pool or of
       the logic whose net grows least while it spans at most 100 um, and
       lists every input left untied.
     - the ECO's log, and ``scripts/check_spare_ties`` on the ECO revision
       (runs/087)
   * - R62
     - A future cone that starts at an input port would add a load to the
       port's net.
     - low
     - The ECO script hands such a cone the output of the port's boundary
       buffer and stops on a cone that would drive an output's net.
     - ``scripts/check_pin_cap`` on the ECO revision
   * - R63
     - Placing the base again changes every layer, so wafers held from
       release 1.3 cannot take the new ECO metal.
     - low
     - The specification says that the shared front end holds within one
       release.
     - ``scripts/gds_layers`` between the base and ECO revisions of one
       release
