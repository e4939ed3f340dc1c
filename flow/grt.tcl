# Global route, repair and antennas
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antennas.tcl
read_design 7_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_placement_rc

# Keep Metal2 and Metal3 light, where the cells' pins and the SRAM pins crowd, and leave TopMetal2 to the chip
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Route, and stop on any overflow
pin_access
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary grt_routed

# Balance the clock branches again on the routed lengths, which the placement estimate of the tree missed most
# at the SRAM channels and along the trunk
# The legalizer must know the rows before insert_buffer places a pad, or it stops (SIGFPE in pointOffMacro).
source $::env(FLOW_DIR)/clock_balance.tcl
legalize
balance_branches grt {estimate_parasitics -global_routing} 2 0.1 0.09

# Repair slew and capacitance on the routed lengths, keeping a fifth of each limit in hand
# Sign-off reads 12% more capacitance than these estimates: a stage-enable net across three lanes reached 384 fF
# against 300 there after a placement repair.
repair_design -slew_margin 20 -cap_margin 20

# Repair setup and hold on global-route parasitics, with the voltage reserve held back
# Hold keeps 0.1 ns in hand, since sign-off's fast corner with minimum RC read a scan input path 0.09 ns worse.
reserve_voltage_slack
protect_boundary 1
repair_timing -setup -skip_buffer_removal -skip_pin_swap -max_passes 100
protect_boundary 0
release_voltage_slack
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
evict_from_column grt
legalize
# Route again from scratch, because the incremental route after repair and eviction stopped with GRT-0228
global_route -congestion_report_file $build/reports/grt_congestion_repair.rpt -verbose

# Repair antennas with a diode beside each gate whose ratio comes within half the limit. Jumpers are left out,
# because the detailed router does not keep to them: 16 nets went past the limit on Metal4 after a clean global
# route. The repair can also report none left while check_antennas still finds some on the same route (27 nets
# once), so check every net, put a diode beside each pin left, and route again while any is left.
set antenna_repair {-iterations 5 -ratio_margin 50 -diode_only}
repair_antennas_in_channels grt {*}$antenna_repair
for {set round 1} {$round < 4} {incr round} {
  set left [check_antennas -report_file $build/reports/grt_antennas_$round.rpt]
  if {!$left} break
  puts "grt: $left nets break the antenna rule after repair round $round, adding diodes and routing again"
  add_checked_diodes grt $build/reports/grt_antennas_$round.rpt
  global_connect
  global_route -verbose
}
global_connect
if {[catch {check_placement -verbose -report_file_name $build/reports/grt_check.rpt} message]} {
  error "grt: illegal placement: $message"
}
check_antennas -report_file $build/reports/grt_antennas.rpt

estimate_parasitics -global_routing
check_constraints grt
timing_summary grt
clock_summary grt
save_image -width 400 $build/reports/grt_layout.png

write_db $build/8_grt.odb.tmp
