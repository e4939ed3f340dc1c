# Clock tree
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
read_design 6_place
read_constraints $::env(SDC_FUNC)
set_placement_rc
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set buffer_8 [$db findMaster sg13g2_buf_8]
set buffer_4 [$db findMaster sg13g2_buf_4]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Take the SRAM clock pins off the tree. They are hung on it after, ahead of their capture flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm A_CLK]
  dict set sram_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off clk"

# Move each clock gate to the mouth of its registers, so the gated tree stays short and the gate joins their region.
# The trunk starts at the root buffer beside the clk pin.
set clock_net [[[$block findInst clk_root_buffer] findITerm X] getNet]
lassign [column_bounds] column_x1 column_y0
set moved 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks [input_loads [[$gate findITerm GCLK] getNet]]
  foreach sink $sinks {
    lassign [center $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {max($column_x1, $sum_x / [llength $sinks])}]
  $gate setLocation $x [expr {$sum_y / [llength $sinks]}]
  incr moved
}
legalize
puts "cts: $moved clock gates moved beside their registers"

# Sort the loads of clk by region
set loads [dict create S {} a {} b {} c {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  dict lappend loads [region_of [$iterm getInst]] $iterm
}
dict for {region iterms} $loads { puts "cts: clk region $region has [llength $iterms] direct loads" }

# Hang the spare flops beside lane B's voltage selection on three ungated leaves of eight, for the ECO's registers
set spare_pins {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_flop_([0-9]+)$} [$inst getName] -> index]} { dict set spare_flops $index $inst }
}
foreach index [lsort -integer [dict keys $spare_flops]] { lappend spare_pins [[dict get $spare_flops $index] findITerm CLK] }
if {[llength $spare_pins] != 24} { error "cts: [llength $spare_pins] spare flops, 24 expected" }
set eco_leaves {}
for {set leaf 0} {$leaf < 3} {incr leaf} {
  set pins [lrange $spare_pins [expr {$leaf * 8}] [expr {$leaf * 8 + 7}]]
  set net [odb::dbNet_create $block "clk_leaf_b_$leaf"]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    lassign [center [$pin getInst]] px py
    incr x $px
    incr y $py
  }
  lappend eco_leaves [list $net [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  puts "cts: leaf clk_leaf_b_$leaf holds spare flops [join [lmap pin $pins {[$pin getInst] getName}]]"
}
foreach pin $spare_pins {
  dict for {region iterms} $loads { dict set loads $region [lsearch -all -inline -not -exact $iterms $pin] }
}

# Lay the trunk up the logic column to the middle between the south region's loads and lane C's, and split it
# there into a northern branch to lanes B and C and a southern branch back down to lane A and the south region.
# The two end taps then see about the same wire, and the middle taps take the difference as pads.
set trunk_x 0
set total 0
set centroids {}
foreach region {S a b c} {
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $loads $region] {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set number [llength [dict get $loads $region]]
  incr trunk_x $sum_x
  incr total $number
  dict set centroids $region [list [expr {$sum_x / $number}] [expr {$sum_y / $number}]]
}
set trunk_x [expr {$trunk_x / $total}]
set spacing [um 450.0]
set middle [expr {([lindex [dict get $centroids S] 1] + [lindex [dict get $centroids c] 1]) / 2}]
proc trunk_steps {from to spacing} {
  set steps [expr {max(1, int(ceil(abs($to - $from) / double($spacing))))}]
  set places {}
  for {set step 1} {$step <= $steps} {incr step} { lappend places [expr {$from + ($to - $from) * $step / $steps}] }
  return $places
}
set index 0
proc trunk_buffer {input y} {
  set net [odb::dbNet_create [ord::get_db_block] "clk_trunk_$::index"]
  $net setSigType CLOCK
  add_buffer $::buffer_8 "clk_trunk_buffer_$::index" $::trunk_x [expr {$y - [um 10.0]}] $input $net
  incr ::index
  return $net
}
set input $clock_net
foreach y [trunk_steps [[$block getCoreArea] yMin] $middle $spacing] { set input [trunk_buffer $input $y] }
set split $input
set taps {}
foreach branch {{b c} {a S}} {
  set input $split
  set previous $middle
  foreach region $branch {
    set y [lindex [dict get $centroids $region] 1]
    foreach step [trunk_steps $previous $y $spacing] { set input [trunk_buffer $input $step] }
    dict set taps $region $input
    set previous $y
  }
}
puts "cts: trunk of $index buffers at x [format %.1f [expr {$trunk_x / double($dbu)}]] um"

# Hang one tap on the trunk for each region and move its loads to it
set tap_nets {}
foreach region {S a b c} {
  set name [expr {$region eq "S" ? "clk_tap_south" : "clk_tap_$region"}]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lassign [dict get $centroids $region] x y
  add_buffer $buffer_8 [string map {clk_tap clk_tap_buffer} $name] $x $y [dict get $taps $region] $net
  foreach iterm [dict get $loads $region] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
}
foreach leaf $eco_leaves {
  lassign $leaf net x y
  add_buffer $buffer_4 [string map {clk_leaf clk_leaf_buffer} [$net getName]] $x $y [$block findNet clk_tap_b] $net
}

# Build host_clk's tree from its port, since the builder balances a clock's gated and ungated branches only from
# the clock's source: built from the root buffer's output, the ungated branch came out 0.77 ns ahead of the mean.
# The root buffer goes back ahead of the tree after.
set host_root [$block findInst host_clk_root_buffer]
set host_port_net [[$host_root findITerm A] getNet]
set host_root_net [[$host_root findITerm X] getNet]
$host_port_net setDoNotTouch 0
[$host_root findITerm A] disconnect
[$host_root findITerm X] disconnect
foreach iterm [$host_root_net getITerms] {
  $iterm disconnect
  $iterm connect $host_port_net
}

# Build the leaf trees under the taps, host_clk and every clock gate. The ECO leaves are left as built.
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets [$host_port_net getName]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
}
puts "cts: building trees on [llength $tree_nets] nets"

