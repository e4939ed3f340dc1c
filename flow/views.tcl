# Netlists, abstract and parasitics for hand-off
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
read_design final

# Find the physical-only cells, which drive no signal
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} { incr outputs }
  }
  if {$outputs == 0} {
    lappend physical [$master getName]
    puts "views: [$master getName] ([$master getType]) left out of $name.v"
  }
}

# Write the logical netlist without them, and the supply netlist for LVS with every cell
write_verilog -remove_cells $physical $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_pg.v

# Write the bare abstract, which views_abstract.py completes with antenna data and the outline obstruction
write_abstract_lef -bloat_occupied_layers $work/${name}_bare.lef

# Extract once and scale the capacitance to each corner as sign-off does
extract_corners $work/$name
foreach corner {slow typ fast} {
  file rename -force $work/$name.$corner.spef $views/${name}_$corner.spef
}
file delete $work/$name.nom.spef
puts "views: wrote the netlists, the bare abstract and SPEF at the slow, typ and fast corners"
