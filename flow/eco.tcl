# Metal-only ECO on the routed base
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antennas.tcl
source $::env(FLOW_DIR)/extract.tcl
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set limit 300

# Record the base: each cell's master and place, each net's pins, the clock tree and the SRAMs
proc net_connections {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}
proc cell_places {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}
set base_places [cell_places]
set base_nets [net_connections]
set frozen {}
foreach port {clk host_clk} {
  foreach entry [clock_nets $port] {
    set driver [[lindex $entry 0] getFirstOutput]
    if {$driver ne "NULL" && ![[$driver getInst] isFixed]} { dict set frozen [[$driver getInst] getName] clock }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set frozen [$inst getName] SRAM }
}
puts "eco: base holds [dict size $base_places] cells, [dict size $frozen] of them clock tree cells and SRAMs"

# Find the free spares: every input on a spare tie and no output connected. The ECO may rewire any spare.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isOutputSignal] || ![string match spare_tie_net_* [$net getName]]} { return 0 }
  }
  return 1
}
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spares {}
set spare_flops {}
set pool {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_flop_([0-9]+)$} $name -> index]} {
    dict set spare_flops $index $inst
    dict incr pool $master
    continue
  }
  if {![string match spare_* $name] || [string match spare_tie_* $name]} continue
  dict incr pool $master
  if {[spare_is_free $inst]} { dict set spares $name $master }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
puts "eco: pool of [tcl::mathop::+ {*}[dict values $pool]] spares, [dict size $spares] free gates, buffers, delay cells and diodes, [dict size $spare_flops] flops"
if {![dict size $spares] || [dict size $spare_flops] != 24} { error "eco: the base layout holds no spare pool" }

# Route incrementally from the base's global routes. Fill stays as placed.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental

# Edit commands of the generated cone copy. A new gate is made as a scratch cell, which a spare or a freed gate
# takes over below. A new register takes a spare flop, whose output net stands in for the new one.
set new_cells {}
set new_flops {}
set reset_roots {}
set old_nets {}
set net_alias {}
set inst_alias {}
proc eco_net {name} {
  if {[dict exists $::net_alias $name]} { set name [dict get $::net_alias $name] }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}
proc eco_new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc eco_find {name} {
  if {[dict exists $::inst_alias $name]} { set name [dict get $::inst_alias $name] }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: the base layout has no cell $name" }
  return $inst
}
proc eco_pin_net {name pin} {
  set iterm [[eco_find $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin drives no net in the base layout" }
  return [$iterm getNet]
}
# An input port drives only its boundary buffer, so the cones take the buffer's output
proc eco_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: no port $name" }
  if {[$bterm getIoType] ne "INPUT"} { error "eco: port $name is no input" }
  set iterms [[$bterm getNet] getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "eco: input $name reaches no single boundary buffer"
  }
  return [[$buffer findITerm X] getNet]
}
proc eco_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name of $master" }
  lappend ::new_cells $inst
}

