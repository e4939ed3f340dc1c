# Timing repair on the routed layout
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antennas.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
read_design 9_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Time the routed layout with the parasitics that sign-off extracts at each corner
extract_saved $build/9_route.odb $build/reports/route
timing_summary route_extracted
clock_summary route_extracted

# Keep each net's pins and their places, to find the nets that the repair touches
proc net_connections {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}
set before [net_connections]

# Lock every placed cell, so that only new and resized cells move
set block [ord::get_db_block]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set cells_before [llength [$block getInsts]]
set masters {}
foreach inst $locked { dict set masters [$inst getName] [$inst getMaster] }
global_route -start_incremental

# Delay the clock branches that routing left early, so that the registers of clk spread by at most 0.42 ns.
# Routing moves the SRAM channels' branches and some far leaves by up to 0.3 ns from the estimates.
lift_early_branches route_repair 0.42 0.09

# Repair slew and capacitance, setup with the voltage reserve held back, then hold at both corners. The routed
# nets keep their extracted parasitics, and the platform's wire values serve the estimates of new nets, which
# carry no wire until they are routed, so hold keeps a margin. At 0.05 ns the fast corner ended at +0.051 ns,
# with no room for the next layout, so it is 0.08 ns. Setup is repaired to +0.4 ns: repaired to zero, a layout
# with the spare cell pool ended at +0.14 ns against the target of +0.25 ns, and the ECO's routing later took
# 0.07 ns from a base path beside it.
source $::platform/setRC.tcl
repair_design -slew_margin 10 -cap_margin 10
reserve_voltage_slack
protect_boundary 1
repair_timing -setup -skip_buffer_removal -setup_margin 0.4 -skip_pin_swap -max_passes 50
protect_boundary 0
release_voltage_slack
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5

# Legalize the new cells around the locked ones, and let a locked cell that the repair resized move, since it
# can overlap its neighbour where it stands
foreach inst $locked {
  if {[$inst getMaster] ne [dict get $masters [$inst getName]]} { $inst setPlacementStatus PLACED }
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[catch {check_placement -verbose -report_file_name $build/reports/route_repair_check.rpt} message]} {
  error "route_repair: illegal placement: $message"
}
puts "route_repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Route again every net whose pins changed or moved
set after [net_connections]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "route_repair: $rerouted nets to route again"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $build/reports/route_repair_drc.rpt -droute_end_iter 40 -verbose 1
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
set antennas [route_antenna_rounds route_repair $antennas]

# Repair slew and capacitance once more on the extracted wires of the repaired layout. The hold buffers and the
# routes after them can leave a net too long for its driver: one drove two SRAM data pins and a wire buffer
# 500 um away at 0.95 ns, against the macro's 0.595 ns, which the repair before routing had not seen.
write_db $build/10_repair_pass.odb
extract_saved $build/10_repair_pass.odb $build/reports/route_repair_pass
set before [net_connections]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set masters {}
foreach inst $locked { dict set masters [$inst getName] [$inst getMaster] }
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
foreach inst $locked {
  if {[$inst getMaster] ne [dict get $masters [$inst getName]]} { $inst setPlacementStatus PLACED }
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[catch {check_placement -verbose -report_file_name $build/reports/route_repair_check.rpt} message]} {
  error "route_repair: illegal placement after the second slew repair: $message"
}
set after [net_connections]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "route_repair: $rerouted nets to route again after the second slew repair"
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {$rerouted} {
  detailed_route -output_drc $build/reports/route_repair_drc.rpt -droute_end_iter 40 -verbose 1
  set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
  set antennas [route_antenna_rounds route_repair $antennas]
}
file delete $build/10_repair_pass.odb

# Count the router's markers
set markers 0
if {[file exists $build/reports/route_repair_drc.rpt]} {
  set handle [open $build/reports/route_repair_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route_repair: $markers router DRC markers, $antennas antenna violations"

# Route again the nets that extract open
puts "route_repair: [route_open_nets route_repair] rounds of routing for nets that extract open"

# Time the repaired layout as sign-off will
write_db $build/10_repair.odb.tmp
extract_corners $build/reports/route_repair
timing_summary route_repair
clock_summary route_repair
