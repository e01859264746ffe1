# Finishing: fill cells, final database, DEF and netlist
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
load_stage 7_eco_4
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Double the trunk's single-cut vias and widen its tapered paths
# The router gives the trunk's rule to the vias it makes between routing layers, but pin access
# takes single-cut vias on every net, so each is swapped for the kit's double-cut via on the same layers.
# The router also tapers the trunk's wires to minimum width at the pins, and the version installed has no
# setting against it, so those paths take the trunk's rule again.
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

# The first double-cut via whose Metal1 lies inside one pin shape, at the point or moved along one axis by
# up to 0.1 um, the nearest first
# The router's access points sit on its grid, which can put a cut off the centre of a 0.26 um finger, where a
# double-cut via's Metal1 would leave the pin by a few nanometres. Returns the via and its offset.
proc fitting_via {candidates x y boxes} {
  set offsets {{0 0}}
  for {set step 5} {$step <= 100} {incr step 5} {
    lappend offsets [list $step 0] [list -$step 0] [list 0 $step] [list 0 -$step]
  }
  foreach offset $offsets {
    lassign $offset dx dy
    foreach via $candidates {
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "Metal1"} continue
        set vx1 [expr {$x + $dx + [$box xMin]}]
        set vy1 [expr {$y + $dy + [$box yMin]}]
        set vx2 [expr {$x + $dx + [$box xMax]}]
        set vy2 [expr {$y + $dy + [$box yMax]}]
        foreach pin $boxes {
          lassign $pin px1 py1 px2 py2
          if {$vx1 >= $px1 && $vy1 >= $py1 && $vx2 <= $px2 && $vy2 <= $py2} { return [list $via $dx $dy] }
        }
      }
    }
  }
  return ""
}

# Read a wire into a list of operations that can be written back with changes
proc decode_wire {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] } \
      $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType] [$decoder getLayer]] } \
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
      default { error "trunk: opcode $op in [$net getName]" }
  }
  return $ops
}

# The points of the path that starts at operation i, as a box in database units
proc path_box {ops i} {
  set xs {}
  set ys {}
  for {set j [expr {$i + 1}]} {$j < [llength $ops]} {incr j} {
    set kind [lindex $ops $j 0]
    if {$kind in {path junction short vwire}} break
    if {$kind in {point point_ext}} {
      lappend xs [lindex $ops $j 1]
      lappend ys [lindex $ops $j 2]
    }
  }
  if {![llength $xs]} { return "" }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# The double-cut Via1 candidates for operation i, less those that broke a rule there
proc pin_candidates {pin_vias avoid i} {
  if {![dict exists $avoid $i]} { return $pin_vias }
  lmap via $pin_vias {expr {[$via getName] in [dict get $avoid $i] ? [continue] : $via}}
}

# Whether a box comes within 1 um of a pad cell
# A widened path at the clock pad's input pin shorted with the pad's own Metal2 in run 14's sign-off, which the
# router's checker had not seen, so the trunk is left as routed at the pad.
proc near_pad {box} {
  if {![info exists ::pad_boxes]} {
    set ::pad_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match PAD* [[$inst getMaster] getType]]} continue
      set bbox [$inst getBBox]
      lappend ::pad_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  lassign $box x1 y1 x2 y2
  foreach pad $::pad_boxes {
    lassign $pad px1 py1 px2 py2
    if {$x1 <= $px2 + 1000 && $px1 <= $x2 + 1000 && $y1 <= $py2 + 1000 && $py1 <= $y2 + 1000} { return 1 }
  }
  return 0
}

