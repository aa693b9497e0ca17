# Top post-route ECO

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl
source flow/common/eco.tcl
source flow/top/hold_recover.tcl
set start [clock milliseconds]

suppress_message STA 1111
suppress_message STA 1212
set eco_spef $build_dir/eco/cobar_cms.spef

# Margins of the ECO's second hold pass and of its setup recovery, in ps
set eco_small_margin 3
set eco_recover_margin 20

# The setup uncertainty of the flow's constraints
proc sdc_setup_uncertainty {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $text -> value]} {
    error "no setup uncertainty for all clocks in $sdc"
  }
  return $value
}
foreach name {TOP_ECO_ITERATIONS TOP_ECO_KEEP_MARKERS} {
  if {![info exists ::env($name)]} {
    error "$name is not set: run the stage through make"
  }
}

# Bring the buffers of the tiles' outputs to the tiles' pins
# buffer_ports puts each output's buffer at its port on the die's edge, so a
# tile's output drives the wire across its L1 macro, about 45 um and 10 fF, from
# a driver that its view gives 3.2 ps a fF at SS: core4_req_ready took 840 ps
# from the tile's clock pin into that wire at global route of the third build,
# against 774 ps into 1.44 fF, and missed setup by 28.9 ps. Each such buffer on
# an output whose setup slack at SS is under tile_output_slack moves to just
# outside its tile's pin, and drives the wire itself; both nets are routed again.
set tile_output_slack 30.0
proc move_tile_output_buffers {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel [format "%-24s %-20s %9s %10s %10s" port buffer slack_ps from_um to_um]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend drivers $iterm } }
    if {[llength $drivers] != 1} continue
    set buffer [[lindex $drivers 0] getInst]
    if {[cell_class [$buffer getMaster]] ne "buffer"} continue
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} continue
    set tile_pin ""
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tile_master} { set tile_pin $iterm }
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$tile_pin eq "" || $loads != 1} continue
    set slack [get_property [get_pins [$buffer getName]/Y] slack_max]
    if {$slack eq "" || $slack >= $::tile_output_slack} continue
    set tile_box [[$tile_pin getInst] getBBox]
    lassign [$tile_pin getAvgXY] ok x y
    set master [$buffer getMaster]
    set gap [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    if {$x - [$tile_box xMin] > [$tile_box xMax] - $x} {
      set new_x [expr {[$tile_box xMax] + $gap}]
    } else {
      set new_x [expr {[$tile_box xMin] - $gap - [$master getWidth]}]
    }
    set new_y [expr {$y - [$master getHeight] / 2}]
    lassign [$buffer getLocation] old_x old_y
    $buffer setLocation $new_x $new_y
    puts $channel [format "%-24s %-20s %9.1f %10s %10s" [$bterm getName] [$buffer getName] $slack \
      [format "%.1f,%.1f" [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}]] [format "%.1f,%.1f" [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}]]]
    incr moved
  }
  close $channel
  puts "eco: $moved output buffers moved to their tiles' pins, listed in $file"
  return $moved
}

# Extract the routed top in a session of its own
# Extraction drops the router's patches (see final.tcl), so it must not
# run in the session that routes the database again.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  set_flow_threads
  read_db $build_dir/7_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  file mkdir [file dirname $eco_spef]
  write_spef $eco_spef
  report_stage_time eco_extract $start
  exit
}

# Open the routed top with its extracted parasitics at each corner
# The kit has one rule set, so one SPEF serves both corners.
if {![file exists $eco_spef]} {
  error "no parasitics at $eco_spef: run the extraction step first"
}
open_top_corners $build_dir/7_route.odb
set block [ord::get_db_block]
set_wire_parasitics
restrict_to_primary_vt
foreach corner $repair_corners {
  read_spef -corner $corner $eco_spef
}
read_flow_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $eco_spef
}
report_corner_slack $report_dir/eco_before.rpt "Before the ECO"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/eco_electrical_before.rpt
report_stage_time eco_open $start

# Repair slew, capacitance, setup and hold on the extracted parasitics
# The nets that repair changes are estimated on their Steiner trees, and the
# extracted values are read again over the estimates of the others. The flow's
# margins cover the step from estimates to the extracted wires.
eco_record
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $eco_spef
}
report_corner_slack $report_dir/eco_detached.rpt "Wires detached"
# The moved buffers' two nets keep their extracted parasitics until they are
# routed again, so repair below sees those outputs as before the move.
move_tile_output_buffers $report_dir/eco_moves.rpt
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
allow_vt {L}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
allow_hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Hold misses that both margins together leave
# A path with little setup room is left by the pass above. A second pass
# repairs what is left to a small margin on each side. An input into a tile has
# 110 to 120 ps of hold in the tile's view, and neither pass mends those
# (core3_req_addr[8] in top-eco-2: -9.3 ps of hold at FF with 36 ps of setup at
# SS). A cell of its own at each such pin closed 15 of 28 in top-eco-3's repair
# but left the global route congested beside the east tiles, so the ECO does not
# try it; the tiles' clock taps at FF are where those misses arise.
repair_timing -hold -hold_margin $eco_small_margin -setup_margin $eco_small_margin

