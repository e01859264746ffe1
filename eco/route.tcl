# Detailed routing of functional ECO 1
source [file dirname [info script]]/../flow/settings.tcl

read_views
read_db $design_build/eco1_edit.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route the changed nets and the trunk in detail
# The last markers stop moving after about 20 rounds, and later rounds only cost time.
detailed_route -output_drc $design_build/eco1_route_drc.rpt -droute_end_iter 20 -verbose 1
write_db $design_build/eco1_detailed.odb

# Repair antennas on the routed wires, then route the repaired nets again
# Rerouted long nets can break the rule again, so up to three rounds are run.
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas sg13g2_antennanp -ratio_margin 10]} break
  detailed_route -output_drc $design_build/eco1_route_drc.rpt -droute_end_iter 10 -verbose 1
  puts "eco1: antenna round $round routed"
}
check_placement
check_antennas -report_file $design_build/eco1_route_antenna.rpt

# Count router markers
set markers 0
if {[file exists $design_build/eco1_route_drc.rpt]} {
  set report [open $design_build/eco1_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco1: $markers markers left by the detailed router"
if {$markers} { error "eco1: the detailed router left $markers markers, see $design_build/eco1_route_drc.rpt" }

save_stage eco1_route