# Repeat the fanout limit of 8 here, since these flags replace the stock cluster and distance settings. Build
# with sg13g2_buf_4 above the leaves and sg13g2_buf_2 at them: given sg13g2_buf_8 as well, the builder used it
# throughout, at four times the switching energy of sg13g2_buf_2 for 0.05 ns less delay on a leaf's load.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_4 -tree_buf sg13g2_buf_4 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4} -sink_clustering_buffer sg13g2_buf_2 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
  -repair_clock_nets -apply_ndr none
foreach iterm [$host_port_net getITerms] {
  $iterm disconnect
  $iterm connect $host_root_net
}
[$host_root findITerm A] connect $host_port_net
[$host_root findITerm X] connect $host_root_net
$host_port_net setDoNotTouch 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_summary cts_built

# Delay every early branch of clk, gated or not, to the latest branch mean. The tree builder balances neither
# the gated trees against the ungated ones nor the taps against each other.
pull_late_gates cts [clock_branches clk] {estimate_parasitics -placement}
balance_branches cts {estimate_parasitics -placement}

# Bring port registers to the mean arrival and split slow leaves. The splits move capture flops too, so the SRAM
# clocks follow them.
source $::env(FLOW_DIR)/port_clocks.tcl

# Give each SRAM clock pin a buffer of its own beside it, inside the channel's fence, so a long climb up the tree
# keeps a sharp edge at the macro. Hang the buffer on the net that clocks the capture gate, then climb the tree
# until the macro is clocked about 0.76 ns ahead of its capture flops, as in release 1.1: s1 gains that time,
# and s0, which has slack, pays it.
proc capture_mean {sram} {
  set gate [[ord::get_db_block] findInst [string map {u_sram u_capture_gate.u_cell} $sram]]
  return [register_mean [[$gate findITerm GCLK] getNet]]
}
proc input_fanout {net} {
  set fanout 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
  return $fanout
}
proc sram_early {name} {
  return [expr {[capture_mean $name] - [clock_arrival $name/A_CLK slow]}]
}
set banks [lane_banks]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_buffers {}
dict for {name old_net} $sram_clocks {
  regexp {u_lane_([abc])[./]u_bank_(current|torque)_(even|odd)} $name -> lane kind parity
  set gate [$block findInst [string map {u_sram u_capture_gate.u_cell} $name]]
  set pin [[$block findInst $name] findITerm A_CLK]
  lassign [channel_box $banks $lane $kind] x0 y0 x1 y1
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set y [expr {$parity eq "even" ? [um $y0] : [um $y1] - $row_height}]
  set net [odb::dbNet_create $block "clk_sram_${lane}_${kind}_${parity}"]
  $net setSigType CLOCK
  $pin connect $net
  set buffer [add_buffer $buffer_4 "clk_sram_buffer_${lane}_${kind}_${parity}" $pin_x $y [[$gate findITerm CLK] getNet] $net]
  [$block findGroup "channel_${lane}_${kind}"] addInst $buffer
  dict set sram_buffers $name [list $buffer $y "channel_${lane}_${kind}"]
}

