# Antenna repair beside the SRAM channels
set diode_count 0

# Lift the channel fences for a repair and restore them after. The legalizer keeps every cell outside a group
# out of a fence, inclusive ones too, so a diode for a pin inside a channel found no place (DPL-0036).
proc lift_fences {} {
  set fences {}
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set insts [$group getInsts]
    lappend fences [list [$group getName] $boxes $insts]
    foreach inst $insts { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $fences
}

# Every cell that lies inside a fence joins its group, the new diodes and any cell that they displaced
proc restore_fences {fences} {
  set block [ord::get_db_block]
  set joined 0
  foreach fence $fences {
    lassign $fence name boxes insts
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  return $joined
}

# Repair antennas with a diode beside each gate that comes within the margin of the limit. A diode that the
# legalizer cannot place (DPL-0036) is reported with its pin, removed again, and its net left to the next
# repair, so that the stage still ends legal. At global route the nets are routed again after that, which
# drops the jumpers, so jumpers are inserted again.
proc repair_antennas_in_channels {stage args} {
  set block [ord::get_db_block]

  # Rename the diodes of earlier repairs: each session numbers its diodes from ANTENNA_0 again, and a name
  # that exists already makes the repair crash (signal 11 in setDiodeLoc)
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} { $inst rename "ANTENNA_${stage}_[incr ::diode_count]" }
  }

  set fences [lift_fences]
  utl::teeStringBegin
  set failed [catch {repair_antennas sg13g2_antennanp {*}$args} result]
  set text [utl::teeStringEnd]

  # Remove the diodes that found no place and route again
  if {$failed} {
    set unplaced [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $text]
    set removed 0
    foreach {match name} $unplaced {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match ANTENNA* $name]} { error "antennas: repair failed on $name: $result" }
      lassign [$inst getLocation] x y
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pins [lmap load [[$iterm getNet] getITerms] {
          if {[$load getInst] eq $inst} continue
          format "%s/%s" [[$load getInst] getName] [[$load getMTerm] getName]
        }]
        puts [format "antennas: %s at (%.1f, %.1f) um on %s: %s" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
          [[$iterm getNet] getName] [join [lrange $pins 0 3] " "]]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {!$removed} { error "antennas: repair failed: $result" }
    puts "antennas: removed $removed diodes that found no place"
    legalize
    if {$stage eq "grt"} {
      global_route -verbose
      repair_antennas sg13g2_antennanp -jumper_only -iterations 3
    }
  }

  set joined [restore_fences $fences]
  puts "antennas: [llength $fences] fences restored, $joined cells joined them"
  return [expr {$failed ? 1 : $result}]
}

# Put a diode beside each pin that check_antennas reports, with the fences lifted, and legalize. A second call of
# repair_antennas in one session stopped on a diode renamed by the first (DRT-0297).
proc add_checked_diodes {stage report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set handle [open $report]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} { dict set pins $pin 1 }
  }
  close $handle
  set fences [lift_fences]
  set added 0
  foreach pin [dict keys $pins] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} { error "antennas: unparsed pin $pin" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { error "antennas: no pin $pin in the design" }
    set iterm [$inst findITerm $pin_name]
    set diode [odb::dbInst_create $block $master "ANTENNA_${stage}_check_[incr ::diode_count]"]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  legalize
  set joined [restore_fences $fences]
  puts "antennas: $added diodes put beside the pins that check_antennas reports, $joined cells joined the fences"
  return $added
}

# Put a diode beside each pin that still breaks the antenna rule on the routed wires and route those nets again.
# The router puts other nets on the long layers than global route does, so the repair there cannot foresee
# them. Every other cell is locked while the diodes are legalized, because moved cells once lost their pin
# access (DRT-1231).
proc route_antenna_rounds {stage antennas} {
  set build $::build
  set block [ord::get_db_block]
  for {set round 1} {$antennas && $round <= 3} {incr round} {
    remove_fillers
    set locked {}
    set diodes {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      if {[string match ANTENNA* [$inst getName]]} { dict set diodes [$inst getName] 1 }
    }
    global_route -start_incremental
    add_checked_diodes $stage $build/reports/route_antennas.rpt
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Route each net with a new diode afresh
    foreach inst [$block getInsts] {
      if {![string match ANTENNA* [$inst getName]] || [dict exists $diodes [$inst getName]]} continue
      set wire [[[$inst findITerm A] getNet] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 40 -verbose 1
    set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
    puts "$stage: $antennas antenna violations after diode round $round"
  }
  global_connect
  return $antennas
}
