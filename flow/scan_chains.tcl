# Scan chain stitching by placement

# Order the scan flops in a serpentine over horizontal bands and cut the order into equal chains.
# A chain never ends on a synchronizer's first stage, because its output would then feed the scan_out pad.
proc stitch_scan_chains {chains band} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * 1000.0))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set order [lmap entry $flops {lindex $entry 2}]
  set count [llength $order]
  if {$count < $chains} { error "scan: only $count scan flops for $chains chains" }
  # Give the first count mod chains chains one flop more than the rest, so that no two differ by more than one
  set length [expr {$count / $chains}]
  set longer [expr {$count % $chains}]
  set ::scan_heads {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $length + min($chain, $longer)}]
    set last [expr {$first + $length + ($chain < $longer ? 1 : 0) - 1}]
    set members [lrange $order $first $last]

    # Move a synchronizer's first stage away from the end of the chain
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
    if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
    if {$index != $last} {
      set moved [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $moved]]
    }

    # Join scan_in to the first flop, each flop to the next, and the last flop to scan_out
    set previous [pad_net pad_scan_in_$chain p2c]
    foreach inst $members {
      set input [$inst findITerm SCD]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
      set previous [output_net $inst]
    }
    set output [[$block findInst pad_scan_out_$chain] findITerm c2p]
    set old [$output getNet]
    if {$old ne "NULL"} {
      $output disconnect
      remove_idle_driver $old
    }
    $output connect $previous
    lappend ::scan_heads [lindex $members 0]
    puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

proc first_stage {inst} {
  regexp {(^|[./])stage1($|[$\[])} [$inst getName]
}

proc pad_net {name pin} {
  set block [ord::get_db_block]
  set pad [$block findInst $name]
  if {$pad eq "NULL"} { error "scan: no pad $name" }
  set iterm [$pad findITerm $pin]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block ${name}_$pin] }
  return [$iterm getNet]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan] }
  return [$iterm getNet]
}

# Remove a tie cell that drove only the scan output
proc remove_idle_driver {net} {
  if {[llength [$net getITerms]] != 1} return
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
