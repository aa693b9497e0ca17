# Top hold repair by branch, on the global routes
#
# repair_timing -hold puts its buffers where the hold path begins, and stops
# where that would break setup. Inputs of the AXI port reach both short paths
# into registers, which need delay at the slow corner's 5% derates, and long
# paths into clock-gate enables, which have none to spare; after repair_timing
# such registers are left missing hold. This stage walks each remaining hold
# path back from its endpoint and puts a delay cell in front of the first input
# pin on it whose setup slack covers the delay, driving that pin alone, so that
# the other branches of the net keep their timing. Cells chosen in one pass can
# add up on one setup path; those paths then get shorter delay cells
# (flow/top/hold_recover.tcl). Only the split nets are routed again.

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl
source flow/top/hold_recover.tcl
source flow/top/legalize.tcl
set start [clock milliseconds]

suppress_message STA 1111
suppress_message STA 1212
open_top_corners $build_dir/6_grt.odb
set block [ord::get_db_block]
set_wire_parasitics
read_flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
report_corner_slack $report_dir/hold_eco_before.rpt "Before the hold ECO"

# Delay cells, shortest first, and the setup slack that a pin must keep beyond
# the delay it takes on, in ps. A cell delays the slow corner's setup path by
# about twice what it adds to the fast corner's hold path, which the factor
# covers.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_factor 2.0
set setup_guard $setup_margin
set passes 6

# Pins that load a delay cell too much for its tables
# A delay cell drives only the pin that it delays, and the HB cells are made for
# about 1 fF. A tile's address input loads 6.6 fF in its view: there an HB1xp67
# took 102 ps at SS for 12 ps of hold at FF and broke the input's setup by 67 ps
# (the 50 um trial, u_tile7/core_req_addr[8]). Such a pin gets a BUFx2 first
# (about 42 ps at SS and 21 at FF into 6 fF), which asks setup room for at
# least heavy_pin_gain at FF, and any further delay goes in front of it in a
# later pass, where the load is the buffer's input.
set heavy_pin_load 3.0
set heavy_pin_cell BUFx2_ASAP7_75t_$vt_primary
set heavy_pin_gain 21.0
proc heavy_pin {pin} {
  if {[catch {get_property [$pin liberty_port] capacitance} load]} { return 0 }
  return [expr {$load > $::heavy_pin_load}]
}

# The delay cell for a need in ps at a pin: the longer cells for the larger needs
proc delay_cell_for {need pin} {
  if {[heavy_pin $pin]} { return $::heavy_pin_cell }
  set cells $::delay_cells
  if {$need > 45} { return [lindex $cells 3] }
  if {$need > 30} { return [lindex $cells 2] }
  if {$need > 15} { return [lindex $cells 1] }
  return [lindex $cells 0]
}

# The input pins of a path, from its endpoint back. Path objects are read at
# once and not kept, since the timer frees them when it updates; pins stay.
proc path_input_pins {path_end} {
  set pins {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] ne "input"} continue
    lappend pins $pin
  }
  return $pins
}

# The first of those pins whose setup slack covers the delay; none when no pin
# on the path has the room
# The setup check counts the chosen cell's own delay at FF where that is more
# than the need: an HB1xp67 takes about 17 ps at FF and 30 to 50 at SS however
# little hold is missing, and pins chosen for 2 x 12 ps of need lost 51 ps of
# setup to one (u_tile3/core_req_addr[9] in the 50 um trial).
set delay_cell_gain [dict create HB1xp67_ASAP7_75t_$vt_primary 17.0 HB2xp67_ASAP7_75t_$vt_primary 25.0 \
  HB3xp67_ASAP7_75t_$vt_primary 33.0 HB4xp67_ASAP7_75t_$vt_primary 41.0 $heavy_pin_cell $heavy_pin_gain]
proc branch_pin {pins need} {
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    set delay [expr {max($need, [dict get $::delay_cell_gain [delay_cell_for $need $pin]])}]
    if {$slack >= $::setup_factor * $delay + $::setup_guard} { return $pin }
  }
  return ""
}

# Set up the detailed placer's grid with every cell locked, so that
# insert_buffer can legalize its cells (without it the placer divides by zero)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Keep the global routes of every net that the ECO leaves alone
# A full second global route rerouted clock nets too, and one leaf net of the
# register tree came out 116 ps slower (top-hold-1), so only the nets that
# the delay cells split are routed again.
global_route -start_incremental

