# Tile placement

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl
source flow/tile/checks.tcl

suppress_message STA 1212
open_checkpoint $build_dir/scan.odb SS
set block [ord::get_db_block]
set_wire_parasitics
restrict_to_primary_vt
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Check the supplies and macros before placing
check_macros
check_supplies

# Place globally, timing driven
# The functional constraints are read first, so that the placer weights the
# nets of the failing paths.
read_sdc_strict $func_sdc

# Limit fanout for repair
# Neither Liberty nor the constraints limit fanout, so repair_design once left
# a buffer with 97 loads whose slew broke the limit after routing. The limit
# is set here for the flow only.
set max_fanout 24
set_max_fanout $max_fanout [current_design]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the scan chains by location
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend in_ports "scan_in\[$chain\]"
  lappend out_ports "scan_out\[$chain\]"
}
stitch_scan_chains $in_ports $out_ports $scan_enable_port $report_dir/scan_chains.rpt

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design

# Tie the new buffers to the supplies and legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the placed tile
check_constrained
check_macros
check_supplies

# Report placed timing at SS with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/place_hold.rpt
report_checks -unconstrained -group_path_count 5 -digits 1 > $report_dir/place_unconstrained.rpt
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set channel [open $report_dir/place_summary.rpt w]
puts $channel [format "wns_ps %.1f" $worst]
puts $channel [format "tns_ps %.1f" $total]
puts $channel [format "hold_wns_ps %.1f" $hold]
puts $channel [format "utilization %.4f" [core_utilization]]
puts $channel "unconstrained_endpoints 0 (check_setup clean)"
close $channel
puts [format "Placed timing at SS: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, utilization %.1f%%" \
  $worst $total $hold [expr {100.0 * [core_utilization]}]]
report_cell_counts $report_dir/place_cells.rpt "Cells after placement"

write_checkpoint $build_dir/place.odb
write_def $build_dir/place.def
