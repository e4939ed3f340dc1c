# Fill and detailed route
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antennas.tcl
read_design 8_grt
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Fill every gap before routing, with plain fill cells only: decap cells break Metal1 spacing here
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route and check antennas
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 40 -verbose 1
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]

set antennas [route_antenna_rounds route $antennas]

# Count the router's markers
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set handle [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $markers router DRC markers, $antennas antenna violations"

write_db $build/9_route.odb.tmp
