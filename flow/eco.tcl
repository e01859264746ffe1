# Timing ECO on the routed database
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan_enable.tcl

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
# The slow corner reads the max RC extraction and the fast corner the min. Run 12 timed both on the nominal
# one, which read a BIST path 0.59 ns faster than sign-off.
estimate_parasitics -placement
proc read_routed_spef {stage} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $stage.spef] 1]
  read_spef -corner slow ${stage}_max.spef
  read_spef -corner fast ${stage}_min.spef
  sta::set_path_divider /
}
read_routed_spef $design_build/$::env(ECO_SPEF)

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

# List the pins that the extraction shows near a slew or capacitance limit
# repair_design judges each net on placement estimates, which left nets of 0.2 to 0.45 pF on single-drive cells
# at slews of up to 3.47 ns in run 9, where the extraction of the same wires gave the miss. A pin is listed here
# from the extracted parasitics at 90% of its own limit. A design-wide limit of 90% would hold a strong buffer
# to a single-drive cell's 0.3 pF, and run 11 split 0.3 to 0.4 pF nets of 16-drive buffers into chains that
# cost 1.2 ns on a BIST compare path.
proc extracted_violators {} {
  set candidates {}
  set_max_transition [expr {0.9 * 1.2}] [current_design]
  set_max_capacitance 0.27 [current_design]
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { dict set candidates $pin 1 }
    }
  }
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]

  # Judge each candidate against its own limit, on its own net
  set pins {}
  set nets [dict create]
  foreach name [dict keys $candidates] {
    set net [get_nets -of_objects [sta::find_pin $name]]
    if {$net ne ""} { dict set nets [get_full_name $net] $net }
  }
  foreach net [dict values $nets] {
    foreach corner {slow fast} {
      sta::redirect_string_begin
      report_check_types -max_slew -max_capacitance -net $net -max_count 1000 -corner $corner
      set text [sta::redirect_string_end]
      foreach line [split $text "\n"] {
        if {![regexp {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\((VIOLATED|MET)\)} $line -> pin limit value]} continue
        if {$value > 0.9 * $limit} { lappend pins $pin }
      }
    }
  }
  puts "eco: [dict size $candidates] candidate pins on [dict size $nets] nets, [llength [lsort -unique $pins]] over 90% of their own limits"
  return [lsort -unique $pins]
}

proc net_cap_pf {net} {
  expr {1e12 * [sta::Net_capacitance $net [sta::find_scene slow] max]}
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Give one net near its slew or capacitance limit a strong driver
# The misses are weak drivers on long wires (0.2 to 0.45 pF over up to 1.6 mm), whose wire delay is small
# against the drive. A driving buffer is resized in place, and any other driver gets a buffer beside it.
# Splitting such a net's loads between buffers at their centres (run 11) left the driver on the same wire and
# stacked a buffer on the net in every round.
proc buffer_net {net} {
  set driver ""
  foreach pin [get_pins -of_objects $net -filter "direction == output"] { set driver $pin }
  if {$driver eq ""} { return 0 }
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 0} { return 0 }
  set strong [expr {[net_cap_pf $net] < 0.8 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} {
    if {$size >= 16} {
      puts "eco: [$inst getName] ($master) stays on [get_full_name $net], whose driver is the strongest buffer"
      return 0
    }
    if {$size >= 8} { set strong sg13g2_buf_16 }
    lappend ::eco_resizes [list $inst $strong]
    return 1
  }
  lassign [pin_xy $driver] dx dy
  insert_buffer -buffer_cell $strong -net $net -buffer_name eco_drive -net_name eco_drive_net -location [list $dx $dy]
  return 1
}

# Resize the listed buffers once every buffer is inserted
# insert_buffer on a net whose load had just been resized stopped with EST-0104 in run 13.
set eco_resizes {}
proc resize_weak_drivers {} {
  foreach resize $::eco_resizes {
    lassign $resize inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "eco: [llength $::eco_resizes] driving buffers resized"
}

proc buffer_extracted_violators {block} {
  set nets [dict create]
  set macro_loads {}
  foreach name [extracted_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "eco: no pin $name in the timing graph" }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "pad"} continue
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] ne "NULL" || [sta::is_clock $pin]} continue
    if {[$iterm isInputSignal] && [$master isBlock]} {
      lappend macro_loads $pin
      continue
    }
    dict set nets [$net getName] [get_nets -of_objects $pin]
  }
  # Memory pins are held nearer their limits (64 fF and 0.6 ns at the slow corner), which the cells'
  # margin missed by a few per cent in run 10: outputs from 48 fF and inputs from 0.5 ns.
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
  foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [net_cap_pf $net] <= 0.048} continue
    dict set nets [[sta::sta_to_db_net $net] getName] $net
  }
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.5 || [sta::is_clock $pin]} continue
    if {[lsearch -exact $macro_loads $pin] < 0} { lappend macro_loads $pin }
  }
  set count 0
  dict for {name net} $nets { incr count [buffer_net $net] }
  foreach pin $macro_loads {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name eco_macro_in -net_name eco_macro_in_net
    incr count
  }
  puts "eco: [dict size $nets] nets and [llength $macro_loads] memory inputs near their limits in the extraction, $count buffers"
  return $count
}

