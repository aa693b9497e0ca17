# Top floorplan check

source flow/top/settings.tcl
if {![info exists ::env(CHECK_ODB)]} {
  puts "check_top_floorplan: FAIL, CHECK_ODB names no database"
  exit 1
}
read_db $::env(CHECK_ODB)

# Stage of the database: placed by default, or floorplan, where cell placement
# and the scan chains are not yet there to check
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ni {floorplan place}} {
  puts "check_top_floorplan: FAIL, unknown CHECK_STAGE $stage"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set centre [expr {[$die xMax] / $dbu / 2}]
set failures 0

# Ceiling on standard cells over the free core, blocks and halos left out
set utilization_max 0.5
puts "check_top_floorplan: $::env(CHECK_ODB), $stage stage"

# Record one result
proc verdict {ok message} {
  if {$ok} {
    puts "check_top_floorplan: ok    $message"
  } else {
    puts "check_top_floorplan: FAIL  $message"
    incr ::failures
  }
}

# Box of an instance in um
proc box {inst} {
  set bbox [$inst getBBox]
  return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {$value / $::dbu} }]
}

# Side of a macro that its signal pins face, from their placed shapes
proc pin_side {inst} {
  set low 1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  set inst_box [$inst getBBox]
  if {$high - $low > [$inst_box getDX] / 2} { return mixed }
  return [expr {$low - [$inst_box xMin] < [$inst_box xMax] - $high ? "west" : "east"}]
}

# Collect the blocks by master
set tiles {}
set l1 {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master && [regexp {^u_tile(\d+)$} [$inst getName] -> index]} { dict set tiles $index $inst }
  if {$master eq $l1_master && [regexp {u_l1_ram(\d+)} [$inst getName] -> index]} { dict set l1 $index $inst }
  if {$master eq $bank_master} { lappend banks $inst }
}
verdict [expr {[dict size $tiles] == 8 && [dict size $l1] == 8 && [llength $banks] == 16}] \
  "found [dict size $tiles] tiles, [dict size $l1] L1 macros, [llength $banks] bank macros"

