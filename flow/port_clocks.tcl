# Port register clocks
set port_target 0.3
set port_limit 0.5

# Leaf slew limit: 130 ps at the typical corner, or its slow-corner equivalent where the session has no typical view.
# Clock pins slew about 1.2 times slower at the slow corner than at the typical one on this tree.
if {"typ" in [sta::scenes]} {
  set port_slew_scene typ
  set port_slew_limit 0.130
} else {
  set port_slew_scene slow
  set port_slew_limit 0.155
}

proc is_pass_through {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_eco_leaf {net} {
  return [string match clk_leaf_b_* [$net getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The timer spells bus bits without the escapes that the database keeps
proc timer_name {iterm} {
  return [sta::get_full_name [sta::find_pin [pin_name $iterm]]]
}

proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} { lappend pins [$inst findITerm CLK] }
  }
  return $pins
}

# Find the registers fed by an input or driving an output through buffers alone
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk host_clk}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set queue [list $net]
      set seen {}
      while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[is_flop $inst] && [[$iterm getMTerm] getName] in {D SCD}} {
            dict set found [$inst getName] [$inst findITerm CLK]
          } elseif {[is_pass_through $inst]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [is_pass_through [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
      }
      if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
        dict set found [[$driver getInst] getName] [[$driver getInst] findITerm CLK]
      }
    }
  }
  return $found
}

# Measure each clock's mean register arrival at one corner, and each port register's offset from it
proc port_offsets {ports {corner slow}} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  set clock_of {}
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
      dict set clock_of [sta::get_full_name $pin] [list $clock [sta::time_sta_ui [dict get $corners $corner]]]
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set offsets {}
  dict for {name iterm} $ports {
    set pin [timer_name $iterm]
    if {![dict exists $clock_of $pin]} { error "port_clocks: no clock arrival at $pin" }
    lassign [dict get $clock_of $pin] clock time
    dict set offsets $pin [list $iterm $clock $time [expr {$time - [dict get $means $clock]}]]
  }
  return [list $means $offsets]
}

proc pin_slew {pin scene} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set scenes [list [sta::find_scene $scene]]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 4], [$vertex slew_scenes_string fall $scenes max 0 4])}]
}

# Clock-pin slews of every register over the limit, by the net that drives them
proc slow_leaves {} {
  set leaves {}
  foreach iterm [register_clock_pins] {
    set slew [pin_slew [pin_name $iterm] $::port_slew_scene]
    if {$slew <= $::port_slew_limit} continue
    dict lappend leaves [[$iterm getNet] getName] [list $iterm $slew]
  }
  return $leaves
}

proc port_summary {stage ports} {
  estimate_parasitics -placement
  lassign [port_offsets $ports] means offsets
  set worst 0.0
  set worst_pin ""
  set over_target 0
  set over_limit 0
  dict for {pin entry} $offsets {
    set offset [lindex $entry 3]
    if {abs($offset) > $::port_target} { incr over_target }
    if {abs($offset) > $::port_limit} { incr over_limit }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  set slews {}
  foreach iterm [register_clock_pins] { lappend slews [pin_slew [pin_name $iterm] $::port_slew_scene] }
  set slow_pins [llength [lmap slew $slews { if {$slew > $::port_slew_limit} { set slew } else continue }]]
  dict for {clock mean} $means { puts [format "port_clocks: %s: %s mean register arrival %.3f ns at slow" $stage $clock $mean] }
  puts [format "port_clocks: %s: %d port registers, %d over %.1f ns, %d over %.1f ns, worst %+.3f ns at %s" $stage \
    [dict size $offsets] $over_target $::port_target $over_limit $::port_limit $worst $worst_pin]
  puts [format "port_clocks: %s: %d register clock pins over %.0f ps at %s, worst %.1f ps" $stage $slow_pins \
    [expr {1000 * $::port_slew_limit}] $::port_slew_scene [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
  foreach corner [sta::scenes] {
    if {$corner eq "slow"} continue
    set spread 0.0
    dict for {pin entry} [lindex [port_offsets $ports $corner] 1] { set spread [expr {max($spread, abs([lindex $entry 3]))}] }
    puts [format "port_clocks: %s: worst port register offset %.3f ns at %s" $stage $spread $corner]
  }
  return $offsets
}

proc input_fanout {net} {
  set fanout 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
  return $fanout
}

# The cell whose clock input moves a late register: its nearest clock gate while that can still climb, or else its
# leaf buffer
proc late_handle {iterm} {
  set net [$iterm getNet]
  set leaf ""
  while 1 {
    if {[string match clk_tap_* [$net getName]] || [is_eco_leaf $net]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set gate [$inst findITerm CLK]
      if {$leaf eq "" || [upper_net [$gate getNet]] ne ""} { return $gate }
      return $leaf
    }
    if {![is_pass_through $inst]} break
    if {$leaf eq ""} { set leaf [$inst findITerm A] }
    set net [[$inst findITerm A] getNet]
  }
  return $leaf
}

# The next net up the tree with a free slot, without leaving the tap
proc upper_net {net} {
  while 1 {
    if {[string match clk_tap_* [$net getName]]} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_pass_through [$driver getInst]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[input_fanout $net] < 8} { return $net }
  }
}

set port_block [ord::get_db_block]
set port_ports [port_registers]
puts "port_clocks: [dict size $port_ports] port registers found"
set port_before [port_summary before $port_ports]
set port_changed {}

# Upsize leaf buffers with slow clock pins, then split off the slow pins under a buffer of their own
set port_splits 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaves [slow_leaves]
  if {![dict size $leaves]} break
  dict for {net_name pins} $leaves {
    set net [$port_block findNet $net_name]
    if {[is_eco_leaf $net]} continue
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_[124]$} $master]} {
      replace_cell [$driver getName] sg13g2_buf_8
      lappend port_changed [$driver getName]
      puts "port_clocks: round $round upsizes [$driver getName] ($master) for [llength $pins] slow pins on $net_name"
      continue
    }

    # Cluster the slow pins within 120 um of each other
    set clusters {}
    foreach entry $pins {
      set iterm [lindex $entry 0]
      lassign [$iterm getAvgXY] found x y
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] cx cy members
        if {abs($cx - $x) + abs($cy - $y) < [um 120.0]} {
          lappend members $iterm
          lset clusters $index [list $cx $cy $members]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend clusters [list $x $y [list $iterm]] }
    }
    set dbu [$port_block getDefUnits]
    foreach cluster $clusters {
      lassign $cluster x y members
      incr port_splits
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $members {sta::find_pin [pin_name $iterm]}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_port_split -net_name clk_port_split_net]
      if {$buffer eq "" || $buffer eq "NULL"} { error "port_clocks: no buffer split off $net_name" }
      set name [sta::get_full_name $buffer]
      lappend port_changed $name
      puts "port_clocks: round $round splits [llength $members] slow pins off $net_name under $name"
    }
  }
}

