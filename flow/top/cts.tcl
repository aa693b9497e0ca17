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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
write_flow_sdc $func_sdc $flow_sdc
read_sdc $flow_sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the tiles and SRAMs that the tree stage took off clk
set tiles {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $l1_master $bank_master $tile_master]} continue
  if {[[$inst findITerm clk] getNet] ne "NULL"} { error "[$inst getName]/clk is still connected" }
  if {$master eq $tile_master} { lappend tiles [$inst getName] } else { lappend sram_pins $inst }
}
set tiles [lsort $tiles]

# Find the L1 collars' flops that the tree stage took off clk
set collar_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_l1_ram|gen_l1_reset\\?\[)([0-7])[.\\\]]} [$inst getName] -> prefix index] || [cell_class [$inst getMaster]] ne "flop"} continue
  set collar u_l1_ram$index
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne "NULL"} { error "[$inst getName]/CLK is still connected" }
  dict lappend collar_pins $collar.collar $iterm
}
set collars [lsort [dict keys $collar_pins]]
if {[llength $collars] != 8} { error "cts: [llength $collars] L1 collars off clk, expected 8" }

# Clock pins of a tapped sink: a tile's or a macro's pin, or the flops of a collar
proc sink_iterms {name} {
  if {[dict exists $::collar_pins $name]} { return [dict get $::collar_pins $name] }
  return [list [[[ord::get_db_block] findInst $name] findITerm clk]]
}

# Pin that stands for a sink's clock arrival
proc sink_pin {name} {
  set iterm [lindex [sink_iterms $name] 0]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Centre of a sink's clock pins, in database units
proc sink_location {name} {
  set sum_x 0.0
  set sum_y 0.0
  set iterms [sink_iterms $name]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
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

# Source arrival of a net at each corner, measured once
proc source_times {net} {
  if {![dict exists $::sources $net]} {
    dict set ::sources $net [lmap corner $::repair_corners { net_source_arrival $net $corner }]
  }
  return [dict get $::sources $net]
}

# Chain length that best fits the targets at both corners, and its worst error
proc chain_fit {times targets taps {minimum 0} {chains ""}} {
  if {$chains eq ""} { set chains $::chain_delays }
  set best $minimum
  set best_error 1e9
  for {set count $minimum} {$count <= max($minimum, $::chain_limit)} {incr count} {
    set error 0
    foreach time $times target $targets tap $taps chain $chains {
      set error [expr {max($error, abs($time + $tap + $count * $chain - $target))}]
    }
    if {$error < $best_error} { set best $count; set best_error $error }
  }
  return [list $best $best_error]
}

# Tree nets within a distance of a pin, or the four nearest where none is that close
proc nets_near {name reach} {
  lassign [sink_location $name] x y
  set ranked {}
  foreach net [dict keys $::sources] {
    lappend ranked [list [net_distance $net $x $y] $net]
  }
  set nets {}
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance net
    if {$distance <= $reach || [llength $nets] < 4} { lappend nets [list $net $distance] }
  }
  return $nets
}

# Fewest chain buffers for a distance in um
# Without them a long tap is one slow wire, and a shorter chain then comes out
# later rather than earlier.
proc chain_minimum {distance {span ""}} {
  if {$span eq ""} { set span $::chain_span }
  return [expr {max(0, int(ceil($distance / $span)) - 1)}]
}

# Choose the tree net and the chain length for one macro
# The prediction per corner is the net's source arrival, the tap buffer's
# delay and that of each chain buffer. Longer chains and far nets cost a
# little, so that a near net wins between equals.
proc choose_tap {nets targets {span ""} {least 0}} {
  set best ""
  set best_cost 1e9
  foreach entry $nets {
    lassign $entry net distance
    set minimum [expr {max($least, [chain_minimum $distance $span])}]
    lassign [chain_fit [source_times $net] $targets $::tap_delays $minimum] count error
    set cost [expr {$error + 0.5 * $count + 0.02 * $distance}]
    if {$cost < $best_cost} { set best [list $net $count $error $minimum]; set best_cost $cost }
  }
  if {$best eq ""} { error "cts: no clock net to tap" }
  return $best
}

# Build a tap: a chain of delay buffers from the tree net, then the tap buffer at the pin
# The chain is spread evenly from the net's nearest pin to the macro, so that
# no long wire loads the tree net or any one buffer. A macro's clock pin never
# hangs on a tree net itself, because an SRAM's pin loads 25 fF, as much as a
# leaf of the tree. A collar's tap buffer stands at the centre of its flops,
# which span the macro's height, and its chain spans the way there: with the
# tap buffer half way, a BUFx2 drove 68 um of wire and 13 flops, and their
# clock pins saw 460 ps of slew at global route (run top-grt-16).
proc build_tap {name prefix net count chain_cell} {
  set block [ord::get_db_block]
  lassign [sink_location $name] x y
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
    set master [[ord::get_db] findMaster [expr {$step < $count ? $chain_cell : $::macro_tap_buffer}]]
    if {[dict exists $::collar_pins $name]} {
      set share [expr {$step == $count ? 1.0 : double($step) / $count}]
    } else {
      set share [expr {double($step) / ($count + 1)}]
    }
    set cell [odb::dbInst_create $block $master ${prefix}_$step]
    set cell_x [expr {round($start_x + $share * ($x - $start_x)) - [$master getWidth]}]
    set cell_y [expr {round($start_y + $share * ($y - $start_y)) - [$master getHeight] / 2}]
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    if {$step < $count} {
      set input [odb::dbNet_create $block ${prefix}_net_$step]
      $input setSigType CLOCK
      [$cell findITerm Y] connect $input
    }
    lappend cells $cell
  }
  set output [odb::dbNet_create $block $prefix]
  $output setSigType CLOCK
  [[lindex $cells end] findITerm Y] connect $output
  foreach pin [sink_iterms $name] { $pin connect $output }
  return $cells
}

