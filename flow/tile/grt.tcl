# Tile global route

source flow/common/corners.tcl
source flow/tile/settings.tcl
source flow/tile/checks.tcl
source flow/tile/backend.tcl

suppress_message STA 1111
suppress_message STA 1212
open_checkpoint_corners $build_dir/repair.odb $repair_corners
set_wire_parasitics
restrict_to_primary_vt
set ::clock_tree_built 1
write_flow_sdc $func_sdc $flow_sdc
read_sdc_strict $flow_sdc

# Route on M2 to M6
# Pins on M1 are reached from M2. The M6 bands kept for the top are
# obstructions in the database, so the router leaves them free.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_routing_adjustments
global_route -congestion_report_file $report_dir/grt_congestion.rpt -congestion_iterations 50 -verbose

# Stop on any overflow
# The router stops by itself on overflow that it can't resolve. The report is
# checked as well, so that a run with markers left never goes on.
proc check_congestion {file} {
  if {[file exists $file] && [file size $file] > 0} {
    error "global route left congestion markers in $file"
  }
}
check_congestion $report_dir/grt_congestion.rpt

# Judge timing on the routes
estimate_parasitics -global_routing
report_corner_slack $report_dir/grt_before.rpt "At global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/grt_electrical_before.rpt

# Repair on the routes, in rounds
# Each round legalizes only new and resized cells, so that the other nets keep
# their routes. Legalizing every cell after one repair cost 13 ps of setup at
# SS and 8 ps of hold at FF on this tile, once the moved cells were rerouted.
# Slew, capacitance and fanout are repaired in the first round. Placement
# repair saw only estimated wires, and the first routed tile broke the slew
# limit on 65 pins, so the margins cover the step to extracted wires.
set block [ord::get_db_block]
set round 0
while 1 {
  incr round
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$round == 1} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }

  # Repair setup on the same flavours as before, then hold
  allow_vt {L}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  if {[corner_slack SS max] < 0} {
    allow_vt {L SL}
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  restrict_to_primary_vt
  repair_timing -hold -hold_margin $hold_margin

  # Legalize new and resized cells only
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  global_route -end_incremental -congestion_report_file $report_dir/grt_incremental_congestion.rpt
  check_congestion $report_dir/grt_incremental_congestion.rpt
  estimate_parasitics -global_routing
  report_corner_slack $report_dir/grt_round_$round.rpt "After repair round $round"
  if {[corner_slack SS max] >= 0 && [corner_slack SS min] >= $hold_margin && [corner_slack FF min] >= $hold_margin} break
  if {$round == 3} break
}

set slvt [vt_share SL]
if {$slvt > $slvt_limit} {
  error [format "SLVT share %.1f%% is above the limit of %.0f%%" [expr {100.0 * $slvt}] [expr {100.0 * $slvt_limit}]]
}

check_supplies
report_stage_paths grt
report_corner_slack $report_dir/grt_summary.rpt "After global route"
report_cell_counts $report_dir/grt_cells.rpt "Cells after global route"
write_checkpoint $build_dir/grt.odb
