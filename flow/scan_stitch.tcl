# Scan chain stitching by location
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_clkbuf_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Sort flops: host_clk flops make chain 7, and clk flops are taken apart into channels and the rest
set host {}
set logic {}
set channels {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set entry [list $inst $x $y]
  if {$clock eq "host_clk"} {
    lappend host $entry
  } elseif {$clock ne "clk"} {
    error "scan: [$inst getName] is clocked by '$clock', neither clk nor host_clk"
  } elseif {[$inst getGroup] ne "NULL" && [regexp {^channel_[abc]_} [[$inst getGroup] getName]]} {
    dict lappend channels [[$inst getGroup] getName] $entry
  } else {
    lappend logic $entry
  }
}

# Order along a serpentine of 40 um bands, south to north
proc by_band {a b} {
  set result [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$result == 0} { set result [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1])}] }
  return $result
}
proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int($y / 40.0)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $entry]
  }
  return [lmap item [lsort -command by_band $keyed] {lindex $item 2}]
}

# Walk a channel in one loop from its mouth: west along its lower half, then back east along its upper half
proc channel_walk {entries} {
  set heights [lmap entry $entries {lindex $entry 2}]
  set middle [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2.0}]
  set lower {}
  set upper {}
  foreach entry $entries {
    if {[lindex $entry 2] < $middle} { lappend lower $entry } else { lappend upper $entry }
  }
  return [concat [lsort -real -decreasing -index 1 $lower] [lsort -real -increasing -index 1 $upper]]
}

# Enter each channel once, from the logic flop nearest its mouth, so that no scan link crosses a channel
proc strip_order {logic walks} {
  set ordered [serpentine $logic]
  set after {}
  foreach walk $walks {
    lassign [lindex $walk 0] entry_flop mouth_x mouth_y
    set best 0
    set best_distance 1e12
    set index 0
    foreach entry $ordered {
      set distance [expr {abs([lindex $entry 1] - $mouth_x) + abs([lindex $entry 2] - $mouth_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict lappend after $best $walk
  }
  set segments {}
  set index 0
  foreach entry $ordered {
    lappend segments [list $entry]
    if {[dict exists $after $index]} { lappend segments {*}[dict get $after $index] }
    incr index
  }
  return $segments
}

# Lay every clk flop on one serpentine from the south edge to the north edge, with each channel walked from its mouth
set walks [lmap name [lsort [dict keys $channels]] {channel_walk [dict get $channels $name]}]
set segments [strip_order $logic $walks]
puts "scan: [llength $logic] logic flops and [llength $walks] channels of [join [lmap walk $walks {llength $walk}] /] flops on one serpentine"

# Cut it into seven chains of nearly equal length, at the segment end nearest each share, so that no channel is
# split. Each share is taken afresh from what is left, so an early cut beside a channel is made up further north.
set pieces {}
set piece {}
set left [llength [concat {*}$segments]]
foreach segment $segments {
  set share [expr {double($left) / (7 - [llength $pieces])}]
  if {[llength $pieces] < 6 && [llength $piece] && [llength $piece] + [llength $segment] / 2.0 > $share} {
    lappend pieces $piece
    incr left -[llength $piece]
    set piece {}
  }
  lappend piece {*}$segment
}
lappend pieces $piece

# Number them from the south: chain 6 starts in the south region, chains 0 to 5 follow through lanes A, B and C
set chains [dict create]
foreach chain {0 1 2 3 4 5 6} piece [concat [lrange $pieces 1 end] [lrange $pieces 0 0]] {
  dict set chains $chain $piece
}
dict set chains 7 [serpentine $host]

# Stitch scan_in[n] through chain n to scan_out[n]
set buffer_master [$db findMaster sg13g2_buf_2]
set report [open $::build/reports/scan_chains.txt w]
dict for {chain entries} $chains {
  if {![llength $entries]} { error "scan: chain $chain is empty" }
  set flops [lmap entry $entries {lindex $entry 0}]

  # Keep a synchronizer's first stage off the chain's end
  if {[regexp {stage_1} [[lindex $flops end] getName]] && [llength $flops] > 1} {
    set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [[$flop findITerm Q] getNet]
  }

  # Drive scan_out[n] from the last flop through its own buffer, in place of the constant that held it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver [[$out_net getFirstOutput] getInst]
  set driver_master [[$driver getMaster] getName]
  if {[string match sg13g2_tie* $driver_master]} {
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $out_net
  } elseif {[string match sg13g2_buf_* $driver_master]} {
    set buffer $driver
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    if {[llength [input_loads $tie_net]] == 0} {
      odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    error "scan: scan_out\[$chain\] is driven by [$driver getName] ($driver_master), not a constant"
  }
  [$buffer findITerm A] connect $net
  set last [[lindex $flops end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED

  set regions {}
  foreach flop $flops { dict incr regions [region_of $flop] }
  set spread [lmap {region count} $regions {expr {$region eq "S" ? "south $count" : "lane $region $count"}}]
  set line [format "chain %d: %5d flops, clock %s, %s, first %s, last %s" $chain [llength $flops] \
    [clock_port [[lindex $flops 0] findITerm CLK]] [join $spread {, }] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "scan: $line"
  puts $report $line
}

# Report the spread of the clk chains
set lengths [lmap chain {0 1 2 3 4 5 6} {llength [dict get $chains $chain]}]
set mean [expr {[tcl::mathop::+ {*}$lengths] / 7.0}]
set line [format "chains 0 to 6: %d to %d flops, mean %.1f, %+.1f%% to %+.1f%% of it" [tcl::mathfunc::min {*}$lengths] \
  [tcl::mathfunc::max {*}$lengths] $mean [expr {100.0 * ([tcl::mathfunc::min {*}$lengths] / $mean - 1)}] \
  [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] / $mean - 1)}]]
puts "scan: $line"
puts $report $line
close $report