# Take a tap out again
proc remove_tap {name cells} {
  foreach pin [sink_iterms $name] { $pin disconnect }
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

# Correct each chain's length by the delays seen, in up to six rounds
# The tap's own delay is taken from the measurement on the same net, so
# that a correction does not carry a guess from one distance to another.
# Every pin is measured before any tap is rebuilt, because a rebuilt tap
# drops the estimated parasitics of the tree net it hangs on, and every pin
# below that net then reads early until the next estimate. Once a chain has
# been measured at two lengths, the delay of one more stage is taken from those
# two measurements: a stage adds less the more stages share the way, and the
# fixed guess of a BUFx12's delay left the tiles 27 to 33 ps off their targets
# after two rounds of BUFx6f chains (the first attempt of the third build).
set tap_history {}
proc correct_taps {names} {
  for {set round 0} {$round < 6} {incr round} {
    set measured {}
    foreach name $names {
      dict set measured $name [lmap corner $::repair_corners { pin_clock_arrival [sink_pin $name] $corner }]
    }
    set moved 0
    foreach name $names {
      lassign [dict get $::taps $name] prefix net count cells minimum chain_cell
      set pins [dict get $measured $name]
      set chains $::chain_delays
      if {[dict exists $::tap_history $name]} {
        lassign [dict get $::tap_history $name] old_count old_pins
        if {$old_count != $count} {
          set chains [lmap pin $pins old $old_pins { expr {max(3.0, ($pin - $old) / double($count - $old_count))} }]
        }
      }
      dict set ::tap_history $name [list $count $pins]
      set targets [dict get $::targets $name]
      set errors [lmap pin $pins target $targets { expr {$pin - $target} }]
      if {max(abs([lindex $errors 0]), abs([lindex $errors 1])) <= 10} continue
      set fixed [lmap pin $pins time [source_times $net] chain $chains { expr {$pin - $time - $count * $chain} }]
      lassign [chain_fit [source_times $net] $targets $fixed $minimum $chains] best error
      if {$best == $count} continue
      remove_tap $name $cells
      puts "cts: $name off by [format {%.1f %.1f} {*}$errors] ps, chain from [$net getName] $count -> $best"
      dict set ::taps $name [list $prefix $net $best [build_tap $name $prefix $net $best $chain_cell] $minimum $chain_cell]
      incr moved
    }
    if {!$moved} break
    global_connect
    estimate_parasitics -placement
  }
}

# Size each tap's last buffer to bring it within 10 ps of its targets
# A chain buffer moves a tile's clock pin by about 40 ps at SS, so the chain
# length alone leaves up to half that. The last buffer's size moves it by a
# few ps either way.
proc tune_taps {names} {
  set block [ord::get_db_block]
  foreach name $names {
    lassign [dict get $::taps $name] prefix net count cells
    set targets [dict get $::targets $name]
    set last [lindex $cells end]
    set error 0
    foreach corner $::repair_corners target $targets {
      set error [expr {max($error, abs([pin_clock_arrival [sink_pin $name] $corner] - $target))}]
    }
    if {$error <= 10} continue
    set best_error 1e9
    set best_master [[$last getMaster] getName]
    # Swapping one cell leaves every wire as it was, so the timer updates
    # incrementally without a new estimate of the parasitics.
    set size_list [expr {[dict exists $::collar_pins $name] ? $::collar_tap_sizes : $::tap_sizes}]
    foreach master $size_list {
      $last swapMaster [[ord::get_db] findMaster $master]
      set error 0
      foreach corner $::repair_corners target $targets {
        set error [expr {max($error, abs([pin_clock_arrival [sink_pin $name] $corner] - $target))}]
      }
      if {$error < $best_error} { set best_error $error; set best_master $master }
      if {$error <= 3} break
    }
    $last swapMaster [[ord::get_db] findMaster $best_master]
    set sizes $best_master

    # Size the last chain buffer too where the tap alone falls short
    if {$best_error > 10 && [llength $cells] > 1} {
      set previous [lindex $cells end-1]
      set best_previous [[$previous getMaster] getName]
      foreach master $size_list {
        $previous swapMaster [[ord::get_db] findMaster $master]
        set error 0
        foreach corner $::repair_corners target $targets {
          set error [expr {max($error, abs([pin_clock_arrival [sink_pin $name] $corner] - $target))}]
        }
        if {$error < $best_error} { set best_error $error; set best_previous $master }
        if {$error <= 3} break
      }
      $previous swapMaster [[ord::get_db] findMaster $best_previous]
      set sizes [list $best_previous $best_master]
    }
    puts [format "cts: %s last buffers %s, within %.1f ps of its targets" $name $sizes $best_error]
  }
  estimate_parasitics -placement
}

# Starting delays, wire included, from the first taps of this floorplan
# About 37 ps a chain buffer and 75 ps for the tap at SS.
set tap_delays {75 55}
set chain_delays {37 20}
set targets {}
set taps {}

# Trunk from the clock port to the tree roots
# The wire buffers that the builder put between the port and its roots have one
# load each. The last trunk net drives the roots of the register and gate trees.
set trunk {}
set net [$block findNet clk]
while 1 {
  lappend trunk $net
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1} break
  set output [[[lindex $loads 0] getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} break
  set net [$output getNet]
}
set root_pins [lmap iterm $loads { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
puts "cts: trunk [lmap net $trunk { $net getName }], roots $root_pins"

# Build the spine trunk
# Repeaters at a set spacing carry clk from its port, under the middle of the
# spine, up to the last row of tiles, and each tile branches off the trunk node
# that suits it best. Hung on the register tree's own trunk at the south edge,
# the far tiles came 85 to 95 ps late through the shortest chains (runs
# top-cts-6 and top-cts-9).
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_low [$port_box yMax]
set trunk_high 0
foreach tile $tiles {
  lassign [[[$block findInst $tile] findITerm clk] getAvgXY] ok x y
  set trunk_high [expr {max($trunk_high, $y)}]
}
set dbu [$block getDbUnitsPerMicron]
set trunk_steps [expr {int(ceil(($trunk_high - $trunk_low) / ($trunk_spacing * $dbu)))}]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set spine_trunk [list [$block findNet clk]]
for {set step 0} {$step <= $trunk_steps} {incr step} {
  set y [expr {$trunk_low + round($step * double($trunk_high - $trunk_low) / $trunk_steps)}]
  set cell [odb::dbInst_create $block $trunk_master spine_trunk_$step]
  $cell setLocation [expr {$trunk_x - [$trunk_master getWidth] / 2}] [expr {max($trunk_low, $y - [$trunk_master getHeight] / 2)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [lindex $spine_trunk end]
  set net [odb::dbNet_create $block spine_trunk_net_$step]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  lappend spine_trunk $net
}
global_connect
estimate_parasitics -placement
puts [format "cts: spine trunk of %d %s from %.1f to %.1f um at x %.1f um" [expr {$trunk_steps + 1}] $trunk_buffer \
  [expr {$trunk_low / double($dbu)}] [expr {$trunk_high / double($dbu)}] [expr {$trunk_x / double($dbu)}]]

# Lateness of the latest tile against its target at SS, in ps
proc tile_lateness {} {
  set late -1e9
  foreach tile $::tiles {
    set late [expr {max($late, [pin_clock_arrival $tile/clk SS] - [lindex [dict get $::targets $tile] 0])}]
  }
  return $late
}

# Hang each tile on the spine trunk
# A tile's registers sit one tile latency behind its clock pin, so the pin
# must be clocked about that much before the top's registers. Only the trunk
# is that early, and a chain spans the way to each tile. Every stage of it
# costs delay: about 75 ps per 42 um with BUFx2 and 57 ps per 48 um with BUFx12
# at SS on the way to the far tiles. The chain's wires take the same time at
# every corner while its buffers take about half at FF, so a tile fitted at SS
# comes late at FF by its wire's share: with BUFx12 the tiles came 5 to 26 ps
# late at FF (top-cts-22). BUFx6f drives the same wires with less of their
# delay in the wire: on one tree (the 50 um trial of runs/top_signoff.rst) the
# latest tile came 11.4 ps late at FF against 23.3 with BUFx12, with one root
# delay buffer against two and the tiles 7 to 20 ps early at SS with both. BUFx4
# was too slow: five root delay buffers.
set tile_chain_buffer BUFx6f_ASAP7_75t_R
set register_means {}
foreach corner $repair_corners {
  dict set register_means $corner [mean_clock_arrival clk $corner]
}
puts "cts: top register mean [dict get $register_means SS] ps SS, [dict get $register_means FF] ps FF"
set sources {}
foreach net $spine_trunk { source_times $net }
foreach tile $tiles {
  set target [lmap corner $repair_corners { expr {[dict get $register_means $corner] - [tile_latency $corner]} }]
  dict set targets $tile $target
  set iterm [[$block findInst $tile] findITerm clk]
  lassign [$iterm getAvgXY] ok x y
  set nets [lmap net [lrange $spine_trunk 1 end] { list $net [net_distance $net $x $y] }]
  lassign [choose_tap $nets $target] net count error minimum
  puts [format "cts: %s target %.1f / %.1f ps from %s through %d buffers, predicted off by %.1f ps" \
    $tile {*}$target [$net getName] $count $error]
  regexp {([0-9]+)$} $tile -> index
  set cells [build_tap $tile tile_clock_$index $net $count $tile_chain_buffer]
  dict set taps $tile [list tile_clock_$index $net $count $cells $minimum $tile_chain_buffer]
}
global_connect
estimate_parasitics -placement
correct_taps $tiles

# Delay the tree roots until the latest tile is on time
# The far tiles arrive late even through their shortest chains, so buffers go
# in front of both tree roots, one at a time, until the latest tile is at most
# 10 ps late. Each buffer adds less than the one before, so the count is found
# by measuring. The other tiles' chains are then lengthened to match.
set root_buffers 0
set late [tile_lateness]
puts [format "cts: latest tile %.1f ps late at SS" $late]
lassign [split [lindex $root_pins 0] /] root_inst
set location [lmap value [lrange [[[$block findInst $root_inst] findITerm A] getAvgXY] 1 2] { expr {$value / 1000.0} }]
while {$late > 10 && $root_buffers < $root_delay_limit} {
  set before [lmap corner $repair_corners { pin_clock_arrival [lindex $root_pins 0] $corner }]
  insert_buffer -buffer_cell $macro_tap_buffer -load_pins $root_pins -location $location \
    -buffer_name root_delay_$root_buffers -net_name root_delay_net_$root_buffers
  incr root_buffers
  estimate_parasitics -placement
  set after [lmap corner $repair_corners { pin_clock_arrival [lindex $root_pins 0] $corner }]
  foreach corner $repair_corners shift [lmap old $before new $after { expr {$new - $old} }] {
    dict set register_means $corner [expr {[dict get $register_means $corner] + $shift}]
  }
  foreach tile $tiles {
    dict set targets $tile [lmap corner $repair_corners { expr {[dict get $register_means $corner] - [tile_latency $corner]} }]
  }
  set late [tile_lateness]
  puts [format "cts: %d root buffers, top register mean %.1f / %.1f ps, latest tile %.1f ps late at SS" $root_buffers \
    [dict get $register_means SS] [dict get $register_means FF] $late]
}
if {$root_buffers} {
  correct_taps $tiles
}
# Balance each tile's chain between SS and FF with LVT stages
# A tile near the clock port hangs on a long chain of short wires, whose delay
# is nearly all its buffers'. By the kit's tables an RVT BUFx6f stage at about
# 1 fF takes 24.9 ps at SS and 11.8 ps at FF (2.1 : 1), while the top's tree
# reaches the tiles' targets at about 1.78 : 1, so such a tile comes late at
# SS and early at FF at any length of an RVT chain. An LVT stage takes 18.7
# and 9.9 ps there, so a chain of RVT and LVT stages has two degrees of
# freedom, its length and its count of LVT stages, and can meet both corners
# on the estimates. On each tile's own chain the stage
# delay is measured with every stage RVT, and the shift of a stage swapped to
# LVT with every stage swapped; the length and LVT count that bring the worse
# corner nearest its target are built, the LVT stages from the trunk end, and
# measured again. The post-route retune swaps further RVT stages from there.
# The trials of this step are in runs/clock_retune.rst.
# A mixed chain takes at most this many stages
set tile_chain_limit 24
proc set_chain_flavours {stages lvt_count} {
  set index 0
  foreach cell $stages {
    set master [[$cell getMaster] getName]
    regsub {_(R|L)$} $master [expr {$index < $lvt_count ? "_L" : "_R"}] wanted
    if {$wanted ne $master} { $cell swapMaster [[ord::get_db] findMaster $wanted] }
    incr index
  }
}
proc chain_lvt_count {stages} {
  set count 0
  foreach cell $stages { if {[string match *_L [[$cell getMaster] getName]]} { incr count } }
  return $count
}
proc mix_tile_chains {names} {
  for {set round 0} {$round < 3} {incr round} {
    # A swapped cell drops the estimated parasitics of its nets, the trunk net
    # that other tiles hang on among them, and every tile below that net then
    # reads early until the next estimate. So every chain is swapped at once
    # and the parasitics are estimated again before each reading, and every
    # tile is decided before any chain is rebuilt.
    set chains {}
    foreach name $names {
      lassign [dict get $::taps $name] prefix net count cells minimum chain_cell
      set stages [lrange $cells 0 end-1]
      if {[llength $stages] < 2} continue
      dict set chains $name [list $stages [chain_lvt_count $stages]]
    }
    set readings {}
    foreach {kind share} {now -1 rvt 0 lvt 1} {
      if {$share >= 0} {
        dict for {name chain} $chains {
          lassign $chain stages lvt
          set_chain_flavours $stages [expr {$share * [llength $stages]}]
        }
        estimate_parasitics -placement
      }
      dict for {name chain} $chains {
        lassign $chain stages lvt
        dict set readings $name $kind [lmap corner $::repair_corners { pin_clock_arrival [sink_pin $name] $corner }]
        if {$kind eq "rvt"} {
          set first [[lindex $stages 0] getName]/A
          set last [[lindex $stages end] getName]/A
          dict set readings $name delays [lmap corner $::repair_corners {
            expr {([pin_clock_arrival $last $corner] - [pin_clock_arrival $first $corner]) / double([llength $stages] - 1)}
          }]
        }
      }
    }
    dict for {name chain} $chains {
      lassign $chain stages lvt
      set_chain_flavours $stages $lvt
    }
    set plans {}
    dict for {name chain} $chains {
      lassign $chain stages lvt
      lassign [dict get $::taps $name] prefix net count cells minimum chain_cell
      set targets [dict get $::targets $name]
      set pins [dict get $readings $name now]
      set rvt_pins [dict get $readings $name rvt]
      set delays [dict get $readings $name delays]
      set shifts [lmap pin [dict get $readings $name lvt] old $rvt_pins { expr {($pin - $old) / double([llength $stages])} }]
      set now [tcl::mathfunc::max {*}[lmap pin $pins target $targets { expr {abs($pin - $target)} }]]
      set best [list $count $lvt]
      set best_error $now
      set best_cost [expr {$now + 0.25 * $count}]
      for {set length [expr {max($minimum, 1)}]} {$length <= $::tile_chain_limit} {incr length} {
        for {set swaps 0} {$swaps <= $length} {incr swaps} {
          set error 0.0
          foreach pin $rvt_pins delay $delays shift $shifts target $targets {
            set error [expr {max($error, abs($pin + ($length - $count) * $delay + $swaps * $shift - $target))}]
          }
          set cost [expr {$error + 0.25 * $length}]
          if {$cost < $best_cost - 1.0} { set best [list $length $swaps]; set best_error $error; set best_cost $cost }
        }
      }
      lassign $best length swaps
      if {$length == $count && $swaps == $lvt} continue
      puts [format "cts: %s off by %s ps, stage %s ps, LVT shift %s ps: %d stages with %d LVT -> %d with %d, predicted within %.1f ps" \
        $name [join [lmap pin $pins target $targets { format %.1f [expr {$pin - $target}] }] /] \
        [join [lmap value $delays { format %.1f $value }] /] [join [lmap value $shifts { format %.1f $value }] /] \
        $count $lvt $length $swaps $best_error]
      dict set plans $name $best
    }
    dict for {name plan} $plans {
      lassign [dict get $::taps $name] prefix net count cells minimum chain_cell
      lassign $plan length swaps
      if {$length != $count} {
        remove_tap $name $cells
        set cells [build_tap $name $prefix $net $length $chain_cell]
        dict set ::taps $name [list $prefix $net $length $cells $minimum $chain_cell]
      }
      set_chain_flavours [lrange $cells 0 end-1] $swaps
    }
    global_connect
    estimate_parasitics -placement
    if {![dict size $plans]} break
  }
}

tune_taps $tiles
# On trial and off unless CHAIN_MIX is 1 (make TOP_CHAIN_MIX=1): every signed-off
# layout was built with RVT chains, and no top has yet been routed with mixed ones.
if {[info exists ::env(CHAIN_MIX)] && $::env(CHAIN_MIX) eq "1"} {
  mix_tile_chains $tiles
  tune_taps $tiles
}
foreach tile $tiles {
  set offsets [lmap corner $repair_corners target [dict get $targets $tile] {
    format %.1f [expr {$target - [pin_clock_arrival $tile/clk $corner]}]
  }]
  puts "cts: $tile registers early by $offsets ps (SS FF)"
}
report_stage_time tile_taps $start

# Mean clock arrival and count of the clock pins of flops whose instance names match, in ps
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

# Tap each SRAM
# An L1 macro's inputs come from its tile, so it hangs on its tile's clock
# net. A bank macro's come from its controller, and it hangs on a tree net
# nearby, or on one further away where no near net is early enough (bank 7).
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

# Clock the L1 collars with the top's registers
# A collar's flops trade with the BIST controller and feed their macro through the collar's
# multiplexer, so they are balanced to the top's registers, which puts the macro 50 ps ahead of
# them as of its tile's registers.
foreach collar $collars {
  dict set targets $collar [lmap corner $repair_corners { mean_clock_arrival clk $corner }]
}
set sram_names [lmap inst $sram_pins { $inst getName }]
set sources {}
foreach net [ungated_tree_nets] { source_times $net }
set index 0
foreach name [concat $sram_names $collars] {
  set target [dict get $targets $name]
  if {[regexp {^u_l1_ram([0-7])\.collar$} $name -> tile_index]} {
    set tile_net [[[$block findInst u_tile$tile_index] findITerm clk] getNet]
    set nets [concat [list [list $tile_net [net_distance $tile_net {*}[sink_location $name]]]] [nets_near $name $tap_reach]]
    lassign [choose_tap $nets $target [expr {$chain_span / 2}] 1] net count error minimum
  } elseif {[regexp {^u_l1_ram([0-7])\.} $name -> tile_index]} {
    set net [[[$block findInst u_tile$tile_index] findITerm clk] getNet]
    lassign [choose_tap [list [list $net 0]] $target] net count error minimum
  } else {
    lassign [choose_tap [nets_near $name $tap_reach] $target] net count error minimum
    if {$error > $tap_tolerance} {
      lassign [choose_tap [nets_near $name $bank_reach] $target] net count error minimum
    }
  }
  # A collar's chain runs up to 100 um around its tile, where a BUFx2 left 339 ps of slew at
  # the next buffer's input (run top-grt-17), so it takes the tap buffer's size.
  set chain_cell [expr {[dict exists $collar_pins $name] ? $macro_tap_buffer : $chain_buffer}]
  set cells [build_tap $name sram_clock_$index $net $count $chain_cell]
  dict set taps $name [list sram_clock_$index $net $count $cells $minimum $chain_cell]
  incr index
}
global_connect
estimate_parasitics -placement
correct_taps [concat $sram_names $collars]
tune_taps [concat $sram_names $collars]

set tap_report [open $report_dir/cts_taps.rpt w]
puts $tap_report [format "%-36s %-40s %6s %8s %8s %8s %8s" macro tree_net chain SS_target SS_pin FF_target FF_pin]
set tap_cells 0
set tile_buffers 0
foreach name [concat $tiles $sram_names $collars] {
  lassign [dict get $taps $name] prefix net count cells minimum chain_cell
  if {[string match u_tile* $name]} { incr tile_buffers [llength $cells] } else { incr tap_cells [llength $cells] }
  set pins [lmap corner $repair_corners { pin_clock_arrival [sink_pin $name] $corner }]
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
# Clock gates on the clk tree; the pclk gates have their own clock
set tree_nets [ungated_tree_nets]
set clock_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] in $tree_nets} { lappend clock_gates [$inst getName] }
}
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
  set gate_times [lmap gate $clock_gates { pin_clock_arrival $gate/CLK $corner }]
  dict set rows clock_gates $corner [list [expr {[tcl::mathop::+ {*}$gate_times] / [llength $gate_times]}] [llength $gate_times]]
}
dict for {class corners} $rows {
  puts $channel [format "%-28s %6d %10.1f %10.1f" $class [lindex [dict get $corners SS] 1] \
    [lindex [dict get $corners SS] 0] [lindex [dict get $corners FF] 0]]
}
set buffers 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} { incr buffers }
}
foreach corner $repair_corners {
  puts $channel [format "gate_lead_%s_ps %.1f" $corner \
    [expr {[lindex [dict get $rows top_registers $corner] 0] - [lindex [dict get $rows clock_gates $corner] 0]}]]
}
puts $channel "clock_buffers $buffers"
puts $channel "tile_delay_buffers $tile_buffers"
puts $channel "root_delay_buffers $root_buffers"
puts $channel "sram_tap_buffers $tap_cells"
close $channel

