# Layout figures for the layout target check

set_thread_count 1
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "FIGURE design [$block getName]"

# Count cells by flavour, and the area that utilization counts
# Fill and decap are left out of both. Taps count toward the area, as the
# specification defines utilization, but not toward the flavour shares.
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts [format "BLOCK %s %s %.3f %.3f %.3f %.3f" [$inst getName] $name \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} {
    dict incr flavours tap
  } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    dict incr flavours $vt
  } else {
    dict incr flavours other
  }
}
dict for {vt count} $flavours { puts "CELLS $vt $count" }
puts "FIGURE unplaced $unplaced"

# Core area
set core [$block getCoreArea]
puts [format "FIGURE core_area_um2 %.3f" [expr {[$core dx] * [$core dy] / $dbu / $dbu}]]
puts [format "FIGURE cell_area_um2 %.3f" $area]
puts "FIGURE done 1"