# Write a trunk net's wire again with its changes
# A single-cut via between routing layers becomes the kit's double-cut via, a pin's single-cut Via1 becomes a
# double-cut Via1 where both cuts stay on the pin, and a path that the router tapered to minimum width at a pin
# takes the trunk's rule. Operations listed in keep are written as they were. Returns the changes, each as
# operation index, kind and box in database units; kind single marks a pin via that no double-cut via fits.
proc encode_wire {net ops keep avoid doubles} {
  set tech [ord::get_db_tech]
  set pin_vias [lmap name {Via1_DC1B Via1_DC1T Via1_DC1L Via1_DC1R} {$tech findVia $name}]
  set trunk_rule [$net getNonDefaultRule]
  set wide_layers {Metal2 Metal3 Metal4 Metal5}
  set boxes [pin_boxes $net]
  set edits {}
  set path_layer ""
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $ops $i]
    set rule ""
    if {[lindex $ops [expr {$i + 1}] 0] eq "rule"} { set rule [lindex $ops [expr {$i + 1}] 1] }
    set kind [lindex $item 0]
    if {$kind eq "path"} { set path_layer [[lindex $item 1] getName] }
    if {$kind in {junction short vwire}} { set path_layer "" }
    if {$kind in {path junction short} && $rule eq "" && $i ni $keep} {
      set layer [expr {$kind eq "junction" ? [lindex $item 3] : ($kind eq "path" ? [lindex $item 1] : [lindex $item 2])}]
      if {$layer ne "NULL" && $layer ne "" && [$layer getName] in $wide_layers} {
        set box [path_box $ops $i]
        if {$box ne "" && ([lindex $box 0] != [lindex $box 2] || [lindex $box 1] != [lindex $box 3]) && ![near_pad $box]} {
          set rule [$trunk_rule getLayerRule $layer]
          lappend edits [list $i taper {*}$box]
        }
      }
    }
    switch -- $kind {
      path { if {$rule ne ""} { $encoder newPath [lindex $item 1] [lindex $item 2] $rule } else { $encoder newPath [lindex $item 1] [lindex $item 2] } }
      junction {
        # The decoder repeats the junction's own point, which the encoder adds by itself.
        if {[lindex $ops [expr {$i + 1}] 0] eq "point"} { lset ops [expr {$i + 1}] 0 skip }
        if {[lindex $ops [expr {$i + 1}] 0] eq "rule" && [lindex $ops [expr {$i + 2}] 0] eq "point"} { lset ops [expr {$i + 2}] 0 skip }
        if {$rule ne ""} { $encoder newPath [lindex $item 1] [lindex $item 2] $rule } else { $encoder newPath [lindex $item 1] [lindex $item 2] } }
      short { if {$rule ne ""} { $encoder newPathShort [lindex $item 1] [lindex $item 2] [lindex $item 3] $rule } else { $encoder newPathShort [lindex $item 1] [lindex $item 2] [lindex $item 3] } }
      vwire { if {$rule ne ""} { $encoder newPathVirtualWire [lindex $item 1] [lindex $item 2] [lindex $item 3] $rule } else { $encoder newPathVirtualWire [lindex $item 1] [lindex $item 2] [lindex $item 3] } }
      point {
        lassign [lrange $item 1 2] x y
        # A path of one Metal1 point and a single-cut Via1, the router's pin access, whose double-cut via fits
        # the pin only a step away: the point moves onto the pin, and a Metal2 step at the trunk's width
        # leads back to the router's point, where the trunk's wire continues.
        set next [lindex $ops [expr {$i + 1}]]
        set after [lindex $ops [expr {$i + 2}] 0]
        if {$path_layer eq "Metal1" && [lindex $next 0] eq "tech_via" && [cut_count [lindex $next 1]] < 2 &&
            [cut_layer [lindex $next 1]] eq "Via1" && [expr {$i + 1}] ni $keep && ($after eq "" || $after in {path junction short vwire})} {
          set double [fitting_via [pin_candidates $pin_vias $avoid [expr {$i + 1}]] $x $y $boxes]
          if {$double ne "" && ([lindex $double 1] != 0 || [lindex $double 2] != 0)} {
            lassign $double via dx dy
            $encoder addPoint [expr {$x + $dx}] [expr {$y + $dy}]
            $encoder addTechVia $via
            set metal2 [$tech findLayer Metal2]
            $encoder newPath $metal2 ROUTED [$trunk_rule getLayerRule $metal2]
            $encoder addPoint [expr {$x + $dx}] [expr {$y + $dy}]
            $encoder addPoint $x $y
            lappend edits [list [expr {$i + 1}] pin_via $x $y $x $y [$via getName]]
            lset ops [expr {$i + 1}] 0 skip_via
            continue
          }
        }
        $encoder addPoint $x $y
      }
      point_ext {
        $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
        lassign [lrange $item 1 2] x y
      }
      tech_via {
        set via [lindex $item 1]
        if {$i in $keep} {
          # written as it was
        } elseif {[cut_count $via] < 2 && [cut_layer $via] eq "Via1"} {
          set double [fitting_via [pin_candidates $pin_vias $avoid $i] $x $y $boxes]
          if {$double ne ""} {
            lassign $double via dx dy
            if {$dx != 0 || $dy != 0} {
              # A via that fits only a step away, other than in the router's pin access paths, stays single.
              set via [lindex $item 1]
              lappend edits [list $i single $x $y $x $y]
            } else {
              lappend edits [list $i pin_via $x $y $x $y [$via getName]]
            }
          } else {
            lappend edits [list $i single $x $y $x $y]
          }
        } elseif {[cut_count $via] < 2 && [dict exists $doubles [cut_layer $via]] && ![near_pad [list $x $y $x $y]]} {
          set via [$tech findVia [dict get $doubles [cut_layer $via]]]
          lappend edits [list $i via $x $y $x $y]
        }
        $encoder addTechVia $via
      }
      via { $encoder addVia [lindex $item 1] }
      rect { $encoder addRect {*}[lrange $item 1 end] }
      iterm { $encoder addITerm [lindex $item 1] }
      bterm { $encoder addBTerm [lindex $item 1] }
      skip { lassign [lrange $item 1 2] x y }
      skip_via { set path_layer "" }
      rule {}
    }
  }
  $encoder end
  return $edits
}

