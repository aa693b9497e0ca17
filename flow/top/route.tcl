# Top detailed route

source flow/top/settings.tcl
source flow/top/backend.tcl
set start [clock milliseconds]

suppress_message STA 1212
set_flow_threads
foreach name {TOP_ROUTE_ITERATIONS TOP_ROUTE_KEEP_MARKERS} {
  if {![info exists ::env($name)]} {
    error "$name is not set: run the stage through make"
  }
}
set route_iterations $::env(TOP_ROUTE_ITERATIONS)
set keep_markers $::env(TOP_ROUTE_KEEP_MARKERS)
read_db $build_dir/6_1_hold.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "6_1_hold.odb holds no global routes"
}

# Route on the global guides
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -droute_end_iter $route_iterations -drc_report_iter_step 1 -verbose 1
report_stage_time detailed_route $start

# Check antennas
# The kit's technology LEF has no antenna rules, so no diode is expected.
# The check runs anyway, and any violation stops the flow.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# Stop on markers left by the router, unless a first pass keeps them
set markers [detailed_route_num_drvs]
puts "route: $markers markers left after at most $route_iterations iterations"
set channel [open $report_dir/route_markers.rpt w]
puts $channel "iterations $route_iterations"
puts $channel "markers $markers"
puts $channel "kept [expr {$markers > 0 && $keep_markers}]"
close $channel
if {$markers > 0} {
  write_checkpoint $build_dir/7_route_markers.odb
  if {!$keep_markers} {
    error "$markers routing markers left, see $report_dir/route_drc.rpt and 7_route_markers.odb"
  }
  puts "route: WARNING: $markers markers kept in 7_route.odb for a first pass; the top is not clean"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}

write_checkpoint $build_dir/7_route.odb
report_stage_time route $start
