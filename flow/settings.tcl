# Flow settings by stage

set design_build $::env(DESIGN_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set constraints [file normalize [file dirname [info script]]/../constraints]
set_thread_count 8

# Views
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
set macro_names {
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
}
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# SRAM views come from the kit's own folder
# The flow platform lacks two of them, and its Liberty copies give DOUT a max_capacitance of 6.4e-14 pF.
proc macro_view {name kind {suffix ""}} {
  set file $name$suffix.$kind
  foreach folder [list $::sram_kit/$kind] {
    if {[file exists $folder/$file]} { return $folder/$file }
  }
  error "no $kind view for $name"
}

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::pad_lefs { read_lef $lef }
  foreach macro $::macro_names { read_lef [macro_view $macro lef] }
  define_corners {*}[dict keys $::corner_files]
  dict for {corner files} $::corner_files {
    lassign $files cells pads macro_corner
    read_liberty -corner $corner $::platform/lib/$cells.lib
    read_liberty -corner $corner $::platform/lib/$pads.lib
    foreach macro $::macro_names { read_liberty -corner $corner [macro_view $macro lib _$macro_corner] }
  }
}

# Load a saved stage with its constraints and wire parasitics
proc load_stage {name {mode func}} {
  read_views
  read_db $::design_build/$name.odb
  read_constraints $::constraints/$mode.sdc
  set_wire_parasitics
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set said [sta::redirect_string_end]
  puts -nonewline $said
  if {$failed} { error "constraints: $file: $message" }
  if {[regexp -line {^.*(not found|matches nothing|STA-0[0-9]+).*$} $said line]} {
    error "constraints: $file: $line"
  }
}

# Stop on endpoints that no constraint reaches, apart from those that another mode times
proc check_constraints {exempt} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set said [sta::redirect_string_end]
  set found {}
  set heading ""
  foreach line [split $said "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    set name [string trim $line]
    if {$name eq "" || ([string match "*unconstrained endpoints*" $heading] && $name in $exempt)} continue
    lappend found "$heading $name"
  }
  if {[llength $found]} {
    puts [join $found "\n"]
    error "constraints: check_setup found [llength $found] unconstrained or unclocked points"
  }
  puts "constraints: check_setup is clean, apart from [llength $exempt] points that shift mode times"
}

# Stop on any supply pin that is left open
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} { error "supplies: [llength $open] open supply pins, such as [lrange $open 0 4]" }
  puts "supplies: every supply pin is connected"
}

# Wire RC per unit length at the slow corner, from the kit's flow correlation
proc set_wire_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  # The platform's via figures are a tenth of the technology LEF's 20 ohm a cut, which sign-off extracts with.
  foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance 20.0E-3 }
  set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# Extraction rules, as sign-off uses them
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Routing layers
set min_routing_layer Metal2
set max_routing_layer Metal5

# Floorplan
set core_utilization 0.53
set io_offset 140.0
set pad_depth 180.0
set pad_width 80.0
set ring_space 55.0
set slots_per_side 18
set macro_halo 40.0
set min_pin_channel 120.0

# Placement
set place_density 0.62
set scan_chains 4

# Save a stage
proc save_stage {name} {
  write_db $::design_build/$name.odb
  puts "flow: saved $::design_build/$name.odb"
}