# Give back setup on delay cells against a larger uncertainty
# The ECO estimates the nets that it changes on Steiner trees, which read the
# delay cells' loads low: in top-eco-2 two HB4 cells into u_dma.aw_len_q[6] were
# 21.9 ps slower on the extracted route, and six AXI inputs that the estimate
# passed missed setup by up to 19.4 ps. The setup uncertainty is raised by
# eco_recover_margin while delay cells on the paths that then fail are swapped
# for shorter ones (flow/top/hold_recover.tcl), each only where its hold stays
# at the hold margin.
set uncertainty [sdc_setup_uncertainty $flow_sdc]
set_clock_uncertainty -setup [expr {$uncertainty + $eco_recover_margin}] [all_clocks]
recover_setup_on_delay_cells $block $vt_primary $hold_margin $report_dir/eco_recover.rpt
set_clock_uncertainty -setup $uncertainty [all_clocks]
restrict_to_primary_vt
set changes [eco_repair_summary $report_dir/eco_repairs.rpt]
report_corner_slack $report_dir/eco_repaired.rpt "After repair"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/eco_electrical_repaired.rpt
report_stage_time eco_repair $start

# Legalize the new and resized cells, and take up the wires of their nets
eco_legalize
set nets [eco_changed_nets]
eco_restore_wires $nets $report_dir/eco_nets.rpt

# Keep the routed database as it is when repair changed no net
# A detailed route costs as much as a full route even with nothing to route.
if {[dict size $nets] == 0} {
  set channel [open $report_dir/eco_route.rpt w]
  puts $channel "nets_routed 0"
  close $channel
  puts "eco: repair changed no net, routing skipped"
  write_checkpoint $build_dir/7_1_eco.odb
  report_stage_time eco $start
  exit
}

# Route every net globally for the guides of the new nets
# The router keeps the wires it reads, so the other guides steer only the nets
# that it rips up near markers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The guides only steer the detailed route, whose markers decide the stage, so
# a few congested cells of the global grid are let through and counted: in
# top-eco-3 two gcells 1.1 to 1.7 um inside the east tiles' edges stopped the
# global route (GRT-0116). More than eco_congestion_limit stop the stage.
set eco_congestion_limit 10
global_route -congestion_report_file $report_dir/eco_congestion.rpt -congestion_iterations 50 -allow_congestion
set congested 0
if {[file exists $report_dir/eco_congestion.rpt]} {
  set channel [open $report_dir/eco_congestion.rpt]
  set congested [regexp -all -line {violation type} [read $channel]]
  close $channel
}
puts "eco: global route left $congested congested gcells"
if {$congested > $eco_congestion_limit} {
  error "global route left $congested congested gcells in $report_dir/eco_congestion.rpt"
}
report_stage_time eco_global_route $start

# Route the whole block again on the new guides
# Routed incrementally, the changed nets took as long as a full route (8,496 and
# 8,672 markers after the first iteration in top-eco-3 and top-eco-4, about 20
# minutes an iteration on 12 threads), and a later iteration that ripped up a
# net the ECO had not touched stopped on its pin without access point
# (DRT-1231) in three attempts out of three, each after about 40 minutes. With
# every signal wire destroyed, the router computes access for every pin first,
# as in the route stage (top-route-24: clean in 7 iterations, 75 minutes).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: wires of all $rerouted routed signal nets destroyed, the block is routed again on its guides"
set iterations $::env(TOP_ECO_ITERATIONS)
eco_route $report_dir $iterations
report_stage_time eco_detailed_route $start

# Check antennas, markers and opens
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}
set markers [detailed_route_num_drvs]
set channel [open $report_dir/eco_route.rpt w]
puts $channel "nets_changed [dict size $nets]"
puts $channel "nets_routed_again $rerouted"
puts $channel "congested_gcells $congested"
puts $channel "iterations $iterations"
puts $channel "markers $markers"
close $channel
utl::report "eco: [dict size $nets] nets routed, $markers markers left"
if {$markers > 0} {
  write_checkpoint $build_dir/7_1_eco_markers.odb
  if {!$::env(TOP_ECO_KEEP_MARKERS)} {
    error "$markers routing markers left, see $report_dir/eco_route_drc.rpt and 7_1_eco_markers.odb"
  }
  puts "eco: WARNING: $markers markers kept in 7_1_eco.odb; the top is not clean"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}

check_supplies
write_checkpoint $build_dir/7_1_eco.odb
report_stage_time eco $start