# Move late groups up their tap: each round lifts a gate or leaf buffer by one net, while its port registers stay late
for {set round 0} {$round < 8} {incr round} {
  lassign [port_offsets $port_ports] means offsets
  set groups {}
  dict for {pin entry} $offsets {
    lassign $entry iterm clock time offset
    if {[is_eco_leaf [$iterm getNet]]} continue
    set handle [late_handle $iterm]
    if {$handle eq ""} continue
    dict lappend groups [pin_name $handle] $offset
  }
  set lifted 0
  dict for {handle group} $groups {
    set late [tcl::mathfunc::max {*}$group]
    set early [tcl::mathfunc::min {*}$group]
    if {$late <= $port_target || $early < -$port_target + 0.1} continue
    set iterm [$port_block findITerm $handle]
    set upper [upper_net [$iterm getNet]]
    if {$upper eq ""} continue
    puts [format "port_clocks: round %d lifts %s from %s to %s (group %+.3f to %+.3f ns)" $round $handle \
      [[$iterm getNet] getName] [$upper getName] $early $late]
    $iterm disconnect
    $iterm connect $upper
    incr lifted
  }
  if {!$lifted} break
  estimate_parasitics -placement
}

# Pad early port registers, a buffer ahead of each leaf's early pins a round
set port_pads 0
for {set round 0} {$round < 6} {incr round} {
  lassign [port_offsets $port_ports] means offsets
  set early {}
  dict for {pin entry} $offsets {
    lassign $entry iterm clock time offset
    if {$offset >= -$port_target + 0.05 || [is_eco_leaf [$iterm getNet]]} continue
    dict lappend early [[$iterm getNet] getName] $iterm
  }
  if {![dict size $early]} break
  dict for {net iterms} $early {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
    }
    set dbu [$port_block getDefUnits]
    incr port_pads
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap iterm $iterms {sta::find_pin [pin_name $iterm]}] \
      -location [list [expr {$x / [llength $iterms] / double($dbu)}] [expr {$y / [llength $iterms] / double($dbu)}]] \
      -buffer_name clk_port_pad -net_name clk_port_pad_net]
    if {$buffer eq "" || $buffer eq "NULL"} { error "port_clocks: no pad inserted on $net" }
    set name [sta::get_full_name $buffer]
    lappend port_changed $name
  }
  puts "port_clocks: round $round pads [dict size $early] leaves of early port registers"
  estimate_parasitics -placement
}

# Fence new cells with their loads, then legalize them with every other cell locked
foreach name $port_changed {
  set inst [$port_block findInst $name]
  set group "NULL"
  foreach load [output_loads $inst] { if {[$load getGroup] ne "NULL"} { set group [$load getGroup] } }
  if {$group ne "NULL" && [$inst getGroup] eq "NULL"} { $group addInst $inst }
}
set port_locked {}
foreach inst [$port_block getInsts] {
  if {[$inst getName] in $port_changed || [$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} continue
  $inst setPlacementStatus LOCKED
  lappend port_locked $inst
}
legalize
foreach inst $port_locked { $inst setPlacementStatus PLACED }
puts "port_clocks: [llength $port_changed] new or resized cells legalized"

# Stop on a clock net over the fanout limit
foreach net [$port_block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
  if {[input_fanout $net] > 8} { error "port_clocks: clock net [$net getName] drives [input_fanout $net] pins, at most 8" }
}
foreach leaf {clk_leaf_b_0 clk_leaf_b_1 clk_leaf_b_2} {
  set net [$port_block findNet $leaf]
  if {$net eq "NULL" || [input_fanout $net] != 8} { error "port_clocks: spare flop leaf $leaf changed" }
}

set port_after [port_summary after $port_ports]
