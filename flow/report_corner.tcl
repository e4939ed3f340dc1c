# Timing of one mode at one corner
set build $::env(BUILD)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $::env(PLATFORM_DIR)/lib/$cell_view.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM_MASTER)_$sram_view.lib
read_db [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : "$build/final.odb"}]
read_spef $build/final.$corner.spef
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]

# Worst five endpoints of each path group, setup and hold
set prefix $build/reports/final_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end > ${prefix}_hold.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 4 > ${prefix}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 4 > ${prefix}_hold_paths.txt
puts [format "report: %s %s setup WNS %.4f ns, hold WNS %.4f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