# Bit n of a new register takes slot n % 4 of leaf n / 4, whose spare flops are numbered eight to a leaf
proc eco_flop {name master} {
  if {![regexp {\[([0-9]+)\\?\]} $name -> bit]} { error "eco: no bit number in the new register $name" }
  set index [expr {($bit / 4) * 8 + $bit % 4}]
  if {![dict exists $::spare_flops $index]} { error "eco: no spare flop spare_flop_$index for $name" }
  set inst [dict get $::spare_flops $index]
  if {[lsearch -exact $::new_flops $inst] >= 0} { error "eco: spare_flop_$index taken twice" }
  if {[[$inst getMaster] getName] ne $master} { error "eco: $name needs $master, spare_flop_$index is [[$inst getMaster] getName]" }
  dict set ::inst_alias $name [$inst getName]
  lappend ::new_flops $inst
}
proc eco_connect {name pin net} {
  set iterm [[eco_find $name] findITerm $pin]
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "eco: $name/$pin drives [[$iterm getNet] getName] already" }
    dict set ::net_alias [$net getName] [[$iterm getNet] getName]
    odb::dbNet_destroy $net
    return
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}
proc eco_reset {name net} {
  dict set ::reset_roots $name $net
}
proc eco_reconnect {name pin net} {
  set iterm [[eco_find $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { lappend ::old_nets [$iterm getNet] }
  $iterm disconnect
  $iterm connect $net
}

# Copy the changed cones
source $build/eco_edits.tcl
puts "eco: [llength $new_cells] gates to map, [llength $new_flops] spare flops taken, [llength $old_nets] register and clock gate inputs moved"

# Find the old cones' gates that drive nothing live any more. They stay where they are and keep their inputs.
# Those whose output net is now empty can be taken over by a new gate of their function.
proc is_diode {inst} { return [string match sg13g2_antennanp [[$inst getMaster] getName]] }
set dead {}
proc live_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_diode $inst] || [dict exists $::dead [$inst getName]]} continue
    return 1
  }
  return 0
}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [live_loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $dead [$inst getName]] || [is_flop $inst] || [[$inst getMaster] isBlock] || [string match *lgcp* $master] \
      || [string match sg13g2_tie* $master] || [string match spare_* [$inst getName]] || [dict exists $frozen [$inst getName]]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} { set live 1 }
  }
  if {$live} continue
  dict set dead [$inst getName] $master
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend queue [[$iterm getNet] getName] }
  }
}
set freed {}
dict for {name master} $dead {
  set inst [$block findInst $name]
  set empty 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} { set empty 0 }
  }
  if {$empty} { dict set freed $name $master }
}
puts "eco: [dict size $dead] old-cone gates left without live loads, [dict size $freed] of them with an empty output net"

