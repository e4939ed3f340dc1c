# Liberty timing model of one mode at one corner
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
set free_ports $::env(VIEW_FREE_PORTS)
set base $work/${name}_${mode}_$corner
set_thread_count $::env(NUM_THREADS)

# Load this corner alone, because with several loaded the model mixes their clock-to-output delays
read_db $::env(BUILD)/final.odb
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $views/${name}_$corner.spef

# Keep the budgeted driver on every data input, so that the model's arcs see the block's input nets as flat
# timing does. The clocks get a sharp edge at their pins.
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
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} continue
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

# Write the model on the computed delays
set block [ord::get_db_block]
set library ${name}_${mode}_$::env(VIEW_PVT)
write_timing_model -library_name $library -cell_name [$block getName] $base.nominal.lib

# Annotate every cell and net delay with the derates, early on the min delays and late on the max delays, and
# write the model again. The checks keep their library values, as the derates do not cover checks.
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
puts "views: delays annotated with the derates $derates"
write_timing_model -library_name $library -cell_name [$block getName] $base.derated.lib

# Write the checks once more with ideal clocks, for the arcs from a port to the other clock's registers. The
# constraints bound those crossings by set_max_delay -ignore_clock_latency, so their arcs must hold no latency.
unset_propagated_clock [all_clocks]
write_timing_model -library_name $library -cell_name [$block getName] $base.crossing.lib

# Take setup and hold from the derated models and every delay from the nominal one. The chip's derates then
# scale the delays, early and late alike, as they scale flat timing, but they leave the checks alone. Each
# check then moves from the driver's input to the pin, by the delay that the chip's timer gives the budgeted
# driver into the pin's capacitance.
set handle [open $work/${name}_flat_${mode}_$corner.ports]
set drivers [lindex [read $handle] 1]
close $handle
foreach model {nominal derated crossing} {
  set handle [open $base.$model.lib]
  set $model [split [read $handle] "\n"]
  close $handle
  if {[llength [set $model]] != [llength $nominal]} {
    error "views: the nominal and $model models differ in length"
  }
}
set merged {}
set source nominal
set counts {nominal 0 derated 0 crossing 0}
foreach line $nominal derated_line $derated crossing_line $crossing {
  set form [regsub -all {[-+0-9.e]+} $line {}]
  if {$form ne [regsub -all {[-+0-9.e]+} $derated_line {}] || $form ne [regsub -all {[-+0-9.e]+} $crossing_line {}]} {
    error "views: the nominal, derated and crossing models differ beyond their values: $line"
  }
  regexp {^\s*pin\("(\S+)"\)} $line -> pin
  if {[string match {*timing() \{*} $line]} { set source nominal }
  regexp {related_pin : "(\S+)";} $line -> related
  if {[regexp {timing_type : (setup|hold)_} $line -> check]} {
    if {[dict exists $port_clock $pin] && [dict get $port_clock $pin] ne $related} {
      set source crossing
    } else {
      set source derated
    }
    dict incr counts $source
  }
  regexp {(rise|fall)_constraint} $line -> edge
  switch $source {
    nominal { set line_out $line }
    derated { set line_out $derated_line }
    crossing { set line_out $crossing_line }
  }
  if {$source ne "nominal" && [regexp {^(\s*values\(")([-0-9.e]+)("\);)$} $line_out -> head value tail]} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {![dict exists $drivers $pin $delay,$edge]} {
      error "views: no driver delay recorded for the $check check of $pin"
    }
    set driver [dict get $drivers $pin $delay,$edge]
    set line_out [format "%s%.5f%s" $head [expr {$check eq "setup" ? $value - $driver : $value + $driver}] $tail]
  }
  lappend merged $line_out
}
set text [join $merged "\n"]
puts "views: [dict get $counts derated] setup and hold arcs taken from the derated model, [dict get $counts crossing] from its crossing form"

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
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text

set handle [open $views/${name}_${mode}_$corner.lib w]
puts -nonewline $handle $text
close $handle
file delete $base.nominal.sdf $base.derated.sdf
puts "views: wrote $views/${name}_${mode}_$corner.lib (library $library)"
