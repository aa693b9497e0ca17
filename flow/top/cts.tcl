# Top clock tree taps and balance

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl
set start [clock milliseconds]

suppress_message STA 1111
suppress_message STA 1212
open_top_corners $build_dir/5_1_cts_tree.odb
set block [ord::get_db_block]
set_wire_parasitics
restrict_to_primary_vt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
write_flow_sdc $func_sdc $flow_sdc
read_sdc $flow_sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the SRAMs that the tree stage took off clk
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $l1_master $bank_master]} continue
  if {[[$inst findITerm clk] getNet] ne "NULL"} { error "[$inst getName]/clk is still connected" }
  lappend sram_pins $inst
}

# Nets of the ungated clk tree, with the clock buffers that drive them
proc ungated_tree_nets {} {
  set found {}
  set queue [list [[ord::get_db_block] findNet clk]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  return $found
}

# Distance from a point to the nearest pin of a net, in um
proc net_distance {net x y} {
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} continue
    set best [expr {min($best, (abs($px - $x) + abs($py - $y)) / 1000.0)}]
  }
  return $best
}

# Clock arrival at the source of a net: its driver's output, or clk itself
proc net_source_arrival {net corner} {
  if {[$net getName] eq "clk"} { return [pin_clock_arrival clk $corner] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner] }
  }
  error "[$net getName] has no driver"
}

# Mismatch of a tile against the top's registers at each corner, in ps
# A positive value means that the tile's registers are clocked early.
proc tile_offsets {tile} {
  set offsets {}
  foreach corner $::repair_corners {
    set inside [expr {[pin_clock_arrival $tile/clk $corner] + [tile_latency $corner]}]
    dict set offsets $corner [expr {[dict get $::register_means $corner] - $inside}]
  }
  return $offsets
}
proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]]
}

# Take a trial buffer out again
# The buffer is named from the tile pin's driver and checked first, because
# remove_buffers with an unmatched name strips every buffer, the tree too.
# Editing the database directly instead leaves the estimated parasitics
# inconsistent (EST-0104).
proc undo_tile_buffer {tile} {
  set net [[[[ord::get_db_block] findInst $tile] findITerm clk] getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [[$iterm getInst] getName] }
  }
  if {$buffer eq "" || ![string match ${tile}_clock_delay_* $buffer]} {
    error "cts: no trial buffer drives $tile/clk"
  }
  remove_buffers [list $buffer]
  return [expr {[[ord::get_db_block] findInst $buffer] eq "NULL"}]
}

# Delay the tiles that the builder clocked early
# The builder balances a tile by the clock tree path of its Liberty, which is
# the slowest edge (355 ps at SS) rather than the mean register arrival of the
# routed tile (312.6 ps). Buffers go in front of every tile's clock pin in
# rounds, and a round's buffer stays only where it brings the tile nearer the
# top's registers at both corners.
set register_means {}
foreach corner $repair_corners {
  dict set register_means $corner [mean_clock_arrival clk $corner]
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles [$inst getName] }
}
set tiles [lsort $tiles]
set offsets {}
foreach tile $tiles {
  dict set offsets $tile [tile_offsets $tile]
  puts [format "cts: %s early by %s" $tile [dict map {corner value} [dict get $offsets $tile] { format %.1f $value }]]
}
set tile_buffers 0
set open_tiles $tiles
for {set round 0} {$round < 3 && [llength $open_tiles]} {incr round} {
  foreach tile $open_tiles {
    set iterm [[$block findInst $tile] findITerm clk]
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell $macro_tap_buffer -load_pins [list $tile/clk] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${tile}_clock_delay_$round -net_name ${tile}_clock_$round
  }
  estimate_parasitics -placement
  set kept {}
  foreach tile $open_tiles {
    set trial [tile_offsets $tile]
    if {[worst_offset $trial] >= [worst_offset [dict get $offsets $tile]] && [undo_tile_buffer $tile]} {
      continue
    }
    dict set offsets $tile $trial
    lappend kept $tile
    incr tile_buffers
  }
  set open_tiles $kept
}
estimate_parasitics -placement
foreach tile $tiles {
  puts [format "cts: %s now early by %s" $tile [dict map {corner value} [tile_offsets $tile] { format %.1f $value }]]
}

# Mean clock arrival and count of the clock pins of flops, tiles or macros
# whose instance names match, in ps
set sink_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::get_full_name [$pin instance]]
  if {[string match u_tile? $inst] || [string match *.u_macro $inst]} continue
  lappend sink_pins [list $inst [sta::get_full_name $pin]]
}
proc class_means {patterns corner} {
  set sum 0.0
  set count 0
  foreach sink $::sink_pins {
    lassign $sink inst pin
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $inst]} { set hit 1 } }
    if {!$hit} continue
    set sum [expr {$sum + [pin_clock_arrival $pin $corner]}]
    incr count
  }
  if {!$count} { error "no clock sinks match $patterns" }
  return [list [expr {$sum / $count}] $count]
}

