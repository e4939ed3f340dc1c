# Liberty timing model at one corner
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
set_thread_count $::env(NUM_THREADS)

# Load this corner alone, because with several loaded the model mixes their clock-to-output delays
read_db $::env(BUILD)/final.odb
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_spef -corner $corner $views/${name}_$corner.spef

# Replace the port drivers of the func constraints by the edge that they give at each data input. The model
# would count a driver's delay into every arc from its port, and the chip's timer adds its own driver again.
set handle [open $views/${name}_func.sdc]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $work/${name}_slews_$corner.sdc]
set slews [read $handle]
close $handle
set handle [open $work/${name}_model_$corner.sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
puts -nonewline $handle $slews
close $handle
read_sdc $work/${name}_model_$corner.sdc

# Write the model under the block's own cell name
set block [ord::get_db_block]
set library ${name}_$::env(VIEW_PVT)
write_timing_model -library_name $library -cell_name [$block getName] $work/${name}_$corner.lib
set handle [open $work/${name}_$corner.lib]
set text [read $handle]
close $handle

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

set handle [open $views/${name}_$corner.lib w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $views/${name}_$corner.lib (library $library)"
