# Abstract and netlist ports against the routed database
set name $::env(VIEW_NAME)
set views $::env(VIEWS)
read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set problems {}

# Collect the database's ports with their shapes in um from the outline's origin
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [expr {([$box xMin] - [$die xMin]) / double($dbu)}] [expr {([$box yMin] - [$die yMin]) / double($dbu)}] \
        [expr {([$box xMax] - [$die xMin]) / double($dbu)}] [expr {([$box yMax] - [$die yMin]) / double($dbu)}]]
    }
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

# Read the abstract as a library cell
read_lef $views/$name.lef
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  error "views: $views/$name.lef has no macro [$block getName]"
}

# Compare the outline
set die_size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set macro_size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
if {$die_size ne $macro_size} { lappend problems "abstract size $macro_size, die $die_size um" }
puts "views: abstract size $macro_size um, die $die_size um"

# Compare every pin's direction, use and shapes
set pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set pin [$mterm getName]
  lappend pins $pin
  if {![dict exists $ports $pin]} {
    lappend problems "abstract pin $pin is not a port of the database"
    continue
  }
  lassign [dict get $ports $pin] io_type sig_type expected
  if {[$mterm getIoType] ne $io_type || [$mterm getSigType] ne $sig_type} {
    lappend problems "abstract pin $pin is [$mterm getIoType] [$mterm getSigType], the database port $io_type $sig_type"
  }
  if {[lsort $shapes] ne $expected} {
    lappend problems "abstract pin $pin has shapes {[lsort $shapes]}, the database port {$expected}"
  }
}
foreach port [dict keys $ports] {
  if {$port ni $pins} { lappend problems "database port $port is missing from the abstract" }
}
puts "views: abstract has [llength $pins] pins, the database [dict size $ports] ports"

# Keep TopMetal2 free for the chip's grid
set layers {}
foreach box [$master getObstructions] { lappend layers [[$box getTechLayer] getName] }
set layers [lsort -unique $layers]
puts "views: abstract obstructions on [join $layers {, }]"
if {"TopMetal2" in $layers} { lappend problems "abstract blocks TopMetal2" }
dict for {port entry} $ports {
  if {[string match "TopMetal2 *" [lindex $entry 2]]} { lappend problems "port $port has a shape on TopMetal2" }
}

# Take the routing layers below TopMetal2 and the cuts between them
set tech [ord::get_db_tech]
set free_level [[$tech findLayer TopMetal2] getRoutingLevel]
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] < $free_level} {
    lappend metals [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"
            && [[$layer getLowerLayer] getRoutingLevel] >= 1 && [[$layer getUpperLayer] getRoutingLevel] < $free_level} {
    lappend cuts [$layer getName]
  }
}

# Check that every one of those layers is obstructed over the whole outline
set width [$master getWidth]
set height [$master getHeight]
foreach metal $metals {
  set boxes {}
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $metal} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend xs {*}[lmap x [list [$box xMin] [$box xMax]] {expr {min(max($x, 0), $width)}}]
    lappend ys {*}[lmap y [list [$box yMin] [$box yMax]] {expr {min(max($y, 0), $height)}}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      set x [expr {($left + $right) / 2.0}]
      set y [expr {($bottom + $top) / 2.0}]
      set covered 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set covered 1; break }
      }
      if {!$covered} { set open [expr {$open + ($right - $left) * double($top - $bottom) / $dbu / $dbu}] }
    }
  }
  if {$open > 0} { lappend problems [format "abstract leaves %.2f um2 of %s open" $open $metal] }
}
puts "views: obstructions checked over the whole outline on [join $metals {, }]"

# Read each pin's antenna statements back from the abstract's text
set handle [open $views/$name.lef]
set antenna {}
set pin ""
set model OXIDE1
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set model OXIDE1
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} { set pin "" }
  if {$pin eq ""} continue
  regexp {^\s*ANTENNAMODEL\s+(\S+)\s*;} $line -> model
  if {![regexp {^\s*(ANTENNA\w+)\s+(\S+)(\s+LAYER\s+(\S+))?\s*;} $line -> kind value - layer]} continue
  if {$kind eq "ANTENNAMODEL" || ($kind eq "ANTENNAGATEAREA" && $model ne "OXIDE1")} continue
  set key [expr {$kind in {ANTENNAGATEAREA ANTENNADIFFAREA} ? $kind : "$kind $layer"}]
  if {[dict exists $antenna $pin $key]} { lappend problems "abstract pin $pin gives $key twice" }
  dict set antenna $pin $key $value
}
close $handle

