# Port timing of the block, flat or through its Liberty model
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
set free_ports $::env(VIEW_FREE_PORTS)
set margin [expr {$::env(VIEW_MARGIN_PS) / 1000.0}]
set optimism_limit [expr {$::env(VIEW_OPTIMISM_PS) / 1000.0}]
set check_drivers $::env(VIEW_CHECK_DRIVERS)
set slews $::env(VIEW_SLEWS)
set clock_slews $::env(VIEW_CLOCK_SLEWS)
set loads $::env(VIEW_LOADS)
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
set port_loads {}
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
  if {[string match set_load* $line]} {
    lappend port_loads $line
    continue
  }

  # Leave the scan controls free where the mode's model keeps their arcs
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $line -> port] && $port in $free_ports} continue

  # Keep the data inputs' drivers apart, since each driver of the check replaces them in turn. The clocks get no
  # driver on either side.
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
  if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_false_path|set_max_delay) } $line]} {
    lappend shared $line
  }
}
if {![dict size $port_clock] || ![llength $clock_ports] || ![llength $driving] || ![llength $port_loads]} {
  error "views: no port delays, clocks, drivers or loads found in $views/${name}_$mode.sdc"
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
set data_inputs [lmap line $driving { regexp {\[get_ports \{(\S+)\}\]$} $line -> port; set port }]
set outputs [lmap {port entry} $port_clock { if {[lindex $entry 0] ne "output"} continue; set port }]

# Setup and hold at each input, latest and earliest clock-to-output and the transition at each output, rising and
# falling, from the slack and slew at the port
proc port_figures {} {
  set figures {}
  dict for {port entry} $::port_clock {
    lassign $entry direction clock
    set period [get_property [get_clocks $clock] period]
    set setup_margin [dict get $::uncertainty $clock setup]
    set hold_margin [dict get $::uncertainty $clock hold]
    set object [get_ports $port]
    foreach edge {rise fall} {
      set late [get_property $object slack_max_$edge]
      set early [get_property $object slack_min_$edge]
      if {$direction eq "input"} {
        if {abs($late) < 1e6} { dict set figures "$port setup $edge" [expr {$period - $setup_margin - $late}] }
        if {abs($early) < 1e6} { dict set figures "$port hold $edge" [expr {-$early - $hold_margin}] }
      } else {
        if {abs($late) < 1e6} {
          dict set figures "$port clock_to_output_max $edge" [expr {$period - $setup_margin - $late}]
          dict set figures "$port transition $edge" [get_property $object slew_max_$edge]
        }
        if {abs($early) < 1e6} { dict set figures "$port clock_to_output_min $edge" [expr {$early + $hold_margin}] }
      }
    }
  }
  return $figures
}

# Each table point and the midpoint between neighbouring points
proc with_midpoints {points} {
  set result [lindex $points 0]
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lappend result [format %.5f [expr {($low + $high) / 2.0}]] $high
  }
  return $result
}

# Time the ports over the tables' points and midpoints. The data transition and the load step together, since no
# figure depends on both.
set slew_grid [with_midpoints $slews]
set load_grid [with_midpoints $loads]
set clock_grid [with_midpoints $clock_slews]
set steps [expr {max([llength $slew_grid], [llength $load_grid])}]
set figures {}
foreach clock_slew $clock_grid {
  set_input_transition $clock_slew [get_ports $clock_ports]
  for {set step 0} {$step < $steps} {incr step} {
    set slew [lindex $slew_grid [expr {min($step, [llength $slew_grid] - 1)}]]
    set load [lindex $load_grid [expr {min($step, [llength $load_grid] - 1)}]]
    set_input_transition $slew [get_ports $data_inputs]
    set_load -pin_load $load [get_ports $outputs]
    dict set figures "table data=$slew clock=$clock_slew load=$load" [port_figures]
  }
}
puts "views: $side timing of $mode at $corner over [dict size $figures] points of the tables"

# Time the ports with each driver on the data inputs in turn, the constraints' loads and a sharp clock edge. The
# driver replaces the set transition.
set_input_transition 0.0 [get_ports $clock_ports]
foreach line $port_loads { eval $line }
foreach driver $check_drivers {
  foreach line $driving {
    eval [regsub {\-lib_cell \S+} $line "-lib_cell $driver"]
  }
  dict set figures "driver $driver" [port_figures]
}
puts "views: $side timing of $mode at $corner with each of $check_drivers on the data inputs"

if {$side eq "flat"} {
  set handle [open $work/${name}_flat_${mode}_$corner.ports w]
  puts $handle [list $figures]
  close $handle
  exit
}

# Port groups by base name, in report order
set groups {
  {drive inputs}          {in_valid in_gate in_vdc in_angle}
  {register port inputs}  {host_req host_write host_addr host_wdata}
  {resets}                {rst_n host_rst_n}
  {scan inputs}           {scan_en test_mode scan_in}
  {model outputs}         {out_*}
  {register port outputs} {host_ack host_rdata}
  {scan outputs}          {scan_out}
}
proc port_group {port} {
  regsub {\[\d+\]$} $port {} base
  foreach {group names} $::groups {
    foreach name $names {
      if {[string match $name $base]} { return $group }
    }
  }
  error "views: port $port is in no group"
}

