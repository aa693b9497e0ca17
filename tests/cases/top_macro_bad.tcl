# Top floorplan with one bank macro in its neighbour's halo and one L1 macro off the grid

read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a block by a pattern of its name
proc find_block {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { return $inst }
  }
  error "top_macro_bad: no block matches $pattern"
}

# Move a block by dx dy um, keeping it fixed
proc shift {inst dx dy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "top_macro_bad: [$inst getName] moved by $dx $dy um"
}

# Move the west macro of bank 1 two rows north, against the macro of bank 2
shift [find_block {^u_bank1\.gen_ram\\?\[0\\?\]}] 0 4.32

# Move the L1 macro of tile 5 north by 0.05 um, off the row step
shift [find_block {^u_l1_ram5\.}] 0 0.05

write_db $::env(CHECK_ODB)
puts "top_macro_bad: written to $::env(CHECK_ODB)"
