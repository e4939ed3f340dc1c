# Global placement, channel fences and scan stitching
source $::env(FLOW_DIR)/common.tcl
read_design 4_pdn
read_constraints $::env(SDC_FUNC)
set_placement_rc

# Spread the logic column at its planned density, with the SRAM column blocked
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io {*}$timing_driven

# Replace the column blockage by one that leaves the channels open
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set banks [lane_banks]
set column {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
if {![llength $column]} { error "place_global: no column blockage found" }
lassign $column column_x0 column_y0 column_x1 column_y1
set edges [list $column_y0]
dict for {lane kinds} $banks {
  foreach kind {current torque} {
    lassign [channel_box $banks $lane $kind] x0 y0 x1 y1
    lappend edges [um $y0] [um $y1]
  }
}
lappend edges $column_y1

# Leave the west end of lane B's gap open for the drive inputs' boundary buffers
set gap_y0 [[[dict get $banks b current odd] getBBox] yMax]
set gap_y1 [[[dict get $banks b torque even] getBBox] yMin]
set gap_x1 [expr {$column_x0 + [um 30.0]}]
foreach {bottom top} [lsort -integer $edges] {
  if {$bottom < $gap_y0 && $top > $gap_y1} {
    odb::dbBlockage_create $block $column_x0 $bottom $column_x1 $gap_y0
    odb::dbBlockage_create $block $gap_x1 $gap_y0 $column_x1 $gap_y1
    odb::dbBlockage_create $block $column_x0 $gap_y1 $column_x1 $top
  } else {
    odb::dbBlockage_create $block $column_x0 $bottom $column_x1 $top
  }
}

# Fence each channel for its pair's capture flops, wrapper gates and ties, and move them to their pins
set moved 0
dict for {lane kinds} $banks {
  foreach kind {current torque} {
    lassign [channel_box $banks $lane $kind] x0 y0 x1 y1
    set pair [list [dict get $banks $lane $kind even] [dict get $banks $lane $kind odd]]
    set name "channel_${lane}_${kind}"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region $name]
    dict for {member entry} [channel_members $pair] {
      lassign $entry cell iterm
      $group addInst $cell
      set pin [$iterm getBBox]
      set x [expr {min([um $x1] - [[$cell getMaster] getWidth], max([um $x0], [$pin xMin]))}]
      set y [expr {[$iterm getInst] eq [lindex $pair 0] ? [um $y0] : [um $y1] - 2 * [[$cell getMaster] getHeight]}]
      $cell setLocation $x $y
      incr moved
    }
    puts [format "place_global: fence %-20s %4d cells" $name [llength [$group getInsts]]]
  }
}
puts "place_global: $moved capture and wrapper cells moved into their channels"

# Give every tied pin a tie cell of its own beside it. Every IHP scan flop has a reset pin, so each reset-less
# capture flop holds a tie, which would otherwise stay where global placement left it in the logic column.
foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$port] 0]
}

# Name the ties apart from their loads, whose names the repair reuses, and fence those of channel cells and
# SRAM pins with them
set sram_channels {}
dict for {lane kinds} $banks {
  foreach kind {current torque} {
    foreach parity {even odd} { dict set sram_channels [[dict get $banks $lane $kind $parity] getName] [list $lane $kind] }
  }
}
set fenced 0
set ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  $inst rename "tie_[incr ties]"
  set loads [output_loads $inst]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[[$load getMaster] isBlock]} {
    lassign [dict get $sram_channels [$load getName]] lane kind
  } elseif {[$load getGroup] eq "NULL" || ![regexp {^channel_([abc])_(current|torque)$} [[$load getGroup] getName] -> lane kind]} {
    continue
  }
  lassign [channel_box $banks $lane $kind] x0 y0 x1 y1
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x [expr {min([um $x1] - [$master getWidth], max([um $x0], $x))}]
  set y [expr {min([um $y1] - [$master getHeight], max([um $y0], $y))}]
  $inst setLocation $x $y
  [$block findGroup "channel_${lane}_${kind}"] addInst $inst
  incr fenced
}
puts "place_global: $ties tie cells, $fenced of them fenced beside their channel loads"

