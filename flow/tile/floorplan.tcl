# Tile floorplan

source flow/common/session.tcl
source flow/tile/settings.tcl

set_flow_threads
suppress_message PPL 70
read_lefs
read_libs SS
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the netlist's area with its flops as scan flops
set netlist_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set netlist_area [expr {$netlist_area + $area}]
  if {[dict exists $scan_flop_map [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
    set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    incr flop_count
  }
}
set scan_area [expr {$netlist_area + $scan_growth}]
puts [format "Netlist: %d cells, %.1f um2, %d flops, %.1f um2 after scan" \
  [llength [$block getInsts]] $netlist_area $flop_count $scan_area]

# Size the outline
# Of the outlines near the target, take the one whose utilization comes
# closest to it while keeping the aspect ratio within 3%. The core is inset
# from the die so that the rails and their vias on the outer rows stay inside.
set placed_area [expr {$scan_area * (1.0 + $growth_allowance)}]
set tap_area [expr {0.108 * 0.27}]
set first_height [expr {sqrt($placed_area / $target_utilization * $aspect_ratio)}]
set best {}
for {set step -3} {$step <= 3} {incr step} {
  set die_height [expr {$height_step * (round($first_height / $height_step) + $step)}]
  foreach width_steps [list [expr {floor($die_height / $aspect_ratio / $width_step)}] [expr {ceil($die_height / $aspect_ratio / $width_step)}]] {
    set die_width [expr {$width_step * $width_steps}]
    if {abs($die_height / $die_width / $aspect_ratio - 1.0) > 0.03} continue
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    set core_height [expr {$die_height - 2 * $core_margin_y}]
    set rows [expr {int(round($core_height / $row_height))}]
    set taps [expr {$rows * (2 + floor($core_width / (2.0 * $tap_distance)))}]
    set cells [expr {$placed_area + $taps * $tap_area}]
    set utilization [expr {$cells / ($core_width * $core_height)}]
    if {![llength $best] || abs($utilization - $target_utilization) < abs([lindex $best 2] - $target_utilization)} {
      set best [list $die_width $die_height $utilization $cells]
    }
  }
}
lassign $best width height utilization expected_cells
set width [format %.3f $width]
set height [format %.3f $height]
puts [format "Outline: %s um wide, %s um tall, %.3f to 1, %.0f um2 expected in cells, %.1f%% expected utilization" \
  $width $height [expr {$height / $width}] $expected_cells [expr {100.0 * $utilization}]]
set_m6_pattern $height
puts [format "M6 bands from %.2f um in each %.2f um, straps from %.2f um above the core's edge" \
  $m6_reserved_offset $m6_period [dict get $m6_strap offset]]

# Make rows over the core
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]] \
  -site $site_name

# Make tracks up to M6 only
source [file join $platform_dir openRoad make_tracks.tcl]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {$layer ni $routing_layers} {
    odb::dbTrackGrid_destroy $grid
  }
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Track coordinates of a layer between two bounds, in um
proc track_positions {layer from to {step 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set all [$grid getGridY]
  } else {
    set all [$grid getGridX]
  }
  set found {}
  set index 0
  foreach value $all {
    set position [expr {double($value) / $dbu}]
    if {$position < $from || $position > $to} continue
    if {$index % $step == 0} { lappend found $position }
    incr index
  }
  return $found
}

# Whether an M6 position is clear of the bands for the top and of the straps
proc m6_free {y} {
  set clearance 0.2
  set phase [expr {fmod($y, $::m6_period)}]
  set band_low [expr {$::m6_reserved_offset - $clearance}]
  set band_high [expr {$::m6_reserved_offset + $::m6_reserved_height + $clearance}]
  if {$phase > $band_low && $phase < $band_high} { return 0 }
  set strap_low [expr {[dict get $::m6_strap offset] - $clearance}]
  set strap_high [expr {[dict get $::m6_strap offset] + 2 * [dict get $::m6_strap width] + [dict get $::m6_strap spacing] + $clearance}]
  set strap_phase [expr {fmod($y - $::core_margin_y, [dict get $::m6_strap pitch])}]
  if {$strap_phase > $strap_low && $strap_phase < $strap_high} { return 0 }
  return 1
}

# Ports of a pattern in bus order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend group [list $index $name]
    }
    if {![llength $group]} { error "no port matches $pattern" }
    foreach entry [lsort -integer -index 0 $group] { lappend names [lindex $entry 1] }
  }
  return $names
}

# Pick evenly spread slots, one a pin, from a sorted list
proc spread {slots count} {
  set available [llength $slots]
  if {$available < $count} { error "$count pins need $count slots, found $available" }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $slots [expr {int(($i + 0.5) * $available / $count)}]]
  }
  return $chosen
}