# Tap each SRAM from the ungated tree
# Each SRAM is clocked from the tree net, through a chain of delay buffers,
# whose arrival at both corners lies nearest to the launching registers' mean
# arrival less the lead. The L1 macro's inputs come from its tile, a bank
# macro's from its controller.
# Targets from the launching registers
set targets {}
foreach inst $sram_pins {
  set name [$inst getName]
  if {[regexp {^u_l1_ram([0-7])\.} $name -> index]} {
    set launch [lmap corner $repair_corners { expr {[pin_clock_arrival u_tile$index/clk $corner] + [tile_latency $corner]} }]
  } elseif {[regexp {^u_bank([0-7])\.} $name -> index]} {
    set launch [lmap corner $repair_corners { lindex [class_means [list u_bank$index.*] $corner] 0 }]
  } else {
    error "cts: no launching registers known for $name"
  }
  dict set targets $name [lmap time $launch { expr {$time - $sram_clock_lead} }]
}

# Choose the tree net and the length of the delay chain for one SRAM
# An L1 macro hangs on its own tile's clock net, which is the only early net
# near it. A bank macro hangs on the tree net nearby (within the reach, or
# the four nearest where none is that close) whose prediction is best:
# the net's source arrival, the tap buffer's delay and that of each chain
# buffer, all per corner.
proc choose_tap {name targets} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] ok x y
  if {[regexp {^u_l1_ram([0-7])\.} $name -> index]} {
    set nets [list [[[[ord::get_db_block] findInst u_tile$index] findITerm clk] getNet]]
  } else {
    set ranked {}
    foreach net [dict keys $::sources] {
      lappend ranked [list [net_distance $net $x $y] $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    set nets {}
    foreach entry $ranked {
      lassign $entry distance net
      if {$distance <= $::tap_reach || [llength $nets] < 4} { lappend nets $net }
    }
  }
  set best ""
  set best_cost 1e9
  foreach net $nets {
    set count [chain_length [source_times $net] $targets]
    set cost 0
    foreach time [source_times $net] target $targets tap $::tap_delays chain $::chain_delays {
      set cost [expr {max($cost, abs($time + $tap + $count * $chain - $target))}]
    }
    set cost [expr {$cost + 0.5 * $count}]
    if {$cost < $best_cost} { set best [list $net $count]; set best_cost $cost }
  }
  if {$best eq ""} { error "cts: no clock net within $::tap_reach um of $name" }
  return $best
}

# Source arrival of a net at each corner, measured once
proc source_times {net} {
  if {![dict exists $::sources $net]} {
    dict set ::sources $net [lmap corner $::repair_corners { net_source_arrival $net $corner }]
  }
  return [dict get $::sources $net]
}

# Chain length that best fits the targets at both corners
proc chain_length {times targets} {
  set best 0
  set best_error 1e9
  for {set count 0} {$count <= $::chain_limit} {incr count} {
    set error 0
    foreach time $times target $targets tap $::tap_delays chain $::chain_delays {
      set error [expr {max($error, abs($time + $tap + $count * $chain - $target))}]
    }
    if {$error < $best_error} { set best $count; set best_error $error }
  }
  return $best
}

# Build a tap: a chain of delay buffers from the tree net, then the tap buffer at the pin
# The chain is spread evenly from the net's nearest pin to the macro, so that
# no long wire loads the tree net or any one buffer. The macro's clock pin
# loads 25 fF, as much as a leaf of the tree, so it never hangs on a tree net.
proc build_tap {name index net count} {
  set block [ord::get_db_block]
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] ok x y
  set start_x $x
  set start_y $y
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $nearest} { set nearest $distance; set start_x $px; set start_y $py }
  }
  set input $net
  set cells {}
  for {set step 0} {$step <= $count} {incr step} {
    set master [[ord::get_db] findMaster [expr {$step < $count ? $::chain_buffer : $::macro_tap_buffer}]]
    set share [expr {double($step) / ($count + 1)}]
    set cell [odb::dbInst_create $block $master sram_clock_${index}_$step]
    set cell_x [expr {round($start_x + $share * ($x - $start_x)) - [$master getWidth]}]
    set cell_y [expr {round($start_y + $share * ($y - $start_y)) - [$master getHeight] / 2}]
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    if {$step < $count} {
      set input [odb::dbNet_create $block sram_clock_${index}_$step]
      $input setSigType CLOCK
      [$cell findITerm Y] connect $input
    }
    lappend cells $cell
  }
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [[lindex $cells end] findITerm Y] connect $output
  $pin connect $output
  return $cells
}

