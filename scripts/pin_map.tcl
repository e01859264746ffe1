# Pin map of the chip from the final database: one row for each of the 72 pads
#
# Side and slot are measured from the layout, not taken from the pad's name: the side is the die edge nearest
# to the pad cell's centre, and each side's span between its two corner cells is cut into 18 equal slots,
# counted as the interface specification counts them (left side upward, bottom left to right, right side
# upward, top left to right). A pad whose centre lies more than 1 um from its slot's centre fails. The port or
# supply net is the net on the bond pad's own pin, and the bond pad's centre is that of the bond pad instance
# over the pad cell.
#
# PIN_MAP names the CSV file to write, PIN_MAP_DATABASE the database (default: the final one).

source [file dirname [info script]]/../flow/settings.tcl

set database [expr {[info exists ::env(PIN_MAP_DATABASE)] ? $::env(PIN_MAP_DATABASE) : "$design_build/final.odb"}]
set out $::env(PIN_MAP)
set failures 0
proc fail {message} {
  puts "pin_map: FAIL $message"
  incr ::failures
}
if {[catch {read_db $database} message]} {
  puts "pin_map: FAIL cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

# The corner cells bound each side's slots
set corners {}
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "PAD_SPACER" && [$master getName] eq "sg13g2_Corner"} { lappend corners $inst }
  if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} { lappend pads $inst }
  if {$type eq "COVER" && [string match bondpad_* [$master getName]]} { lappend bond_pads $inst }
}
if {[llength $corners] != 4} { fail "[llength $corners] corner cells, not 4" }
set corner_xs {}
set corner_ys {}
foreach corner $corners {
  set box [$corner getBBox]
  lappend corner_xs [$box xMin] [$box xMax]
  lappend corner_ys [$box yMin] [$box yMax]
}
# Inner edges of the corner cells: the slots run between them
set corner_xs [lsort -integer $corner_xs]
set corner_ys [lsort -integer $corner_ys]
set span_x1 [lindex $corner_xs 3]
set span_x2 [lindex $corner_xs 4]
set span_y1 [lindex $corner_ys 3]
set span_y2 [lindex $corner_ys 4]
set pitch_x [expr {double($span_x2 - $span_x1) / $slots_per_side}]
set pitch_y [expr {double($span_y2 - $span_y1) / $slots_per_side}]
puts "pin_map: slots run from [expr {$span_x1 / $dbu}] to [expr {$span_x2 / $dbu}] um in x and [expr {$span_y1 / $dbu}] to [expr {$span_y2 / $dbu}] um in y, at [format %.2f [expr {$pitch_x / $dbu}]] and [format %.2f [expr {$pitch_y / $dbu}]] um"

set rows {}
set order {left 0 bottom 1 right 2 top 3}
foreach pad $pads {
  set box [$pad getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list left [expr {$cx - $die_x1}] bottom [expr {$cy - $die_y1}] right [expr {$die_x2 - $cx}] top [expr {$die_y2 - $cy}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} { set side $name; set nearest $distance }
  }
  if {$side in {left right}} {
    set position [expr {($cy - $span_y1) / $pitch_y}]
    set pitch $pitch_y
  } else {
    set position [expr {($cx - $span_x1) / $pitch_x}]
    set pitch $pitch_x
  }
  set slot [expr {int(floor($position)) + 1}]
  set offset [expr {($position - ($slot - 0.5)) * $pitch / $dbu}]
  if {$slot < 1 || $slot > $slots_per_side} { fail "[$pad getName] lies outside the slots of the $side side" }
  if {abs($offset) > 1.0} { fail "[$pad getName] lies [format %.2f $offset] um from the centre of $side slot $slot" }

  # The bond pad over this pad cell, and the net on its pin
  set bond ""
  foreach candidate $bond_pads {
    set bbox [$candidate getBBox]
    if {[$bbox xMax] > [$box xMin] - 100 * $dbu && [$bbox xMin] < [$box xMax] + 100 * $dbu &&
        [$bbox yMax] > [$box yMin] - 100 * $dbu && [$bbox yMin] < [$box yMax] + 100 * $dbu &&
        [string match "*[$pad getName]" [$candidate getName]]} {
      set bond $candidate
    }
  }
  if {$bond eq ""} {
    fail "[$pad getName] has no bond pad"
    continue
  }
  set net ""
  foreach iterm [$bond getITerms] { if {[$iterm getNet] ne "NULL"} { set net [$iterm getNet] } }
  if {$net eq ""} {
    fail "the bond pad of [$pad getName] is on no net"
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    set kind supply
    set direction supply
  } else {
    set kind port
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { fail "net [$net getName] of [$pad getName] has [llength $bterms] ports"; continue }
    set direction [string map {INPUT in OUTPUT out INOUT inout} [[lindex $bterms 0] getIoType]]
  }
  set bbox [$bond getBBox]
  set bx [format %.3f [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]]
  set by [format %.3f [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]]
  lappend rows [list [dict get $order $side] $slot $side [$pad getName] [[$pad getMaster] getName] [$net getName] $kind $direction $bx $by]
}

set file [open $out w]
puts $file "# Pin map of peccary, written by scripts/pin_map.tcl (make handoff) from the final database"
puts $file "side,slot,pad_instance,pad_cell,net,kind,direction,bond_pad_x_um,bond_pad_y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts $file [join [list [lindex $row 2] [lindex $row 1] {*}[lrange $row 3 end]] ,]
}
close $file
puts "pin_map: wrote [llength $rows] pads to $out"
if {[llength $rows] != 72} { fail "[llength $rows] pads in the map, not 72" }
if {$failures} {
  puts "pin_map: FAIL with $failures failed items"
  exit 1
}
puts "pin_map: PASS 72 pads, each at the centre of its slot"
