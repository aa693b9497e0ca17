# Tile outlines for the IR placement check

set_thread_count 1
if {[info exists ::env(IR_LAYOUT_ODB)]} {
  read_db $::env(IR_LAYOUT_ODB)
} else {
  foreach lef $::env(IR_LAYOUT_LEFS) { read_lef $lef }
  read_def $::env(IR_LAYOUT_DEF)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "FIGURE design [$block getName]"

# Print each tile's placed box in um
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_tile\d+$} [$inst getName]]} continue
  set box [$inst getBBox]
  puts [format "OUTLINE %s %s %s %.4f %.4f %.4f %.4f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getPlacementStatus] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts "FIGURE done 1"
