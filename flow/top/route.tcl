# Top detailed route

source flow/top/settings.tcl
source flow/top/backend.tcl
set start [clock milliseconds]

suppress_message STA 1212
set_flow_threads
read_db $build_dir/6_1_hold.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "6_1_hold.odb holds no global routes"
}

# Route on the global guides
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1
report_stage_time detailed_route $start

# Check antennas
# The kit's technology LEF has no antenna rules, so no diode is expected.
# The check runs anyway, and any violation stops the flow.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# Stop on markers left by the router
set markers [detailed_route_num_drvs]
puts "route: $markers markers left"
if {$markers > 0} {
  write_checkpoint $build_dir/7_route_markers.odb
  error "$markers routing markers left, see $report_dir/route_drc.rpt and 7_route_markers.odb"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}

write_checkpoint $build_dir/7_route.odb
report_stage_time route $start
