# Routing: global, antenna repair, detailed
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
load_stage 6_shift
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_route_figures {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "route: %s %s setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Note the nets that carry the trunk's rule
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets $net }
}

# Route globally on Metal2 to Metal5
# The paths around the upper bank are the narrowest point, so Metal2 and Metal3 keep only 30% of their tracks back.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
sta::redirect_string_begin
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $design_build/7_congestion.rpt -verbose
set routed [sta::redirect_string_end]
puts $routed

# Give back the trunk's rule where the router dropped it to relieve congestion
set ndr [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $ndr
    puts "route: the global router dropped the trunk rule of [$net getName], set again"
  }
}

# Read the overflow from the router's table
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routed -> worst_horizontal worst_vertical overflow]} {
  error "route: overflow not found in the global router's table"
}
puts "route: global route overflow $overflow (worst gcell $worst_horizontal horizontal, $worst_vertical vertical)"
estimate_parasitics -global_routing
report_route_figures "global route"

# Repair setup on global-route parasitics
# Routed nets carry more load than placement gave them, which slows weak drivers of long nets.
# Hold waits for the extracted ECO, because each hold buffer here reroutes incrementally (over 20 minutes
# for 756 endpoints without finishing), and the estimate puts some gated leaves 1.2 ns late.
if {$overflow == 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 6
  detailed_placement
  check_placement
  global_route -end_incremental
  global_connect
  check_supplies
  estimate_parasitics -global_routing
  report_route_figures "global route repair"
}

# Stop at any overflow, since detailed routing will not clear it, unless a best-effort database is asked for
# A best-effort run skips antenna repair, whose every round reruns the congested rip-up, and bounds the
# detailed router's rounds, since it saves nothing until it ends.
# The last markers stop moving after about 20 rounds, and later rounds took 90 minutes for one marker.
set last_round 20
if {$overflow > 0} {
  write_db $design_build/7_route_failed.odb
  if {![info exists ::env(ROUTE_WITH_OVERFLOW)]} {
    error "route: global route overflows by $overflow, see $design_build/7_congestion.rpt"
  }
  puts "route: continuing with an overflow of $overflow, as ROUTE_WITH_OVERFLOW asks"
  set last_round 8
} else {
  # Repair antennas with diodes, then route the changed nets again
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  check_placement
  check_antennas
}

# Route in detail
set_thread_count 8
detailed_route -output_drc $design_build/7_route_drc.rpt -droute_end_iter $last_round -verbose 1
save_stage 7_route
check_antennas -report_file $design_build/7_antenna.rpt

# Count router markers
set markers 0
if {[file exists $design_build/7_route_drc.rpt]} {
  set report [open $design_build/7_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $markers markers left by the detailed router"