# The centre lines of a wire's segments and its count of vias, widths, via names and steps of 0.1 um or less
# left out
proc wire_outline {net} {
  set items {}
  set vias 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set from [list [$point getX] [$point getY]]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set to [list [$point getX] [$point getY]]
      if {[[$shape cget -shape] isVia]} {
        incr vias
      } elseif {$to ne $from && abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) > 100} {
        lappend items [list [[$shape cget -layer] getName] {*}[lsort -integer [list [lindex $from 0] [lindex $to 0]]] {*}[lsort -integer [list [lindex $from 1] [lindex $to 1]]]]
      }
      set from $to
    }
  }
  list $vias [lsort $items]
}

# Check the rules around each change, and write back as they were the changes that a marker touches
# The detailed router's checker reads the layout in a box of 2 um around each change. A change that breaks a
# rule is taken back, or a pin via tries the kit's next double-cut via, and the check runs again, up to five times.
proc rewrite_trunk {nets doubles} {
  global design_build
  set saved [dict create]
  set keep [dict create]
  set avoid [dict create]
  set outlines [dict create]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    dict set saved [$net getName] [decode_wire $net]
    dict set keep [$net getName] {}
    dict set avoid [$net getName] [dict create]
    dict set outlines [$net getName] [wire_outline $net]
  }
  file delete $design_build/trunk_drc_kept.rpt
  write_db $design_build/trunk_routed.odb
  set last_round 5
  for {set round 1} {$round <= $last_round} {incr round} {
    set all_edits {}
    dict for {name ops} $saved {
      set net [[ord::get_db_block] findNet $name]
      foreach edit [encode_wire $net $ops [dict get $keep $name] [dict get $avoid $name] $doubles] { lappend all_edits [list $name {*}$edit] }
    }
    # The wire written back must run where the router's did
    dict for {name outline} $outlines {
      if {[wire_outline [[ord::get_db_block] findNet $name]] ne $outline} { error "finish: the trunk net $name no longer runs where it was routed" }
    }
    set tally [dict create taper 0 pin_via 0 via 0 single 0]
    foreach edit $all_edits { dict incr tally [lindex $edit 2] }
    puts "finish: trunk round $round: [dict get $tally taper] tapered paths widened, [dict get $tally pin_via] pin vias and\
      [dict get $tally via] other vias doubled, [dict get $tally single] pin vias left single where a second cut would leave the pin"
    set margin 2000
    set checked {}
    set boxes {}
    foreach edit $all_edits {
      lassign $edit name index kind x1 y1 x2 y2
      if {$kind eq "single"} continue
      lappend checked $edit
      lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
    set markers {}
    set marker_boxes {}
    foreach edit $checked box $boxes found [check_boxes $boxes $round] {
      if {!$found} continue
      lassign $edit name index kind
      lappend markers [list $name $index $kind $found [lindex $edit 7]]
      lappend marker_boxes $box
    }
    # A pin via with a marker takes the next double-cut via in the next round, and a path or via between
    # routing layers with a marker is written back as it was, unless a pin via of its net had a marker too
    set pin_boxes {}
    foreach marker $markers box $marker_boxes {
      lassign $marker name index kind found via
      if {$kind eq "pin_via" && $round < $last_round} {
        set tried {}
        if {[dict exists $avoid $name $index]} { set tried [dict get $avoid $name $index] }
        dict set avoid $name $index [concat $tried $via]
        lappend pin_boxes $box
      }
    }
    # A widened path with a marker beside a pin via of its own net tries that pin's next double-cut via first
    foreach marker $markers box $marker_boxes {
      lassign $marker name index kind
      if {$kind eq "pin_via" && $round < $last_round} continue
      set beside 0
      foreach other $pin_boxes { if {[boxes_meet $box $other]} { set beside 1 } }
      if {!$beside && $round < $last_round} {
        foreach edit $checked other $boxes {
          lassign $edit other_name other_index other_kind
          if {$other_kind ne "pin_via" || $other_name ne $name || ![boxes_meet $box $other]} continue
          set tried {}
          if {[dict exists $avoid $name $other_index]} { set tried [dict get $avoid $name $other_index] }
          dict set avoid $name $other_index [concat $tried [lindex $edit 7]]
          lappend pin_boxes $other
          set beside 1
        }
      }
      if {!$beside} { dict lappend keep $name $index }
    }
    puts "finish: trunk round $round: [llength $markers] changes with markers around them: $markers"
    if {![llength $markers]} break
    if {$round == $last_round} {
      # The last round's marked changes are written back as the router left them, which its check passed.
      dict for {name ops} $saved {
        encode_wire [[ord::get_db_block] findNet $name] $ops [dict get $keep $name] [dict get $avoid $name] $doubles
      }
      puts "finish: trunk round $round: the marked changes written back as routed"
    }
  }
}