# Climb all twelve together, one level a round, past nets whose fanout is full. A buffer hung on a full net
# climbs whatever its lead, to keep the fanout limit.
for {set level 0} {$level < 8} {incr level} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set climbed 0
  dict for {name entry} $sram_buffers {
    set input [[lindex $entry 0] findITerm A]
    if {[sram_early $name] >= 0.68 && [input_fanout [$input getNet]] <= 8} continue
    set upper [$input getNet]
    while 1 {
      set driver [$upper getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set upper ""
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      if {[input_fanout $upper] < 8} break
    }
    if {$upper eq ""} continue
    $input disconnect
    $input connect $upper
    incr climbed
  }
  if {!$climbed} break
}

# Pad back a climb that went too far, beside the SRAM's own buffer. A pad at the channel's mouth drove the long
# wire itself, and the lane-B SRAMs came out only 0.14 to 0.20 ns ahead once extracted.
estimate_parasitics -placement
sta::worst_slack_cmd max
set sram_pads 0
dict for {name entry} $sram_buffers {
  lassign $entry buffer y group
  lassign [$buffer getLocation] x
  set pads [expr {int(round(([sram_early $name] - 0.76) / 0.08))}]
  for {set index 0} {$index < $pads} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$buffer getName]/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clk_sram_pad_[incr sram_pads]
    [$block findGroup $group] addInst [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  }
}
puts "cts: $sram_pads pads ahead of the SRAM clock buffers"
estimate_parasitics -placement
clock_summary cts_balanced

# Time the built tree: port budgets follow it, so read the constraints again
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
timing_summary cts_tree

# Repair setup at the slow corner with the voltage reserve held back, and hold at both with a small margin
reserve_voltage_slack
protect_boundary 1
repair_timing -setup -skip_buffer_removal -skip_pin_swap -max_passes 200
protect_boundary 0
release_voltage_slack
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
evict_from_column cts
legalize
# Set each SRAM's lead again, since the hold repair and the moves out of the SRAM column shift capture flops by up
# to 0.17 ns
sram_leads cts 0.68 0.84 {estimate_parasitics -placement}
legalize
if {[catch {check_placement -verbose -report_file_name $build/reports/cts_check.rpt} message]} {
  error "cts: illegal placement: $message"
}
estimate_parasitics -placement
check_constraints cts
timing_summary cts

# Report the worst setup into the clock gates' enables, which delay behind a gate takes time from
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { lappend gate_pins [get_pins [$inst getName]/GATE] }
}
set path [lindex [find_timing_paths -to $gate_pins -path_delay max -scenes slow -group_path_count 1] 0]
puts [format "cts: worst setup slack into the clock gates' enables %.3f ns, at %s" [sta::time_sta_ui [$path slack]] \
  [get_full_name [get_property $path endpoint]]]
clock_summary cts
report_cts -out_file $build/reports/cts_tree.txt
save_image -width 400 $build/reports/cts_layout.png

write_db $build/7_cts.odb.tmp
