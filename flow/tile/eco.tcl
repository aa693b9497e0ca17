# Tile slew ECO on the routed database

source flow/common/corners.tcl
source flow/tile/settings.tcl
source flow/tile/checks.tcl
source flow/tile/backend.tcl

suppress_message STA 1111
suppress_message STA 1212
set eco_dir $build_dir/eco
set eco_sdc $eco_dir/cms_tile_flow.sdc
file mkdir $eco_dir

# Count the pins over their slew limit, as sign-off lists them
proc slew_violators {file} {
  report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 6 > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
  }
  close $channel
  return [dict keys $pins]
}

# Time one corner alone, with the functional constraints and a given SPEF
# Sign-off times one corner a session, so this mode does too.
if {[info exists ::env(ECO_CHECK_CORNER)]} {
  set corner $::env(ECO_CHECK_CORNER)
  set tag $::env(ECO_CHECK_TAG)
  open_checkpoint_corners $::env(ECO_CHECK_ODB) [list $corner]
  set spef $::env(ECO_CHECK_SPEF)
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  read_sdc_strict $func_sdc
  read_spef -corner $corner $spef
  set pins [slew_violators $eco_dir/${tag}_slew_$corner.rpt]
  set setup [corner_slack $corner max]
  set hold [corner_slack $corner min]
  set channel [open $eco_dir/${tag}_check_$corner.rpt w]
  puts $channel [format "slew_pins_over %d" [llength $pins]]
  puts $channel [format "setup_ps %.1f" $setup]
  puts $channel [format "hold_ps %.1f" $hold]
  close $channel
  puts [format "Check %s at %s: %d pins over the slew limit, setup %.1f ps, hold %.1f ps" \
    $tag $corner [llength $pins] $setup $hold]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $eco_dir/${tag}_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $eco_dir/${tag}_hold_$corner.rpt
  exit
}

# Open the routed tile with its own parasitics
open_checkpoint_corners $build_dir/final.odb $repair_corners
set block [ord::get_db_block]
set_wire_parasitics
restrict_to_primary_vt
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/spef/cms_tile_$corner.spef
}
set ::clock_tree_built 1
write_flow_sdc $func_sdc $eco_sdc
read_sdc_strict $eco_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/spef/cms_tile_$corner.spef
}
report_corner_slack $eco_dir/eco_before.rpt "Before the ECO"

# List the nets that drive pins over the limit
set pins [slew_violators $eco_dir/eco_slew_before.rpt]
set slow_nets {}
foreach pin $pins {
  set net [get_nets -of_objects [get_pins $pin]]
  dict lappend slow_nets [get_full_name $net] $pin
}
puts "Before the ECO: [llength $pins] pins over the slew limit on [dict size $slow_nets] nets"
dict for {net loads} $slow_nets {
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  puts [format "  %s from %s (%s): %d pins over" $net [get_full_name $driver] $cell [llength $loads]]
}

# Take out the fill and record every cell and net
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair slew on the extracted parasitics
# New nets have no parasitics until extraction, so the margin covers their
# wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_routing_adjustments
global_route -start_incremental
set slew_margin 20
repair_design -slew_margin $slew_margin -verbose

# Keep setup and hold met
if {[corner_slack SS max] < 0 || [corner_slack FF min] < 0} {
  puts "Slack lost in slew repair: repairing timing"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
}

# Legalize only new and resized cells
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
global_connect
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  puts "Changed cell: $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets changed, $destroyed wires destroyed"

# Route the changed nets
global_route -end_incremental -congestion_report_file $eco_dir/grt_congestion.rpt
if {[file exists $eco_dir/grt_congestion.rpt] && [file size $eco_dir/grt_congestion.rpt] > 0} {
  error "incremental global route left congestion markers in $eco_dir/grt_congestion.rpt"
}
write_checkpoint $eco_dir/grt.odb

# Route, and reroute the nets of pins without access
# On a routed tile the router can stop with DRT-1231 on a pin that it finds no
# access to, on a net that the ECO left alone. That net's wires are destroyed
# too and the route runs again, up to three times.
set attempt 1
while {[catch {detailed_route -output_drc $eco_dir/route_drc.rpt -output_maze $eco_dir/route_maze.log \
                 -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1} message]} {
  if {![regexp {DRT-1231.*?Pin (\S+) does not have access point} $message -> pin_name]} {
    error "ECO detailed route failed: $message"
  }
  if {$attempt >= 3} {
    error "ECO detailed route: pin $pin_name still without access after $attempt attempts"
  }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} {
    error "ECO detailed route: no instance $inst_name for pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "ECO detailed route: pin $pin_name has no wired net to reroute"
  }
  odb::dbWire_destroy [$net getWire]
  incr attempt
  puts "ECO detailed route: no access to $pin_name, wires of [$net getName] destroyed, attempt $attempt"
}
set antenna_nets [check_antennas -report_file $eco_dir/route_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}
set markers [detailed_route_num_drvs]
puts "ECO detailed route: $markers markers left"
if {$markers > 0} {
  write_checkpoint $eco_dir/route_markers.odb
  error "$markers routing markers left, see $eco_dir/route_drc.rpt and route_markers.odb"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}
write_checkpoint $eco_dir/route.odb

# Fill the rows again, with every flavour's fillers
set fillers {}
foreach vt $vt_flavours {
  foreach cell $fill_cells { lappend fillers [regsub {_R$} $cell _$vt] }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Write the database, the DEF for the stream and the netlist
write_checkpoint $eco_dir/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $eco_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[cell_class $master] in {fill tap}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $eco_dir/final.v

# Extract as the final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
file mkdir $eco_dir/spef
foreach corner {SS TT FF} {
  write_spef $eco_dir/spef/cms_tile_$corner.spef
}

# Time the patched tile on its new parasitics
foreach corner $repair_corners {
  read_spef -corner $corner $eco_dir/spef/cms_tile_$corner.spef
}
read_sdc_strict $eco_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $eco_dir/spef/cms_tile_$corner.spef
}
report_corner_slack $eco_dir/eco_summary.rpt "After the ECO"
set pins [slew_violators $eco_dir/eco_slew_after.rpt]
puts "After the ECO: [llength $pins] pins over the slew limit"
report_cell_counts $eco_dir/eco_cells.rpt "Cells after the slew ECO"
