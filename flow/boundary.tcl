# Boundary buffers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set reach [um 40.0]

# Give each clock port a root buffer, from which its tree is built
foreach {port master} {clk sg13g2_buf_8 host_clk sg13g2_buf_4} {
  set port_net [[$block findBTerm $port] getNet]
  set root_net [odb::dbNet_create $block "${port}_root"]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set root [odb::dbInst_create $block [$db findMaster $master] "${port}_root_buffer"]
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
}

# Give an unused input a buffer too, so that every input presents the same kind of pin
proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getNet] eq "NULL"} { error "boundary: port [$bterm getName] has no net" }
    lappend ports $bterm
  }
  return $ports
}
foreach bterm [signal_ports] {
  if {[$bterm getIoType] ne "INPUT" || [llength [[$bterm getNet] getITerms]]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "unused_input_$name"]
  [$buffer findITerm A] connect [$bterm getNet]
  puts "boundary: unused input [$bterm getName] gets buffer [$buffer getName] with its output open"
}

# Find the one buffer behind every input and ahead of every output
proc port_buffer {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "boundary: port [$bterm getName] reaches [llength $iterms] cell pins, one buffer expected"
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "boundary: port [$bterm getName] reaches [$inst getName] ([[$inst getMaster] getName]), not a buffer"
  }
  if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
    error "boundary: port [$bterm getName] meets [$inst getName] on the wrong side"
  }
  return $inst
}

# Row segments and the cells already fixed in them
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
proc free {x y width} {
  if {![dict exists $::occupied $y]} { return 1 }
  foreach span [dict get $::occupied $y] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} { return 0 }
  }
  return 1
}

# Place each buffer on the free site nearest its pin, by the distance from the pin to the buffer's pin on the
# port's net, and fix it
proc place_beside {inst bterm} {
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  foreach segment $::segments {
    lassign $segment y x0 x1 orient
    if {abs($y + $height / 2 - $pin_y) > $::reach} continue
    set first [expr {$x0 + max(0, ($pin_x - $::reach - $width - $x0) / $::site) * $::site}]
    for {set x $first} {$x + $width <= $x1 && $x <= $pin_x + $::reach} {incr x $::site} {
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
      if {$distance > $::reach || ($best ne "" && $distance >= [lindex $best 0])} continue
      if {![free $x $y $width]} continue
      set best [list $distance $x $y $orient]
    }
  }
  if {$best eq ""} { error "boundary: no free site within 40 um of [$bterm getName] for [$inst getName]" }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::occupied $y [list $x [expr {$x + $width}]]
  return $distance
}

# Place the buffers in pin order, inputs and outputs alike
set placed {}
set farthest {}
foreach bterm [lsort -command {apply {{a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {[$box_a yMin] != [$box_b yMin] ? [$box_a yMin] - [$box_b yMin] : [$box_a xMin] - [$box_b xMin]}
}}} [signal_ports]] {
  set inst [port_buffer $bterm]
  set distance [place_beside $inst $bterm]
  set box [$bterm getBBox]
  set side [expr {[$box xMin] <= [$core xMin] ? "west" : [$box xMax] >= [$core xMax] ? "east" : "south"}]
  dict incr placed $side
  if {![dict exists $farthest $side] || $distance > [dict get $farthest $side]} { dict set farthest $side $distance }
}
dict for {side count} $placed {
  puts [format "boundary: %3d buffers on the %s edge fixed beside their pins, farthest %.1f um" $count $side \
    [expr {[dict get $farthest $side] / double($dbu)}]]
}

# Join the new buffers to the supply and keep repair off the nets to their pins. The buffers themselves stay
# free, because repair_design stops (RSZ-3006) on a net whose load is a don't-touch cell.
global_connect
foreach bterm [signal_ports] { [$bterm getNet] setDoNotTouch 1 }
foreach inst [$block getInsts] {
  if {[string match unused_input_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Delay rst_n behind its buffer. Scan shift bypasses the model reset synchronizer and times removal at its flops
# from the pin, and with the buffer at the pin that check kept only 0.043 ns at the fast corner.
set reset_buffer [port_buffer [$block findBTerm rst_n]]
set reset_net [[$reset_buffer findITerm X] getNet]
set reset_loads [get_pins -of_objects [get_nets [$reset_net getName]] -filter "direction == input"]
lassign [$reset_buffer getLocation] reset_x reset_y
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_loads \
  -location [list [expr {$reset_x / double($dbu)}] [expr {$reset_y / double($dbu) + 8.0}]] -buffer_name rst_n_delay
puts "boundary: rst_n delayed by rst_n_delay ahead of [llength $reset_loads] loads"
