# Signal layers of the final database: signals and clocks route on Metal1 to Metal5
#
# Fails on any wire or via of a signal or clock net above Metal5 (TopVia1, TopMetal1, TopVia2, TopMetal2).
# A net is a signal or clock net unless its type is POWER or GROUND. Its routing is what the database holds as
# the net's wire (every path, via and patch that the router and the finishing stage wrote) and as its special
# wires. The metal inside the pad cells and the bond pads belongs to their masters (sg13g2_IOPad*, bondpad_70x70)
# and is no wire of any net, so it is not read. A port's pin is no wire either: a pin above Metal5 is counted
# apart, and passes only where it lies wholly on a bond pad instance (the chip's ports are its bond pads);
# any other such pin fails.
#
# Fails too when the database cannot be read, or when it holds no routed signal wire at all.
# LAYER_DATABASE names the database (default: the final one).

source [file dirname [info script]]/../flow/settings.tcl

set top_signal_layer Metal5
set failures 0
set shown 0
proc fail {message} {
  incr ::failures
  # Every failure counts; the first 50 are printed one a line
  if {[incr ::shown] <= 50} { puts "layer_check: FAIL $message" }
}
proc finish {} {
  if {$::failures} {
    puts "layer_check: FAIL with $::failures failed items"
    exit 1
  }
  puts "layer_check: PASS no wire or via of a signal or clock net above $::top_signal_layer"
  exit 0
}

set database [expr {[info exists ::env(LAYER_DATABASE)] ? $::env(LAYER_DATABASE) : "$design_build/final.odb"}]
puts "layer_check: database $database"
if {![file exists $database]} {
  fail "$database does not exist"
  finish
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL" || $tech eq "NULL"} {
  fail "$database holds no block or no technology"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set limit [$tech findLayer $top_signal_layer]
if {$limit eq "NULL"} {
  fail "the technology has no layer $top_signal_layer"
  finish
}
set limit_number [$limit getNumber]
proc above {layer} { expr {$layer ne "NULL" && [$layer getNumber] > $::limit_number} }
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# Counts of signal wiring by layer: path segments and vias (by cut layer)
set segments {}
set vias {}
set nets_routed 0
set nets_signal 0

proc via_layers {via} {
  list [$via getBottomLayer] [$via getTopLayer]
}

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  incr nets_signal
  set name [$net getName]

  # Special wires of a signal or clock net
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [via_layers $via] bottom top
        dict incr vias "[$bottom getName]-[$top getName] (special)"
        if {[above $top]} { fail "$type net $name: special via [$via getName] to [$top getName] at [um [$sbox xMin]] [um [$sbox yMin]]" }
      } else {
        set layer [$sbox getTechLayer]
        dict incr segments "[$layer getName] (special)"
        if {[above $layer]} { fail "$type net $name: special wire on [$layer getName] at [um [$sbox xMin]] [um [$sbox yMin]]" }
      }
    }
  }

  # The net's routed wire
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr nets_routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set first 1
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set first 1
        if {[above $layer]} { fail "$type net $name: path on [$layer getName]" }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        # A path's second and later points each end a segment on the path's layer
        if {!$first} {
          dict incr segments [$layer getName]
          if {[above $layer]} {
            lassign [$decoder getPoint] x y
            fail "$type net $name: wire on [$layer getName] to [um $x] [um $y]"
          }
        }
        set first 0
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign [via_layers $via] bottom top
        dict incr vias "[$bottom getName]-[$top getName]"
        if {[above $top]} { fail "$type net $name: via [$via getName] to [$top getName]" }
        # The path goes on from the via on its other layer
        set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
      } \
      $odb::dbWireDecoder_RECT {
        dict incr segments "[$layer getName] (patch)"
        if {[above $layer]} { fail "$type net $name: patch on [$layer getName]" }
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM - \
      $odb::dbWireDecoder_RULE {} \
      default { fail "$type net $name: unknown wire operation $op"; break }
  }
}

# Port pins above Metal5: each must lie wholly on a bond pad
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "COVER" && [string match bondpad_* [$master getName]]} {
    set box [$inst getBBox]
    lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set port_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {![above $layer]} continue
      set on_pad 0
      foreach pad $bond_pads {
        lassign $pad x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} { set on_pad 1; break }
      }
      if {$on_pad} {
        incr port_pins
      } else {
        fail "port [$bterm getName]: pin on [$layer getName] at [um [$box xMin]] [um [$box yMin]] lies on no bond pad"
      }
    }
  }
}

# Summary
set total_segments 0
foreach layer [lsort [dict keys $segments]] {
  puts [format "layer_check: %-22s %8d wire segments" $layer [dict get $segments $layer]]
  incr total_segments [dict get $segments $layer]
}
foreach pair [lsort [dict keys $vias]] {
  puts [format "layer_check: %-22s %8d vias" $pair [dict get $vias $pair]]
}
puts "layer_check: $nets_signal signal and clock nets, $nets_routed with a routed wire, $total_segments wire segments"
puts "layer_check: [llength $bond_pads] bond pads; $port_pins signal port pins above $top_signal_layer, each on a bond pad, are ports and not routing"
if {$total_segments == 0} { fail "no routed signal wire in $database" }
finish
