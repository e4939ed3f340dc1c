# Spare cell pool
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Logic spares by region and type: twice the gates of the Vd change whose places lie nearest the region, and
# one of each type more. The types run in this order in each region's list.
set logic_types {
  sg13g2_a21o_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1
  sg13g2_and2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_o21ai_1
}
set regions {
  lane_b_flops    {}                             {25  1  7  1  1  1  1  1  1  1  3  3  3  1}  0.10
  lane_b_voltage  {u_lane_b.u_voltage_select.*}  {37  1 25  5  5  5  7  5  9  1  1  1  3  5}  0.15
  lane_c_voltage  {u_lane_c.u_voltage_select.*}  {25  1  1 21 13  5  5  1  3  1  1  3  1  1}  0.10
  lane_a_voltage  {u_lane_a.u_voltage_select.*}  {11  1  1  5  1  1  1  3  1  1  1  1  1  1}  0.10
  snapshot        {negative_vdc*}                {37  9 33 25 39 43 15 21 19  5 21  5  9 19}  0.10
  lane_b_readback {reg_rdata_b*}                 { 1 65  1  1  1  1  7  3  5 25  1  1  1  1}  0.10
  access_decode   {u_access_unit.*}              {13  3  1  1  1  1  9 11  1  1  3  5  7  1}  0.05
  lane_a_port     {select_a* target_a*}          { 3  1  3  3  1  1  3  1  7  5  5  7  1  3}  0.05
  column          {}                             { 2  2  2  2  2  2  2  2  2  2  2  2  2  2}  0.25
}

# Buffers, delay cells and diodes, split over the regions by their shares
set pool_buffers {sg13g2_buf_4 48 sg13g2_buf_2 48 sg13g2_dlygate4sd3_1 24 sg13g2_antennanp 24}
set pool_flops 24
set flop_master sg13g2_sdfrbpq_1

# Split a count over the regions by largest remainder
proc split_count {count shares} {
  set parts {}
  set rests {}
  set given 0
  foreach share $shares {
    set exact [expr {$count * $share}]
    lappend parts [expr {int(floor($exact))}]
    lappend rests [expr {$exact - floor($exact)}]
    incr given [expr {int(floor($exact))}]
  }
  set order [lsort -real -decreasing -indices $rests]
  for {set index 0} {$given < $count} {incr index} {
    set slot [lindex $order [expr {$index % [llength $order]}]]
    lset parts $slot [expr {[lindex $parts $slot] + 1}]
    incr given
  }
  return $parts
}
set items {}
set shares {}
foreach {name patterns counts share} $regions {
  foreach master $logic_types count $counts {
    for {set index 0} {$index < $count} {incr index} { dict lappend items $name $master }
  }
  lappend shares $share
}
foreach {master count} $pool_buffers {
  foreach {name patterns counts share} $regions part [split_count $count $shares] {
    for {set index 0} {$index < $part} {incr index} { dict lappend items $name $master }
  }
}

# Interleave the types of each region, so that every part of it holds each type
proc interleave {masters} {
  set queues {}
  foreach master $masters { dict lappend queues $master $master }
  set result {}
  while {[dict size $queues]} {
    foreach master [dict keys $queues] {
      set queue [lassign [dict get $queues $master] taken]
      lappend result $taken
      if {[llength $queue]} { dict set queues $master $queue } else { dict unset queues $master }
    }
  }
  return $result
}

# Find the logic column east of the SRAM column blockage
set core [$block getCoreArea]
set logic_x0 [$core xMin]
foreach blockage [$block getBlockages] { set logic_x0 [expr {max($logic_x0, [[$blockage getBBox] xMax])}] }
set logic_x0 [expr {$logic_x0 + [um 4.0]}]
set logic_x1 [expr {[$core xMax] - [um 4.0]}]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $row [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]

# Find each region's centre from the median place of its cells
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set centres {}
foreach {name patterns counts share} $regions {
  if {$patterns eq ""} continue
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { set matched 1 } }
    if {!$matched} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} { error "spares: no cell matches $patterns for region $name" }
  dict set centres $name [list [median $xs] [median $ys]]
  puts [format "spares: region %-16s centre (%.1f, %.1f) um from %d cells" $name \
    [expr {[median $xs] / double($dbu)}] [expr {[median $ys] / double($dbu)}] [llength $xs]]
}

# Lattice of candidate places: every second row, one place every 9.6 um
set pitch [um 9.6]
set lattice {}
for {set index 0} {$index < [llength $row_ys]} {incr index 2} {
  set y [lindex $row_ys $index]
  if {$y < [$core yMin] + [um 4.0] || $y + $row_height > [$core yMax] - [um 4.0]} continue
  for {set x [expr {$logic_x0 + $pitch / 2}]} {$x < $logic_x1 - $pitch / 2} {incr x $pitch} { lappend lattice [list $x $y] }
}
puts "spares: [llength $lattice] lattice places in the logic column"

# Place an item at the nearest free lattice place whose row has room for it
set taken {}
set occupied {}
proc fits {x y width} {
  if {$x + $width > $::logic_x1} { return 0 }
  if {![dict exists $::occupied $y]} { return 1 }
  foreach span [dict get $::occupied $y] {
    lassign $span left right
    if {$x < $right + $::site && $x + $width + $::site > $left} { return 0 }
  }
  return 1
}
set created 0
set ties 0
set open_ties {}
set tie_reach [um 60.0]