# Report the spread of each sink group
# A tile's registers are counted at its clock pin plus the tile's own
# latency. report_clock_skew takes the tile's clock pin for its registers,
# one tile latency early.
set channel [open $report_dir/cts_skew.rpt w]
puts $channel [format "%-16s %-6s %6s %9s %9s %9s %9s" group corner sinks min_ps mean_ps max_ps spread_ps]
foreach corner $repair_corners {
  set groups {}
  foreach sink $sink_pins {
    lassign $sink inst pin
    if {[catch {pin_clock_arrival $pin $corner} time]} continue
    dict lappend groups top_registers $time
  }
  foreach tile $tiles {
    dict lappend groups tile_registers [expr {[pin_clock_arrival $tile/clk $corner] + [tile_latency $corner]}]
  }
  foreach inst $sram_pins {
    set group [expr {[string match u_l1_ram* [$inst getName]] ? "l1_macros" : "bank_macros"}]
    dict lappend groups $group [pin_clock_arrival [$inst getName]/clk $corner]
  }
  foreach collar $collars {
    foreach iterm [sink_iterms $collar] {
      dict lappend groups l1_collars [pin_clock_arrival [[$iterm getInst] getName]/CLK $corner]
    }
  }
  dict set groups all_registers [concat [dict get $groups top_registers] [dict get $groups tile_registers] [dict get $groups l1_collars]]
  dict for {group times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $channel [format "%-16s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $group $corner [llength $times] \
      $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
  }
}
close $channel

# Report slack with the port budgets still ideal
report_stage_paths cts
report_corner_slack $report_dir/cts_summary.rpt "After the tree"
report_cell_counts $report_dir/cts_cells.rpt "Cells after the clock tree"
write_checkpoint $build_dir/5_1_cts.odb
report_stage_time cts $start
