# Hand-off views of one corner
source [file dirname [info script]]/settings.tcl

# Load this corner alone, so that every view gets its own delays
set corner $::env(HANDOFF_CORNER)
set level $::env(HANDOFF_LEVEL)
set handoff $design_build/handoff
set views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads macro_corner

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach macro $macro_names { read_lef [macro_view $macro lef] }
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach macro $macro_names { read_liberty [macro_view $macro lib _$macro_corner] }
read_db $design_build/final.odb
set ::clock_tree_built 1
read_constraints $constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract and write the parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# Scale to the corner's RC
# The kit's extraction rules are nominal only. Sign-off and flow/extract.tcl time the slow corner at max RC and
# the fast at min RC, the nominal capacitance times 1.12 and 0.88, so the views are written the same way.
set rc_factor [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
if {$rc_factor != 1.0} {
  adjust_rc -cc_factor $rc_factor -gndc_factor $rc_factor
}
set spef $handoff/${level}_$corner.spef
write_spef $spef

# Write a fixed date into the header
# write_spef puts the wall-clock time in *DATE, which changes the file on every rebuild of one database. The grep
# stops the session if the line was not replaced, and the file is then read back as SPEF.
exec sed -i {1,20s/^\*DATE .*$/*DATE "none"/} $spef
exec grep -q -m 1 {^\*DATE "none"$} $spef
read_spef $spef

# Write the timing model
set lib $handoff/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $lib

# Sort each pin's timing groups
# write_timing_model does not keep a pin's arcs in one order from session to session (the setup arcs of rst_n
# on clk and rx_clk swap), which would change the checksum of a rebuild. The groups are sorted by related pin
# and timing type, and nothing else in the file moves.
puts [exec python3 [file dirname [info script]]/liberty_order.py $lib]

# Write the views that do not depend on the corner once
if {$corner eq "typ_1p20V_25C"} {
  write_abstract_lef $handoff/$level.lef
  write_verilog $handoff/$level.v
  write_sdc -no_timestamp $handoff/$level.sdc
  file copy -force $design_build/final.gds $handoff/$level.gds
}
puts "handoff: wrote the views of $corner"