# The model is optimistic where it asks less setup or hold, or gives a shorter latest or a longer earliest
# clock-to-output, than flat timing. An output transition is optimistic either way, since a faster edge shortens
# the chip's setup paths from the port and a slower one lengthens its hold paths.
proc optimism {kind difference} {
  switch $kind {
    setup - hold - clock_to_output_max { return [expr {-$difference}] }
    clock_to_output_min { return $difference }
    transition { return [expr {abs($difference)}] }
    default { error "views: no optimism defined for $kind" }
  }
}

# Compare each point's figures with flat timing of the routed block
set handle [open $work/${name}_flat_${mode}_$corner.ports]
lassign [read $handle] flat
close $handle
set rows {}
set problems {}
dict for {point model_figures} $figures {
  if {![dict exists $flat $point]} {
    lappend problems "$point was not timed flat, so time the flat side again"
    continue
  }
  set flat_figures [dict get $flat $point]
  set compared 0
  foreach key [lsort -unique [concat [dict keys $flat_figures] [dict keys $model_figures]]] {
    if {![dict exists $model_figures $key]} {
      lappend problems "$point: $key is timed flat but not through the model"
      continue
    }
    if {![dict exists $flat_figures $key]} {
      lappend problems "$point: $key is timed through the model but not flat"
      continue
    }
    lassign $key port kind edge
    set flat_value [dict get $flat_figures $key]
    set model_value [dict get $model_figures $key]
    set difference [expr {$model_value - $flat_value}]
    lappend rows [list $point $port $kind $edge $flat_value $model_value $difference [optimism $kind $difference]]
    incr compared
  }
  if {!$compared} { lappend problems "$point: no port is timed on either side" }
}
foreach row $rows {
  lassign $row point port kind edge flat_value model_value difference optimistic
  if {abs($difference) > $margin || $optimistic > $optimism_limit} {
    lappend problems [format "%s: %s %s %s differs by %+.1f ps (flat %.4f ns, model %.4f ns)" \
      $point $port $kind $edge [expr {$difference * 1000}] $flat_value $model_value]
  }
}

# Report the worst differences of each kind, then the largest difference and the largest optimism of each port
# group and kind, once over the tables' points and once for each driver
set report [list "$name $mode Liberty model against flat timing at $corner with derates, within $::env(VIEW_MARGIN_PS) ps and at most $::env(VIEW_OPTIMISM_PS) ps optimistic, [llength $rows] figures (ns)"]
lappend report "tables: data transitions {$slews} ns, clock transitions {$clock_slews} ns, loads {$loads} pF, each point and midpoint"
lappend report [format "%-42s %-18s %-20s %-5s %9s %9s %9s" point port figure edge flat model difference]
set rows [lsort -real -decreasing -index 7 [lmap row $rows { lreplace $row 6 6 [lindex $row 6] [expr {abs([lindex $row 6])}] }]]
foreach kind {setup hold clock_to_output_max clock_to_output_min transition} {
  set shown 0
  foreach row $rows {
    lassign $row point port row_kind edge flat_value model_value difference
    if {$row_kind ne $kind || $shown == 3} continue
    lappend report [format "%-42s %-18s %-20s %-5s %9.4f %9.4f %9.4f" $point $port $kind $edge $flat_value $model_value $difference]
    incr shown
  }
}
set sources [concat table [lmap driver $check_drivers { set driver }]]
foreach source $sources {
  foreach {group names} $groups {
    foreach kind {setup hold clock_to_output_max clock_to_output_min transition} {
      set largest ""
      set most_optimistic ""
      foreach row $rows {
        lassign $row point port row_kind edge flat_value model_value difference magnitude optimistic
        if {$row_kind ne $kind || [lindex $point 0] ne ($source eq "table" ? "table" : "driver")} continue
        if {$source ne "table" && [lindex $point 1] ne $source} continue
        if {[port_group $port] ne $group} continue
        if {$largest eq "" || $magnitude > [lindex $largest 1]} { set largest [list $difference $magnitude $port] }
        if {$most_optimistic eq "" || $optimistic > [lindex $most_optimistic 0]} { set most_optimistic [list $optimistic $port] }
      }
      if {$largest eq ""} continue
      lappend report [format "worst %s %s %s %s %s %+.1f %s %+.1f %s" $mode $corner $source [string map {" " _} $group] $kind \
        [expr {[lindex $largest 0] * 1000}] [lindex $largest 2] [expr {[lindex $most_optimistic 0] * 1000}] [lindex $most_optimistic 1]]
    }
  }
}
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
puts "views: the $mode model at $corner matches flat timing within $::env(VIEW_MARGIN_PS) ps over its tables and with each of $check_drivers"
