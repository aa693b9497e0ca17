# Top floorplan with u_tile2 moved 0.048 um north: its M4 pins stay on the
# top's tracks and its M6 pins fall between them

read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set tile [$block findInst u_tile2]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation $x [expr {$y + 48}]
puts "Moved u_tile2 from $y to [expr {$y + 48}] database units"
write_db $::env(CHECK_ODB)
