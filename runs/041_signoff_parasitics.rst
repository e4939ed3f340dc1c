Flow timing on sign-off's parasitics
====================================

In run 032 one hold path, ``scan_in[6]`` to the first flop of chain 6, missed
by 0.034 ns at the fast corner in sign-off while the flow read it as met
(+0.042 ns). The flow extracted once with the kit's nominal rules and timed
both corners on that one SPEF. Sign-off extracts with the same rules and the
technology LEF's via resistances, and then scales the capacitance by 1.12 at
the slow corner (maximum RC) and 0.88 at the fast corner (minimum RC). Less
capacitance at the fast corner makes short paths faster, which the flow could
not see, so its hold repair never touched the path.

The flow now extracts the same way (``flow/extract.tcl``) and annotates each
corner with its own scaled SPEF. A new stage, ``route_repair``, extracts the
routed layout in a session of its own (extraction in the repair session drops
the router's patches from the wires, after which detailed routing stops with
DRT-1010), repairs slew and capacitance, setup with the voltage reserve held
back and hold with a margin of 0.05 ns, and routes the changed nets again.
The final stage times each mode at each corner in a session of its own, as
sign-off does, and writes the worst paths to ``reports/final_MODE_CORNER_*``.

First the method was tried on the routed database of run 026 (``flow-dev3``).
In one session with both corners loaded, the flow's worst five setup and hold
endpoints agreed with sign-off's within 5 ps, except the drive-input paths at
the fast corner (+70 ps, setup slack 3.7 ns), whose port budgets follow the
clock arrival that a two-corner session computes differently. Timed one corner
a session, the flow agrees exactly.

The table compares the worst five ``clk`` endpoints of the development run
``build/srme3`` (the scripts as committed, before the slew repair was added to
``route_repair``) between the flow's per-corner reports and
a sign-off timing run on the same layout (``signoff run --only slack,...``,
out ``build/so-dev3``).

======  =====  ==================================================  ========  ========  ==========
corner  check  endpoint (func, clk)                                sign-off  flow      difference
======  =====  ==================================================  ========  ========  ==========
slow    setup  ``u_lane_b.row_value[1][15]$_DFF_P_``                +0.3267   +0.3267  0.0 ps    
slow    setup  ``u_lane_a.row_value[2][14]$_DFF_P_``                +0.6771   +0.6771  0.0 ps    
slow    setup  ``u_lane_a.row_value[3][15]$_DFF_P_``                +0.6890   +0.6890  0.0 ps    
slow    setup  ``u_lane_b.row_value[1][14]$_DFF_P_``                +0.7215   +0.7215  0.0 ps    
slow    setup  ``u_lane_b.conducting[1]$_DFF_PN0_``                 +0.7351   +0.7351  0.0 ps    
slow    hold   ``u_lane_a.u_bank_torque_odd.u_sram``                +0.2206   +0.2206  0.0 ps    
slow    hold   ``u_lane_c.u_coupling.total_carry[5]$_DFF_P_``       +0.2541   +0.2541  0.0 ps    
slow    hold   ``u_lane_c.u_coupling.total_sum[2]$_DFF_P_``         +0.2578   +0.2578  0.0 ps    
slow    hold   ``u_lane_c.u_bank_current_even.u_sram``              +0.2581   +0.2581  0.0 ps    
slow    hold   ``lane_wdata[6]$_DFF_P_``                            +0.2586   +0.2586  0.0 ps    
fast    setup  ``u_input_register.u_holding_gate.u_cell``           +3.6930   +3.6930  0.0 ps    
fast    setup  ``u_input_register.holding_gate[0]$_DFF_PN0_``       +3.7374   +3.7374  0.0 ps    
fast    setup  ``u_input_register.holding_vdc[7]$_DFF_PN0_``        +3.7675   +3.7675  0.0 ps    
fast    setup  ``u_input_register.holding_vdc[8]$_DFF_PN0_``        +3.7682   +3.7682  0.0 ps    
fast    setup  ``u_input_register.holding_gate[3]$_DFF_PN0_``       +3.7727   +3.7727  0.0 ps    
fast    hold   ``u_lane_a.u_voltage_select.voltage[13]$_DFF_P_``    +0.0754   +0.0754  0.0 ps    
fast    hold   ``u_lane_c.bank_wdata[25]$_DFF_P_``                  +0.0754   +0.0754  0.0 ps    
fast    hold   ``u_lane_c.u_flux_integrator.factor[15]$_DFF_P_``    +0.0760   +0.0760  0.0 ps    
fast    hold   ``u_lane_a.u_voltage_select.voltage[1]$_DFF_P_``     +0.0766   +0.0766  0.0 ps    
fast    hold   ``u_lane_c.u_coupling.total_carry[5]$_DFF_P_``       +0.0780   +0.0780  0.0 ps    
======  =====  ==================================================  ========  ========  ==========

Every scan input now has at least the hold slack of the other ports at the fast
corner in both modes: 0.134 ns for ``scan_in[0]`` (0.251 ns for ``scan_in[6]``)
against 0.113 ns for ``host_addr[1]``, the worst other port. No delay cell was
placed by hand. The hold repair at global route (margin 0.1 ns) left every path
at +0.075 ns or more once extracted as sign-off extracts, so ``route_repair``
found nothing to repair in this run.