# Check that every signal pin carries every kind, zeros written out
set complete 0
set signals 0
set keys [list ANTENNAGATEAREA ANTENNADIFFAREA]
foreach metal $metals { lappend keys "ANTENNAPARTIALMETALAREA $metal" }
foreach cut $cuts { lappend keys "ANTENNAPARTIALCUTAREA $cut" }
dict for {port entry} $ports {
  lassign $entry io_type sig_type shapes
  if {$sig_type in {POWER GROUND}} continue
  incr signals
  set missing 0
  foreach key $keys {
    if {![dict exists $antenna $port $key]} {
      lappend problems "abstract pin $port has no $key"
      incr missing
    } elseif {![string is double -strict [dict get $antenna $port $key]] || [dict get $antenna $port $key] < 0} {
      lappend problems "abstract pin $port has $key [dict get $antenna $port $key]"
      incr missing
    }
  }
  if {!$missing} { incr complete }

  # Expect at least the pin's own shape in its metal, and the shape on the outline so the chip can reach it
  set on_edge 0
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set key "ANTENNAPARTIALMETALAREA $layer"
    if {!$missing && [dict get $antenna $port $key] < ($x1 - $x0) * ($y1 - $y0) - 1e-6} {
      lappend problems "abstract pin $port has $key [dict get $antenna $port $key], less than its own shape"
    }
    if {$x0 <= 0 || $y0 <= 0 || $x1 >= [$die dx] / double($dbu) || $y1 >= [$die dy] / double($dbu)} { set on_edge 1 }
  }
  if {!$on_edge} { lappend problems "signal pin $port does not touch the outline" }
}
puts "views: $complete of $signals signal pins carry every kind of antenna data, on [join $metals {, }] and [join $cuts {, }]"

# Count the database's instances by master, all of them and those that drive a signal
set drives {}
set all_cells {}
set logical_cells {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $drives $cell]} {
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} { incr outputs }
    }
    dict set drives $cell [expr {$outputs > 0}]
  }
  dict incr all_cells $cell
  if {[dict get $drives $cell]} { dict incr logical_cells $cell }
}

# Compare each netlist's ports, bit by bit, with the database's
foreach {netlist supplies} [list $views/$name.v 0 $views/${name}_pg.v 1] {
  set handle [open $netlist]
  set bits {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb port]} continue
    set io_type [string toupper $direction]
    if {$range eq ""} {
      dict set bits $port $io_type
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set bits "$port\[$bit\]" $io_type }
    }
  }

  # Count the instances by master after the declarations
  set cells {}
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(} $line -> cell]} continue
    if {$cell ni {module input output inout wire assign}} { dict incr cells $cell }
  }
  close $handle
  set expected_cells [expr {$supplies ? $all_cells : $logical_cells}]
  foreach cell [lsort -unique [concat [dict keys $cells] [dict keys $expected_cells]]] {
    set found [expr {[dict exists $cells $cell] ? [dict get $cells $cell] : 0}]
    set wanted [expr {[dict exists $expected_cells $cell] ? [dict get $expected_cells $cell] : 0}]
    if {$found != $wanted} { lappend problems "$netlist has $found instances of $cell, the database $wanted" }
  }
  set found [tcl::mathop::+ 0 {*}[dict values $cells]]
  set wanted [tcl::mathop::+ 0 {*}[dict values $expected_cells]]
  puts "views: $netlist has $found instances, the database $wanted [expr {$supplies ? {in all} : {that drive a signal}}]"
  set expected 0
  dict for {port entry} $ports {
    lassign $entry io_type sig_type
    if {!$supplies && $sig_type in {POWER GROUND}} continue
    incr expected
    if {![dict exists $bits $port]} {
      lappend problems "$netlist lacks port $port"
    } elseif {[dict get $bits $port] ne $io_type} {
      lappend problems "$netlist has $port as [dict get $bits $port], the database as $io_type"
    }
  }
  foreach bit [dict keys $bits] {
    if {![dict exists $ports $bit]} { lappend problems "$netlist port $bit is not a port of the database" }
  }
  puts "views: $netlist has [dict size $bits] port bits, the database $expected"
}

foreach problem $problems { puts "views: FAIL $problem" }
if {[llength $problems]} {
  error "views: abstract or netlists differ from the database at [llength $problems] points"
}
puts "views: abstract and netlists match the database's ports, instances and outline, and every signal pin has its antenna data"