# Buffer the register clock pins that the extraction shows slow
# The tree builder left a few registers on upper tree levels, up to 330 um from their buffer, whose clock pins
# read 184 ps at the typical corner (run 9). A clock pin over 0.15 ns at the worst corner loaded (slow) gets a
# buffer beside it. report_check_types leaves clock pins out of a design-wide slew limit, so each pin's own
# slew is read.
proc buffer_slow_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.15} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getNonDefaultRule] ne "NULL"} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name eco_clock_pin -net_name eco_clock_pin_net
    lappend pins [format "%s %.3f ns" [get_full_name $pin] $slew]
  }
  puts "eco: [llength $pins] register clock pins buffered: $pins"
}

# Tell whether a register's clock comes through a clock mux
# The receiver's and the SPI port's registers run on their own clocks in func mode, and on clk through their
# clock muxes in shift mode, so shift mode alone times their data inputs against clk.
proc behind_clock_mux {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { return 0 }
  set net [$clock getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set driver_inst [$driver getInst]
    if {[string match {*clock_mux.u_cell} [$driver_inst getName]] || [string match {*sck_mux.u_cell} [$driver_inst getName]]} {
      return 1
    }
    set inputs [lmap iterm [$driver_inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {![llength $inputs]} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Delay the shift-mode hold misses that func mode does not time, at the pin
# repair_timing puts a hold buffer at the driver of the violating loads, which in run 13 put a 0.86 ns delay
# cell on the BIST's expected bit, ahead of its functional fanout, where shift mode sees no setup. A chain
# at the scan input itself delays only the shift path, which func mode never times. The data inputs of
# registers behind a clock mux are delayed the same way: func mode times them on rx_clk (260.4 ns) or spi_sck
# (50 ns), or as crossings of 8.68 ns without clock latency, and run 13 left 20 of them missing hold in shift
# mode by up to 0.320 ns, since no func round saw them. Every other data input is left to the func rounds' hold
# repair, which weighs its setup. A pin with less than 2 ns of shift-mode setup slack is left too. The scan
# enable pins are delayed together at the pad first.
proc repair_scan_hold {margin} {
  delay_scan_enable $margin
  set cells 0
  set receiver_pins [dict create]
  set enable_pins [dict create]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set pins [dict create]
    set data 0
    # Read every endpoint before any other timing query, which can free the paths found (a crash in run 14)
    set ends [dict create]
    foreach corner {fast slow} {
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        dict set ends [get_full_name $pin] $pin
      }
    }
    dict for {name pin} $ends {
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        dict set pins $name $pin
        continue
      }
      if {[get_property $pin lib_pin_name] eq "SCE"} {
        dict set enable_pins $name 1
        continue
      }
      set setup [get_property $pin slack_max]
      if {[behind_clock_mux $pin] && [string is double -strict $setup] && $setup > 2.0} {
        dict set pins $name $pin
        dict set receiver_pins $name 1
        continue
      }
      incr data
    }
    if {[dict size $pins] == 0} break
    dict for {name pin} $pins {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name eco_scan_hold -net_name eco_scan_hold_net
      incr cells
    }
    puts "eco: shift hold pass $pass, [dict size $pins] scan and receiver inputs delayed, $data data endpoints left to func"
  }
  puts "eco: $cells shift hold delay cells, of which [dict size $receiver_pins] at data inputs of registers behind a clock mux"
  if {[dict size $enable_pins]} {
    puts "eco: [dict size $enable_pins] scan enable pins still short of the hold margin after the pad's delay cells"
  }
}

# Bring the early parts of the core clock's tree up towards its latest sink
# The tree builder balances each tree on placement estimates, and on the routed extraction the core clock's
# sinks spread over 0.83 ns (run 14's route: 2.30 to 3.14 ns), against the 0.6 ns limit, with a late branch of
# 102 registers in the centre region at 3.08 to 3.14 ns and most sinks at 2.5 to 2.6 ns. Each buffer of the
# tree is given the lowest and highest arrival of the sinks below it. From the top down, a buffer whose sinks
# include any earlier than the latest arrival less the skew target gets delay buffers at its input, as many as
# keep its own latest sink under the latest arrival, so that one chain lifts a whole subtree and only branches
# with a late sink are split further. A delay buffer counts as 0.12 ns here, more than it gives on a buffer's
# input, so that the estimate falls short of the latest arrival rather than past it. On run 14's shift-round
# database, 38 delay buffers ahead of 12 tree buffers took the skew on the round's extraction from 0.842 to
# 0.531 ns, with the latest arrival at 3.133 ns. It runs in every func round, each on its own extraction.
proc balance_clock_skew {target} {
  set block [ord::get_db_block]
  set sinks [all_registers -clock clk -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} { lappend sinks $pin }
    }
  }
  # Each tree buffer: its parent tree buffer and the arrivals below it
  set low [dict create]
  set high [dict create]
  set parent [dict create]
  set latest 0.0
  set earliest 1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set child ""
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set name [$inst getName]
      if {![string match clkbuf_* $name] && ![string match clk_delay* $name] && ![string match eco_skew* $name]} break
      if {$child ne ""} { dict set parent $child $name }
      dict set low $name [expr {[dict exists $low $name] ? min([dict get $low $name], $arrival) : $arrival}]
      dict set high $name [expr {[dict exists $high $name] ? max([dict get $high $name], $arrival) : $arrival}]
      set child $name
      set net [[$inst findITerm A] getNet]
    }
  }
  set floor [expr {$latest - $target}]
  puts [format "eco: core clock sinks arrive at %.3f to %.3f ns, %.3f ns of skew; subtrees whose sinks start before %.3f ns are delayed" \
    $earliest $latest [expr {$latest - $earliest}] $floor]
  # Children of each buffer, and the tops of the trees
  set children [dict create]
  set tops {}
  foreach name [dict keys $low] {
    if {[dict exists $parent $name]} { dict lappend children [dict get $parent $name] $name } else { lappend tops $name }
  }
  set step 0.12
  set stack [lmap name $tops {list $name 0.0}]
  set inserted 0
  set heads 0
  while {[llength $stack]} {
    lassign [lindex $stack end] name shift
    set stack [lrange $stack 0 end-1]
    set lowest [expr {[dict get $low $name] + $shift}]
    set highest [expr {[dict get $high $name] + $shift}]
    if {$lowest < $floor} {
      set count [expr {int(($latest - 0.05 - $highest) / $step)}]
      if {$count >= 1} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/A] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_skew -net_name eco_skew_net
        }
        set shift [expr {$shift + $count * $step}]
        incr inserted $count
        incr heads
      }
    }
    if {[dict exists $children $name]} {
      foreach child [dict get $children $name] { lappend stack [list $child $shift] }
    }
  }
  puts "eco: $inserted delay buffers ahead of $heads clock tree buffers"
}

