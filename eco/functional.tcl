# Functional ECO 1 on the release database
source [file dirname [info script]]/../flow/settings.tcl
package require json

read_views
read_db $design_build/release.odb
read_constraints $constraints/func.sdc
set_wire_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the patched netlist's cones
set channel [open $design_build/cones.json]
set cones [json::json2dict [read $channel]]
close $channel
puts "eco1: [llength [dict get $cones cells]] cone cells and [llength [dict get $cones registers]] changed registers"

# Note every start cell with its place and status, and every net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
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

# Open the global routing for changes
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# Take the fill out, so that new cells can be placed
remove_fillers

# Index the registers by name
# The database keeps a register's bit index escaped, as in u_core.u_result_tx.crc\[3\].
proc register_key {name} { string map {\\ {}} [lindex [split $name "\$"] 0] }
proc escaped {name} { string map {\[ \\[ \] \\]} $name }
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin] }
  return [$iterm getNet]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Create the new registers as scan flops
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set sender_registers [lmap name [dict keys $registers] {
  expr {[string match u_core.u_result_tx.* $name] ? [dict get $registers $name] : [continue]}
}]
set new_registers {}
foreach register [dict get $cones registers] {
  set name [dict get $register name]
  if {[dict exists $registers $name]} continue
  set master [dict get $register master]
  if {![dict exists $scan_twins $master]} { error "eco1: no scan twin for $master of $name" }
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [escaped [dict get $register cell]]]
  [$flop findITerm Q] connect [odb::dbNet_create $block [escaped $name]]
  dict set registers $name $flop
  lappend new_registers $flop
}
puts "eco1: [llength $new_registers] new registers"

# Resolve each cone net to a new net or to the net of a boundary pin
set nets [dict create]
dict for {key boundary} [dict get $cones boundary] {
  set name [dict get $boundary instance]
  if {[dict get $boundary register]} {
    if {![dict exists $registers $name]} { error "eco1: boundary register $name is not in the database" }
    set inst [dict get $registers $name]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco1: boundary instance $name is not in the database" }
  }
  dict set nets $key [output_net $inst [dict get $boundary pin]]
}
proc cone_net {key} {
  if {![dict exists $::nets $key]} { dict set ::nets $key [odb::dbNet_create $::block $key] }
  dict get $::nets $key
}

# Create the cone cells
set new_cells {}
foreach cell [dict get $cones cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} { error "eco1: no master [dict get $cell master]" }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin key} [dict get $cell pins] { [$inst findITerm $pin] connect [cone_net $key] }
  lappend new_cells $inst
}

# Join each changed register's data input to its cone
set released_nets {}
foreach register [dict get $cones registers] {
  set flop [dict get $registers [dict get $register name]]
  set data [$flop findITerm D]
  if {[$data getNet] ne "NULL"} {
    lappend released_nets [$data getNet]
    $data disconnect
  }
  $data connect [cone_net [dict get $register data]]
}
puts "eco1: [llength $new_cells] cone cells created, [llength [dict get $cones registers]] data inputs joined to them"

# Remove the gates left without a load
# A net whose only loads are antenna diodes is dead. Its diodes stay in place, unconnected, because the antenna
# repair names each new diode after the count of those in the block, and a gap in the names would make it
# create a diode under a name already taken.
set physical {sg13g2_antennanp}
set removed {}
set pending $released_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[[[$iterm getInst] getMaster] getName] ni $physical} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  if {$driver eq "" || [dict exists $registers [register_key [$driver getName]]]} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [string match PAD* [$master getType]] || [string match sg13g2_tie* [$master getName]]} continue
  if {[llength [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]]} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $physical} { $iterm disconnect }
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [lsearch -exact $pending $input] < 0} { lappend pending $input }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set channel [open $design_build/eco1_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
puts "eco1: [llength $removed] cells left without a load removed, listed in eco1_removed.txt"

# Put each new cell at the mean place of the pins it joins
# New cells take the mean over their placed neighbours, in passes, so that a gate between two new gates
# lands between them. Registers of the release and memories stay where they are.
set movable [concat $new_registers $new_cells]
foreach inst $movable {
  $inst setLocation {*}[[lindex $sender_registers 0] getLocation]
}
set placed [dict create]
foreach inst $movable { dict set placed [$inst getName] 0 }
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $placed [$neighbour getName]] && ($pass == 0 || [[$neighbour getMaster] getName] eq "sg13g2_antennanp")} continue
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}] }
  }
}
foreach inst $movable { $inst setPlacementStatus PLACED }

