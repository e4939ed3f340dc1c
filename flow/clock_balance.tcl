# Clock branch balancing

# Group the register clock pins of a clock by the pin that roots their branch: a clock gate's CLK, or the input
# of a tap buffer, a tap's register tree root or an ECO leaf buffer. Every register of a branch takes the same
# pad there.
proc clock_branches {port} {
  set branches {}
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] "" ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net key tap
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $name/CLK $tap]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set inner $key
        set inner_tap $tap
        if {[string match clk_tap_buffer_* $name]} {
          set inner $name/A
          set inner_tap $name
        } elseif {![string match */CLK $key] && ([string match clkbuf_regs_* $name] || [string match clk_leaf_buffer_* $name])} {
          set inner $name/A
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $inner $inner_tap] }
        }
      } elseif {[is_flop $inst] && $key ne ""} {
        dict lappend branches $key [list "$name/[[$iterm getMTerm] getName]" $tap]
      }
    }
  }
  return $branches
}

# Mean arrival of each branch at a corner, as key {mean count tap}
proc branch_means {branches corner} {
  sta::worst_slack_cmd max
  set means {}
  dict for {key pins} $branches {
    set times {}
    foreach entry $pins {
      set time [clock_arrival [lindex $entry 0] $corner]
      if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} continue
    dict set means $key [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] [lindex $pins 0 1]]
  }
  return $means
}

# Chain count buffers ahead of a pin, placed at its cell
proc pad_clock_pin {pin_name count prefix} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set dbu [$block getDefUnits]
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[incr ::clock_pad_count]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin_name] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] -buffer_name $name

    # A pad of a cell in a channel stays in the channel's fence
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst] }
  }
}
set clock_pad_count 0

