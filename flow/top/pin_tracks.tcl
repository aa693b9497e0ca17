# Whether the pins of each placed block lie on the top's routing tracks
#
# A block's pin that lies between the top's tracks of its layer can only be
# reached by an off-track jog, which the router could not draw cleanly on M6
# (run top-route-17). For each instance of the master, each pin's centre line is
# looked up among the track positions of its layer in the layer's
# direction. Returns the number of pins off the tracks, and prints each
# instance's count.
proc block_pins_off_tracks {master_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grids {}
  set total 0
  set instances 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr instances
    set off 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      # The pin's box in the top's coordinates, on the layer of its first shape
      set layer "NULL"
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {$layer eq "NULL"} { set layer [$box getTechLayer] }
        }
      }
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set name [$layer getName]
      if {![dict exists $grids $name]} {
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { error "pin_tracks: the top has no tracks on $name" }
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set positions [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
        dict set grids $name [list $horizontal $positions]
      }
      lassign [dict get $grids $name] horizontal positions
      set rect [$iterm getBBox]
      if {$horizontal} {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      } else {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      }
      incr pins
      if {[lsearch -sorted -integer -exact $positions $centre] < 0} { incr off }
    }
    puts [format "pin_tracks: %-10s %4d of %4d pins off the top's tracks" [$inst getName] $off $pins]
    incr total $off
  }
  if {$instances == 0} { error "pin_tracks: no instance of $master_name" }
  return $total
}