# Join each new register to the clock at the nearest leaf that clocks the result sender
# A leaf at the fanout limit of 8 gets a new leaf buffer beside it on the same parent, which drives new
# registers alone, so that no clock pin of the release moves between leaves.
set leaf_limit 8
set leaves [dict create]
foreach inst $sender_registers {
  set net [[$inst findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match clkbuf_leaf_*_clk_* [$driver getName]]} continue
  dict set leaves [$driver getName] $driver
}
set added_leaves {}
set leaf_loads [dict create]
proc leaf_sinks {driver} {
  llength [lmap iterm [[[$driver findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}
foreach flop $new_registers {
  set nearest ""
  foreach driver [dict values $leaves] {
    if {$nearest eq "" || [distance $driver $flop] < [distance $nearest $flop]} { set nearest $driver }
  }
  set leaf $nearest
  if {[leaf_sinks $leaf] >= $leaf_limit} {
    set leaf ""
    foreach extra $added_leaves {
      if {[$extra getMaster] eq [$nearest getMaster] && [[$extra findITerm A] getNet] eq [[$nearest findITerm A] getNet]
          && [leaf_sinks $extra] < $leaf_limit} { set leaf $extra }
    }
  }
  if {$leaf eq ""} {
    set parent [[$nearest findITerm A] getNet]
    set name eco1_[$nearest getName]_[llength $added_leaves]
    set leaf [odb::dbInst_create $block [$nearest getMaster] $name]
    [$leaf findITerm A] connect $parent
    [$leaf findITerm X] connect [odb::dbNet_create $block ${name}_net]
    [[$leaf findITerm X] getNet] setSigType CLOCK
    $leaf setLocation {*}[$flop getLocation]
    $leaf setPlacementStatus PLACED
    lappend added_leaves $leaf
    lappend movable $leaf
    set fanout [llength [lmap iterm [$parent getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$fanout > $leaf_limit} { error "eco1: parent net [$parent getName] of [$nearest getName] would drive $fanout loads" }
    puts "eco1: leaf buffer $name added beside the full leaf [$nearest getName], parent [$parent getName] now drives $fanout"
  }
  set net [[$leaf findITerm X] getNet]
  [$flop findITerm CLK] connect $net
  dict lappend leaf_loads [$net getName] $flop
}
foreach extra $added_leaves {
  set net [[$extra findITerm X] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set flops [dict get $leaf_loads [$net getName]]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $extra setLocation [expr {int($sum_x / [llength $flops])}] [expr {int($sum_y / [llength $flops])}]
}
dict for {net flops} $leaf_loads { puts "eco1: clock net $net takes [llength $flops] new registers" }

# Take reset and scan enable from the nearest register of the sender that has a reset
# The sender's registers without a reset (the store's read data) have RESET_B tied high, which would leave a
# new register without its reset.
proc tied {net} {
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}
set reset_registers [lmap inst $sender_registers {expr {[tied [[$inst findITerm RESET_B] getNet]] ? [continue] : $inst}}]
foreach flop $new_registers {
  set nearest ""
  foreach inst $reset_registers {
    if {$nearest eq "" || [distance $inst $flop] < [distance $nearest $flop]} { set nearest $inst }
  }
  foreach pin {RESET_B SCE} { [$flop findITerm $pin] connect [[$nearest findITerm $pin] getNet] }
  puts "eco1: [$flop getName] takes reset and scan enable beside [$nearest getName]"
}

# Trace the scan chains from their inputs
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} { return $inst }
    if {[regexp {^sg13g2_(buf|dlygate|dlyb|inv)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_flop [$output getNet]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members {}
  set net [[[$block findInst pad_scan_in_$chain] findITerm p2c] getNet]
  while {[set flop [next_scan_flop $net]] ne ""} {
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $members
}
puts "eco1: release chains of [lmap members $chains {llength $members}] flops"

# Share the new registers between the chains that pass within 300 um of them
# Each chain's share brings it as near as possible to the others' length, and a chain takes its registers at
# its member nearest to them.
set sum_x 0.0
set sum_y 0.0
foreach flop $new_registers {
  lassign [$flop getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $new_registers]}]
set centre_y [expr {$sum_y / [llength $new_registers]}]
set near_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set best ""
  set best_distance 1e18
  foreach flop [lindex $chains $chain] {
    lassign [$flop getLocation] x y
    set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$d < $best_distance} { set best $flop; set best_distance $d }
  }
  if {$best_distance <= 300 * $dbu} { lappend near_chains [list $chain $best] }
}
set lengths [lmap members $chains {llength $members}]
set shares [dict create]
foreach entry $near_chains { dict set shares [lindex $entry 0] 0 }
for {set i 0} {$i < [llength $new_registers]} {incr i} {
  set shortest ""
  foreach chain [dict keys $shares] {
    set length [expr {[lindex $lengths $chain] + [dict get $shares $chain]}]
    if {$shortest eq "" || $length < $shortest_length} { set shortest $chain; set shortest_length $length }
  }
  dict incr shares $shortest
}
set left [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $new_registers]
foreach entry $near_chains {
  lassign $entry chain cut
  set count [dict get $shares $chain]
  if {!$count} continue
  # Take the registers nearest the cut, and link them in order of distance from it
  set ::cut_flop $cut
  set ordered [lsort -command {apply {{a b} {expr {[distance $a $::cut_flop] - [distance $b $::cut_flop]}}}} $left]
  set taken [lrange $ordered 0 [expr {$count - 1}]]
  set left [lrange $ordered $count end]
  set input [$cut findITerm SCD]
  set previous [$input getNet]
  $input disconnect
  foreach flop $taken {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  $input connect $previous
  puts "eco1: chain $chain takes $count new registers ahead of [$cut getName], [expr {[lindex $lengths $chain] + $count}] flops"
}

# Keep each release net that took new loads within the fanout limit of 8
# The new loads of such a net go behind buffers of their own, at most 8 to a buffer, and where the driver is
# still over the limit its release loads nearest a buffer join that buffer while it has room.
set fanout_limit 8
proc is_new {inst} { expr {![dict exists $::start_cells [$inst getName]]} }
proc pin_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y
}
proc net_loads {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}
  }
}
set isolation 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_new [$driver getInst]]} continue
  set loads [net_loads $net]
  if {[llength $loads] <= $fanout_limit} continue
  set fresh [lsort -command {apply {{a b} {expr {[lindex [pin_location $a] 0] - [lindex [pin_location $b] 0]}}}} \
    [lmap iterm $loads {expr {[is_new [$iterm getInst]] ? $iterm : [continue]}}]]
  if {![llength $fresh]} continue
  set release [lmap iterm $loads {expr {[is_new [$iterm getInst]] ? [continue] : $iterm}}]
  set groups {}
  for {set first 0} {$first < [llength $fresh]} {incr first $fanout_limit} {
    lappend groups [lrange $fresh $first [expr {$first + $fanout_limit - 1}]]
  }
  # Move release loads into groups with room until the driver is within the limit
  set excess [expr {[llength $release] + [llength $groups] - $fanout_limit}]
  for {set index 0} {$index < [llength $groups] && $excess > 0} {incr index} {
    set group [lindex $groups $index]
    lassign [pin_location [lindex $group 0]] gx gy
    set release [lsort -command {apply {{a b} {
      lassign [pin_location $a] ax ay
      lassign [pin_location $b] bx by
      expr {(abs($ax - $::gx) + abs($ay - $::gy)) - (abs($bx - $::gx) + abs($by - $::gy))}
    }}} $release]
    set ::gx $gx
    set ::gy $gy
    while {[llength $group] < $fanout_limit && $excess > 0} {
      lappend group [lindex $release 0]
      set release [lrange $release 1 end]
      incr excess -1
    }
    lset groups $index $group
  }
  if {$excess > 0} { error "eco1: [$net getName] stays over the fanout limit by $excess" }
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name eco1_fanout -net_name eco1_fanout_net \
      -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]]
    incr isolation
  }
  puts "eco1: [$net getName] took [llength $fresh] new loads, now behind [llength $groups] buffers"
}
puts "eco1: $isolation buffers keep release nets with new loads within a fanout of $fanout_limit"

