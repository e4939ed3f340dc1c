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

# Delay cells for the bulk of a branch's delay, with their delay at the slow corner on a light load. They give
# about twice the delay of sg13g2_buf_2 for each unit of switching energy.
set delay_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.20}

# Put about delay ns ahead of the registers of a branch, with step ns for each sg13g2_buf_2. A clock gate's
# branch takes it behind the gate, where it switches only while the gate is open. A capture gate's branch takes
# buffers ahead of the gate, which its SRAM clock buffer climbs, and an SRAM clock buffer the same buffers.
# Returns the number of cells placed.
proc delay_clock_pin {pin_name delay step prefix} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set dbu [$block getDefUnits]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set capture [expr {[string match *u_capture_gate* $inst_name] || [string match clk_sram_buffer_* $inst_name]}]
  set gated [expr {!$capture && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]}]

  # Take the loads that the chain will drive
  if {$gated} {
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
  } else {
    set loads [get_pins $pin_name]
  }

  # Choose the cells from the loads up, a buffer first where the chain drives more than one input
  set cells {}
  set left $delay
  # Behind a gate the first buffer adds little, since it takes the gate's load off the gate
  if {[llength $loads] > 1 && $left >= $step / 2.0} {
    lappend cells sg13g2_buf_2
    set left [expr {$left - ($gated ? 0.03 : $step)}]
  }
  if {!$capture} {
    foreach {master cell_delay} $::delay_cells {
      while {$left >= $cell_delay + 0.1} {
        lappend cells $master
        set left [expr {$left - $cell_delay}]
      }
    }
  }
  for {set count [expr {int(round($left / $step))}]} {$count > 0} {incr count -1} { lappend cells sg13g2_buf_2 }

  # Chain them
  foreach master $cells {
    set cell [insert_buffer -buffer_cell $master -load_pins $loads -location $location -buffer_name ${prefix}_[incr ::clock_pad_count]]
    if {$cell eq "" || $cell eq "NULL"} { error "no delay cell placed ahead of $pin_name" }
    set name [sta::get_full_name $cell]
    set loads [get_pins $name/A]

    # A pad of a cell in a channel stays in the channel's fence
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst [$block findInst $name] }
  }
  return [llength $cells]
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
proc balance_branches {stage refresh {rounds 3} {tolerance 0.04} {step 0.095}} {
  set branches [clock_branches clk]
  set first $::clock_pad_count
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

    # Delay shared at each tap
    set tap_need {}
    dict for {key entry} $means {
      lassign $entry mean count tap
      set need [expr {floor(($target - $mean) / $step) * $step}]
      if {![dict exists $tap_need $tap] || $need < [dict get $tap_need $tap]} { dict set tap_need $tap $need }
    }
    set inserted 0
    dict for {tap need} $tap_need {
      if {$tap eq "" || $need < $step / 2.0} continue
      delay_clock_pin $tap/A $need $step clk_balance_pad
      incr inserted
    }

    # Delay of each branch
    set buffered {}
    dict for {key entry} $means {
      lassign $entry mean count tap
      set shared [expr {[dict exists $tap_need $tap] && $tap ne "" ? max(0.0, [dict get $tap_need $tap]) : 0.0}]
      if {$key eq "$tap/A"} continue
      set need [expr {$target - $mean - $shared}]
      if {$need < $step / 2.0} continue
      set cells [delay_clock_pin $key $need $step clk_balance_pad]
      incr inserted
      if {$need < 0.35 && $cells >= 3 && ![string match */CLK $key]} { dict set buffered $key [expr {$need + $shared}] }

      # Keep an SRAM clocked ahead of its capture flops by as much as before
      if {[regexp {^u_lane_([abc])[./]u_bank_(current|torque)_(even|odd)[./]u_capture_gate[./]u_cell/CLK$} $key -> lane kind parity]} {
        set sram_buffer "clk_sram_buffer_${lane}_${kind}_${parity}"
        if {[[ord::get_db_block] findInst $sram_buffer] ne "NULL"} {
          delay_clock_pin $sram_buffer/A $need $step clk_balance_pad
        }
      }
    }
    if {!$inserted} break
    uplevel #0 $refresh

    # Measure the delay of one buffer on branches that took buffers only
    set after [branch_means $branches slow]
    set moved {}
    dict for {key entry} $buffered {
      if {![dict exists $after $key]} continue
      set shift [expr {[lindex [dict get $after $key] 0] - [lindex [dict get $means $key] 0]}]
      lappend moved [expr {$shift / $entry}]
    }
    if {[llength $moved]} { set step [expr {min(0.12, max(0.07, $step * [tcl::mathop::+ {*}$moved] / [llength $moved]))}] }
    puts [format "%s: round %d delayed %d branches, %d clock pads so far, %.3f ns a buffer" $stage $round $inserted $::clock_pad_count $step]
  }
  set means [branch_means $branches slow]
  set values [lmap {key entry} $means {lindex $entry 0}]
  set added [expr {$::clock_pad_count - $first}]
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
  set branch_latest {}
  set latest 0.0
  dict for {key pins} $branches {
    foreach entry $pins {
      set time [clock_arrival [lindex $entry 0] slow]
      if {$time eq ""} continue
      set latest [expr {max($latest, $time)}]
      if {![dict exists $earliest $key] || $time < [dict get $earliest $key]} { dict set earliest $key $time }
      if {![dict exists $branch_latest $key] || $time > [dict get $branch_latest $key]} { dict set branch_latest $key $time }
    }
  }
  set floor [expr {$latest - $window}]
  set first $::clock_pad_count
  dict for {key time} $earliest {
    if {$time >= $floor} continue

    # Lift no branch past the latest register, since a wide branch's own late registers would then set a new
    # latest (a release build spread 0.513 ns so)
    set need [expr {ceil(($floor - $time) / $step) * $step}]
    set room [expr {floor(($latest + 0.02 - [dict get $branch_latest $key]) / $step) * $step}]
    set need [expr {min($need, $room)}]
    if {$need < $step / 2.0} {
      puts [format "%s: %-60s earliest %.3f ns, latest %.3f ns, left as it is" $stage $key $time [dict get $branch_latest $key]]
      continue
    }
    delay_clock_pin $key $need $step clk_balance_pad
    if {[regexp {^u_lane_([abc])[./]u_bank_(current|torque)_(even|odd)[./]u_capture_gate[./]u_cell/CLK$} $key -> lane kind parity]} {
      set sram_buffer "clk_sram_buffer_${lane}_${kind}_${parity}"
      if {[$block findInst $sram_buffer] ne "NULL"} {
        delay_clock_pin $sram_buffer/A $need $step clk_balance_pad
      }
    }
    puts [format "%s: %-60s earliest %.3f ns, %.3f ns of delay" $stage $key $time $need]
  }
  set added [expr {$::clock_pad_count - $first}]
  puts [format "%s: latest register of clk at %.3f ns, %d pads lift the branches that start more than %.2f ns ahead" \
    $stage $latest $added $window]
  return $added
}