# Hang the latest clock gates higher up the tree, one level a round, while the net above has a free fanout slot.
# A few large gated branches with a deep tree below the gate otherwise set the latest mean for all the others.
proc pull_late_gates {stage branches refresh} {
  set block [ord::get_db_block]
  set pulled 0
  for {set round 0} {$round < 3} {incr round} {
    set means [branch_means $branches slow]
    set values [lsort -real [lmap {key entry} $means {lindex $entry 0}]]
    set bound [expr {[lindex $values [expr {int(0.9 * [llength $values])}]] + 0.1}]
    set moved 0
    dict for {key entry} $means {
      if {[lindex $entry 0] <= $bound || ![string match */CLK $key]} continue
      regexp {^(.*)/CLK$} $key -> gate_name
      set input [[$block findInst $gate_name] findITerm CLK]
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
      set upper [[[$driver getInst] findITerm A] getNet]
      set fanout 0
      foreach iterm [$upper getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
      if {$fanout >= 8} continue
      $input disconnect
      $input connect $upper
      incr moved
    }
    if {!$moved} break
    incr pulled $moved
    uplevel #0 $refresh
  }
  puts "$stage: $pulled clock gates hung higher up the tree"
}

# Delay early branches of clk at the slow corner until every branch mean lies within the tolerance of the
# latest. A tap first takes the pads that all its branches need, then each branch the rest. refresh is run
# after each round to update the parasitics.
proc balance_branches {stage refresh {rounds 3} {tolerance 0.04} {step 0.08}} {
  set branches [clock_branches clk]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set means [branch_means $branches slow]
    set latest [tcl::mathfunc::max {*}[lmap {key entry} $means {lindex $entry 0}]]
    set earliest [tcl::mathfunc::min {*}[lmap {key entry} $means {lindex $entry 0}]]
    puts [format "%s: round %d, %d branches of clk from %.3f to %.3f ns" $stage $round [dict size $means] $earliest $latest]
    foreach {key entry} [lrange [lsort -stride 2 -index {1 0} -real -decreasing $means] 0 5] {
      puts [format "%s:   %-60s %.3f ns, %d registers" $stage $key {*}[lrange $entry 0 1]]
    }
    if {$latest - $earliest <= $tolerance} break
    set target [expr {$latest - $tolerance / 2.0}]

    # Pads shared at each tap
    set tap_need {}
    dict for {key entry} $means {
      lassign $entry mean count tap
      set need [expr {int(floor(($target - $mean) / $step))}]
      if {![dict exists $tap_need $tap] || $need < [dict get $tap_need $tap]} { dict set tap_need $tap $need }
    }
    set inserted 0
    dict for {tap need} $tap_need {
      if {$tap eq "" || $need <= 0} continue
      pad_clock_pin $tap/A $need clk_balance_pad
      incr inserted $need
    }

    # Pads of each branch
    dict for {key entry} $means {
      lassign $entry mean count tap
      set shared [expr {[dict exists $tap_need $tap] && $tap ne "" ? max(0, [dict get $tap_need $tap]) : 0}]
      if {$key eq "$tap/A"} continue
      set need [expr {int(round(($target - $mean) / $step)) - $shared}]
      if {$need <= 0} continue
      pad_clock_pin $key $need clk_balance_pad
      incr inserted $need

      # Keep an SRAM clocked ahead of its capture flops by as much as before
      if {[regexp {^u_lane_([abc])[./]u_bank_(current|torque)_(even|odd)[./]u_capture_gate[./]u_cell/CLK$} $key -> lane kind parity]} {
        set sram_buffer "clk_sram_buffer_${lane}_${kind}_${parity}"
        if {[[ord::get_db_block] findInst $sram_buffer] ne "NULL"} {
          pad_clock_pin $sram_buffer/A $need clk_balance_pad
          incr inserted $need
        }
      }
    }
    incr added $inserted
    if {!$inserted} break
    uplevel #0 $refresh

    # Measure the delay of one pad from this round's moves
    set after [branch_means $branches slow]
    set moved {}
    dict for {key entry} $means {
      if {![dict exists $after $key]} continue
      set shift [expr {[lindex [dict get $after $key] 0] - [lindex $entry 0]}]
      set need [expr {int(round(($target - [lindex $entry 0]) / $step))}]
      if {$need >= 3} { lappend moved [expr {$shift / $need}] }
    }
    if {[llength $moved]} { set step [expr {max(0.03, [tcl::mathop::+ {*}$moved] / [llength $moved])}] }
    puts [format "%s: round %d added %d pads, %.3f ns a pad" $stage $round $inserted $step]
  }
  set means [branch_means $branches slow]
  set values [lmap {key entry} $means {lindex $entry 0}]
  puts [format "%s: %d clock pads, branch means of clk from %.3f to %.3f ns at the slow corner" $stage $added \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $added
}

# Delay each branch of clk whose earliest register is more than the window ahead of the latest register of the
# clock, at the slow corner. This bounds the spread itself, where a few leaves far from their gate lie well
# behind their branch's mean.
proc lift_early_branches {stage window step} {
  set block [ord::get_db_block]
  set branches [clock_branches clk]
  sta::worst_slack_cmd max
  set earliest {}
  set latest 0.0
  dict for {key pins} $branches {
    foreach entry $pins {
      set time [clock_arrival [lindex $entry 0] slow]
      if {$time eq ""} continue
      set latest [expr {max($latest, $time)}]
      if {![dict exists $earliest $key] || $time < [dict get $earliest $key]} { dict set earliest $key $time }
    }
  }
  set floor [expr {$latest - $window}]
  set added 0
  dict for {key time} $earliest {
    if {$time >= $floor} continue
    set need [expr {int(ceil(($floor - $time) / $step))}]
    pad_clock_pin $key $need clk_balance_pad
    incr added $need
    if {[regexp {^u_lane_([abc])[./]u_bank_(current|torque)_(even|odd)[./]u_capture_gate[./]u_cell/CLK$} $key -> lane kind parity]} {
      set sram_buffer "clk_sram_buffer_${lane}_${kind}_${parity}"
      if {[$block findInst $sram_buffer] ne "NULL"} {
        pad_clock_pin $sram_buffer/A $need clk_balance_pad
        incr added $need
      }
    }
    puts [format "%s: %-60s earliest %.3f ns, %d pads" $stage $key $time $need]
  }
  puts [format "%s: latest register of clk at %.3f ns, %d pads lift the branches that start more than %.2f ns ahead" \
    $stage $latest $added $window]
  return $added
}
