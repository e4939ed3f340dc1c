# Port timing of the block, flat or through its Liberty model
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
set free_ports $::env(VIEW_FREE_PORTS)
set margin [expr {$::env(VIEW_MARGIN_PS) / 1000.0}]
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1010

# Sort the mode's constraints into port clocks and the commands both sides share
set handle [open $views/${name}_$mode.sdc]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text
set port_clock {}
set clock_ports {}
set uncertainty {}
set shared {}
set derates {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
    dict set port_clock $port [list $direction $clock]
    continue
  }
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} { lappend clock_ports $port }
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
    dict set uncertainty $clock $check $value
  }
  if {[string match set_timing_derate* $line]} {
    lappend derates $line
    continue
  }

  # Leave the scan controls free where the mode's model keeps their arcs
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $line -> port] && $port in $free_ports} continue

  # The model is written for a sharp edge at its clock pins, so the clocks get no driver on either side
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} continue

  # Leave out the latency-free reset bounds so both sides time recovery against the clock
  if {[regexp {^set_max_delay .*-from \[get_ports } $line]} continue
  if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_load|set_false_path|set_max_delay|set_driving_cell) } $line]} {
    lappend shared $line
  }
}
if {![dict size $port_clock] || ![llength $clock_ports]} {
  error "views: no port delays or clocks found in $views/${name}_$mode.sdc"
}

