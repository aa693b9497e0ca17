# Tile with too many SLVT cells and too few cells, and a top with a wide channel
# One session reads one database, so BAD_LEVEL picks the part to write.

set_thread_count 1
set out $::env(BAD_OUT)
file mkdir $out

# Swap every other logic cell of the tile to SLVT, then remove a third of the rest
if {$::env(BAD_LEVEL) eq "tile"} {
  read_db $::env(BAD_TILE_ODB)
  set block [ord::get_db_block]
  set index 0
  set swapped 0
  set removed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr index
    if {$index % 2 == 0} {
      set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    } elseif {$index % 3 == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "layout_targets_bad: $swapped tile cells swapped to SLVT, $removed removed"
  write_db $out/tile.odb
}

# Move u_tile1 of the top 3 um north, widening its channel to u_tile0
if {$::env(BAD_LEVEL) eq "top"} {
  read_db $::env(BAD_TOP_ODB)
  set block [ord::get_db_block]
  set tile [$block findInst u_tile1]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$tile getLocation] x y
  $tile setPlacementStatus PLACED
  $tile setLocation $x [expr {$y + 3 * $dbu}]
  puts "layout_targets_bad: u_tile1 moved 3 um north"
  write_db $out/top.odb
}
