# Extraction at each corner

# Extract the routed layout with the kit's rules and annotate each corner as sign-off does. The rules are
# nominal only, so the slow corner takes 1.12 and the fast corner 0.88 times the extracted capacitance (the
# spread of the kit's max and min rule sets); via resistance is the technology LEF's.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set ohms [lef_cut_resistance [$layer getName]]
    if {$ohms ne ""} { $layer setResistance $ohms }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $prefix.nom.spef
  set handle [open $prefix.nom.spef]
  set text [read $handle]
  close $handle
  if {![string match "*\*C_UNIT 1 PF*" $text] || ![string match "*\*D_NET*" $text]} {
    error "extract: $prefix.nom.spef has no routed net or an unexpected capacitance unit"
  }
  dict for {corner scale} $::corner_capacitance {
    set handle [open $prefix.$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
  }
  read_corner_parasitics $prefix
}

# Read the slow and fast corners' parasitics written by extract_corners
proc read_corner_parasitics {prefix} {
  foreach corner {slow fast} {
    if {![file exists $prefix.$corner.spef]} { error "extract: $prefix.$corner.spef not found" }
    read_spef -corner $corner $prefix.$corner.spef
  }
  puts "extract: parasitics of $prefix read at the slow (C x1.12) and fast (C x0.88) corners"
}

# Extract a saved layout in a session of its own. Extraction drops the router's patches from the wires in
# memory, and a detailed route on such wires stops (DRT-1010).
proc extract_saved {odb prefix} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_PREFIX) $prefix
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) -log $prefix.extract.log \
    $::env(FLOW_DIR)/extract_saved.tcl >@stdout 2>@stderr
  read_corner_parasitics $prefix
}

# Cut resistance in ohms as the technology LEF states it
proc lef_cut_resistance {name} {
  set handle [open $::platform/lef/sg13g2_tech.lef]
  set text [read $handle]
  close $handle
  if {[regexp "\nLAYER $name\\s*\n(.*?)\nEND $name" $text -> body]} {
    regsub -all -line {#.*$} $body {} body
    if {[regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} { return $ohms }
  }
  return ""
}


# Route again every net whose extracted resistor network leaves a pin apart from the rest. The extractor orders each
# wire first, and where several stored wire ends meet at one point and a path starts on the end of the one before,
# the ordering can drop the only link to one of them (seen on a spare tie net on Metal2). Sign-off then reads the
# net as open. The new route is stored in another order.
proc route_open_nets {stage} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set odb $::build/${stage}_opens.odb
    write_db $odb
    extract_saved $odb $::build/reports/${stage}_opens
    file delete $odb
    set opens [split [string trim [exec python3 $::env(FLOW_DIR)/spef_opens.py $::build/reports/${stage}_opens.nom.spef 2>@stderr]] "\n"]
    if {![llength $opens]} { return [expr {$round - 1}] }
    if {$round > 3} { error "$stage: nets still extract open after three routing rounds: [join $opens]" }
    puts "$stage: round $round routes again [llength $opens] nets whose extraction leaves a pin apart: [join $opens]"
    global_route -start_incremental
    foreach name $opens {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set report $::build/reports/${stage}_opens_drc.rpt
    detailed_route -output_drc $report -droute_end_iter 40 -verbose 1
    if {[file exists $report]} {
      set handle [open $report]
      set markers [regexp -all -line {^\s*violation type:} [read $handle]]
      close $handle
      if {$markers} { error "$stage: $markers router DRC markers after routing the open nets again" }
    }
  }
}
