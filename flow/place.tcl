# Detailed placement, timing repair and placed timing
source $::env(FLOW_DIR)/common.tcl
read_design 5_place_global
read_constraints $::env(SDC_FUNC)
set_placement_rc

# Legalize
legalize
estimate_parasitics -placement
timing_summary place_legal

# Repair slew and capacitance after legalization, then setup at the slow corner with the voltage reserve held back
# Keep a fifth of each limit in hand, since sign-off reads the routed wires with 12% more capacitance.
repair_design -slew_margin 20 -cap_margin 20
reserve_voltage_slack
protect_boundary 1
repair_timing -setup -skip_buffer_removal -skip_pin_swap -max_passes 200
protect_boundary 0
release_voltage_slack

# Keep repair buffers out of the SRAM column and legalize again
evict_from_column place
legalize
if {[catch {check_placement -verbose -report_file_name $build/reports/place_check.rpt} message]} {
  error "place: illegal placement: $message"
}
puts "place: placement is legal"
estimate_parasitics -placement
check_constraints place

# Report setup at the slow corner, hold at the fast corner and the voltage flops
timing_summary place
set worst {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [sta::time_sta_ui [$path_end slack]] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
set handle [open $build/reports/place_worst_paths.txt w]
puts $handle [format "%8s  %-55s %s" slack startpoint endpoint]
foreach path [lrange [lsort -real -index 0 $worst] 0 19] {
  puts $handle [format "%8.3f  %-55s %s" {*}$path]
}
close $handle
exec cat $build/reports/place_worst_paths.txt >@ stdout

# Save a small picture of the placed block
save_image -width 400 $build/reports/place_layout.png

write_db $build/6_place.odb.tmp
