# Kit views and settings shared by every stage
set build $::env(BUILD)
set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set sram_master $::env(SRAM_MASTER)
set_thread_count $::env(NUM_THREADS)

# Read libraries, slow for setup and fast for hold
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# Stop on a constraint that names nothing or cannot be applied
proc read_constraints {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc -echo $path} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $path failed: $message"
  }
  set problems [regexp -all -nocase -line {^\[?(Warning|Error)} $text]
  if {$problems} {
    error "constraints: $path gave $problems warnings or errors, every one is fatal"
  }
  puts "constraints: $path read cleanly"
}

# Stop on an endpoint that no constraint reaches
proc check_constraints {stage} {
  set report $::build/reports/${stage}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
  set text [string trim [exec cat $report]]
  if {$text ne ""} {
    puts $text
    error "$stage: check_setup reports problems, see $report"
  }
  set unconstrained 0
  foreach path_end [find_timing_paths -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} { incr unconstrained }
  }
  if {$unconstrained} {
    error "$stage: $unconstrained unconstrained endpoints"
  }
  puts "$stage: every endpoint is constrained"
}

proc read_design {stage} {
  read_db $::build/$stage.odb
}

# Set placement parasitics from the platform's layer values
proc set_placement_rc {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# SRAMs of each lane by kind and parity, found by master and instance name
proc lane_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    if {![regexp {u_lane_([abc])[./]u_bank_(current|torque)_(even|odd)[./]u_sram$} [$inst getName] -> lane kind parity]} {
      error "SRAM [$inst getName] matches no lane bank"
    }
    dict set banks $lane $kind $parity $inst
  }
  return $banks
}

# The channel between a placed pair, in um, one row clear of each SRAM's pin edge
proc channel_box {banks lane kind} {
  set dbu [[ord::get_db_block] getDefUnits]
  set even [[dict get $banks $lane $kind even] getBBox]
  set odd [[dict get $banks $lane $kind odd] getBBox]
  set inset 3.78
  return [list [expr {[$even xMin] / double($dbu)}] [expr {[$even yMax] / double($dbu) + $inset}] \
    [expr {[$even xMax] / double($dbu)}] [expr {[$odd yMin] / double($dbu) - $inset}]]
}

# Microns to database units
proc um {value} { return [expr {int(round($value * [[ord::get_db_block] getDefUnits]))}] }

proc is_flop {inst} { return [string match sg13g2_sdf* [[$inst getMaster] getName]] }

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend loads {*}[input_loads [$iterm getNet]] }
  }
  return $loads
}

# Cells that belong in a pair's channel: capture flops on A_DOUT (with any cell between), and the ties and
# gates that drive only this pair's inputs. Returns a dict of name -> {instance SRAM pin}.
proc channel_members {pair} {
  set members {}
  foreach sram $pair {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        foreach cell [input_loads $net] {
          if {[is_flop $cell]} {
            dict set members [$cell getName] [list $cell $iterm]
            continue
          }
          set flops [output_loads $cell]
          if {![llength $flops]} continue
          set other 0
          foreach flop $flops { if {![is_flop $flop]} { incr other } }
          if {$other} continue
          dict set members [$cell getName] [list $cell $iterm]
          foreach flop $flops { dict set members [$flop getName] [list $flop $iterm] }
        }
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[is_flop $cell]} continue
        set other 0
        foreach load [output_loads $cell] { if {$load ni $pair} { incr other } }
        if {!$other} { dict set members [$cell getName] [list $cell $iterm] }
      }
    }
  }
  return $members
}

# The one buffer on each port's net, fixed beside its pin at global placement
proc boundary_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] { lappend found [$iterm getInst] }
  }
  return [lsort -unique $found]
}

# Keep setup repair from sizing the boundary buffers. The flag is lifted again after, because repair_design
# stops (RSZ-3006) on a net whose load is a don't-touch cell.
proc protect_boundary {held} {
  foreach inst [boundary_buffers] {
    if {![string match unused_input_* [$inst getName]]} { $inst setDoNotTouch $held }
  }
}

# Legalize with every boundary buffer that a repair resized free to move. Sized up where it stands fixed, such
# a buffer overlaps its neighbour or the core edge, and the legalizer cannot move it (DPL-0033).
proc legalize {} {
  set freed {}
  foreach inst [boundary_buffers] {
    set planned [expr {[$inst getName] eq "clk_root_buffer" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getName] eq $planned} continue
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
  if {[llength $freed]} { puts "legalize: [llength $freed] resized boundary buffers free to move: [join [lmap inst $freed {$inst getName}]]" }
  detailed_placement
  fix_boundary
}

# Fix every boundary buffer again. A repair's check whether it can remove a buffer sets the buffer placed, even
# where it keeps the buffer (seen at global route on three output buffers).
proc fix_boundary {} {
  set fixed 0
  foreach inst [boundary_buffers] {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    $inst setPlacementStatus FIRM
    incr fixed
  }
  return $fixed
}

# The SRAM column east edge and the bottom of its blocked span, in database units
proc column_bounds {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[[lindex [dict values [dict get [lane_banks] a current]] 0] getMaster] getWidth]
  return [list [expr {[$core xMin] + $width + [um 10.0]}] [expr {[$core yMin] + [um [expr {$::env(SOUTH_HEIGHT) - 10.0}]]}]]
}

