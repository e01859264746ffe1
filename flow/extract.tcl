# Parasitic extraction of the routed design
source [file dirname [info script]]/settings.tcl

set stage $::env(EXTRACT_STAGE)
read_views
read_db $design_build/$stage.odb

# Extract in a session of its own
# Extraction orders every net's wire in place, and the detailed router then reads some of the reordered paths
# as diagonal segments (DRT-1010), so the repair session reads the SPEF and never extracts.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $extraction_rules
write_spef $design_build/$stage.spef
puts "extract: wrote $design_build/$stage.spef"