unset_dont_use [get_lib_cells */HB*_ASAP7_75t_$vt_primary]
set inserted {}
for {set pass 1} {$pass <= $passes} {incr pass} {
  # Choose every pin of the pass on one timing state, then put the cells in,
  # so that the timer is not updated after each cell. The endpoints without a
  # branch that has room are those of the last pass.
  set chosen {}
  set skipped {}
  set ends {}
  foreach corner {SS FF} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set end_name [get_full_name [$path_end pin]]
      if {[dict exists $ends $end_name]} continue
      set need [expr {$hold_margin - [$path_end slack] * 1e12}]
      dict set ends $end_name [list $corner $need [path_input_pins $path_end]]
    }
  }
  dict for {end_name entry} $ends {
    lassign $entry corner need pins
    set pin [branch_pin $pins $need]
    if {$pin eq ""} {
      dict set skipped $end_name [format "%s %.1f" $corner $need]
      continue
    }
    set pin_name [get_full_name $pin]
    if {[dict exists $chosen $pin_name]} continue
    dict set chosen $pin_name [list $pin $need]
  }
  set count 0
  dict for {pin_name entry} $chosen {
    lassign $entry pin need
    set net [get_full_name [get_nets -of_objects $pin]]
    set name [format "hold_eco_%d_%d_" $pass $count]
    insert_buffer -buffer_cell [delay_cell_for $need $pin] -net $net -load_pins [list $pin_name] -buffer_name $name
    lappend inserted $name
    incr count
  }
  puts "hold_eco: pass $pass put in $count delay cells"
  if {$count == 0} break
  estimate_parasitics -global_routing
}

# Give back setup where two cells of a pass landed on one setup path
set swaps [recover_setup_on_delay_cells $block $vt_primary $hold_margin $report_dir/hold_recover.rpt]
set swapped {}
foreach swap $swaps { dict set swapped [lindex $swap 0] 1 }
puts "hold_eco: [llength $swaps] delay cells swapped for shorter ones"
restrict_to_primary_vt

# Legalize the new and swapped cells only, so that the other nets keep their routes
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[string match hold_eco_* [$inst getName]]} continue
  if {[dict exists $swapped [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route the split nets, and stop on any overflow
global_route -end_incremental -congestion_report_file $report_dir/hold_eco_congestion.rpt
if {[file exists $report_dir/hold_eco_congestion.rpt] && [file size $report_dir/hold_eco_congestion.rpt] > 0} {
  error "global route left congestion markers in $report_dir/hold_eco_congestion.rpt"
}
estimate_parasitics -global_routing

# Size up the drivers of the slew misses that the delay cells made
# A delay cell stands at the pin it delays, so its input lengthens the net that
# fed the pin: one such net came out at 324 ps of slew at SS against 320 at
# global route (top-hold-15), where the check after this stage stops the flow.
# repair_design stopped here on EST-0104 ("inconsistent parasitics state"), in
# and after the incremental route alike, so each such driver is sized up in
# place, one drive step at a time for up to three steps, until its load pins
# meet the limit; only the resized cells are legalized and their nets routed
# again.
proc slew_violator_pins {} {
  set file $::report_dir/hold_eco_slew.rpt
  report_check_types -max_slew -violators -max_count 100000 -digits 4 -no_line_splits > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The next stronger master of a cell's family in the primary flavour, or none
proc stronger_master {master} {
  if {![regexp {^(.*?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(\w+)$} $master -> family drive fraction suffix vt]} { return "" }
  set current [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$::vt_primary] {
    set name [get_name $cell]
    if {![regexp {^(.*?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7} $name -> other other_drive other_fraction]} continue
    if {$other ne $family} continue
    set value [expr {$other_drive + ($other_fraction eq "" ? 0 : 0.5)}]
    if {$value > $current && $value < $best_drive} { set best $name; set best_drive $value }
  }
  return $best
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set resized {}
for {set step 0} {$step < 3} {incr step} {
  set pins [slew_violator_pins]
  if {![llength $pins]} break
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} { puts "hold_eco: no stronger master for $master driving $pin_name"; continue }
    replace_cell $inst $stronger
    dict set resized [get_full_name $inst] $stronger
  }
}
puts "hold_eco: [dict size $resized] drivers sized up for slew, [llength [slew_violator_pins]] slew misses left"
legalize_new_cells $cells_before
global_route -end_incremental -congestion_report_file $report_dir/hold_eco_resize_congestion.rpt
if {[file exists $report_dir/hold_eco_resize_congestion.rpt] && [file size $report_dir/hold_eco_resize_congestion.rpt] > 0} {
  error "global route left congestion markers in $report_dir/hold_eco_resize_congestion.rpt"
}
estimate_parasitics -global_routing

# Record what was put in and what was left
set channel [open $report_dir/hold_eco.rpt w]
puts $channel "delay_cells_added [llength $inserted]"
puts $channel "delay_cells_swapped [llength $swaps]"
dict for {name why} $skipped {
  puts $channel "no_branch $name $why"
}
close $channel
puts "hold_eco: [llength $inserted] delay cells, [dict size $skipped] endpoints without a branch that has room"

check_supplies
report_stage_paths hold_eco
report_corner_slack $report_dir/hold_eco_summary.rpt "After the hold ECO"
write_checkpoint $build_dir/6_1_hold.odb
report_stage_time hold_eco $start