# Share ties: gather the tied pins of one kind and fence, up to 8 on a tie (the kit's fanout limit), and place
# the tie at the centre of their box, inside its fence, so that tie nets stay short for the antenna rules. Each
# pin is kept within 16 um of its tie here, which leaves legalization a few um within a reach of about 20 um.
proc tie_output {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}
proc tie_centre {tie x0 y0 x1 y1} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[$tie getGroup] ne "NULL"} {
    set half_width [expr {[[$tie getMaster] getWidth] / 2}]
    set half_height [expr {[[$tie getMaster] getHeight] / 2}]
    set box [lindex [[[$tie getGroup] getRegion] getBoundaries] 0]
    set x [expr {min(max($x, [$box xMin] + $half_width), [$box xMax] - $half_width)}]
    set y [expr {min(max($y, [$box yMin] + $half_height), [$box yMax] - $half_height)}]
  }
  return [list $x $y]
}
set reach [um 16.0]
set pins {}
set buckets {}
set order {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  set net [[tie_output $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set fence [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
  }
  if {![llength $points]} continue
  dict set pins $inst $points
  lassign [lindex $points 0] x y
  dict lappend buckets [list $master $fence [expr {$x / (2 * $reach)}] [expr {$y / (2 * $reach)}]] $inst
  lappend order [list $y $x $inst $master $fence]
}
set taken {}
set removed 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
  lassign $entry y x tie master fence
  if {[dict exists $taken $tie]} continue
  dict set taken $tie 1

  # Rank the free ties of this kind and fence around this one by the distance to their loads
  set nearby {}
  foreach column {-1 0 1} {
    foreach row {-1 0 1} {
      set key [list $master $fence [expr {$x / (2 * $reach) + $column}] [expr {$y / (2 * $reach) + $row}]]
      if {![dict exists $buckets $key]} continue
      foreach other [dict get $buckets $key] {
        if {[dict exists $taken $other]} continue
        set distance 0
        foreach point [dict get $pins $other] {
          lassign $point pin_x pin_y
          set distance [expr {max($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
        }
        lappend nearby [list $distance $other]
      }
    }
  }

  # Take the nearest while every pin stays within reach of the tie
  set points [dict get $pins $tie]
  set x0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
  set loads [llength $points]
  set net [[tie_output $tie] getNet]
  foreach candidate [lsort -integer -index 0 $nearby] {
    set other [lindex $candidate 1]
    set other_points [dict get $pins $other]
    set box_x0 [tcl::mathfunc::min $x0 {*}[lmap point $other_points {lindex $point 0}]]
    set box_x1 [tcl::mathfunc::max $x1 {*}[lmap point $other_points {lindex $point 0}]]
    set box_y0 [tcl::mathfunc::min $y0 {*}[lmap point $other_points {lindex $point 1}]]
    set box_y1 [tcl::mathfunc::max $y1 {*}[lmap point $other_points {lindex $point 1}]]
    if {$loads + [llength $other_points] > 8} continue
    lassign [tie_centre $tie $box_x0 $box_y0 $box_x1 $box_y1] centre_x centre_y
    if {max($centre_x - $box_x0, $box_x1 - $centre_x) + max($centre_y - $box_y0, $box_y1 - $centre_y) > $reach} continue
    lassign [list $box_x0 $box_x1 $box_y0 $box_y1] x0 x1 y0 y1
    incr loads [llength $other_points]
    dict set taken $other 1
    set other_net [[tie_output $other] getNet]
    foreach iterm [$other_net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $other
    odb::dbNet_destroy $other_net
    incr removed
  }

  # Move the tie to the centre
  lassign [tie_centre $tie $x0 $y0 $x1 $y1] centre_x centre_y
  $tie setLocation [expr {$centre_x - [[$tie getMaster] getWidth] / 2}] [expr {$centre_y - [[$tie getMaster] getHeight] / 2}]
}

# Measure the shared ties from their centres
set widest 0
set farthest 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads 0
  foreach iterm [[[tie_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    lassign [$iterm getAvgXY] found pin_x pin_y
    set farthest [expr {max($farthest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  set widest [expr {max($widest, $loads)}]
}
puts [format "place_global: %d tie cells shared down to %d, widest fanout %d, farthest load %.1f um" \
  $ties [expr {$ties - $removed}] $widest [expr {$farthest / double($dbu)}]]

# Lay the spare cell pool out beside the logic that an ECO is expected to change
source $::env(FLOW_DIR)/spares.tcl

# Stitch the chains by location now that flops have their places
source $::env(FLOW_DIR)/scan_stitch.tcl

# Free the scan controls for repair: the modes hold them constant, so neither buffer_ports nor repair_design
# would otherwise touch the scan enable and reset bypass nets, and shift paths would go untimed
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Buffer every port, fix the buffers beside their pins, and repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
source $::env(FLOW_DIR)/boundary.tcl
estimate_parasitics -placement
set wire_limit [expr {$::env(MAX_WIRE_LENGTH) > 0 ? [list -max_wire_length $::env(MAX_WIRE_LENGTH)] : {}}]
repair_design {*}$wire_limit

# Move repair buffers that landed in the SRAM column out to its east edge, beyond the legalizer's reach
set evicted 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $column_x1 && $y > $column_y0} {
    $inst setLocation $column_x1 [$box yMin]
    incr evicted
  }
}
puts "place_global: $evicted cells moved out of the SRAM column"
estimate_parasitics -placement

check_constraints place_global
report_design_area
write_db $build/5_place_global.odb.tmp
