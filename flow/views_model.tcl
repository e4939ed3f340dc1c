# Liberty timing model of one mode at one corner
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
set free_ports $::env(VIEW_FREE_PORTS)
set slews $::env(VIEW_SLEWS)
set clock_slews $::env(VIEW_CLOCK_SLEWS)
set loads $::env(VIEW_LOADS)
set base $work/${name}_${mode}_$corner
set_thread_count $::env(NUM_THREADS)

# Check the table axes
foreach {axis values} [list VIEW_SLEWS $slews VIEW_CLOCK_SLEWS $clock_slews VIEW_LOADS $loads] {
  if {[llength $values] < 2 || [lsort -real -unique $values] ne $values || [lindex $values 0] < 0} {
    error "views: $axis must hold at least two values from 0 up in rising order, not {$values}"
  }
}

# Load this corner alone, because with several loaded the model mixes their clock-to-output delays
read_db $::env(BUILD)/final.odb
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $views/${name}_$corner.spef

# Take the drivers off every input. The data inputs and the clocks get each transition of the tables in turn, so
# that every check and delay refers to the pin and follows its transition.
set handle [open $views/${name}_$mode.sdc]
set lines [split [read $handle] "\n"]
close $handle
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} { lappend clock_ports $port }
}
set kept {}
set derates [dict create cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0]
set port_clock {}
set data_inputs {}
set propagated {}
foreach line $lines {
  if {[string match {set_driving_cell *} $line]} {
    if {![regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
      error "views: driver form not supported for the model: $line"
    }
    if {$port ni $clock_ports} { lappend data_inputs $port }
    continue
  }
  if {[string match {set_propagated_clock *} $line]} { lappend propagated $line }
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set port_clock $port $clock
  }

  # Leave the scan controls free where the mode ties them, so that the model keeps their arcs
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $line -> port] && $port in $free_ports} {
    puts "views: $mode model leaves $port free: $line"
    continue
  }

  # Take the derates out of the constraints, since write_timing_model sets them aside
  if {[string match {set_timing_derate *} $line]} {
    set words [lrange $line 1 end]
    set factor [lindex $words end]
    set flags [lrange $words 0 end-1]
    set side [lsearch -all -inline -regexp $flags {^-(early|late)$}]
    set types [lsearch -all -inline -regexp $flags {^-(cell|net)_delay$}]
    if {[llength $side] != 1 || [llength $flags] != [llength $types] + 1 || ![string is double -strict $factor]} {
      error "views: derate form not supported for the model: $line"
    }
    if {![llength $types]} { set types {-cell_delay -net_delay} }
    foreach type $types {
      dict set derates [string range $type 1 end-6],[string range $side 1 end] $factor
    }
    continue
  }
  lappend kept $line
}
set handle [open $base.sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $base.sdc
if {![llength $data_inputs] || ![llength $clock_ports]} {
  error "views: no data input with a driver or no clock in $views/${name}_$mode.sdc"
}
set inputs [get_ports $data_inputs]
set clocks [get_ports $clock_ports]
set block [ord::get_db_block]
set library ${name}_${mode}_$::env(VIEW_PVT)

# Write every model of the tables' points. At each clock transition the delays are written once on the computed
# delays, since the data inputs' transition does not reach the clock-to-output and clock tree arcs. The checks
# are written at each data input transition on delays annotated with the derates, early on the min delays and
# late on the max delays, since write_timing_model sets the derates aside. An SDF holds one delay for each arc,
# so it is written and scaled again at each point. The previous point's annotation is removed first, because
# write_sdf would otherwise write its derated delays and they would be derated twice. The checks keep their
# library values, as the derates do not cover checks.
proc write_derated_sdf {path with_checks} {
  set handle [open $::base.nominal.sdf]
  set sdf [split [read $handle] "\n"]
  close $handle
  set scaled {}
  set in_check 0
  set checks 0
  foreach line $sdf {
    if {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
      set in_check 1
      incr checks
    }
    if {$in_check} {
      if {$with_checks} { lappend scaled $line }
      if {[regexp {^\s*\)\s*$} $line]} { set in_check 0 }
      continue
    }
    if {[string match {*(IOPATH *} $line]} {
      set type cell
    } elseif {[string match {*(INTERCONNECT *} $line]} {
      set type net
    } else {
      lappend scaled $line
      continue
    }
    set map {}
    foreach {triple early late} [regexp -all -inline {\(([-0-9.]+)::([-0-9.]+)\)} $line] {
      lappend map $triple [format "(%.6f::%.6f)" [expr {$early * [dict get $::derates $type,early]}] [expr {$late * [dict get $::derates $type,late]}]]
    }
    lappend scaled [string map $map $line]
  }
  if {!$checks || $in_check} { error "views: the SDF has no timing check block or one that does not close" }
  set handle [open $path w]
  puts -nonewline $handle [join $scaled "\n"]
  close $handle
  return $checks
}

# Collect the cells' delay arcs. An SDF holds one delay for each output edge of an arc set, so it loses the input
# edge of a non-unate arc and mixes the conditional arc sets of one pin pair. A reset mux's select (test_mode in
# shift) read 57 ps short that way, so every cell arc is annotated again from its own computed delay.
set scene [sta::cmd_scene]
set delay_edges {}
foreach edge [join [get_timing_edges -of_objects [get_cells *]]] {
  if {[$edge role] ni {setup hold removal recovery width period skew nochange}} { lappend delay_edges $edge }
}
puts "views: [llength $delay_edges] cell delay edges"
proc computed_arcs {} {
  set arcs {}
  foreach edge $::delay_edges {
    foreach arc [$edge timing_arcs] {
      lappend arcs $edge $arc [$edge arc_delay $arc $::scene min] [$edge arc_delay $arc $::scene max]
    }
  }
  return $arcs
}
proc annotate_arcs {arcs} {
  set early [dict get $::derates cell,early]
  set late [dict get $::derates cell,late]
  foreach {edge arc min max} $arcs {
    sta::set_arc_delay $edge $arc $::scene min [expr {$min * $early}]
    sta::set_arc_delay $edge $arc $::scene max [expr {$max * $late}]
  }
}

foreach clock_slew $clock_slews {
  sta::remove_delay_slew_annotations
  foreach line $propagated { eval $line }
  set_input_transition $clock_slew $clocks
  set_input_transition [lindex $slews 0] $inputs
  write_timing_model -library_name $library -cell_name [$block getName] $base.nominal.$clock_slew.lib

  foreach slew $slews {
    set_input_transition $slew $inputs
    sta::remove_delay_slew_annotations
    foreach line $propagated { eval $line }
    write_sdf -scene $corner -digits 6 -no_timestamp $base.nominal.sdf
    set arcs [computed_arcs]

    # Leave the SDF's timing checks out for the checks of the port's own clock. read_sdf gives a hold check the
    # value at the latest data transition, which is up to 13 ps short of the check that flat timing computes on
    # the earliest path (host_req).
    set checks [write_derated_sdf $base.derated.sdf 0]
    read_sdf -scene $corner $base.derated.sdf
    annotate_arcs $arcs
    puts "views: delays at transitions of $slew ns (data) and $clock_slew ns (clocks) annotated with the derates $derates, $checks timing check blocks left out"
    write_timing_model -library_name $library -cell_name [$block getName] $base.derated.$clock_slew.$slew.lib

    # Write the checks once more with ideal clocks, for the arcs from a port to the other clock's registers. The
    # constraints bound those crossings by set_max_delay -ignore_clock_latency, so their arcs must hold no latency.
    # Their checks come from the SDF, since an ideal clock would time them at a sharp clock edge. read_sdf gives a
    # setup check its latest value, as flat timing does, and their hold arcs serve no check, because the
    # constraints take hold off between the two clocks.
    sta::remove_delay_slew_annotations
    write_derated_sdf $base.derated.sdf 1
    read_sdf -scene $corner $base.derated.sdf
    annotate_arcs $arcs
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name $library -cell_name [$block getName] $base.crossing.$clock_slew.$slew.lib
  }
}

# Read every written model, which must all have the same lines apart from their values
proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}
set nominal [read_lines $base.nominal.[lindex $clock_slews 0].lib]
set models {}
foreach clock_slew $clock_slews {
  dict set models nominal,$clock_slew [read_lines $base.nominal.$clock_slew.lib]
  foreach slew $slews {
    foreach model {derated crossing} {
      dict set models $model,$clock_slew,$slew [read_lines $base.$model.$clock_slew.$slew.lib]
    }
  }
}
dict for {key model_lines} $models {
  if {[llength $model_lines] != [llength $nominal]} {
    error "views: the models at the first clock transition and $key differ in length"
  }
}

proc numbers {line} {
  if {![regexp {\("([^"]*)"\)} $line -> text]} { error "views: no values in: $line" }
  return [lmap value [split $text ,] { string trim $value }]
}
proc formatted {values} { join [lmap value $values { format %.5f $value }] {, } }

# Find the outputs that the model times
set output_pins {}
set pin ""
set direction ""
foreach line $nominal {
  if {[regexp {^\s*pin\("(\S+)"\)} $line -> pin]} { set direction "" }
  if {[regexp {^\s*bus\(} $line]} { set pin "" }
  regexp {^\s*direction : (\S+);} $line -> direction
  if {$pin ne "" && $direction eq "output" && [regexp {related_pin : "(\S+)";} $line -> related]} {
    if {[dict exists $output_pins $pin]} { error "views: output $pin has arcs from more than one clock pin" }
    dict set output_pins $pin $related
  }
}
if {![dict size $output_pins]} { error "views: the model times no output" }

# Measure each output's latest arrival and transition on the computed delays at the tables' clock transitions and
# loads. The writer takes them from the output buffer's library table at the port's load plus the pin's own
# capacitance, but flat timing holds the delay level until the port's load passes about that capacitance and
# then rises along the buffer's table. The tables are therefore filled from flat timing over the port's load
# alone, and the model's output pins declare no capacitance of their own.
sta::remove_delay_slew_annotations
foreach line $propagated { eval $line }
set_input_transition [lindex $slews 0] $inputs
foreach line $kept {
  if {[regexp {^set_output_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  }
}
set measured {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clocks
  foreach load $loads {
    set_load -pin_load $load [get_ports [dict keys $output_pins]]
    foreach port [dict keys $output_pins] {
      foreach edge {rise fall} {
        set path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path_end] != 1} { error "views: no $edge path to $port at $clock_slew ns and $load pF" }
        dict lappend measured "$port $edge $clock_slew delay" [sta::time_sta_ui [$path_end data_arrival_time]]
        dict lappend measured "$port $edge $clock_slew transition" [get_property [get_ports $port] slew_max_$edge]
      }
    }
  }
}
puts "views: [dict size $output_pins] outputs timed at each clock transition and load"

# Build each table of the model from the written ones. Setup and hold become tables over the data pin's and the
# clock pin's transition, the clock-to-output delays and transitions tables over the clock pin's transition and
# the load, and the clock tree delays tables over the clock pin's transition.
set merged {}
set source nominal
set related ""
set timing_type ""
set table ""
set counts {derated 0 crossing 0 output 0 clock_tree 0}
set index -1
set pin ""
foreach line $nominal {
  incr index
  set form [regsub -all {[-+0-9.e]+} $line {}]
  dict for {key model_lines} $models {
    if {[regsub -all {[-+0-9.e]+} [lindex $model_lines $index] {}] ne $form} {
      error "views: the models at the first clock transition and $key differ beyond their values: $line"
    }
  }
  regexp {^\s*pin\("(\S+)"\)} $line -> pin
  if {$pin eq ""} {
    lappend merged $line
    continue
  }
  if {[string match {*timing() \{*} $line]} {
    set source nominal
    set related ""
    set timing_type ""
  }
  regexp {related_pin : "(\S+)";} $line -> related
  regexp {timing_type : (\S+);} $line -> timing_type
  if {[dict exists $output_pins $pin] && [regexp {^(\s*)capacitance : [0-9.]+;$} $line -> indent]} {
    lappend merged "${indent}capacitance : 0.0000;"
    continue
  }
  if {[regexp {^\s*cell_(rise|fall)\(} $line] && $related in $data_inputs} {
    error "views: $related has a delay arc to $pin, which the model writes at one transition only"
  }
  if {[regexp {^(setup|hold)_} $timing_type] && $source eq "nominal"} {
    if {[dict exists $port_clock $pin] && [dict get $port_clock $pin] ne $related} {
      set source crossing
    } else {
      set source derated
    }
    dict incr counts $source
  }

  # Table headers
  if {[regexp {^(\s*)((?:rise|fall)_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\S+)\)( \{)$} $line -> indent kind template tail]} {
    if {$source ne "nominal"} {
      if {$template ne "scalar"} { error "views: check table $kind($template) at $pin not supported" }
      set table check
      lappend merged "$indent$kind\(check_transition\)$tail"
    } elseif {$timing_type eq "rising_edge" || $timing_type eq "falling_edge"} {
      set table output
      set output_axis 0
      set output_kind $kind
      dict incr counts output
      lappend merged "$indent$kind\(clock_to_output\)$tail"
    } elseif {[string match {*_clock_tree_path} $timing_type]} {
      if {$template ne "scalar"} { error "views: clock tree table $kind($template) at $pin not supported" }
      set table clock_tree
      dict incr counts clock_tree
      lappend merged "$indent$kind\(clock_tree\)$tail"
    } else {
      error "views: table $kind of a $timing_type arc at $pin not supported"
    }
    continue
  }

  # Table axes and values
  if {[regexp {^(\s*)index_1\(} $line -> indent]} {
    if {$table ne "output"} { error "views: unexpected axis at $pin: $line" }
    set output_axis 1
    lappend merged "${indent}index_1(\"[formatted $clock_slews]\");"
    lappend merged "${indent}index_2(\"[formatted $loads]\");"
    continue
  }
  if {[regexp {^(\s*)values\(.*\);$} $line -> indent]} {
    set rows {}
    switch $table {
      check {
        foreach slew $slews {
          set row {}
          foreach clock_slew $clock_slews {
            lappend row [numbers [lindex [dict get $models $source,$clock_slew,$slew] $index]]
          }
          lappend rows "\"[formatted $row]\""
        }
      }
      output {
        if {!$output_axis} { error "views: output table at $pin has no axis" }
        set edge [expr {[string match *rise* $output_kind] ? "rise" : "fall"}]
        set field [expr {[string match cell_* $output_kind] ? "delay" : "transition"}]
        foreach clock_slew $clock_slews {
          lappend rows "\"[formatted [dict get $measured "$pin $edge $clock_slew $field"]]\""
        }
      }
      clock_tree {
        set row {}
        foreach clock_slew $clock_slews {
          lappend row [numbers [lindex [dict get $models nominal,$clock_slew] $index]]
        }
        lappend rows "\"[formatted $row]\""
      }
      default { error "views: values outside a known table at $pin: $line" }
    }
    lappend merged "${indent}values([join $rows {, }]);"
    set table ""
    continue
  }
  lappend merged $line
}
set text [join $merged "\n"]
puts "views: [dict get $counts derated] setup and hold arcs taken from the derated models and [dict get $counts crossing] from their crossing form, [dict get $counts output] output tables and [dict get $counts clock_tree] clock tree tables, at the data transitions {$slews} ns, the clock transitions {$clock_slews} ns and the loads {$loads} pF"
if {![dict get $counts derated] || ![dict get $counts output] || ![dict get $counts clock_tree]} {
  error "views: the model lacks checks, output tables or clock tree tables"
}

# Declare the supply pins as supplies, since the writer lists them as inputs
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: no nominal voltage in the written model"
}
set maps ""
set supplies {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set supply [$bterm getName]
  lappend supplies $supply
  if {$type eq "POWER"} {
    append maps "  voltage_map ($supply, $voltage);\n"
    set role primary_power
  } else {
    append maps "  voltage_map ($supply, 0.0);\n"
    set role primary_ground
  }
  set pattern [format {pin\("%s"\) \{[^\}]*\}} $supply]
  if {[regsub $pattern $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $role;\n    }" text] != 1} {
    error "views: supply pin $supply not found once in the written model"
  }
}

# Take each input pin's capacitance from the net inside as flat timing sees it, for a rising and a falling edge.
# The writer gives every edge the larger value, which slows the edge of a small driver at the top.
set scene [sta::cmd_scene]
set input_capacitance {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {[llength $net] != 1} { error "views: the timer has no net for input [$bterm getName]" }
  dict set input_capacitance [$bterm getName] [list [$net capacitance $scene max] [$net capacitance $scene min]]
}

# Declare where each pin's tables end, so that a timer flags a slower edge or a larger load
set limited {input 0 output 0 capacitance 0}
set lines {}
set pin ""
set direction ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("(\S+)"\)} $line -> pin]} { set direction "" }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set direction ""
  }
  if {$direction eq "input" && [dict exists $input_capacitance $pin] && [regexp {^(\s*)capacitance : [0-9.]+;$} $line -> indent]} {
    lassign [dict get $input_capacitance $pin] rise fall
    lappend lines [format "%scapacitance : %.5f;" $indent [expr {$rise * 1e12}]]
    lappend lines [format "%srise_capacitance : %.5f;" $indent [expr {$rise * 1e12}]]
    lappend lines [format "%sfall_capacitance : %.5f;" $indent [expr {$fall * 1e12}]]
    dict incr limited capacitance
    continue
  }
  lappend lines $line
  if {$pin eq "" || ![regexp {^(\s*)direction : (input|output);$} $line -> indent direction]} continue
  if {$direction eq "input" && ![dict exists $input_capacitance $pin]} continue
  if {$direction eq "input"} {
    set limit [expr {$pin in $clock_ports ? [lindex $clock_slews end] : [lindex $slews end]}]
    lappend lines "${indent}max_transition : [format %.4f $limit];"
  } else {
    lappend lines "${indent}max_capacitance : [format %.4f [lindex $loads end]];"
  }
  dict incr limited $direction
}
set text [join $lines "\n"]
puts "views: max_transition on [dict get $limited input] input pins, max_capacitance on [dict get $limited output] output pins, the net's capacitance on [dict get $limited capacitance] input pins"
if {[dict get $limited capacitance] != [dict size $input_capacitance] || [dict get $limited input] != [dict size $input_capacitance]} {
  error "views: [dict size $input_capacitance] inputs of the block, but the model's pins do not all take their limits and capacitance"
}