# Bank macros: two spine columns, pin edges toward the centre, both macros of a bank on one row
set spine_left 1e9
set spine_right -1e9
set bank_rows {}
foreach inst $banks {
  lassign [box $inst] x0 y0 x1 y1
  set spine_left [expr {min($spine_left, $x0)}]
  set spine_right [expr {max($spine_right, $x1)}]
  set expected [expr {$x1 < $centre ? "east" : "west"}]
  set side [pin_side $inst]
  verdict [expr {$side eq $expected && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "[$inst getName] [$inst getOrient], pins face $side"
  regexp {u_bank(\d+)} [$inst getName] -> bank
  dict lappend bank_rows $bank $y0
}
dict for {bank rows} $bank_rows {
  verdict [expr {[llength $rows] == 2 && [lindex $rows 0] == [lindex $rows 1]}] "bank $bank macros on one row"
}

# Tiles: west column R0, east column mirrored, channels to the spine and between tiles
dict for {index inst} $tiles {
  lassign [box $inst] x0 y0 x1 y1
  set west [expr {$index < 4}]
  set expected [expr {$west ? "R0" : "MY"}]
  verdict [expr {[$inst getOrient] eq $expected && ($west ? $x1 < $centre : $x0 > $centre)}] \
    "u_tile$index [$inst getOrient] on the [expr {$west ? "west" : "east"}] side"
  set channel [expr {$west ? $spine_left - $x1 : $x0 - $spine_right}]
  verdict [expr {$channel >= 0 && $channel <= $channel_max}] [format "u_tile%d to spine channel %.2f um" $index $channel]
  if {$index % 4 != 3} {
    lassign [box [dict get $tiles [expr {$index + 1}]]] - above_y0
    set gap [expr {$above_y0 - $y1}]
    verdict [expr {$gap >= 0 && $gap <= $channel_max}] [format "u_tile%d to u_tile%d channel %.2f um" $index [expr {$index + 1}] $gap]
  }

  # L1 macro on the outer side, pins toward the tile, collar gap near the planned one
  set macro [dict get $l1 $index]
  lassign [box $macro] m0 m_y0 m1 m_y1
  set gap [expr {$west ? $x0 - $m1 : $m0 - $x1}]
  set side [pin_side $macro]
  set ok [expr {$side eq ($west ? "east" : "west") && abs($gap - $collar_gap) <= 2.0 && $m_y0 >= $y0 && $m_y1 <= $y1}]
  verdict $ok [format "%s %s, pins face %s, collar gap %.2f um" [$macro getName] [$macro getOrient] $side $gap]
}

# Blocks: every macro and tile inside the core, on the floorplan's grid, clear of each other's halos,
# and in the orientation that the floorplan gives its side
# An SRAM macro's edge on its own side of the die (west edge in the west half, east edge in the
# east) lies on the site grid, since the floorplan mirrors the east half about the centre. A tile's
# lower-left corner lies on the M3 tracks, onto which the floorplan shifts the east tiles. In y the
# SRAM macros sit on the row step and the tiles on their own finer step.
set core [$block getCoreArea]
set m3_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX]
set track_pitch [expr {([lindex $m3_grid 1] - [lindex $m3_grid 0]) / $dbu}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set manufacturing [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set orientations [dict create $tile_master {R0 MY} $l1_master {MY R0} $bank_master {MY R0}]
set y_grids [dict create $tile_master $tile_y_step $l1_master $y_step $bank_master $y_step]

# Whether a length in um is a whole number of steps, to within one database unit
proc on_grid {value step} {
  set steps [expr {round($value / $step)}]
  return [expr {abs($value - $steps * $step) * $::dbu < 0.5}]
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
set illegal 0
foreach inst $blocks {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set bbox [$inst getBBox]
  lassign [box $inst] x0 y0 x1 y1
  set west [expr {($x0 + $x1) / 2 < $centre}]
  set problems {}
  if {![dict exists $orientations $master]} {
    lappend problems "no planned orientation for $master"
  } elseif {[$inst getOrient] ne [lindex [dict get $orientations $master] [expr {$west ? 0 : 1}]]} {
    lappend problems "[$inst getOrient] on the [expr {$west ? "west" : "east"}] side"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "[$inst getPlacementStatus], not fixed" }
  if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin] || [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$bbox xMin] % $manufacturing || [$bbox yMin] % $manufacturing} { lappend problems "off the manufacturing grid" }
  if {$master eq $tile_master} {
    if {![on_grid $x0 $track_pitch]} { lappend problems [format "x %.3f um off the %.3f um M3 tracks" $x0 $track_pitch] }
  } elseif {![on_grid [expr {$west ? $x0 : $x1}] $site_width]} {
    lappend problems [format "%s edge %.3f um off the %.3f um site grid" [expr {$west ? "west" : "east"}] [expr {$west ? $x0 : $x1}] $site_width]
  }
  if {[dict exists $y_grids $master] && ![on_grid $y0 [dict get $y_grids $master]]} {
    lappend problems [format "y %.3f um off the %.3f um grid" $y0 [dict get $y_grids $master]]
  }

  # Another block may not reach into this one's halo
  set reach [expr {$macro_halo - 0.5 / $dbu}]
  foreach other $blocks {
    if {$other eq $inst} continue
    lassign [box $other] o0 p0 o1 p1
    if {$o0 < $x1 + $reach && $o1 > $x0 - $reach && $p0 < $y1 + $reach && $p1 > $y0 - $reach} {
      lappend problems "[$other getName] within the $macro_halo um halo"
    }
  }
  if {[llength $problems]} {
    incr illegal
    verdict 0 [format "block %s %s at %.3f %.3f: %s" $name [$inst getOrient] $x0 $y0 [join $problems {; }]]
  }
}
verdict [expr {[llength $blocks] == 32 && $illegal == 0}] \
  "[llength $blocks] macros and tiles checked for core, grid, halo and orientation, $illegal illegal"

# Pins: core K beside its tile, everything else on the south edge, all on signal layers
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { verdict 0 "$name has no pin"; continue }
  set pin_box [lindex [$bpin getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  set side [expr {[$pin_box xMin] <= [$die xMin] ? "west" : [$pin_box xMax] >= [$die xMax] ? "east" : [$pin_box yMin] <= [$die yMin] ? "south" : "north"}]
  if {[regexp {^core(\d)_} $name -> index]} {
    lassign [box [dict get $tiles $index]] - y0 - y1
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    set ok [expr {$side eq ($index < 4 ? "west" : "east") && $y >= $y0 && $y <= $y1}]
  } else {
    set ok [expr {$side eq "south"}]
  }
  set routing_index [[$pin_box getTechLayer] getRoutingLevel]
  set top_index [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
  if {$routing_index > $top_index} { set ok 0 }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 20} { verdict 0 "$name on the $side edge, $layer" }
  }
}
verdict [expr {$misplaced == 0}] "$pin_count signal pins on their edges and layers, $misplaced misplaced"

# Layers: signals up to M7, M8 and M9 for supply only
verdict [expr {$max_routing_layer eq "M7"}] "signal routing ends at $max_routing_layer"
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M8 M9} && [$net getSigType] ni {POWER GROUND}} { verdict 0 "[$net getName] has $layer shapes" }
      dict set supply_layers $layer 1
    }
  }
}
verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && [dict exists $supply_layers M7]}] \
  "supply straps on [lsort [dict keys $supply_layers]]"

# Supply pins of every block reach a net
set unconnected 0
foreach inst [concat [dict values $tiles] [dict values $l1] $banks] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { incr unconnected; verdict 0 "[$inst getName] $pin is not connected" }
  }
}
verdict [expr {$unconnected == 0}] "block supply pins connected"

# Utilization of the free core, blocks and their halos left out
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set halo [expr {2 * $macro_halo}]
    set free_area [expr {$free_area - ([$master getWidth] / $dbu + $halo) * ([$master getHeight] / $dbu + $halo)}]
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
  if {[cell_class $master] ne "fill"} { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {$cell_area / $free_area}]
if {$stage eq "place"} { verdict [expr {$unplaced == 0}] "$unplaced cells unplaced" }
verdict [expr {$utilization <= $utilization_max}] [format "utilization of the free core %.3f, at most %.2f" $utilization $utilization_max]

# Scan chains of the top: every scan flop linked, every chain output driven
if {$stage eq "floorplan"} {
  puts "check_top_floorplan: not checked at the floorplan stage: unplaced cells and scan chains"
} else {
  set open_inputs 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_inputs }
  }
  verdict [expr {$scan_flops > 0 && $open_inputs == 0}] "$scan_flops scan flops, $open_inputs without a scan input"
  foreach chain [concat $clk_chains $pclk_chains] {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    if {$bterm ne "NULL"} { set net [$bterm getNet] } else { set net "NULL" }
    # Follow the port buffers and the repair buffers back to the last flop
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [cell_class [$driver getMaster]] ni {buffer inverter}} break
      set net [[$driver findITerm A] getNet]
    }
    set ok [expr {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]}]
    verdict $ok "scan_out\[$chain\] driven by [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]"
  }
}

if {$failures} {
  puts "check_top_floorplan: FAIL, $failures problems"
  exit 1
}
puts "check_top_floorplan: PASS"
