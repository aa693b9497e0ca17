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
      # The pin's shape on the block's edge, in the top's coordinates
      # The abstract gives a pin its own wiring near the edge as well, so the
      # pin's bounding box is not its access shape: the shape that touches the
      # block's outline is.
      set layer "NULL"
      set edge_box {}
      set master [$inst getMaster]
      set width [$master getWidth]
      set height [$master getHeight]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {$layer ne "NULL"} continue
          if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
            set layer [$box getTechLayer]
            set edge_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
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
      lassign $edge_box x_low y_low x_high y_high
      lassign [$inst getLocation] x_origin y_origin
      switch [$inst getOrient] {
        R0 { set x_flip 0; set y_flip 0 }
        MY { set x_flip 1; set y_flip 0 }
        MX { set x_flip 0; set y_flip 1 }
        R180 { set x_flip 1; set y_flip 1 }
        default { error "pin_tracks: [$inst getName] has orientation [$inst getOrient]" }
      }
      if {$horizontal} {
        set centre [expr {$y_origin + ($y_flip ? 2 * $height - $y_low - $y_high : $y_low + $y_high) / 2}]
      } else {
        set centre [expr {$x_origin + ($x_flip ? 2 * $width - $x_low - $x_high : $x_low + $x_high) / 2}]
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