# Place each scratch gate at the mean of the cells that drive its inputs and load its outputs
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en" || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { lappend found [$driver getInst] }
    } else {
      foreach load [input_loads $net] { if {$load ne $inst} { lappend found $load } }
    }
  }
  return $found
}
set where {}
proc relax {} {
  set is_new {}
  foreach inst $::new_cells { dict set is_new $inst 1 }
  for {set round 0} {$round < 30} {incr round} {
    set next {}
    foreach inst $::new_cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach cell [neighbours $inst] {
        if {[dict exists $::where $cell]} {
          lassign [dict get $::where $cell] x y
        } elseif {![dict exists $is_new $cell]} {
          lassign [cell_centre $cell] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {$count} { dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
    dict for {inst place} $next { dict set ::where $inst $place }
  }
}

# Hand each scratch cell's connections to the nearest free spare of its family, or to a freed gate of its
# function within 80 um, nearest pairs first, and remove the scratch cell
proc family {master} {
  if {[string match sg13g2_dlygate* $master]} { return sg13g2_dlygate }
  return [regsub {_[0-9]+$} $master {}]
}
set used {}
proc take_cells {insts places reach} {
  set block [ord::get_db_block]
  set candidates {}
  dict for {name master} $::freed {
    if {![dict exists $::used $name]} { dict lappend candidates [family $master] [list $name freed [cell_centre [$block findInst $name]]] }
  }
  dict for {name master} $::spares {
    if {![dict exists $::used $name]} { dict lappend candidates [family $master] [list $name spare [cell_centre [$block findInst $name]]] }
  }
  set pairs {}
  foreach inst $insts {
    set kind [family [[$inst getMaster] getName]]
    if {![dict exists $places $inst] || ![dict exists $candidates $kind]} continue
    lassign [dict get $places $inst] x y
    foreach candidate [dict get $candidates $kind] {
      lassign $candidate name source centre
      lassign $centre cell_x cell_y
      set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
      if {$distance <= ($source eq "freed" ? [um 80.0] : $reach)} { lappend pairs [list $distance $name $inst $source] }
    }
  }
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance name inst source
    if {[dict exists $::used $name] || [dict exists $taken $inst]} continue
    set cell [$block findInst $name]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      set target [$cell findITerm $pin]
      if {$target eq "NULL"} { error "eco: $name has no pin $pin for [$inst getName]" }
      $target connect $net
    }
    dict set ::used $name [list $source [[$inst getMaster] getName] $distance]
    dict set taken $inst 1
  }
  set kept {}
  foreach inst $insts {
    if {[dict exists $taken $inst]} {
      dict unset ::where $inst
      odb::dbInst_destroy $inst
    } else {
      lappend kept $inst
    }
  }
  return $kept
}

# Widen the spares' reach step by step, placing the rest again after each step
relax
set handle [open $build/reports/eco_places.txt w]
puts $handle "# gate master x_um y_um: the place that each new gate would take, before any is mapped to a spare"
foreach inst $new_cells {
  if {![dict exists $where $inst]} continue
  lassign [dict get $where $inst] x y
  puts $handle [format "%s %s %.1f %.1f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $handle
foreach reach {40 80 160 320 640 4000} {
  set new_cells [take_cells $new_cells $where [um $reach]]
  relax
  puts "eco: [dict size $used] gates taken within $reach um, [llength $new_cells] left"
}
if {[llength $new_cells]} {
  set missing {}
  foreach inst $new_cells { dict incr missing [[$inst getMaster] getName] }
  error "eco: the pool has no free cell for [llength $new_cells] gates: $missing"
}

# Tie the inputs of the old-cone gates that are left without loads where live logic drives them, so that they
# stop switching with their old inputs. Each takes the tie, of the pool or of the logic, whose net grows least and stays within 100 um (half
# the perimeter of its pins' box) with at most 8 loads.
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
    }
    dict set tie_nets [$net getName] [list [llength [input_loads $net]] [tcl::mathfunc::min {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
}
proc net_span {x0 y0 x1 y1} { return [expr {$x1 - $x0 + $y1 - $y0}] }
set tied 0
set inner 0
set untied {}
dict for {name master} $dead {
  if {[dict exists $used $name]} continue
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    # An input driven by another dead gate stays, since that gate's own inputs are tied
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_name [[$driver getInst] getName]
      if {[dict exists $dead $driver_name] && ![dict exists $used $driver_name]} {
        incr inner
        continue
      }
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_growth 0
    dict for {tie_net entry} $tie_nets {
      lassign $entry loads x0 y0 x1 y1
      if {$loads >= 8} continue
      set span [net_span [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      if {$span > [um 100.0]} continue
      set growth [expr {$span - [net_span $x0 $y0 $x1 $y1]}]
      if {$best eq "" || $growth < $best_growth} {
        set best $tie_net
        set best_growth $growth
      }
    }
    if {$best eq ""} {
      lappend untied "$name/[[$iterm getMTerm] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    lassign [dict get $tie_nets $best] loads x0 y0 x1 y1
    dict set tie_nets $best [list [incr loads] [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    incr tied
  }
}
foreach pin $untied { puts "eco: $pin left on its net, no tie within 100 um has a free load" }
set untied [llength $untied]
puts "eco: $tied inputs of old-cone gates without loads tied low, $inner driven by such gates, $untied left on their nets"

# Check that each new register's spare flop is on the reset tree that the ECO netlist gives it
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}
dict for {name root} $reset_roots {
  set net [[[eco_find $name] findITerm RESET_B] getNet]
  if {$net eq "NULL" || [lsearch -exact [tree_nets $root] $net] < 0} {
    error "eco: [[eco_find $name] getName] for $name is not on the reset tree of [$root getName]"
  }
}
puts "eco: the [dict size $reset_roots] spare flops taken are on their registers' reset trees"

# Follow a scan path through buffers to the scan pins that it feeds
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# Walk every chain from scan_in to scan_out: {chain {flops}}
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set flops {}
    set net [$bterm getNet]
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} { error "eco: chain $chain forks or breaks after [llength $flops] flops, at net [$net getName]" }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} { error "eco: chain $chain ends at [$load getName]" }
        break
      }
      if {[llength $flops] > 5000} { error "eco: chain $chain does not end" }
      set flop [$load getInst]
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
    dict set chains $chain $flops
  }
  return $chains
}
set scan_flops 0
foreach inst [$block getInsts] { if {[is_flop $inst]} { incr scan_flops } }
set chained 0
dict for {number flops} [scan_chains] {
  incr chained [llength $flops]
  puts "eco: chain $number runs scan_in to scan_out through [llength $flops] flops"
}
if {$chained != $scan_flops} { error "eco: $chained flops on the chains, $scan_flops scan flops in the design" }

# Move each new load of a base net to the nearest net of its buffer tree that has a free slot within the kit's
# fanout limit of 8. The cone copy connects to the net at the tree's root, which can be far away or full.
proc tree_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
proc buffer_tree {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [input_loads [lindex $nets $index]] {
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} { lappend nets [[$load findITerm X] getNet] }
    }
  }
  return $nets
}
set created {}
dict for {name entry} [net_connections] {
  if {![dict exists $base_nets $name]} { dict set created $name 1 }
}
set moved_loads 0
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  lassign [cell_centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $created [$net getName]]} continue
    set best $net
    set best_distance 1e18
    foreach candidate [buffer_tree [tree_root $net]] {
      set loads [llength [input_loads $candidate]]
      if {$candidate ne $net} { incr loads }
      set driver [$candidate getFirstOutput]
      if {$loads > 8 || $driver eq "NULL"} continue
      lassign [cell_centre [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
puts "eco: $moved_loads new loads moved along the buffer trees of base nets"

# Route the changed nets
set rerouted {}
proc reroute_changed {before} {
  set block [ord::get_db_block]
  set after [net_connections]
  set count 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set ::rerouted $name 1
    incr count
  }
  return $count
}
puts "eco: [reroute_changed $base_nets] nets to route"
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 40 -verbose 1

# Time the edited layout with the parasitics that sign-off extracts
write_db $build/eco_edit.odb
extract_saved $build/eco_edit.odb $build/reports/eco_edit
timing_summary eco_edit
set edited_nets [net_connections]

# Hold every net that the ECO left as it was, so that repair can only ask for buffers and delay cells on the
# ECO's nets. Each one it inserts is then taken over by a spare. Cells are not held, since the repair cannot
# buffer a net in front of a held load, and a cell that it resizes is given its own master back.
set held {}
dict for {name pins} $edited_nets {
  if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq $pins} {
    set net [$block findNet $name]
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![string match spare_tie_net_* $name]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}
puts "eco: [llength $held] nets held during the repair"
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] [$inst getMaster] }
global_route -start_incremental