# Load the routed block, or the model in a top that only wires its ports through
set libs $::env(VIEW_LIBS)
define_corners $corner
if {$side eq "flat"} {
  read_db $::env(BUILD)/final.odb
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $views/${name}_$corner.spef
} else {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $views/$name.lef
  read_liberty -corner $corner [lindex $libs 0]
  read_liberty -corner $corner $views/${name}_${mode}_$corner.lib

  # Take the ports from the netlist
  set handle [open $views/$name.v]
  set module ""
  set declarations {}
  set bits {}
  while {[gets $handle line] >= 0} {
    if {$module eq ""} { regexp {^module (\S+) } $line -> module }
    if {[regexp {^\s*wire\s} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb port]} continue
    lappend declarations "  $direction $range$port;"
    if {$range eq ""} {
      lappend bits $port
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend bits "$port\[$bit\]" }
    }
    lappend connections ".$port\($port\)"
    lappend ports $port
  }
  close $handle

  set handle [open $work/${name}_top_${mode}_$corner.v w]
  puts $handle "module ${name}_top ([join $ports {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $module u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $work/${name}_top_${mode}_$corner.v
  link_design ${name}_top

  # Check the model's pins against the netlist's ports
  set pins {}
  foreach pin [get_pins u_block/*] {
    lappend pins [string range [get_full_name $pin] [string length u_block/] end]
  }
  set missing [lmap bit $bits { if {$bit in $pins} continue; set bit }]
  set extra [lmap pin $pins { if {$pin in $bits} continue; set pin }]
  if {[llength $missing] || [llength $extra]} {
    error "views: model pins differ from the netlist ports: missing {$missing}, not in the netlist {$extra}"
  }
  puts "views: the model's [llength $pins] pins match the netlist's ports"
}

# Apply the shared constraints and a zero delay on each port against its own clock
foreach line $shared { eval $line }
dict for {port entry} $port_clock {
  lassign $entry direction clock
  set_${direction}_delay 0.0 -clock $clock [get_ports $port]
}

# Apply the mode's derates to the whole design on both sides. At the top they scale the model's delay arcs as
# the chip's own derates do, and leave its setup and hold values alone, which hold the block's derates already.
foreach line $derates { eval $line }

# Propagate the clocks on both sides. At the top they reach the model's pins with no delay, the same as an ideal
# clock, but OpenSTA subtracts a model's clock tree delay from its arcs when the clock is marked ideal.
set_propagated_clock [all_clocks]

# Setup and hold at each input, latest and earliest clock-to-output at each output, from the worst slack
proc port_figures {} {
  set figures {}
  dict for {port entry} $::port_clock {
    lassign $entry direction clock
    set period [get_property [get_clocks $clock] period]
    set setup_margin [dict get $::uncertainty $clock setup]
    set hold_margin [dict get $::uncertainty $clock hold]
    foreach delay {max min} {
      set slack ""
      set filter [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach path_end [find_timing_paths $filter [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set value [sta::time_sta_ui [$path_end slack]]
        if {$slack eq "" || $value < $slack} { set slack $value }
      }
      if {$slack eq ""} continue
      switch $direction,$delay {
        input,max { dict set figures "$port setup" [expr {$period - $setup_margin - $slack}] }
        input,min { dict set figures "$port hold" [expr {-$slack - $hold_margin}] }
        output,max { dict set figures "$port clock_to_output_max" [expr {$period - $setup_margin - $slack}] }
        output,min { dict set figures "$port clock_to_output_min" [expr {$slack + $hold_margin}] }
      }
    }
  }
  return $figures
}

set figures [port_figures]
puts "views: $side timing of $mode at $corner gives [dict size $figures] port figures"

if {$side eq "flat"} {

  # Give every data input an arrival, and lump each input net into one capacitance at its port, as the chip's
  # timer sees the model's pin
  set input_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $port in $clock_ports} continue
    dict set input_nets $port [get_nets [[$bterm getNet] getName]]
  }
  set inputs [dict keys $input_nets]
  set arrival_clock [get_full_name [lindex [all_clocks] 0]]
  dict for {port net} $input_nets {
    if {![dict exists $port_clock $port]} { set_input_delay 0.0 -clock $arrival_clock [get_ports $port] }
    sta::set_pi_model $port 0.0 0.0 [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  }

  # Record the driver's delay into that capacitance, from the port to its first timed load
  find_timing_paths -from [get_ports $inputs] -path_delay min_max -group_path_count 1
  set drivers {}
  foreach port $inputs {
    set port_vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    foreach load [get_pins -of_objects [dict get $input_nets $port]] {
      set load_vertex [lindex [$load vertices] 0]
      if {[sta::vertex_worst_arrival_path_rf $load_vertex rise max] ne "NULL"} break
    }
    foreach delay {max min} {
      foreach edge {rise fall} {
        set load_path [sta::vertex_worst_arrival_path_rf $load_vertex $edge $delay]
        set port_path [sta::vertex_worst_arrival_path_rf $port_vertex $edge $delay]
        if {$load_path eq "NULL" || $port_path eq "NULL"} continue
        dict set drivers $port $delay,$edge [sta::time_sta_ui [expr {[$load_path arrival] - [$port_path arrival]}]]
      }
    }
  }
  puts "views: driver delays into the lumped pin capacitance recorded at [dict size $drivers] inputs"

  set handle [open $work/${name}_flat_${mode}_$corner.ports w]
  puts $handle [list $figures $drivers]
  close $handle
  exit
}

# Compare with flat timing of the routed block
set handle [open $work/${name}_flat_${mode}_$corner.ports]
lassign [read $handle] flat
close $handle
set rows {}
set problems {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
  if {![dict exists $figures $key]} {
    lappend problems "$key is timed flat but not through the model"
    continue
  }
  if {![dict exists $flat $key]} {
    lappend problems "$key is timed through the model but not flat"
    continue
  }
  set difference [expr {[dict get $figures $key] - [dict get $flat $key]}]
  lappend rows [list $key [dict get $flat $key] [dict get $figures $key] $difference [expr {abs($difference)}]]
  if {abs($difference) > $margin} { lappend problems [format "%s differs by %.1f ps" $key [expr {$difference * 1000}]] }
}
set rows [lsort -real -decreasing -index 4 $rows]
if {![llength $rows]} { lappend problems "no port is timed on either side" }

# Report the worst differences of each kind
set report [list "$name $mode Liberty model against flat timing at $corner with derates, margin $::env(VIEW_MARGIN_PS) ps, [llength $rows] figures (ns)"]
lappend report [format "%-28s %-20s %9s %9s %9s" port figure flat model difference]
set summary [list summary $mode $corner]
foreach kind {setup hold clock_to_output_max clock_to_output_min} {
  set shown 0
  foreach row $rows {
    lassign $row key flat_value model_value difference
    lassign $key port figure
    if {$figure ne $kind || $shown == 3} continue
    lappend report [format "%-28s %-20s %9.4f %9.4f %9.4f" $port $figure $flat_value $model_value $difference]
    if {!$shown} { lappend summary [format %+.1f [expr {$difference * 1000}]] $port }
    incr shown
  }
  if {!$shown} { lappend summary - - }
}
lappend report [join $summary]
foreach line $report { puts "views: $line" }
foreach problem $problems { puts "views: FAIL $problem" }

set result $work/${name}_ports_${mode}_$corner
set handle [open $result.txt.new w]
puts $handle [join [concat $report $problems] "\n"]
close $handle
file delete $result.failed $result.txt
if {[llength $problems]} {
  file rename -force $result.txt.new $result.failed
  error "views: the $mode model at $corner differs from flat timing beyond $::env(VIEW_MARGIN_PS) ps at [llength $problems] figures"
}
file rename -force $result.txt.new $result.txt
puts "views: the $mode model at $corner matches flat timing within $::env(VIEW_MARGIN_PS) ps"