proc boxes_meet {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Check each box in a session of its own, on the database as changed and on the database as routed, and count
# each box's markers that the routed layout does not have
# The router's checker reads the design once a session, so a second check in this session would read the
# first round's layout. A box can hold a marker of the routed layout beside the change (run 14: a 0.04 um gap
# 1.3 um from a widened path), which the change did not make.
proc run_check {database boxes prefix} {
  set channel [open $prefix.boxes w]
  puts $channel [join $boxes "\n"]
  close $channel
  exec env TRUNK_CHECK_DB=$database TRUNK_CHECK_BOXES=$prefix.boxes TRUNK_CHECK_OUT=$prefix \
    openroad -no_init -exit flow/trunk_check.tcl > $prefix.log 2>@1
  set results {}
  set index 0
  foreach box $boxes {
    set report ${prefix}_$index.rpt
    if {![file exists $report]} { error "finish: the rule check wrote no report $report" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set found {}
    set type ""
    foreach line [split $text "\n"] {
      if {[regexp {violation type: (.*)$} $line -> type]} continue
      if {[regexp {bbox = (.*)$} $line -> bbox]} { lappend found "$type $bbox" }
    }
    if {[regexp -all -line {^\s*violation type:} $text] != [llength $found]} { error "finish: unread markers in $report" }
    lappend results $found
    incr index
  }
  return $results
}

proc check_boxes {boxes round} {
  global design_build
  write_db $design_build/trunk_check.odb
  set changed [run_check $design_build/trunk_check.odb $boxes $design_build/trunk_check]
  set routed [run_check $design_build/trunk_routed.odb $boxes $design_build/trunk_routed]
  set counts {}
  foreach box $boxes now $changed before $routed {
    set new [lmap marker $now {expr {$marker in $before ? [continue] : $marker}}]
    if {[llength $new]} {
      set channel [open $design_build/trunk_drc_kept.rpt a]
      puts $channel "round $round, box $box:\n[join $new \n]"
      close $channel
    }
    lappend counts [llength $new]
  }
  file delete $design_build/trunk_check.odb
  return $counts
}

# The integers from first to last
proc index_range {first last} {
  set values {}
  for {set k $first} {$k <= $last} {incr k} { lappend values $k }
  return $values
}

# The Metal3 shape of a pad pin on a net, in die coordinates, or an empty list
proc pad_metal3_box {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match PAD* [[$inst getMaster] getType]]} continue
    set transform [$inst getTransform]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal3"} continue
        set xs {}
        set ys {}
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          set point [odb::new_Point $x $y]
          $transform apply $point
          lappend xs [$point getX]
          lappend ys [$point getY]
        }
        return [list {*}[lsort -integer $xs] {*}[lsort -integer $ys]]
      }
    }
  }
  return {}
}

