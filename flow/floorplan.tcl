# Floorplan
source $::env(FLOW_DIR)/common.tcl

# Read the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_verilog $build/1_synth.v
link_design $top
read_constraints $::env(SDC_FUNC)

# Size the core from the first synthesis at the planned utilization
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set handle [open $build/reports/synth_summary.txt]
set summary [read $handle]
close $handle
regexp -line {^synth_area_um2 ([0-9.]+)} $summary -> cell_area
regexp -line {^macro_area_um2 ([0-9.]+)} $summary -> macro_area
set target [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]

# Solve width * (4 * (width + 2 * margin_x) - 2 * margin_y) = target for a die four times as tall as wide
set a 4.0
set b [expr {8.0 * $margin_x - 2.0 * $margin_y}]
set width [expr {(-$b + sqrt($b * $b + 4.0 * $a * $target)) / (2.0 * $a)}]
set core_width [expr {round($width / $site_width) * $site_width}]
set core_height [expr {floor((4.0 * ($core_width + 2 * $margin_x) - 2 * $margin_y) / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2 and SRAMs %.0f um2 at %.0f%% need %.0f um2" \
  $cell_area $macro_area [expr {100 * $::env(CORE_UTILIZATION)}] $target]
puts [format "floorplan: starting utilization %.2f%% of a %.2f x %.2f um core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $core_width $core_height]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {4.0 * $die_width}]
set core_y [expr {floor(($die_height - $core_height) / 2.0 / $row_height) * $row_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $margin_x $core_y]

# Create rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_y [expr {$margin_x + $core_width}] [expr {$core_y + $core_height}]]

# Create tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Replace every flop by a scan flop ahead of the power grid
source $::env(FLOW_DIR)/scan_replace.tcl

check_constraints floorplan
report_design_area
write_db $build/2_floorplan.odb.tmp