# Place pins on an edge, one a slot of {position layer}
proc place_edge {edge names slots} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set length 0.24
  foreach name $names slot $slots {
    lassign $slot position layer
    set thickness [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      west  { set location [list 0 $position]; set size [list $length $thickness] }
      east  { set location [list $width $position]; set size [list $length $thickness] }
      south { set location [list $position 0]; set size [list $thickness $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts "Placed [llength $names] pins on the $edge edge"
}

proc slots_on {layer from to step} {
  set slots {}
  foreach position [track_positions $layer $from $to $step] { lappend slots [list $position $layer] }
  return $slots
}

# Place the L1 pins facing the macro
# They follow the macro's own pin order from its lower edge (read data, write
# data, address, write enable, enable), so the wires across the collar gap do
# not cross, in either column. M4 and M6 slots are merged by height.
set band_low [expr {($height - $l1_band_height) / 2.0}]
set band_high [expr {$band_low + $l1_band_height}]
set l1_slots [slots_on M4 $band_low $band_high 2]
foreach slot [slots_on M6 $band_low $band_high 2] {
  if {[m6_free [lindex $slot 0]]} { lappend l1_slots $slot }
}
set l1_slots [lsort -real -index 0 $l1_slots]
set l1_pins [ordered_ports {l1_rdata* l1_wdata* l1_addr* l1_we l1_ce}]
place_edge west $l1_pins [spread $l1_slots [llength $l1_pins]]

# Place the core port above and below the L1 band
# Requests enter below the band and responses leave above it, on M4, where
# the top's wires pass the macro column.
set request_pins [ordered_ports {core_req_valid core_req_op* core_req_addr* core_req_wdata* core_req_be*}]
set response_pins [ordered_ports {core_req_ready core_rsp_valid core_rsp_err core_rsp_data*}]
place_edge west $request_pins [spread [slots_on M4 1.0 [expr {$band_low - 1.0}] 1] [llength $request_pins]]
place_edge west $response_pins [spread [slots_on M4 [expr {$band_high + 1.0}] [expr {$height - 1.0}] 1] [llength $response_pins]]

# Place the spine edge
# Settings and the BIST hand-over come from the south strip, so they take the
# lower end. Crossbar requests and responses meet the spine's pipeline
# registers on either side of the clock pin, and the barrier signals are on top.
set lower_pins [ordered_ports {cfg_window_base* cfg_close cfg_idle xbar_req_valid xbar_req_write xbar_req_addr* xbar_req_be* xbar_req_wdata* xbar_req_credit}]
set upper_pins [ordered_ports {xbar_rsp_rvalid xbar_rsp_wack xbar_rsp_rdata* bar_arrive bar_phase bar_drained bar_inv_valid bar_inv_release bar_inv_base* bar_inv_mask*}]
set middle [expr {$height / 2.0}]
place_edge east $lower_pins [spread [slots_on M4 1.0 [expr {$middle - 1.0}] 1] [llength $lower_pins]]
place_edge east $upper_pins [spread [slots_on M4 [expr {$middle + 1.0}] [expr {$height - 1.0}] 1] [llength $upper_pins]]

# Place the clock at the middle of the spine edge
# The top's tree runs along the spine, so this is its shortest branch to the
# tile, and the tile's own tree starts at mid-height in either column.
set clock_slot [lindex [slots_on M4 [expr {$middle - 0.1}] [expr {$middle + 0.1}] 1] 0]
place_edge east [list clk] [list $clock_slot]

# Place reset and scan on the south edge
# The reset synchronizer and the scan ports are in the south strip, and their
# wires rise through the channels. Each chain's ends sit under the quarter of
# the tile whose flops it links. The enables take the middle for their wide
# fan-out. The reset takes the outer end, because besides the reset register
# it gates core_req_ready and the response reset at the core port.
set quarter [expr {$width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set centre [expr {($chain + 0.5) * $quarter}]
  set slots [slots_on M3 [expr {$centre - 0.5}] [expr {$centre + 0.5}] 4]
  place_edge south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [lrange $slots 0 1]
}
set slots [slots_on M3 [expr {$width / 2.0 - 1.5}] [expr {$width / 2.0 + 1.5}] 8]
place_edge south {scan_en scan_mode} [lrange $slots 0 1]
set slots [slots_on M3 1.0 2.0 1]
place_edge south {rst_n} [lrange $slots 0 0]

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Reserve the M6 bands for the top
set m6 [[ord::get_db_tech] findLayer M6]
set reserved 0.0
for {set base 0.0} {$base < $height} {set base [expr {$base + $m6_period}]} {
  set low [expr {$base + $m6_reserved_offset}]
  set high [expr {min($low + $m6_reserved_height, $height)}]
  if {$low >= $height} break
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] [expr {round($width * $dbu)}] [expr {round($high * $dbu)}]
  set reserved [expr {$reserved + $high - $low}]
}
puts [format "M6 reserved for the top: %.1f%% of the height" [expr {100.0 * $reserved / $height}]]

# Report and save
report_cell_counts $report_dir/floorplan_cells.rpt "Cells at floorplan"
set channel [open $report_dir/floorplan.rpt w]
puts $channel [format "outline_um %s %s" $width $height]
puts $channel [format "netlist_area_um2 %.2f" $netlist_area]
puts $channel [format "scan_area_um2 %.2f" $scan_area]
puts $channel [format "expected_placed_area_um2 %.2f" $expected_cells]
puts $channel [format "m6_reserved_share %.4f" [expr {$reserved / $height}]]
close $channel
write_checkpoint $build_dir/floorplan.odb