# Tie an input to the open tie whose net stays shortest within reach, else to a new tie laid beside the spare
proc tie_pin {iterm x y} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_span $::tie_reach
  dict for {net entry} $::open_ties {
    lassign $entry loads x0 y0 x1 y1
    set span [expr {max($x1, $pin_x) - min($x0, $pin_x) + max($y1, $pin_y) - min($y0, $pin_y)}]
    if {$span <= $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] "spare_tie_[incr ::ties]"]
    set best [odb::dbNet_create $::block "spare_tie_net_$::ties"]
    [$tie findITerm L_LO] connect $best
    place_item $tie [nearby_places $pin_x $pin_y]
    lassign [[$tie findITerm L_LO] getAvgXY] found tie_x tie_y
    dict set ::open_ties $best [list 0 $tie_x $tie_y $tie_x $tie_y]
  }
  $iterm connect $best
  lassign [dict get $::open_ties $best] loads x0 y0 x1 y1
  incr loads
  if {$loads == 8} {
    dict unset ::open_ties $best
  } else {
    dict set ::open_ties $best [list $loads [expr {min($x0, $pin_x)}] [expr {min($y0, $pin_y)}] \
      [expr {max($x1, $pin_x)}] [expr {max($y1, $pin_y)}]]
  }
}
proc nearby_places {x y} {
  set found {}
  set key 0
  foreach point $::lattice {
    lassign $point place_x place_y
    set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
    if {$distance < $::tie_reach} { lappend found [list $distance $key] }
    incr key
  }
  return [concat [lsort -integer -index 0 $found] $::ranked]
}
proc place_item {inst ranked} {
  set master [$inst getMaster]
  set width [$master getWidth]
  foreach entry $ranked {
    lassign $entry distance key
    if {[dict exists $::taken $key]} continue
    lassign [lindex $::lattice $key] lattice_x lattice_y
    set left [expr {$::row_x + (($lattice_x - $::row_x) / $::site) * $::site}]
    if {![fits $left $lattice_y $width]} continue
    dict set ::taken $key 1
    dict lappend ::occupied $lattice_y [list $left [expr {$left + $width}]]
    $inst setOrient [lindex [dict get $::rows $lattice_y] 1]
    $inst setLocation $left $lattice_y
    $inst setPlacementStatus FIRM
    return
  }
  error "spares: no free lattice place left for [$inst getName]"
}

# Put the spare flops in lane B, at the foot of its band nearest lane B's voltage selection, since the ECO's
# register belongs to lane B and its voltage selection is placed below the band
set south_top [expr {[$core yMin] + [um $::env(SOUTH_HEIGHT)]}]
set lane_b_bottom [expr {$south_top + ([$core yMax] - $south_top) / 3}]
lassign [dict get $centres lane_b_voltage] flop_x flop_y
dict set centres lane_b_flops [list $flop_x [expr {max($flop_y, $lane_b_bottom + [um 20.0])}]]
puts [format "spares: spare flops centred at (%.1f, %.1f) um" [expr {$flop_x / double($dbu)}] \
  [expr {[lindex [dict get $centres lane_b_flops] 1] / double($dbu)}]]

# Create each region's spares nearest its centre, and the column's evenly from south to north
set clock [[$block findBTerm clk] getNet]
set reset [$block findNet model_rst_n]
set scan_enable [$block findNet scan_en]
if {$reset eq "NULL" || $scan_enable eq "NULL"} { error "spares: no net model_rst_n or scan_en" }
set flops 0
foreach {name patterns counts share} $regions {
  set masters [interleave [dict get $items $name]]
  if {$name eq "lane_b_flops"} { set masters [concat [lrepeat $pool_flops $flop_master] $masters] }
  set count [llength $masters]
  for {set index 0} {$index < $count} {incr index} {
    set master [lindex $masters $index]
    if {$name eq "column"} {
      set centre_x [expr {($logic_x0 + $logic_x1) / 2}]
      set centre_y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * (2 * $index + 1) / (2 * $count)}]
    } else {
      lassign [dict get $centres $name] centre_x centre_y
    }
    if {$name eq "column" || $index == 0} {
      set ranked {}
      set key 0
      foreach point $lattice {
        lassign $point x y
        lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $key]
        incr key
      }
      set ranked [lsort -integer -index 0 $ranked]
    }
    if {$master eq $flop_master} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_flop_$flops"]
      [$inst findITerm Q] connect [odb::dbNet_create $block "spare_flop_${flops}_q"]
      incr flops
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_$index"]
    }
    place_item $inst $ranked
    incr created

    # Tie every input low but a flop's clock, reset and scan enable
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      switch -- [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock }
        RESET_B { $iterm connect $reset }
        SCE { $iterm connect $scan_enable }
        SCD {}
        default { if {$master ne "sg13g2_antennanp"} { tie_pin $iterm $x $y } }
      }
    }
  }
  puts [format "spares: region %-16s %4d spares" $name $count]
}

# Join the spares to the supply nets now, since global_connect passes over a don't-touch cell later
global_connect

# Keep repair and resizing off the spares, but for the flops, which the clock tree builder must be free to reach
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![is_flop $inst]} { $inst setDoNotTouch 1 }
}

# Report the pool's area against the logic
set pool_area 0
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} { set pool_area [expr {$pool_area + $area}] } else { set logic_area [expr {$logic_area + $area}] }
}
# Measure the spare tie nets by half the perimeter of their pins' box
set longest 0
set longest_net ""
foreach net [$block getNets] {
  if {![string match spare_tie_net_* [$net getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $longest} {
    set longest $span
    set longest_net [$net getName]
  }
}
puts [format "spares: longest spare tie net %s, %.1f um" $longest_net [expr {$longest / double($dbu)}]]
if {$longest > [um 100.0]} { error "spares: spare tie net $longest_net spans more than 100 um" }
puts [format "spares: %d spares and %d ties, %.0f um2, %.2f%% of the other standard cells' %.0f um2" \
  $created $ties $pool_area [expr {100.0 * $pool_area / $logic_area}] $logic_area]
