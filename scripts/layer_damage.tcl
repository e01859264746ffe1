# A damaged copy of the final database for the signal-layer check's failing case
# One routed signal net (the first by name that joins two cell pins) loses its wire, and a wire on TopMetal1
# joins its first two pins in its place. LAYER_DATABASE names the copy to write.

source [file dirname [info script]]/../flow/settings.tcl

read_db $design_build/final.odb
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set chosen ""
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} continue
  set chosen $net
  break
}
if {$chosen eq ""} { error "layer_damage: no routed signal net with two cell pins" }
lassign [lrange [$chosen getITerms] 0 1] first second
set x1 [[$first getBBox] xCenter]
set y1 [[$first getBBox] yCenter]
set x2 [[$second getBBox] xCenter]
set y2 [[$second getBBox] yCenter]
odb::dbWire_destroy [$chosen getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $chosen]
$encoder newPath $top_metal1 ROUTED
$encoder addPoint $x1 $y1
$encoder addPoint $x2 $y1
$encoder addPoint $x2 $y2
$encoder end
puts "layer_damage: net [$chosen getName] now routes on TopMetal1 from $x1 $y1 to $x2 $y2 (database units)"
file mkdir [file dirname $::env(LAYER_DATABASE)]
write_db $::env(LAYER_DATABASE)
