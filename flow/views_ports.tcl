# Port timing of the block, flat or through its Liberty model
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
set free_ports $::env(VIEW_FREE_PORTS)
set margin [expr {$::env(VIEW_MARGIN_PS) / 1000.0}]
set check_drivers $::env(VIEW_CHECK_DRIVERS)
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
set driving {}
set sdc_drivers {}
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

  # Keep the data inputs' drivers apart, since each driver of the check replaces them in turn. The model is
  # written for a sharp edge at its clock pins, so the clocks get no driver on either side.
  if {[string match {set_driving_cell *} $line]} {
    if {![regexp {\-lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> cell port]} {
      error "views: driver form not supported for the check: $line"
    }
    if {$port in $clock_ports} continue
    lappend driving $line
    lappend sdc_drivers $cell
    continue
  }

  # Leave out the latency-free reset bounds so both sides time recovery against the clock
  if {[regexp {^set_max_delay .*-from \[get_ports } $line]} continue
  if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_load|set_false_path|set_max_delay) } $line]} {
    lappend shared $line
  }
}
if {![dict size $port_clock] || ![llength $clock_ports]} {
  error "views: no port delays or clocks found in $views/${name}_$mode.sdc"
}

# Check that the first driver of the list is the one that the constraints give every data input
set sdc_drivers [lsort -unique $sdc_drivers]
if {[llength $sdc_drivers] != 1 || $sdc_drivers ne [lindex $check_drivers 0]} {
  error "views: the constraints drive the data inputs with {$sdc_drivers}, but VIEW_CHECK_DRIVERS begins with [lindex $check_drivers 0]"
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

# Time the ports with each driver on the data inputs in turn
set figures {}
foreach driver $check_drivers {
  foreach line $driving {
    eval [regsub {\-lib_cell \S+} $line "-lib_cell $driver"]
  }
  dict set figures $driver [port_figures]
  puts "views: $side timing of $mode at $corner with $driver on the data inputs gives [dict size [dict get $figures $driver]] port figures"
}

if {$side eq "flat"} {
  set handle [open $work/${name}_flat_${mode}_$corner.ports w]
  puts $handle [list $figures]
  close $handle
  exit
}

# Compare each driver's figures with flat timing of the routed block
set handle [open $work/${name}_flat_${mode}_$corner.ports]
lassign [read $handle] flat
close $handle
set rows {}
set problems {}
foreach driver $check_drivers {
  if {![dict exists $flat $driver]} {
    lappend problems "$driver was not timed flat, so time the flat side again with this driver list"
    continue
  }
  set flat_figures [dict get $flat $driver]
  set model_figures [dict get $figures $driver]
  set compared 0
  foreach key [lsort -unique [concat [dict keys $flat_figures] [dict keys $model_figures]]] {
    if {![dict exists $model_figures $key]} {
      lappend problems "$driver: $key is timed flat but not through the model"
      continue
    }
    if {![dict exists $flat_figures $key]} {
      lappend problems "$driver: $key is timed through the model but not flat"
      continue
    }
    set flat_value [dict get $flat_figures $key]
    set model_value [dict get $model_figures $key]
    set difference [expr {$model_value - $flat_value}]
    lappend rows [list $driver $key $flat_value $model_value $difference [expr {abs($difference)}]]
    incr compared
  }
  if {!$compared} { lappend problems "$driver: no port is timed on either side" }
}
set rows [lsort -real -decreasing -index 5 $rows]
foreach row $rows {
  lassign $row driver key flat_value model_value difference magnitude
  if {$magnitude > $margin} {
    lappend problems [format "%s: %s differs by %+.1f ps (flat %.4f ns, model %.4f ns)" $driver $key [expr {$difference * 1000}] $flat_value $model_value]
  }
}

# Report the worst differences of each kind, and one summary line for each driver
set report [list "$name $mode Liberty model against flat timing at $corner with derates, margin $::env(VIEW_MARGIN_PS) ps, [llength $rows] figures over the drivers $check_drivers (ns)"]
lappend report [format "%-14s %-28s %-20s %9s %9s %9s" driver port figure flat model difference]
set summaries {}
foreach driver $check_drivers {
  set summary [list summary $mode $corner $driver]
  foreach kind {setup hold clock_to_output_max clock_to_output_min} {
    set shown 0
    foreach row $rows {
      lassign $row row_driver key flat_value model_value difference
      lassign $key port figure
      if {$row_driver ne $driver || $figure ne $kind || $shown == 3} continue
      lappend report [format "%-14s %-28s %-20s %9.4f %9.4f %9.4f" $driver $port $figure $flat_value $model_value $difference]
      if {!$shown} { lappend summary [format %+.1f [expr {$difference * 1000}]] $port }
      incr shown
    }
    if {!$shown} { lappend summary - - }
  }
  lappend summaries [join $summary]
}
set report [concat $report $summaries]
foreach line $report { puts "views: $line" }
foreach problem $problems { puts "views: FAIL $problem" }

set result $work/${name}_ports_${mode}_$corner
set handle [open $result.txt.new w]
puts $handle [join [concat $report $problems] "\n"]
close $handle
file delete $result.failed $result.txt
if {[llength $problems]} {
  file rename -force $result.txt.new $result.failed
  error "views: the $mode model at $corner fails the port check, [llength $problems] problems listed in $result.failed"
}
file rename -force $result.txt.new $result.txt
puts "views: the $mode model at $corner matches flat timing within $::env(VIEW_MARGIN_PS) ps with each of $check_drivers"