# Put a spare buffer beside the driver of each slow net on the paths within 0.3 ns of missing setup, and move
# the net's loads behind it. A drive-1 spare cannot be sized, and repair could not rebuffer these nets. The nets
# are all chosen first, since each edit leaves the changed nets without parasitics for the timer, from up to 20
# paths into each endpoint, since paths from the Vd flops and from the holding register meet at the snapshot.
set slow_drivers {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 0.3] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver]} continue
    set slew [get_property $pin slew_max]
    if {$slew < 0.35} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![string match *dbITerm* $iterm] || [$iterm getNet] eq "NULL"} continue
    if {![dict exists $slow_drivers $iterm]} { dict set slow_drivers $iterm [list [get_full_name $pin] $slew] }
  }
}
set split 0
dict for {iterm entry} $slow_drivers {
  lassign $entry pin_name slew
  set net [$iterm getNet]
  if {[$net isDoNotTouch] || [dict exists $frozen [[$iterm getInst] getName]]} continue
  lassign [cell_centre [$iterm getInst]] x y
  set best ""
  set best_distance [um 120.0]
  dict for {name master} $spares {
    if {![string match sg13g2_buf_* $master] || [dict exists $used $name]} continue
    lassign [cell_centre [$block findInst $name]] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y) + ($master eq "sg13g2_buf_4" ? 0 : [um 20.0])}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "eco: no free spare buffer within 120 um of %s (slew %.2f ns)" $pin_name $slew]
    continue
  }
  puts [format "eco: %s (slew %.2f ns) split by %s at %.1f um" $pin_name $slew $best [expr {$best_distance / 1000.0}]]
  set buffer [$block findInst $best]
  set output [odb::dbNet_create $block "eco_split_[incr split]"]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [is_diode [$load getInst]]} continue
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  dict set used $best [list spare [$buffer getMaster] $best_distance]
}
puts "eco: $split slow nets split by a spare buffer beside their driver"