# Keep new cells out of the SRAM column. Hold buffers inside a channel join its fence. A buffer whose only loads
# are pins of one SRAM pair moves into that pair's channel beside its first load, wherever a repair put it,
# because at the column's edge it would drive up to 400 um of wire alone. Every other cell that a repair dropped
# into the column moves to its east edge, beyond the legalizer's reach.
proc evict_from_column {stage} {
  set block [ord::get_db_block]
  lassign [column_bounds] column_x1 column_y0
  set banks [lane_banks]
  set fences {}
  set channels {}
  dict for {lane kinds} $banks {
    foreach kind {current torque} {
      lassign [channel_box $banks $lane $kind] x0 y0 x1 y1
      set group [$block findGroup "channel_${lane}_${kind}"]
      lappend fences [list [um $x0] [um $y0] [um $x1] [um $y1] $group]
      foreach parity {even odd} {
        dict set channels [[dict get $banks $lane $kind $parity] getName] [list [um $x0] [um $y0] [um $x1] [um $y1] $group]
      }
    }
  }
  set evicted 0
  set joined 0
  set pulled 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]

    # Pull a buffer in front of SRAM pins into their channel
    set channel ""
    set pin_x 0
    set loads [output_loads $inst]
    foreach load $loads {
      if {![[$load getMaster] isBlock] || ![dict exists $channels [$load getName]]} {
        set channel ""
        break
      }
      set load_channel [dict get $channels [$load getName]]
      if {$channel ne "" && $load_channel ne $channel} {
        set channel ""
        break
      }
      set channel $load_channel
    }
    if {[llength $loads] && $channel ne ""} {
      lassign $channel x0 y0 x1 y1 group
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load_iterm [[$iterm getNet] getITerms] {
          if {[$load_iterm isInputSignal]} {
            lassign [$load_iterm getAvgXY] found pin_x pin_y
            break
          }
        }
      }
      set x [expr {min(max($pin_x, $x0), $x1 - [$box getDX])}]
      $inst setLocation $x [expr {($y0 + $y1) / 2}]
      $group addInst $inst
      incr pulled
      continue
    }

    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $column_x1 || $y <= $column_y0} continue
    set group "NULL"
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 fence_group
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set group $fence_group }
    }
    if {$group ne "NULL" && [string match hold* [$inst getName]]} {
      $group addInst $inst
      incr joined
    } else {
      $inst setLocation $column_x1 [$box yMin]
      incr evicted
    }
  }
  puts "$stage: $evicted cells moved out of the SRAM column, $joined hold buffers joined their channel, $pulled SRAM pin buffers pulled into theirs"
}

# Sum setup slack at the slow corner and hold slack at the fast corner, and the slack into every voltage flop
proc timing_summary {stage} {
  set reports $::build/reports
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_fast 1e9
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1] {
    set hold_fast [expr {min($hold_fast, [sta::time_sta_ui [$path_end slack]])}]
  }
  set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $reports/${stage}_hold_paths.txt

  # Slack into each lane's voltage flops
  set voltage {}
  set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_lane_([abc])[./]([^$]*[./])?voltage(\\?\[|\$|_reg)} [$inst getName] -> lane]} continue
    set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == D"]
    set slack [get_property $pin slack_max]
    if {![dict exists $voltage $lane] || $slack < [dict get $voltage $lane]} { dict set voltage $lane $slack }
    dict incr count $lane
  }

  # Utilization and cell area without fill
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
    if {[string match sg13g2_fill* [$master getName]]} continue
    set area [expr {$area + $size}]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + $size}] }
  }
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / 1e6}]

  set handle [open $reports/${stage}_summary.txt w]
  foreach out [list stdout $handle] {
    puts $out [format "%s: utilization %.1f%%, cell area %.0f um2 (cells and SRAMs over the core)" $stage [expr {100.0 * $area / $core_area}] $cell_area]
    puts $out [format "%s: slow corner setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $stage $wns $tns $failing]
    puts $out [format "%s: fast corner hold WNS %.3f ns, worst hold over corners %.3f ns, %d failing endpoints" $stage $hold_fast $hold $hold_failing]
    foreach lane {a b c} {
      if {[dict exists $voltage $lane]} {
        puts $out [format "%s: worst slack into u_lane_%s voltage (%d flops) %.3f ns" $stage $lane [dict get $count $lane] [dict get $voltage $lane]]
      } else {
        puts $out "$stage: no voltage flops found in u_lane_$lane"
      }
    }
  }
  close $handle
}

