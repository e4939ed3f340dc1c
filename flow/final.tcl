# Final views and extracted timing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
read_design 10_repair
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Fix the boundary buffers that a repair left placed
puts "final: [fix_boundary] boundary buffers fixed again"

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# Extract as sign-off does, one set of parasitics for each corner
extract_corners $build/final
check_constraints final
timing_summary final
clock_summary final

# Time each mode at each corner in a session of its own, as sign-off does
foreach mode {func shift} {
  foreach corner {slow fast} {
    set ::env(REPORT_MODE) $mode
    set ::env(REPORT_CORNER) $corner
    set ::env(REPORT_ODB) $build/final.odb.tmp
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) -log $build/logs/11_final_${mode}_$corner.log \
      $::env(FLOW_DIR)/report_corner.tcl >@stdout 2>@stderr
  }
}

# Draw the routed block
save_image -width 400 $build/reports/final_layout.png
