# Liberty timing model of one mode at one corner
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
set free_ports $::env(VIEW_FREE_PORTS)
set slews $::env(VIEW_SLEWS)
set base $work/${name}_${mode}_$corner
set_thread_count $::env(NUM_THREADS)

# Check the transitions at which the checks are written
if {[llength $slews] < 2 || [lsort -real -unique $slews] ne $slews} {
  error "views: VIEW_SLEWS must hold at least two transitions in rising order, not {$slews}"
}

# Load this corner alone, because with several loaded the model mixes their clock-to-output delays
read_db $::env(BUILD)/final.odb
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $views/${name}_$corner.spef

# Take the drivers off every input. The data inputs get each transition of the checks in turn, so that every
# check refers to the pin and follows its transition, and the clocks get a sharp edge at their pins.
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
if {![llength $data_inputs]} {
  error "views: no data input has a driver in $views/${name}_$mode.sdc"
}
set inputs [get_ports $data_inputs]

# Write the delays once on the computed delays. They are the clock-to-output and clock tree arcs, which the data
# inputs' transition does not reach.
set block [ord::get_db_block]
set library ${name}_${mode}_$::env(VIEW_PVT)
set_input_transition [lindex $slews 0] $inputs
write_timing_model -library_name $library -cell_name [$block getName] $base.nominal.lib

# Write the checks at each transition on delays annotated with the derates, early on the min delays and late on
# the max delays, since write_timing_model sets the derates aside. An SDF holds one delay for each arc, so it is
# written and scaled again at each transition. The checks keep their library values, as the derates do not cover
# checks. The previous transition's annotation is removed first, because write_sdf would otherwise write its
# derated delays and they would be derated twice.
foreach slew $slews {
  set_input_transition $slew $inputs
  sta::remove_delay_slew_annotations
  foreach line $propagated { eval $line }
  write_sdf -scene $corner -digits 6 -no_timestamp $base.nominal.sdf
  set handle [open $base.nominal.sdf]
  set sdf [split [read $handle] "\n"]
  close $handle
  set scaled {}
  foreach line $sdf {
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
      lappend map $triple [format "(%.6f::%.6f)" [expr {$early * [dict get $derates $type,early]}] [expr {$late * [dict get $derates $type,late]}]]
    }
    lappend scaled [string map $map $line]
  }
  set handle [open $base.derated.sdf w]
  puts -nonewline $handle [join $scaled "\n"]
  close $handle
  read_sdf -scene $corner $base.derated.sdf
  puts "views: delays at a data input transition of $slew ns annotated with the derates $derates"
  write_timing_model -library_name $library -cell_name [$block getName] $base.derated.$slew.lib

  # Write the checks once more with ideal clocks, for the arcs from a port to the other clock's registers. The
  # constraints bound those crossings by set_max_delay -ignore_clock_latency, so their arcs must hold no latency.
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name $library -cell_name [$block getName] $base.crossing.$slew.lib
}

# Take setup and hold from the derated models and every delay from the nominal one. The chip's derates then
# scale the delays, early and late alike, as they scale flat timing, but they leave the checks alone. Each check
# becomes a table over the data pin's transition, with one value from the model of each transition.
set handle [open $base.nominal.lib]
set nominal [split [read $handle] "\n"]
close $handle
set models {}
foreach slew $slews {
  foreach model {derated crossing} {
    set handle [open $base.$model.$slew.lib]
    set model_lines [split [read $handle] "\n"]
    close $handle
    if {[llength $model_lines] != [llength $nominal]} {
      error "views: the nominal model and the $model model at $slew ns differ in length"
    }
    dict set models $model,$slew $model_lines
  }
}
set merged {}
set source nominal
set related ""
set counts {derated 0 crossing 0}
set index -1
foreach line $nominal {
  incr index
  set form [regsub -all {[-+0-9.e]+} $line {}]
  dict for {key model_lines} $models {
    if {[regsub -all {[-+0-9.e]+} [lindex $model_lines $index] {}] ne $form} {
      error "views: the nominal model and the $key model differ beyond their values: $line"
    }
  }
  regexp {^\s*pin\("(\S+)"\)} $line -> pin
  if {[string match {*timing() \{*} $line]} {
    set source nominal
    set related ""
  }
  regexp {related_pin : "(\S+)";} $line -> related
  if {[regexp {^\s*cell_(rise|fall)\(} $line] && $related in $data_inputs} {
    error "views: $related has a delay arc to $pin, which the model writes at one transition only"
  }
  if {[regexp {timing_type : (setup|hold)_} $line]} {
    if {[dict exists $port_clock $pin] && [dict get $port_clock $pin] ne $related} {
      set source crossing
    } else {
      set source derated
    }
    dict incr counts $source
  }
  if {$source ne "nominal" && [regexp {^(\s*(?:rise|fall)_constraint)\(scalar\)( \{)$} $line -> head tail]} {
    set line "$head\(check_pin_transition\)$tail"
  } elseif {$source ne "nominal" && [regexp {^(\s*values\(")[-0-9.e]+("\);)$} $line -> head tail]} {
    set values {}
    foreach slew $slews {
      regexp {values\("([-0-9.e]+)"\)} [lindex [dict get $models $source,$slew] $index] -> value
      lappend values [format %.5f $value]
    }
    set line "$head[join $values {, }]$tail"
  }
  lappend merged $line
}
set text [join $merged "\n"]
puts "views: [dict get $counts derated] setup and hold arcs taken from the derated models, [dict get $counts crossing] from their crossing form, each at the data input transitions $slews ns"

# Declare the supply pins as supplies, since the writer lists them as inputs
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: no nominal voltage in the written model"
}
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set supply [$bterm getName]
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

# Declare the checks' template after the supplies
set template "  lu_table_template(check_pin_transition) {\n    variable_1 : constrained_pin_transition;\n"
append template "    index_1(\"[join [lmap slew $slews { format %.5f $slew }] {, }]\");\n  }\n"
if {[regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps$template" text] != 1} {
  error "views: no place for the supplies and the check template in the written model"
}

set handle [open $views/${name}_${mode}_$corner.lib w]
puts -nonewline $handle $text
close $handle
file delete $base.nominal.sdf $base.derated.sdf
puts "views: wrote $views/${name}_${mode}_$corner.lib (library $library)"