# Hold each SRAM's lead on the mean of its capture flops between low and high ns at the slow corner: climb its
# clock buffer a level up the tree while the lead is short, then delay it back toward the middle if it is long.
proc sram_leads {stage low high refresh} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^clk_sram_buffer_([abc])_(current|torque)_(even|odd)$} [$inst getName] -> lane kind parity]} continue
    set sram [$block findInst "u_lane_${lane}.u_bank_${kind}_${parity}.u_sram"]
    set gate [$block findInst "u_lane_${lane}.u_bank_${kind}_${parity}.u_capture_gate.u_cell"]
    if {$sram eq "NULL" || $gate eq "NULL"} { error "$stage: no SRAM or capture gate for [$inst getName]" }
    lappend buffers [list $inst $sram $gate]
  }
  proc lead_of {sram gate} {
    set capture [register_mean [[$gate findITerm GCLK] getNet]]
    set clock [clock_arrival "[$sram getName]/A_CLK" slow]
    if {$capture eq "" || $clock eq ""} { error "no clock arrival at [$sram getName] or its capture flops" }
    return [expr {$capture - $clock}]
  }
  set climbed 0
  for {set round 0} {$round < 8} {incr round} {
    uplevel #0 $refresh
    sta::worst_slack_cmd max
    set moved 0
    foreach entry $buffers {
      lassign $entry buffer sram gate
      if {[lead_of $sram $gate] >= $low} continue
      set input [$buffer findITerm A]
      set upper [$input getNet]
      while 1 {
        set driver [$upper getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          set upper ""
          break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        set fanout 0
        foreach iterm [$upper getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
        if {$fanout < 8} break
      }
      if {$upper eq ""} continue
      $input disconnect
      $input connect $upper
      incr moved
    }
    if {!$moved} break
    incr climbed $moved
  }
  uplevel #0 $refresh
  sta::worst_slack_cmd max
  set first $::clock_pad_count
  set middle [expr {($low + $high) / 2.0}]
  foreach entry $buffers {
    lassign $entry buffer sram gate
    set lead [lead_of $sram $gate]
    if {$lead > $high} { delay_clock_pin [$buffer getName]/A [expr {$lead - $middle}] 0.095 clk_balance_pad }
  }

  # Land a long climb on a large gate. The kit's cumulative antenna ratio of 200 on Metal2 gives diodes no
  # credit, and 300 um of Metal2 into an sg13g2_buf_2 pad reached 241.
  set dbu [$block getDefUnits]
  set enlarged 0
  foreach entry $buffers {
    set head [lindex $entry 0]
    while 1 {
      set driver [[[$head findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clk_*_pad* [[$driver getInst] getName]]} break
      set head [$driver getInst]
    }
    if {$driver eq "NULL"} continue
    lassign [[$head getBBox] xMin] head_x
    set head_y [[$head getBBox] yMin]
    set box [[$driver getInst] getBBox]
    set distance [expr {(abs([$box xMin] - $head_x) + abs([$box yMin] - $head_y)) / double($dbu)}]
    if {$distance > 100.0 && [[$head getMaster] getName] ne "sg13g2_buf_8"} {
      replace_cell [$head getName] sg13g2_buf_8
      incr enlarged
    }
  }
  if {$enlarged} { puts "$stage: $enlarged SRAM clock chains start with an sg13g2_buf_8 at the end of a long climb" }

  uplevel #0 $refresh
  sta::worst_slack_cmd max
  set leads [lmap entry $buffers {lead_of [lindex $entry 1] [lindex $entry 2]}]
  puts [format "%s: SRAM clocks climbed %d levels and took %d pads, leads %.3f to %.3f ns at the slow corner" $stage \
    $climbed [expr {$::clock_pad_count - $first}] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