# Place the new cells legally with every release cell held
proc place_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_connect
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 1] eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  check_placement
}
place_new_cells

# Time on the release's extraction, with placement estimates for the new nets
estimate_parasitics -placement
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $design_build/release.spef] 1]
read_spef -corner slow $design_build/release_max.spef
read_spef -corner fast $design_build/release_min.spef
sta::set_path_divider /
set_propagated_clock [all_clocks]

# Repair the new nets alone
# Every release cell and every net with a release pin is held, so that repair sizes and buffers only the cone,
# the new registers and their buffers. Paths to and from the forwarded result clock are
# left out of hold, as in the release.
set held [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1; dict set held i[$inst getName] $inst }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isDoNotTouch]} continue
  set release_pins [lmap iterm [$net getITerms] {expr {[is_new [$iterm getInst]] ? [continue] : 1}}]
  if {![llength $release_pins]} continue
  $net setDoNotTouch 1
  dict set held n$name $net
}
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 6
set_false_path -hold -to [get_clocks res_clk]
set_false_path -hold -from [get_clocks res_clk]
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5
dict for {key object} $held { $object setDoNotTouch 0 }
place_new_cells

# Check that no release cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "eco1: $moved release cells moved in placement" }
set added [llength [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : 1}}]]
puts "eco1: $added cells added and placed, no release cell moved"

# Report the new paths
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through [get_pins -of_objects [get_cells eco1*]] -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -through [get_pins -of_objects [get_cells eco1*]] -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Drop the wires of every net whose pins changed or moved
set after [net_shapes $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco1: $touched nets changed, their wires dropped"

# Route the clock trunk afresh
# The router, reading back the trunk's wide wires, reroutes parts of trunk nets around new cells and leaves the
# rest in pieces without a marker, so the release's ECO rounds routed them from their guides in every round.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr trunk_nets
}
puts "eco1: $trunk_nets trunk nets to be routed afresh"
global_route -end_incremental
global_connect
check_supplies

save_stage eco1_edit
