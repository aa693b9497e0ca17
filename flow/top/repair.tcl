# Top timing repair after the clock tree

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl
set start [clock milliseconds]

suppress_message STA 1111
suppress_message STA 1212
open_top_corners $build_dir/5_1_cts.odb
set block [ord::get_db_block]
set_wire_parasitics
restrict_to_primary_vt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Read the constraints against the built tree
# With the tree built, the port budgets count from the registers' mean arrival.
read_flow_sdc
estimate_parasitics -placement
report_corner_slack $report_dir/repair_before.rpt "Before repair"

# Repair slew, capacitance and fanout
# Placement saw scan_en and scan_mode as constants and left them unbuffered.
repair_design
report_stage_time repair_design $start

# Repair setup with LVT, then with SLVT if LVT falls short
allow_vt {L}
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 200
if {[corner_slack SS max] < 0} {
  puts "repair: setup still fails with LVT, freeing SLVT"
  allow_vt {L SL}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 200
}
set slvt [vt_share SL]
puts [format "repair: SLVT share %.1f%%, LVT share %.1f%%" [expr {100.0 * $slvt}] [expr {100.0 * [vt_share L]}]]
if {$slvt > $slvt_limit} {
  error [format "SLVT share %.1f%% is above the limit of %.0f%%" [expr {100.0 * $slvt}] [expr {100.0 * $slvt_limit}]]
}
report_stage_time repair_setup $start

# Repair hold at both corners with RVT buffers and delay cells
allow_hold_cells
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
restrict_to_primary_vt
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "repair: $hold_buffers cells added by hold repair"
report_stage_time repair_hold $start

# Win back the setup that hold buffers on shared input paths cost, keeping
# those buffers, then repair any hold that the resizing lost
if {[corner_slack SS max] < 0} {
  allow_vt {L}
  repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 200 -skip_buffer_removal
  set cells_before [llength [$block getInsts]]
  allow_hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  restrict_to_primary_vt
  set hold_buffers [expr {$hold_buffers + [llength [$block getInsts]] - $cells_before}]
  report_stage_time repair_setup_after_hold $start
}

# Legalize the new cells
global_connect
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage_paths repair
report_corner_slack $report_dir/repair_summary.rpt "After repair"
set channel [open $report_dir/repair_summary.rpt a]
puts $channel "hold_cells_added $hold_buffers"
close $channel
report_cell_counts $report_dir/repair_cells.rpt "Cells after timing repair"
write_checkpoint $build_dir/5_2_repair.odb
report_stage_time repair $start