# Split clock nets over the Liberty's fanout limit of 8
# With buffers up to 400 um apart, the tree builder gave two small trees' roots 32 and 16 loads (run 14's
# sign-off: the lag lane's sum clock and the SPI clock). The loads, antenna diodes left out, are cut into
# groups of at most 8 along x, each behind a 16-drive buffer at its centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clk_* $name] && ![string match eco_skew* $name]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    if {[llength $loads] <= $limit} continue
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $group {
        lassign $load x y load_inst mterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [$load_inst getName]/$mterm]
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name eco_fanout -net_name eco_fanout_net \
        -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    }
    puts "eco: $name drove [llength $loads] loads, now split between $groups buffers"
    incr split
  }
  puts "eco: $split clock nets over a fanout of $limit split"
}

# Buffer the memory inputs that the last round's antenna check left over the limit
# A memory's pins lie along its lower edge, where the antenna repair found no room for a diode at the clock
# pin of one bank (run 14: 378 against 200 on Metal3, after two rounds). A buffer beside the pin leaves only
# a short wire on the pin.
proc buffer_antenna_macro_pins {report} {
  if {![file exists $report]} { error "eco: no antenna report $report" }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} { set pin [string map {\\ {}} $pin] }
    if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins $pin] < 0} { lappend pins $pin }
  }
  set buffered {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
    lassign [pin_xy $pin] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] -buffer_name eco_antenna -net_name eco_antenna_net
    lappend buffered $name
  }
  puts "eco: [llength $buffered] memory inputs over the antenna limit in $report buffered: $buffered"
}

