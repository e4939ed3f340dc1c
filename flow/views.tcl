# Netlists, abstract and parasitics for hand-off
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
read_design final

# Write the netlists with and without supply pins
write_verilog $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_pg.v

# Block every used layer over the whole outline, since the chip may route over the block only on TopMetal2
write_abstract_lef -bloat_occupied_layers $views/$name.lef

# Extract once and scale the capacitance to each corner as sign-off does
extract_corners $work/$name
foreach corner {slow typ fast} {
  file rename -force $work/$name.$corner.spef $views/${name}_$corner.spef
}
file delete $work/$name.nom.spef
puts "views: wrote the netlists, the abstract and SPEF at the slow, typ and fast corners"
