# Scan shift hold repair
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan_enable.tcl

set ::clock_tree_built 1
load_stage 6_cts shift
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
estimate_parasitics -placement

proc report_shift_figures {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "shift: %s %s hold WNS %.3f ns, setup WNS %.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
  }
}
report_shift_figures "after the tree"
report_checks -path_delay min -group_path_count 5 -format end -corner fast

# Delay scan_en at its pad
# The margin leaves room for the later rounds, whose clock skew repair delays early parts of the tree by up
# to about half a nanosecond.
delay_scan_enable 0.6
report_shift_figures "after the scan enable delay"

# Keep the repair to the scan data and enable pins and the scan outputs
# In shift mode the functional data pins see the same hold checks as in operation, which the clock tree stage
# repaired with a smaller margin, so they are left out here.
set functional_ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {SCD SCE}} { lappend functional_ends $pin }
}
set_false_path -hold -to $functional_ends
puts "shift: [llength $functional_ends] functional data pins left out of the repair"

# Repair with a small margin for the routed clock tree
# Shift runs at 50 ns, so the hold buffers cost no setup. A margin of 0.3 ns put nearly every scan hop under it
# (5,837 endpoints) and ran out of buffers.
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
detailed_placement
check_placement
estimate_parasitics -placement
report_shift_figures "after repair"
report_design_area

save_stage 6_shift