# Region of an instance by its centre: S for the south region, a, b or c for a lane
proc region_of {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set south_top [expr {$core_y0 + $::env(SOUTH_HEIGHT)}]
  set lane_height [expr {([$core yMax] / double($dbu) - $south_top) / 3.0}]
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $south_top} { return S }
  return [lindex {a b c} [expr {min(2, int(($y - $south_top) / $lane_height))}]]
}

# Walk a clock from its port through buffers and clock gates: one entry per net with its gating depth, its
# sinks (flops and SRAMs) and its fanout, antenna diodes aside
proc clock_nets {port} {
  return [clock_tree_nets [[[ord::get_db_block] findBTerm $port] getNet]]
}
proc clock_tree_nets {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    set sinks {}
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} continue
      incr fanout
      if {[string match sg13g2_*lgcp_* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$gated + 1}]]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $gated] }
        }
      } else {
        lappend sinks $iterm
      }
    }
    lappend found [list $net $gated $sinks $fanout]
  }
  return $found
}

# Mean of early and late clock arrival at a register clock pin, in ns, at one corner
# Mean slow arrival at the register clock pins below a clock net, through its buffers and delay cells
proc register_mean {net} {
  set times {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] } }
      } else {
        set time [clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]" slow]
        if {$time ne ""} { lappend times $time }
      }
    }
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc clock_arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} { return [sta::time_sta_ui [dict get $corners $corner]] }
  }
  return ""
}

# Insertion delay, skew, fanout and slew of each clock, SRAM clock offsets and the free ungated slots in lane B
proc clock_summary {stage} {
  sta::worst_slack_cmd max
  set handle [open $::build/reports/${stage}_clocks.txt w]
  set lines {}
  foreach port {clk host_clk} {
    set latencies {}
    set by_region {}
    set widest 0
    set free_slots 0
    set leaves {}
    foreach entry [clock_nets $port] {
      lassign $entry net gated sinks fanout
      set widest [expr {max($widest, $fanout)}]
      set ungated_b 0
      foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![is_flop $inst]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach corner {slow fast} {
          set time [clock_arrival $name $corner]
          if {$time eq ""} continue
          dict lappend latencies $corner $time
          dict lappend by_region "$corner [region_of $inst]" $time
        }
        if {!$gated && [region_of $inst] eq "b" && [is_flop $inst]} { incr ungated_b }
      }
      if {$port eq "clk" && $ungated_b && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          incr free_slots [expr {8 - $fanout}]
          lappend leaves [format "%s drives %d (%d ungated lane-B flops), %d free" [$net getName] $fanout $ungated_b [expr {8 - $fanout}]]
        }
      }
    }
    foreach corner {slow fast} {
      set times [dict get $latencies $corner]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%s: %s at %s: %d register clock pins, insertion delay min %.3f mean %.3f max %.3f ns, spread %.3f ns, widest fanout %d" \
        $stage $port $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $widest]
    }
    if {$port eq "clk"} {
      foreach region {S a b c} {
        set times [dict get $by_region "slow $region"]
        lappend lines [format "%s: clk region %s at slow: %4d pins, insertion delay mean %.3f ns (min %.3f, max %.3f)" $stage $region \
          [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
      lappend lines "$stage: free fanout on ungated lane-B clock leaves: $free_slots"
      foreach leaf $leaves { lappend lines "$stage:   $leaf" }
    }
  }

  # SRAM clock against its capture flops
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set name [$sram getName]
    set sram_time [clock_arrival "$name/A_CLK" slow]
    set gate [string map {u_sram u_capture_gate.u_cell} $name]
    set capture [register_mean [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
    if {$sram_time eq "" || $capture eq ""} {
      lappend lines "$stage: $name clock arrival unknown"
      continue
    }
    lappend lines [format "%s: %-40s A_CLK %.3f ns, capture flops %.3f ns, early by %.3f ns" $stage $name $sram_time $capture [expr {$capture - $sram_time}]]
  }
  foreach out [list stdout $handle] { foreach line $lines { puts $out $line } }
  close $handle
  report_clock_skew -setup -scenes slow >> $::build/reports/${stage}_clocks.txt
  report_clock_skew -hold -scenes fast >> $::build/reports/${stage}_clocks.txt
}

# Hold back the ECO's slack on every path into the voltage and conducting voltage flops while repairing: a setup
# uncertainty on their clock pins makes repair treat the reserve as part of the period. Release it before timing
# is reported.
set voltage_reserve 4.5
proc voltage_clock_pins {} {
  set pins [get_pins -of_objects [get_cells {u_lane_*.u_voltage_select.voltage* u_lane_*.u_voltage_select.conducting_voltage*}] -filter "lib_pin_name == CLK"]
  if {[llength $pins] != 108} { error "reserve: [llength $pins] voltage and conducting voltage flops, 108 expected" }
  return $pins
}
proc reserve_voltage_slack {} {
  set_clock_uncertainty -setup [expr {0.26 + $::voltage_reserve}] [voltage_clock_pins]
}
proc release_voltage_slack {} {
  unset_clock_uncertainty -setup [voltage_clock_pins]
}
