# Timing ECO on the routed database
source [file dirname [info script]]/settings.tcl

# Take the round from the environment
# Each round starts from the database and extraction of the one before, in the mode whose misses it repairs.
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
set eco_mode $::env(ECO_MODE)
set ::clock_tree_built 1
load_stage $eco_from $eco_mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time on the extracted parasitics of the routed design
# Placement estimates come first, so that the nets that repair changes are estimated without rerouting.
# One rule file serves both corners, so the same SPEF is read for each.
estimate_parasitics -placement
proc read_routed_spef {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  foreach corner {slow fast} { read_spef -corner $corner $file }
  sta::set_path_divider /
}
read_routed_spef $design_build/$::env(ECO_SPEF).spef

proc report_eco_figures {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s %s %s setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $::eco_mode $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}
report_eco_figures "routed"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

# Note each net's pins and where they stand
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes $block]

# Repair in the router's incremental mode
# Sign-off extracts the routed nets somewhat slower than this session's mix of extraction and estimates
# (a slew of 3.63 ns against 3.26 in run 9), so slew and capacitance are repaired with a margin.
# Paths to and from the forwarded result clock are left to sign-off, as in the clock tree stage.
# Shift mode repairs hold alone, since its clock runs at 50 ns.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
if {$eco_mode eq "func"} {
  repair_design -slew_margin 30 -cap_margin 20
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 6
  set_false_path -hold -to [get_clocks res_clk]
  set_false_path -hold -from [get_clocks res_clk]
}
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
detailed_placement
check_placement

# Drop the wires of every net whose pins changed or moved
set after [net_shapes $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco: $touched nets changed, their wires dropped"
global_route -end_incremental
global_connect
check_supplies

# Route the changed nets in detail
# The last markers stop moving after about 20 rounds, and later rounds only cost time.
set_thread_count 8
detailed_route -output_drc $design_build/${eco_to}_drc.rpt -droute_end_iter 20 -verbose 1

# Repair antennas on the routed wires, then route the repaired nets again
# One round left 7 of 50 nets on the run-8 database, since rerouting makes new ones, so two are run.
# Each round reruns the router's first passes, and its markers stopped moving after a few rounds, so it stops at 10.
for {set round 1} {$round <= 2} {incr round} {
  if {![repair_antennas sg13g2_antennanp -ratio_margin 10]} break
  detailed_route -output_drc $design_build/${eco_to}_drc.rpt -droute_end_iter 10 -verbose 1
  puts "eco: antenna round $round routed"
}
save_stage $eco_to
check_antennas -report_file $design_build/${eco_to}_antenna.rpt
set markers 0
if {[file exists $design_build/${eco_to}_drc.rpt]} {
  set report [open $design_build/${eco_to}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $markers markers left by the detailed router"

report_eco_figures "after the ECO, on placement estimates for the changed nets"
report_design_area