# Repair slew, capacitance and fanout, then hold at both corners with a margin of 0.05 ns, since new nets carry
# no wire until they are routed. Only the pool's buffer and delay cell types are free to use, so no gate can be
# sized, and a buffer that the repair resizes is given its own master back below.
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1}} { lappend barred $cell }
}
set_dont_use $barred
source $::platform/setRC.tcl
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
unset_dont_use $barred
foreach net $held { $net setDoNotTouch 0 }
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [$inst getMaster] ne [dict get $existing $name]} {
    $inst swapMaster [dict get $existing $name]
    incr restored
  }
}
puts "eco: $restored cells that the repair resized given their own masters back"

# Hand the repair's buffers and delay cells to spares
set repair_cells {}
set places {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  lappend repair_cells $inst
  dict set places $inst [cell_centre $inst]
}
set asked [llength $repair_cells]
foreach reach {20 40 80 160} {
  set repair_cells [take_cells $repair_cells $places [um $reach]]
}
if {[llength $repair_cells]} {
  set missing {}
  foreach inst $repair_cells { dict incr missing [[$inst getMaster] getName] }
  error "eco: no free spare within 160 um for [llength $repair_cells] of the repair's $asked cells: $missing"
}
puts "eco: repair asked for $asked cells, each taken by a spare"
puts "eco: [reroute_changed $edited_nets] nets to route after repair"
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 40 -verbose 1
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]

# Give each pin that still breaks the antenna rule the nearest free spare diode, up to 600 um away where the
# diodes nearer are taken, and route its net again. A diode that far still drains the net, since the router joins
# it below the violating layer.
for {set round 1} {$antennas && $round <= 3} {incr round} {
  set handle [open $build/reports/route_antennas.rpt]
  set pins {}
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} { dict set pins $pin 1 }
  }
  close $handle
  global_route -start_incremental
  set before [net_connections]
  foreach pin [dict keys $pins] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} { error "eco: unparsed antenna pin $pin" }
    set iterm [[eco_find $inst_name] findITerm $pin_name]
    lassign [cell_centre [$iterm getInst]] x y
    set best ""
    set best_distance [um 600.0]
    dict for {name master} $spares {
      if {$master ne "sg13g2_antennanp" || [dict exists $used $name]} continue
      lassign [cell_centre [$block findInst $name]] diode_x diode_y
      set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "eco: no free spare diode within 600 um of $pin" }
    if {$best_distance > [um 300.0]} {
      puts [format "eco: %s takes spare diode %s %.0f um away, since every nearer one is taken" $pin $best \
        [expr {$best_distance / double([$block getDefUnits])}]]
    }
    [[$block findInst $best] findITerm A] connect [$iterm getNet]
    dict set used $best [list spare sg13g2_antennanp $best_distance]
  }
  puts "eco: [dict size $pins] antenna pins given spare diodes, [reroute_changed $before] nets to route"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 40 -verbose 1
  set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
  puts "eco: $antennas antenna violations after diode round $round"
}

# Route again the nets that extract open
puts "eco: [route_open_nets eco] rounds of routing for nets that extract open"

