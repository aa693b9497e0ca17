# Top global route

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl
source flow/top/legalize.tcl
set start [clock milliseconds]

suppress_message STA 1111
suppress_message STA 1212
open_top_corners $build_dir/5_2_repair.odb
set block [ord::get_db_block]
set_wire_parasitics
restrict_to_primary_vt
read_flow_sdc

# Repair slew, capacitance and fanout ahead of the route
# Placement estimates miss the detours of the routes, so the margins cover the
# step to routed wires. The first repair round below repairs again on the
# global routes, as the tile does: on placement parasitics alone, 316 pins were
# over the slew limit at SS at global route (run top-grt-13) and 964 after the
# detailed route (run top-route-17).
estimate_parasitics -placement
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize_new_cells $cells_before
report_stage_time repair_design $start

# Route on M2 to M7
# The tiles' abstracts block M1 to M5 and two thirds of M6, so the buses over
# the tiles use the free M6 tracks and M7. M2 and M3 get a larger adjustment
# than the rest, to move wire up and keep detailed routing short.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/grt_congestion.rpt -congestion_iterations 50 -verbose
report_stage_time global_route $start

# Stop on any overflow
if {[file exists $report_dir/grt_congestion.rpt] && [file size $report_dir/grt_congestion.rpt] > 0} {
  error "global route left congestion markers in $report_dir/grt_congestion.rpt"
}

# Judge timing on the routes
estimate_parasitics -global_routing
report_corner_slack $report_dir/grt_before.rpt "At global route"
report_stage_paths grt_before

# Repair setup on the routes, in rounds
# Each round legalizes only new and resized cells, so that the other nets keep
# their routes (on the tile, legalizing every cell after a repair cost 13 ps of
# setup at SS and 8 ps of hold at FF once the moved cells were rerouted).
# Hold is left to the next stage (hold_eco.tcl): in run top-grt-10,
# repair_timing -hold with incremental routing took 15 minutes a round, put in
# one buffer for 1,488 endpoints and left hold at -69.8 ps, while setup repair
# took 7 minutes from -143.5 to -5.6 ps.
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/grt_electrical_before.rpt
set cells_start [llength [$block getInsts]]
set round 0
while {[corner_slack SS max] < 0 || $round == 0} {
  incr round
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$round == 1} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    report_stage_time repair_design_routed $start
  }
  allow_vt {L}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 200
  if {[corner_slack SS max] < 0} {
    allow_vt {L SL}
    repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 200
  }
  restrict_to_primary_vt

  # Legalize new and resized cells only
  legalize_new_cells $cells_before

  global_route -end_incremental -congestion_report_file $report_dir/grt_incremental_congestion.rpt
  if {[file exists $report_dir/grt_incremental_congestion.rpt] && [file size $report_dir/grt_incremental_congestion.rpt] > 0} {
    error "incremental global route left congestion markers"
  }
  estimate_parasitics -global_routing
  report_corner_slack $report_dir/grt_round_$round.rpt "After repair round $round"
  if {$round == $grt_repair_rounds} break
}
puts "grt: [expr {[llength [$block getInsts]] - $cells_start}] cells added by repair in $round rounds"
set slvt [vt_share SL]
if {$slvt > $slvt_limit} {
  error [format "SLVT share %.1f%% is above the limit of %.0f%%" [expr {100.0 * $slvt}] [expr {100.0 * $slvt_limit}]]
}

check_supplies
report_stage_paths grt
report_corner_slack $report_dir/grt_summary.rpt "After global route"
report_cell_counts $report_dir/grt_cells.rpt "Cells after global route"
write_checkpoint $build_dir/6_grt.odb
report_stage_time grt $start
