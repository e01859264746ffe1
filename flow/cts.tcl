# Clock tree: hand-placed trunk, tree below the branch points, timing repair
source [file dirname [info script]]/settings.tcl

load_stage 5_place
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}

# Find the core clock net behind its pad
set core_clock [[[$block findInst pad_clk] findITerm p2c] getNet]
set core_area [$block getCoreArea]
proc core_um {value axis} {
  set origin [expr {$axis eq "x" ? [$::core_area xMin] : [$::core_area yMin]}]
  expr {$origin / 1000.0 + $value}
}

# Read the regions off the macro placement
# The left column ends at the rings' halo, and the upper right starts above the upper bank's halo.
set left_edge 0.0
set upper_edge 0.0
set spine_low 0.0
set spine_high 1e9
set ring_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[string match *ring* $name]} {
    set left_edge [expr {max($left_edge, [$box xMax] / 1000.0 + $macro_halo / 2.0)}]
    lappend ring_boxes [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
  if {[string match *bank0* $name]} {
    set upper_edge [expr {[$box yMax] / 1000.0 + $macro_halo}]
    set spine_high [expr {[$box yMin] / 1000.0 - $macro_halo}]
  }
  if {[string match *bank1* $name]} { set spine_low [expr {[$box yMax] / 1000.0 + $macro_halo}] }
}
set spine_y [expr {($spine_low + $spine_high) / 2.0}]
set ring_boxes [lsort -real -index 0 $ring_boxes]
set ring_channel_y [expr {([lindex $ring_boxes 0 1] + [lindex $ring_boxes 1 0]) / 2.0}]
puts [format "cts: left column ends at x %.1f, upper right starts at y %.1f, spine centre y %.1f" $left_edge $upper_edge $spine_y]

# Sort the core clock's sinks into the three regions
# A clock gate stands at the centre of its own registers and gets a buffer of its own from the trunk, so that
# the tree behind it starts level with the regions' trees and the trunk drives buffers alone. Standing at the
# first branch point, a gate's tree had to cross a millimetre of the core in repeaters (13 levels); hung on a
# region's tree, it came a tree's depth after the region's root, and the delay that brought the other subtrees
# up to it at the root delayed it as well.
set regions {left centre upper}
foreach region $regions {
  dict set sinks $region {}
  dict set sums $region {0.0 0.0}
}
set gates {}
foreach iterm [$core_clock getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated_net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [$gated_net getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      incr count
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      puts [format "cts: clock gate %s moved to the centre of its %d registers, %.1f %.1f" [$inst getName] $count \
        [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
    }
    lappend gates $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  if {$x < $left_edge} {
    set region left
  } elseif {$y > $upper_edge} {
    set region upper
  } else {
    set region centre
  }
  dict lappend sinks $region $iterm
  lassign [dict get $sums $region] sum_x sum_y
  dict set sums $region [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# Place one trunk buffer and hang the given loads on its output
# The buffer is fixed once legalized, so that the tree and repair leave it where the plan puts it.
set trunk_nets {}
proc trunk_buffer {name master x y input loads} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  # Name the net apart from its buffer, since the netlist and SPEF readers take a shared name for a pin.
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $net
  puts [format "cts: %s (%s) at %.1f %.1f drives %d loads" $name $master $x $y [llength $loads]]
  return $net
}

# Lay the trunk from the pad up the left margin to the spine
# The pad's loads move to the first buffer, which takes the sinks of every region in turn.
set all_sinks [concat $gates {*}[dict values $sinks]]
set trunk [trunk_buffer clk_trunk_0 sg13g2_buf_16 [core_um 10.0 x] $ring_channel_y $core_clock $all_sinks]
proc loads_of {net} { lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}} }
set trunk [trunk_buffer clk_trunk_1 sg13g2_buf_16 [core_um 10.0 x] $spine_y $trunk [loads_of $trunk]]
set first_branch_x [expr {$left_edge + 10.0}]
set branch [trunk_buffer clk_branch sg13g2_buf_16 $first_branch_x $spine_y $trunk [loads_of $trunk]]

# Hang each region on a buffer at its sinks' centre
# The upper right is over a millimetre from the first branch point, so a repeater halfway along the spine splits its wire.
set branch_nets {}
set repeater ""
foreach region $regions {
  set loads [dict get $sinks $region]
  lassign [dict get $sums $region] sum_x sum_y
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set feed $branch
  if {abs($x - $first_branch_x) + abs($y - $spine_y) > 1000.0} {
    set feed [trunk_buffer clk_${region}_repeater sg13g2_buf_16 [expr {($first_branch_x + $x) / 2.0}] $spine_y $branch {}]
    set repeater $feed
  }
  set net [trunk_buffer clk_$region sg13g2_buf_16 $x $y $feed $loads]
  lappend branch_nets [$net getName]
}

# Give each clock gate its own buffer beside it, fed from the spine's repeater where one stands to the right of
# the first branch point and the gate is nearer to it, and from the first branch point otherwise
# The net from that buffer to the gate is short and not part of the trunk.
set feed_nets {}
set feed_cells {}
set index 0
foreach iterm $gates {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  set feed $branch
  if {$repeater ne ""} {
    lassign [[[$repeater getFirstOutput] getInst] getLocation] rx ry
    set rx [expr {$rx / 1000.0}]
    if {abs($x - $rx) < abs($x - $first_branch_x)} { set feed $repeater }
  }
  set net [trunk_buffer clk_gate_feed_$index sg13g2_buf_16 [expr {$x - 10.0}] $y $feed [list $iterm]]
  lappend feed_nets [$net getName]
  lappend feed_cells clk_gate_feed_$index
  incr index
}
set regional_nets $trunk_nets
set trunk_nets [list $core_clock]
foreach net $regional_nets {
  if {[$net getName] ni $branch_nets && [$net getName] ni $feed_nets} { lappend trunk_nets $net }
}
foreach net $trunk_nets {
  if {[llength [$net getITerms]] < 2} { error "cts: trunk net [$net getName] has no load" }
}

# Legalize the trunk and fix it in place
detailed_placement
foreach name [concat {clk_trunk_0 clk_trunk_1 clk_branch clk_upper_repeater clk_left clk_centre clk_upper} $feed_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "cts: %s legalized at %.1f %.1f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Give the trunk twice the width and spacing, with double-cut vias above Metal2
# A double-cut Via1 on the buffers' Metal1 pins reached the rails and broke M1.b, so pin access keeps one cut.
create_ndr -name clock_trunk \
  -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2} \
  -via {Via2_DC1L Via3_DC1B Via4_DC1L}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "cts: trunk nets [lmap net $trunk_nets {$net getName}]"

# Build the trees below the branch points, the clock gates and the clock muxes
# The Liberty allows a fanout of 8 on every net, clocks included. Buffers stand at most 400 um apart: at 150 um
# the clock gate's tree of the transform engine, whose registers spread over a millimetre, took 12 levels and
# 2.2 ns from the gate on the routed extraction; at 400 um it takes 6 levels, and the latest estimated arrival
# falls from 3.27 to 2.79 ns.
set gated {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} { lappend gated [[$inst findITerm GCLK] getNet] }
  if {[string match {*clock_mux.u_cell} [$inst getName]] || [string match {*sck_mux.u_cell} [$inst getName]]} {
    lappend gated [[$inst findITerm X] getNet]
  }
}
set tree_roots [concat $branch_nets [lmap net $gated {$net getName}]]
puts "cts: tree roots $tree_roots"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_roots \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Group the core clock's sinks by the head of their subtree below a branch point or clock gate
set branch_points [concat $branch_nets [lmap net $gated {$net getName}]]
proc subtree_arrivals {} {
  set heads [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set steps 0
    while {[$net getName] ni $::branch_points && [incr steps] < 40} {
      set inst [[$net getFirstOutput] getInst]
      set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    dict lappend heads [$inst getName] $arrival
  }
  return $heads
}

# Delay the early subtrees at their heads
# Every subtree is brought up to the latest one, whichever branch point or clock gate it hangs on.
# The target is the latest arrival before any delay is added, because a chain that overshoots once legalized
# would otherwise raise the target for every other subtree in the next pass.
set delay_cell sg13g2_buf_4
set latest 0.0
dict for {head arrivals} [subtree_arrivals] { set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}] }
puts [format "cts: subtrees are brought up to %.3f ns" $latest]
for {set pass 1} {$pass <= 3} {incr pass} {
  set heads [subtree_arrivals]
  set added 0
  dict for {head arrivals} $heads {
    set early [expr {$latest - 0.1 - [tcl::mathfunc::max {*}$arrivals]}]
    set count [expr {int($early / 0.15)}]
    if {$count < 1} continue
    set inst [$block findInst $head]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    # Place the chain at the head's driver, which stands where the plan leaves room.
    # Heads between the ring SRAMs sit in full channels, and legalization scattered chains put there by up to 560 um.
    lassign [[[[$input getNet] getFirstOutput] getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $head/[[$input getMTerm] getName]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clk_delay -net_name clk_delay_net
      incr added
    }
    puts [format "cts: pass %d, %s ends %.3f ns early, %d delay buffers" $pass $head [expr {$early + 0.1}] $count]
  }
  detailed_placement
  estimate_parasitics -placement
  if {$added == 0} break
}

# Fix the tree's cells where they stand
# The tree is legalized within each pass above, so that each pass sees the chains as placed, and fixed before
# repair, so that later legalization leaves the chains together.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clk_delay* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr tree_cells
  }
}
puts "cts: $tree_cells tree cells fixed in place"
dict for {head arrivals} [subtree_arrivals] {
  puts [format "cts: subtree %s, %d sinks, arrival %.3f to %.3f ns" $head [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Read the constraints again with the tree in place
# Port delays that count from the mean clock arrival change once the tree is built.
set ::clock_tree_built 1
read_constraints $constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_clock_figures {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s %s setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}
report_clock_figures "after the tree"
report_clock_skew -setup -digits 3
report_clock_latency -clock clk -digits 3

# Repair setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 50 -max_passes 4
# The forwarded result clock takes the slow corner's latency at the fast one in a session with both,
# so its hold is left to sign-off, which times one corner at a time.
set_false_path -hold -to [get_clocks res_clk]
set_false_path -hold -from [get_clocks res_clk]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
report_clock_figures "after repair"

# Legalize what repair added, then repair the hold that the moves undid
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_clock_figures "after legalization"
report_design_area

save_stage 6_cts