# Count the router's markers
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set handle [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers router DRC markers, $antennas antenna violations"

# Count what the ECO changed against the base, fill and diodes included
set final_places [cell_places]
set added 0
set moved 0
set resized 0
set gone 0
dict for {name entry} $final_places {
  if {![dict exists $base_places $name]} {
    incr added
    continue
  }
  set was [dict get $base_places $name]
  if {[lindex $was 0] ne [lindex $entry 0]} { incr resized }
  if {[lrange $was 1 end] ne [lrange $entry 1 end]} { incr moved }
}
dict for {name entry} $base_places {
  if {![dict exists $final_places $name]} { incr gone }
}

# Sum the pool's use by type and region, and find the longest rerouted wire
set taken_spares {}
set reused 0
dict for {name entry} $used {
  lassign $entry source master distance
  if {$source eq "freed"} {
    incr reused
  } else {
    dict incr taken_spares [[[$block findInst $name] getMaster] getName]
  }
}
set longest 0
set longest_net ""
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  utl::teeStringBegin
  report_wire_length -net $name -detailed_route
  set text [utl::teeStringEnd]
  if {![regexp {wire length: ([0-9.]+)um} $text -> length]} { error "eco: no routed length of $name in: $text" }
  if {$length > $longest} {
    set longest $length
    set longest_net $name
  }
}
set handle [open $build/reports/eco_pool.txt w]
foreach out [list stdout $handle] {
  puts $out [format "%-24s %6s %6s %6s" "spare type" pool used left]
  dict for {master count} $pool {
    set taken [expr {[dict exists $taken_spares $master] ? [dict get $taken_spares $master] : 0}]
    if {$master eq "sg13g2_sdfrbpq_1"} { set taken [llength $new_flops] }
    puts $out [format "%-24s %6d %6d %6d" $master $count $taken [expr {$count - $taken}]]
  }
  set regions {}
  dict for {name master} $spares {
    if {[dict exists $used $name] || ![regexp {^spare_(.*)_[0-9]+$} $name -> region]} continue
    dict incr regions $region
  }
  puts $out "eco: free spares left by region: $regions"
  puts $out [format "eco: longest rerouted wire %.1f um, net %s" $longest $longest_net]
}
close $handle
set handle [open $build/reports/eco_counts.txt w]
foreach out [list stdout $handle] {
  puts $out "eco: cells added $added, moved $moved, resized $resized, removed $gone (fill and diodes included)"
  puts $out "eco: added and moved [expr {$added + $moved}] of at most $limit"
  puts $out "eco: spare gates, buffers, delay cells and diodes taken [tcl::mathop::+ 0 {*}[dict values $taken_spares]], spare flops taken [llength $new_flops]"
  puts $out "eco: old-cone gates rewired in place $reused, left in place without loads [expr {[dict size $dead] - $reused}]"
  puts $out "eco: nets routed again [dict size $rerouted]"
  puts $out "eco: $markers router DRC markers, $antennas antenna violations"
}
close $handle

# Write the layout before extraction, which drops the router's patches
write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# Time the ECO layout as sign-off will
extract_corners $build/final
check_constraints eco_final
timing_summary eco_final
clock_summary eco_final

# Time each mode at each corner in a session of its own, as sign-off does
foreach mode {func shift} {
  foreach corner {slow fast} {
    set ::env(REPORT_MODE) $mode
    set ::env(REPORT_CORNER) $corner
    set ::env(REPORT_ODB) $build/final.odb.tmp
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) -log $build/logs/eco_final_${mode}_$corner.log \
      $::env(FLOW_DIR)/report_corner.tcl >@stdout 2>@stderr
  }
}

# Report both checks at both corners, and the slack into the registers that the ECO changed
proc worst {delay corner} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}
proc worst_into {pattern} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}
set handle [open $build/reports/eco_counts.txt a]
foreach out [list stdout $handle] {
  foreach corner {slow fast} {
    puts $out [format "eco: %s corner worst setup slack %.3f ns, worst hold slack %.3f ns" $corner [worst max $corner] [worst min $corner]]
  }
  foreach lane {a b c} {
    puts $out [format "eco: worst setup slack into u_lane_%s conducting voltage %.3f ns" $lane [worst_into "u_lane_$lane.u_voltage_select.conducting_voltage*"]]
  }
  puts $out [format "eco: worst setup slack into the -Vdc snapshot %.3f ns" [worst_into "negative_vdc*"]]
  puts $out [format "eco: worst setup slack into Vd %.3f ns" [tcl::mathfunc::min {*}[lmap flop $new_flops {worst_into [$flop getName]}]]]
}
close $handle

# Stop on a broken limit only now, so that the layout written above can be inspected
if {$added || $moved || $resized || $gone} { error "eco: a metal-only change may not add, move, resize or remove a cell" }
if {$markers || $antennas} { error "eco: $markers router DRC markers and $antennas antenna violations left" }
