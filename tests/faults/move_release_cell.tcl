# Deliberate test bug: one release cell moved
# A cell of the forward transform, far from the patch, is moved by one site in the ECO's final database,
# which the frozen placement must catch.
read_db build/peccary_eco1/final.odb
set block [ord::get_db_block]

# Pick the first logic cell of the transform engine by name
set names [lsort [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[string match u_core.u_fft_engine.* $name] && [[$inst getMaster] getType] eq "CORE" ? $name : [continue]}
}]]
if {![llength $names]} { error "move_release_cell: no cell of u_core.u_fft_engine" }
set inst [$block findInst [lindex $names 0]]

# Move it one site to the right
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
puts "move_release_cell: [$inst getName] moved from $x $y to [expr {$x + 480}] $y"
write_db build/peccary_eco1/final.odb