# Take the trunk onto a pad pin's Metal3 shape at the pad's edge
# The clock pad's output pin is 0.29 um of Metal2 inside a Metal2 obstruction over the whole pad cell, and its
# Metal3 shape at the cell's edge lies 1.71 um clear of the cell's Metal3 obstruction. The router enters the
# pin on Metal2 at minimum width and climbs to the trunk's Metal3 by a via beside the pad; the Metal2 stub and
# that via give way to the Metal3 path at the trunk's width, lengthened to end flush with the pin's far edge.
# The change is checked by the router's checker against the layout as routed and taken back if it adds a marker.
proc pad_entry {net} {
  global design_build
  set pin [pad_metal3_box $net]
  if {![llength $pin]} { return 0 }
  lassign [list [lindex $pin 0] [lindex $pin 2] [lindex $pin 1] [lindex $pin 3]] px1 py1 px2 py2
  set ops [decode_wire $net]
  set count [llength $ops]
  # A Metal2 path without a rule from a point on the pin to a point P outside the pad
  set stub ""
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $ops $i]
    if {[lindex $item 0] ne "path" || [[lindex $item 1] getName] ne "Metal2" || [lindex $ops [expr {$i + 1}] 0] eq "rule"} continue
    set points {}
    set j [expr {$i + 1}]
    while {$j < $count && [lindex $ops $j 0] in {point point_ext}} { lappend points [lrange [lindex $ops $j] 1 2]; incr j }
    if {[llength $points] != 2 || $j < $count && [lindex $ops $j 0] ni {path junction short vwire}} continue
    set stub [list $i $j {*}$points]
    break
  }
  if {$stub eq ""} { return 0 }
  lassign $stub first last start end
  # The via path at P and the Metal3 path with the trunk's rule that starts at P
  set via_ops ""
  set metal3 ""
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $ops $i]
    if {[lindex $item 0] ne "path"} continue
    set next [lindex $ops [expr {$i + 1}]]
    set after [lindex $ops [expr {$i + 2}]]
    if {[lindex $next 0] eq "point" && [lrange $next 1 2] eq $end && [lindex $after 0] eq "tech_via" &&
        [[[lindex $after 1] getBottomLayer] getName] eq "Metal2" && [[[lindex $after 1] getTopLayer] getName] eq "Metal3"} {
      set via_ops [list $i [expr {$i + 2}]]
    }
    if {[[lindex $item 1] getName] eq "Metal3" && [lindex $next 0] eq "rule" && [lindex $after 0] eq "point_ext" &&
        [lrange $after 1 2] eq $end} {
      set metal3 [expr {$i + 2}]
    }
  }
  if {$via_ops eq "" || $metal3 eq ""} { return 0 }
  # The Metal3 path must run on from P along the stub's line, away from the pad
  set far [lindex $ops [expr {$metal3 + 1}]]
  if {[lindex $far 0] ne "point_ext"} { return 0 }
  lassign $start sx sy
  lassign $end ex ey
  lassign [lrange $far 1 2] fx fy
  set ext [lindex $ops $metal3 3]
  set half [expr {[[[lindex $ops [expr {$metal3 - 1}] 1] getLayer] getName] eq "Metal3" ? [[lindex $ops [expr {$metal3 - 1}] 1] getWidth] / 2 : 0}]
  if {$sy == $ey && $ey == $fy && ($fx - $ex) * ($ex - $sx) > 0 && $ey - $half >= $py1 && $ey + $half <= $py2} {
    set new [list [expr {$fx > $ex ? $px1 + $ext : $px2 - $ext}] $ey]
  } elseif {$sx == $ex && $ex == $fx && ($fy - $ey) * ($ey - $sy) > 0 && $ex - $half >= $px1 && $ex + $half <= $px2} {
    set new [list $ex [expr {$fy > $ey ? $py1 + $ext : $py2 - $ext}]]
  } else {
    return 0
  }
  set changed [lreplace $ops $metal3 $metal3 [list point_ext {*}$new $ext]]
  set drop [concat [index_range $first [expr {$last - 1}]] [index_range {*}$via_ops]]
  foreach k [lsort -integer -decreasing $drop] { set changed [lreplace $changed $k $k] }
  write_db $design_build/pad_routed.odb
  encode_wire $net $changed [index_range 0 [expr {[llength $changed] - 1}]] [dict create] {}
  set box [list [expr {min($px1, [lindex $new 0]) - 2000}] [expr {min($py1, [lindex $new 1]) - 2000}] \
    [expr {max($px2, $ex) + 2000}] [expr {max($py2, $ey) + 2000}]]
  write_db $design_build/pad_check.odb
  set now [lindex [run_check $design_build/pad_check.odb [list $box] $design_build/pad_check] 0]
  set before [lindex [run_check $design_build/pad_routed.odb [list $box] $design_build/pad_routed] 0]
  file delete $design_build/pad_check.odb $design_build/pad_routed.odb
  set added [lmap marker $now {expr {$marker in $before ? [continue] : $marker}}]
  if {[llength $added]} {
    encode_wire $net $ops [index_range 0 [expr {$count - 1}]] [dict create] {}
    puts "finish: [$net getName] left on the pad's Metal2 pin, since its Metal3 entry adds markers: $added"
    return 0
  }
  puts [format "finish: %s enters the pad's Metal3 pin at (%.3f, %.3f) um; the Metal2 stub from (%.3f, %.3f) and the via at (%.3f, %.3f) removed" \
    [$net getName] [expr {[lindex $new 0] / 1000.0}] [expr {[lindex $new 1] / 1000.0}] [expr {$sx / 1000.0}] [expr {$sy / 1000.0}] \
    [expr {$ex / 1000.0}] [expr {$ey / 1000.0}]]
  return 1
}

# Find the trunk by its rule
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk_nets $net }
}
set entries 0
foreach net $trunk_nets { incr entries [pad_entry $net] }
puts "finish: $entries trunk nets taken onto a pad pin's Metal3 shape"
set doubles {Via2 Via2_DC1L Via3 Via3_DC1B Via4 Via4_DC1L}
rewrite_trunk $trunk_nets $doubles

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
