# Floorplan and scan check of the placed design
source [file dirname [info script]]/../flow/settings.tcl

read_views
read_db $design_build/5_place.odb
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}
proc pass {message} { puts "check_floorplan: pass $message" }
proc um {value} { expr {$value / 1000.0} }

# Damage a copy in memory to show that the check fails (make check-floorplan-bad)
if {[info exists ::env(CHECK_DAMAGE)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} { $inst setPlacementStatus PLACED; $inst setOrient R180; break }
  }
  set pad [$block findInst pad_clk]
  $pad setPlacementStatus PLACED
  lassign [$pad getLocation] x y
  $pad setLocation $x [expr {$y + 400000}]
  puts "check_floorplan: damaged one macro's orientation and the clk pad's slot"
}

# Flow settings
if {$max_routing_layer ne "Metal5" || $min_routing_layer ne "Metal2"} {
  fail "signal layers are $min_routing_layer to $max_routing_layer, not Metal2 to Metal5"
} else { pass "signal layers Metal2 to Metal5" }
if {$macro_halo < 40.0 || $min_pin_channel < 120.0} {
  fail "halo $macro_halo um and pin channel $min_pin_channel um, against 40 and 120"
} else { pass "halo $macro_halo um, pin channel $min_pin_channel um" }

# Utilization of the core by cells and macros
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst } elseif {[$master isCore]} { lappend cells $inst } else continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
if {$utilization > $core_utilization + 0.07} {
  fail [format "utilization %.1f%% is over the planned %.0f%% plus the 7 points that scan and repair take" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
} else { pass [format "utilization %.1f%% (planned %.0f%% before scan and repair)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]] }

# Macro orientation, legality and pin edges
set expected {
  {ring[_a-z]*\\?\[?0} MX  {ring[_a-z]*\\?\[?1} R0  {ring[_a-z]*\\?\[?2} MX  {ring[_a-z]*\\?\[?3} R0
  {bank[_a-z]*\\?\[?0} R0  {bank[_a-z]*\\?\[?1} MX  {fwd} MX  {rep[_a-z]*\\?\[?0} R0  {rep[_a-z]*\\?\[?1} MX
  {dly[_a-z]*\\?\[?0} R0  {dly[_a-z]*\\?\[?1} R0  {u_store} MX
}
if {[llength $macros] != 12} { fail "[llength $macros] macros, not 12" }
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set wanted ""
  dict for {pattern orientation} $expected {
    if {[regexp -- "${pattern}(\[^0-9\]|$)" [string tolower $name]]} { set wanted $orientation }
  }
  if {$orient ni {R0 MX}} { fail "$name is $orient; only R0 and MX are used" }
  if {$wanted ne "" && $orient ne $wanted} { fail "$name is $orient, the plan has $wanted" }
  if {$wanted eq ""} { fail "$name is not in the plan's macro table" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$name is off the 5 nm grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [lindex $macros $i]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [lindex $macros $j]
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    set overlap_x [expr {min([$boxa xMax], [$boxb xMax]) - max([$boxa xMin], [$boxb xMin])}]
    if {$overlap_x <= 0} continue
    if {[$boxa yMin] < [$boxb yMax] && [$boxb yMin] < [$boxa yMax]} { fail "[$a getName] overlaps [$b getName]"; continue }
    # Facing pin edges: the lower macro in MX, the upper in R0
    if {[$boxa yMin] < [$boxb yMin]} { lassign [list $a $b] lower upper } else { lassign [list $b $a] lower upper }
    if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && [$upper getBBox] ne "" &&
        [[$upper getBBox] yMin] - [[$lower getBBox] yMax] < 300000} {
      set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
      if {$gap < $min_pin_channel} {
        fail "pin channel between [$lower getName] and [$upper getName] is $gap um"
      } else { pass "pin channel $gap um between [$lower getName] and [$upper getName]" }
    }
  }
}

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * 1000) - 10}]
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed"; continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies within the halo of [$macro getName]" }
    }
  }
}
if {$intruders == 0} { pass "no cell within $macro_halo um of a macro" } else { fail "$intruders cells within the halos" }

# Metal5 supply stripes keep 20 um from every macro's pin edge
set near 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
      foreach macro $macros {
        set box [$macro getBBox]
        set edge [expr {[$macro getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] &&
            [$shape yMax] > $edge - 20000 && [$shape yMin] < $edge + 20000} { incr near }
      }
    }
  }
}
if {$near} { fail "$near Metal5 supply shapes within 20 um of a macro pin edge" } else { pass "Metal5 stripes keep 20 um from the pin edges" }

# Pad sides and slots, as the interface specification gives them
set spec [open [file dirname [info script]]/../doc/interface.rst]
set text [read $spec]
close $spec
set wanted {}
set rows [regexp -all -inline {\* - ([^\n]+)\n\s+- (?:in|out)\n\s+- ((?:left|right|top|bottom)[ 0-9,]+)\n} $text]
foreach {all ports place} $rows {
  set side [lindex $place 0]
  set slots [split [string map {" " ""} [lrange $place 1 end]] ,]
  set names [regexp -all -inline {``[^`]+``} $ports]
  set base [lindex [regexp -inline {``([a-z_]+)} [lindex $names 0]] 1]
  if {[regexp {``[a-z_]+\[(\d+)\]`` to ``\[(\d+)\]``} $ports -> first last]} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits $bit }
  } elseif {[llength $names] > 1} {
    set bits [lmap name $names {lindex [regexp -inline {\[(\d+)\]} $name] 1}]
  } elseif {[regexp {\[(\d+)\]} [lindex $names 0] -> bit]} {
    set bits [list $bit]
  } else {
    set bits {{}}
  }
  foreach bit $bits slot $slots {
    dict set wanted [expr {$bit eq "" ? "pad_$base" : "pad_${base}_$bit"}] [list $side $slot]
  }
}
foreach side {left bottom right top} {
  set core_kinds [expr {$side in {left right} ? {vdd vss vdd} : {vss vdd vss}}]
  foreach slot {3 9 16} kind $core_kinds { dict set wanted pad_${kind}_${side}_$slot [list $side $slot] }
  dict set wanted pad_iovdd_${side}_6 [list $side 6]
  dict set wanted pad_iovss_${side}_12 [list $side 12]
}
set die [$block getDieArea]
set span [expr {[um [$die dx]] - 2 * ($io_offset + $pad_depth)}]
set pitch [expr {$span / $slots_per_side}]
set wrong 0
dict for {name place} $wanted {
  lassign $place side slot
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no pad $name"; incr wrong; continue }
  set box [$inst getBBox]
  set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set width [um [$die dx]]
  set found [expr {$cx < $io_offset + $pad_depth ? "left" : $cx > $width - $io_offset - $pad_depth ? "right" :
                   $cy < $io_offset + $pad_depth ? "bottom" : "top"}]
  set along [expr {$found in {left right} ? $cy : $cx}]
  set at [expr {int(floor(($along - $io_offset - $pad_depth) / $pitch)) + 1}]
  if {$found ne $side || $at != $slot} { fail "$name is at $found $at, the specification has $side $slot"; incr wrong }
}
set pads 0
foreach inst [$block getInsts] { if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { incr pads } }
if {$pads != [dict size $wanted]} { fail "$pads pads, the specification gives [dict size $wanted]" }
if {$wrong == 0 && $pads == 72} { pass "72 pads on their sides and slots" }

# Fanout of signal nets
# Nets into clock pins are left to the tree builder, and every other net must have been buffered by repair.
set max_sinks 16
if {[info exists ::env(CHECK_DAMAGE)]} {
  set enable_net [$block findNet core_scan_en]
  set moved 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] eq $enable_net} continue
    $pin disconnect
    $pin connect $enable_net
    if {[incr moved] == 40} break
  }
  puts "check_floorplan: damaged the scan enable tree by moving $moved SCE pins onto core_scan_en"
}
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set sinks 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} { set clocked 1 }
  }
  if {!$clocked && $sinks > $max_sinks} {
    fail "net [$net getName] drives $sinks pins, more than $max_sinks"
    incr wide
  }
}
if {$wide == 0} { pass "no signal net drives more than $max_sinks pins" }

# Scan chains from scan_in to scan_out
# Repair buffers may stand between one flop's Q and the next flop's SCD.
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} { return $inst }
      if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return ""
}
proc chain_end {net end} {
  if {$net eq $end} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [chain_end $out $end]} { return 1 }
    }
  }
  return 0
}
set scan_flops {}
foreach inst $cells { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 } }
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[$block findInst pad_scan_in_$chain] findITerm p2c] getNet]
  set end [[[$block findInst pad_scan_out_$chain] findITerm c2p] getNet]
  set length 0
  set last ""
  while {$net ne "NULL" && ![chain_end $net $end]} {
    set next [scan_load $net]
    if {$next eq ""} { fail "chain $chain breaks after $length flops at net [$net getName]"; break }
    if {[dict get $scan_flops [$next getName]]} { fail "chain $chain meets [$next getName] twice"; break }
    dict set scan_flops [$next getName] 1
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$net ne "NULL" && [chain_end $net $end] && $last ne ""} {
    if {[regexp {(^|[./])stage1($|[$\[])} [$last getName]]} { fail "chain $chain ends on the synchronizer stage [$last getName]" }
    lappend lengths $length
  }
}
set loose 0
dict for {name seen} $scan_flops { if {!$seen} { incr loose } }
if {$loose} { fail "$loose scan flops are in no chain" }
if {[llength $lengths] == $scan_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} { fail "chain lengths $lengths differ by $spread" } else { pass "$scan_chains chains of $lengths flops" }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