# Give a strong driver to each slow stage of the paths that the extraction shows near a setup miss
# repair_timing judges the nets that it changes on placement estimates, and on a BIST compare path each round's
# repair read about 0.5 ns better than the next round's extraction (run 15: +0.103 ns on estimates, -0.416 ns
# extracted), with single-drive gates on long wires at slews of up to 1.48 ns. On the extraction, every output
# on a path within the margin of a setup miss whose slew is over the given figure gets a strong driver, as
# for the nets near their limits, before repair_timing runs. The endpoints are read before any other timing
# query, which can free the paths found.
proc drive_slow_path_stages {margin slew} {
  set pins [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      dict set pins [get_full_name $pin] $pin
    }
  }
  set nets [dict create]
  dict for {name pin} $pins {
    if {[get_property $pin direction] ne "output"} continue
    set value [get_property $pin slew_max]
    if {![string is double -strict $value] || $value <= $slew} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND CLOCK} || [$db_net getNonDefaultRule] ne "NULL"} continue
    dict set nets [$db_net getName] $net
  }
  set count 0
  dict for {name net} $nets { incr count [buffer_net $net] }
  puts "eco: [dict size $nets] nets on paths within $margin ns of a setup miss driven at over $slew ns of slew, $count drivers strengthened: [dict keys $nets]"
}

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
# Shift mode repairs hold and the extraction's near misses alone, since its clock runs at 50 ns. Its round
# comes first, so that the functional rounds time its buffers on extracted wires (run 11 lost 1.2 ns of setup
# and broke slew at 7 pins in a last shift round whose changes no round saw).
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
# The closing shift round (ECO_HOLD_ONLY) adds only the shift-mode hold cells, which no func path sees
if {![info exists ::env(ECO_HOLD_ONLY)]} {
  buffer_extracted_violators $block
  buffer_slow_clock_pins
  split_clock_fanout 8
  buffer_antenna_macro_pins $design_build/[expr {$eco_from eq "7_route" ? "7" : $eco_from}]_antenna.rpt
  if {$eco_mode eq "func"} { drive_slow_path_stages 0.1 0.5 }
  if {[info exists ::env(ECO_SKEW)]} { balance_clock_skew 0.55 }
  resize_weak_drivers
}
if {$eco_mode eq "func"} {
  # Rebuffer on estimates in the first func round only
  # In the last round of run 12, repair_design's buffers cost a BIST compare path 1.2 ns on estimates, which
  # repair_timing won back on estimates and sign-off's extraction did not confirm.
  if {[info exists ::env(ECO_DESIGN_REPAIR)]} { repair_design -slew_margin 30 -cap_margin 20 }
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 6
  set_false_path -hold -to [get_clocks res_clk]
  set_false_path -hold -from [get_clocks res_clk]
}
if {$eco_mode eq "func"} {
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
} else {
  repair_scan_hold 0.08
}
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

# Route the clock trunk afresh in every round
# The router, reading back the trunk's wide wires, rerouted part of three trunk nets around new cells and left
# the rest of each in pieces without a marker (run 9), so their wires are dropped and routed from their guides.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr trunk_nets
}
puts "eco: $trunk_nets trunk nets to be routed afresh"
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