# Declare the tables' templates after the supplies, and drop the writer's own
set templates "  lu_table_template(check_transition) {\n    variable_1 : constrained_pin_transition;\n"
append templates "    variable_2 : related_pin_transition;\n    index_1(\"[formatted $slews]\");\n"
append templates "    index_2(\"[formatted $clock_slews]\");\n  }\n"
append templates "  lu_table_template(clock_to_output) {\n    variable_1 : input_net_transition;\n"
append templates "    variable_2 : total_output_net_capacitance;\n    index_1(\"[formatted $clock_slews]\");\n"
append templates "    index_2(\"[formatted $loads]\");\n  }\n"
append templates "  lu_table_template(clock_tree) {\n    variable_1 : input_net_transition;\n"
append templates "    index_1(\"[formatted $clock_slews]\");\n  }\n"
regsub -all {\n  lu_table_template\(template_\d+\) \{[^\}]*\}\n} $text "\n" text
if {[regexp {template_\d+} $text]} {
  error "views: a template of the writer is still referenced in the model"
}
if {[regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps$templates" text] != 1} {
  error "views: no place for the supplies and the templates in the written model"
}

set handle [open $views/${name}_${mode}_$corner.lib w]
puts -nonewline $handle $text
close $handle
file delete $base.nominal.sdf $base.derated.sdf
puts "views: wrote $views/${name}_${mode}_$corner.lib (library $library)"
