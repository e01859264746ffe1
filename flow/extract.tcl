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

# Write the max and min RC corners
# The kit's rules are nominal only, and its max and min RC corners are the nominal capacitance times 1.12
# and 0.88. The ECO times the slow corner on the first and the fast on the second, as sign-off does.
# Each adjust_rc scales the extracted figures, not those of the call before.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $design_build/${stage}_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $design_build/${stage}_min.spef
puts "extract: wrote $design_build/$stage.spef and its max and min RC corners"
