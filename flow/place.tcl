# Placement
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan_chains.tcl

load_stage 4_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}

# Place globally, timing-driven
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the scan chains by location
stitch_scan_chains $scan_chains 100.0

# Stop on unconstrained endpoints once the chains exist
# The forwarded clock's port, the scan outputs and the chain heads' scan inputs are timed in shift mode.
set exempt [list res_clk]
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend exempt "scan_out\[$chain\]" }
foreach head $scan_heads { lappend exempt [string map {\\ ""} [$head getName]]/SCD }
check_constraints $exempt

# Repair slew, capacitance and fanout
# Func mode holds scan_en by case analysis, which hides its net from repair, so the case is lifted here.
# Left alone, its 6,256 scan flops hang on one pad.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
check_placement -verbose
optimize_mirroring
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 5_place