# Take a tap out again
proc remove_tap {name cells} {
  set block [ord::get_db_block]
  [[$block findInst $name] findITerm clk] disconnect
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

# Tap every SRAM, then correct each chain's length by the delays seen
# The starting delays are those measured on the first taps of this floorplan,
# wire included: about 37 ps a chain buffer and 75 ps for the tap at SS.
set sources {}
foreach net [ungated_tree_nets] { source_times $net }
set tap_delays {75 55}
set chain_delays {37 20}
set taps {}
set index 0
foreach inst $sram_pins {
  set name [$inst getName]
  lassign [choose_tap $name [dict get $targets $name]] net count
  dict set taps $name [list $index $net $count [build_tap $name $index $net $count]]
  incr index
}
global_connect
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
  set moved 0
  foreach inst $sram_pins {
    set name [$inst getName]
    lassign [dict get $taps $name] index net count cells
    set pins [lmap corner $repair_corners { pin_clock_arrival $name/clk $corner }]
    set errors [lmap pin $pins target [dict get $targets $name] { expr {$pin - $target} }]
    if {max(abs([lindex $errors 0]), abs([lindex $errors 1])) <= 10} continue
    set fixed [lmap pin $pins time [source_times $net] chain $chain_delays { expr {$pin - $time - $count * $chain} }]
    set best $count
    set best_error 1e9
    for {set trial 0} {$trial <= $chain_limit} {incr trial} {
      set error 0
      foreach time [source_times $net] target [dict get $targets $name] tap $fixed chain $chain_delays {
        set error [expr {max($error, abs($time + $tap + $trial * $chain - $target))}]
      }
      if {$error < $best_error} { set best $trial; set best_error $error }
    }
    if {$best == $count} continue
    remove_tap $name $cells
    puts "cts: $name off by [format {%.1f %.1f} {*}$errors] ps, chain from [$net getName] $count -> $best"
    dict set taps $name [list $index $net $best [build_tap $name $index $net $best]]
    incr moved
  }
  if {!$moved} break
  global_connect
  estimate_parasitics -placement
}

set tap_report [open $report_dir/cts_taps.rpt w]
puts $tap_report [format "%-36s %-40s %6s %8s %8s %8s %8s" macro tree_net chain SS_target SS_pin FF_target FF_pin]
set tap_cells 0
foreach inst $sram_pins {
  set name [$inst getName]
  lassign [dict get $taps $name] index net count cells
  incr tap_cells [llength $cells]
  set pins [lmap corner $repair_corners { pin_clock_arrival $name/clk $corner }]
  lassign [dict get $targets $name] target_ss target_ff
  puts $tap_report [format "%-36s %-40s %6d %8.1f %8.1f %8.1f %8.1f" $name [$net getName] $count \
    $target_ss [lindex $pins 0] $target_ff [lindex $pins 1]]
}
close $tap_report
report_stage_time sram_taps $start

# Legalize the tap and delay buffers
global_connect
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

# Record the arrival at each sink class
set channel [open $report_dir/cts_latency.rpt w]
puts $channel [format "%-28s %6s %10s %10s" class sinks SS_ps FF_ps]
set rows {}
foreach corner $repair_corners {
  dict set rows top_registers $corner [list [mean_clock_arrival clk $corner] [llength $sink_pins]]
  set tile_pins [lmap tile $tiles { pin_clock_arrival $tile/clk $corner }]
  set tile_mean [expr {[tcl::mathop::+ {*}$tile_pins] / [llength $tile_pins]}]
  dict set rows tile_pins $corner [list $tile_mean [llength $tiles]]
  dict set rows tile_registers $corner [list [expr {$tile_mean + [tile_latency $corner]}] [llength $tiles]]
  foreach {class pattern} {l1_macros u_l1_ram* bank_macros u_bank*} {
    set times {}
    foreach inst $sram_pins {
      if {[string match $pattern [$inst getName]]} { lappend times [pin_clock_arrival [$inst getName]/clk $corner] }
    }
    dict set rows $class $corner [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  dict set rows bank_registers $corner [class_means {u_bank*} $corner]
}
dict for {class corners} $rows {
  puts $channel [format "%-28s %6d %10.1f %10.1f" $class [lindex [dict get $corners SS] 1] \
    [lindex [dict get $corners SS] 0] [lindex [dict get $corners FF] 0]]
}
set buffers 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [sta::find_pin [$inst getName]/Y]
  if {$output ne "NULL" && [sta::is_clock $output]} { incr buffers }
}
puts $channel "clock_buffers $buffers"
puts $channel "tile_delay_buffers $tile_buffers"
puts $channel "sram_tap_buffers $tap_cells"
close $channel
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt

# Report slack with the port budgets still ideal
report_stage_paths cts
report_corner_slack $report_dir/cts_summary.rpt "After the tree"
report_cell_counts $report_dir/cts_cells.rpt "Cells after the clock tree"
write_checkpoint $build_dir/5_1_cts.odb
report_stage_time cts $start
