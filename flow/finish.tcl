# Finishing: fill cells, final database, DEF and netlist
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
load_stage 7_eco_2
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Double the trunk's single-cut vias
# The router gives the trunk's rule to the vias it makes between routing layers, but pin access
# takes single-cut vias on every net, so each is swapped for the kit's double-cut via on the same layers.
proc cut_count {via} {
  llength [lsearch -all [lmap box [$via getBoxes] {[$box getTechLayer] getType}] CUT]
}
proc cut_layer {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { return [[$box getTechLayer] getName] }
  }
  return ""
}
# Metal1 pin shapes of a net in die coordinates
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
      }
    }
  }
  return $boxes
}

# The first double-cut via whose Metal1 at the point lies inside one pin shape
proc fitting_via {candidates x y boxes} {
  foreach via $candidates {
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] ne "Metal1"} continue
      set vx1 [expr {$x + [$box xMin]}]
      set vy1 [expr {$y + [$box yMin]}]
      set vx2 [expr {$x + [$box xMax]}]
      set vy2 [expr {$y + [$box yMax]}]
      foreach pin $boxes {
        lassign $pin px1 py1 px2 py2
        if {$vx1 >= $px1 && $vy1 >= $py1 && $vx2 <= $px2 && $vy2 <= $py2} { return $via }
      }
    }
  }
  return ""
}

proc double_trunk_vias {nets doubles} {
  set tech [ord::get_db_tech]
  set pin_vias [lmap name {Via1_DC1B Via1_DC1T Via1_DC1L Via1_DC1R} {$tech findVia $name}]
  set swapped 0
  set kept 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes [pin_boxes $net]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $op \
        $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] } \
        $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] } \
        $odb::dbWireDecoder_SHORT { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
        $odb::dbWireDecoder_VWIRE { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
        $odb::dbWireDecoder_POINT { lappend ops [list point {*}[$decoder getPoint]] } \
        $odb::dbWireDecoder_POINT_EXT { lappend ops [list point_ext {*}[$decoder getPoint_ext]] } \
        $odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via [$decoder getTechVia]] } \
        $odb::dbWireDecoder_VIA { lappend ops [list via [$decoder getVia]] } \
        $odb::dbWireDecoder_RECT { lappend ops [list rect {*}[$decoder getRect]] } \
        $odb::dbWireDecoder_ITERM { lappend ops [list iterm [$decoder getITerm]] } \
        $odb::dbWireDecoder_BTERM { lappend ops [list bterm [$decoder getBTerm]] } \
        $odb::dbWireDecoder_RULE { lappend ops [list rule [$decoder getRule]] } \
        default { error "trunk vias: opcode $op in [$net getName]" }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $ops]
    for {set i 0} {$i < $count} {incr i} {
      set item [lindex $ops $i]
      set rule ""
      if {[lindex $ops [expr {$i + 1}] 0] eq "rule"} { set rule [lindex $ops [expr {$i + 1}] 1] }
      switch -- [lindex $item 0] {
        path { if {$rule ne ""} { $encoder newPath [lindex $item 1] [lindex $item 2] $rule } else { $encoder newPath [lindex $item 1] [lindex $item 2] } }
        junction {
          # The decoder repeats the junction's own point, which the encoder adds by itself.
          if {[lindex $ops [expr {$i + 1}] 0] eq "point"} { lset ops [expr {$i + 1}] 0 skip }
          if {$rule ne ""} { $encoder newPath [lindex $item 1] [lindex $item 2] $rule } else { $encoder newPath [lindex $item 1] [lindex $item 2] } }
        short { if {$rule ne ""} { $encoder newPathShort [lindex $item 1] [lindex $item 2] [lindex $item 3] $rule } else { $encoder newPathShort [lindex $item 1] [lindex $item 2] [lindex $item 3] } }
        vwire { if {$rule ne ""} { $encoder newPathVirtualWire [lindex $item 1] [lindex $item 2] [lindex $item 3] $rule } else { $encoder newPathVirtualWire [lindex $item 1] [lindex $item 2] [lindex $item 3] } }
        point {
          $encoder addPoint [lindex $item 1] [lindex $item 2]
          lassign [lrange $item 1 2] x y
        }
        point_ext {
          $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
          lassign [lrange $item 1 2] x y
        }
        tech_via {
          set via [lindex $item 1]
          if {[cut_count $via] < 2 && [cut_layer $via] eq "Via1"} {
            # A pin's via is doubled only where its Metal1 stays inside the pin.
            set double [fitting_via $pin_vias $x $y $boxes]
            if {$double ne ""} {
              set via $double
              incr swapped
            } else {
              incr kept
            }
          } elseif {[cut_count $via] < 2 && [dict exists $doubles [cut_layer $via]]} {
            set via [$tech findVia [dict get $doubles [cut_layer $via]]]
            incr swapped
          }
          $encoder addTechVia $via
        }
        via { $encoder addVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
        iterm { $encoder addITerm [lindex $item 1] }
        bterm { $encoder addBTerm [lindex $item 1] }
        skip { lassign [lrange $item 1 2] x y }
        rule {}
      }
    }
    $encoder end
  }
  return [list $swapped $kept]
}

# Find the trunk by its rule
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk_nets $net }
}
set doubles {Via2 Via2_DC1L Via3 Via3_DC1B Via4 Via4_DC1L}
lassign [double_trunk_vias $trunk_nets $doubles] swapped kept
puts "finish: $swapped trunk vias doubled on [llength $trunk_nets] nets, $kept pin vias left single where a second cut would leave the pin"

# Fill the empty sites
# Plain fill only, because the kit's decap cells break Metal1 spacing beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies

# Rename nets that share an instance's name
# The tree's hand-placed buffers and delay buffers gave their names to their nets, and a Verilog netlist or
# SPEF reader then takes a net's node for a pin of the instance.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL"} { append new _ }
  $net rename $new
  incr renamed
}
puts "finish: $renamed nets renamed apart from their instances"

# Write the final views before extraction, which drops the router's patches
write_db $design_build/final.odb
write_def $design_build/final.def
write_verilog $design_build/final.v
puts "finish: wrote final.odb, final.def and final.v in $design_build"

# Time the routed design on extracted parasitics
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "finish: extracted %s setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
report_clock_skew -setup -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
