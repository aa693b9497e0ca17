# Top flavour swap on the last setup misses of the routed top
#
# After the post-route ECO a few register paths can still miss setup at SS by a
# few ps (top-eco-5: -5.9 ps on three endpoints, a crossbar arbitration path
# from u_xbar.gen_master[4] to u_xbar.gen_bank[7]). RVT and LVT cells of one
# function share their footprint and pins, so swapping a cell's flavour leaves
# every wire valid and needs no routing, only a new GDS. This stage times the
# routed top on its extracted parasitics, swaps the RVT cells of each path under
# the margin for their LVT twins, one pass at a time, and keeps a pass only if
# no hold slack at SS or FF drops below the hold margin or below where it was.
# Extraction runs in a session of its own, as in the ECO, since it drops the
# router's patches from the database in memory.

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl
set start [clock milliseconds]

suppress_message STA 1111
suppress_message STA 1212
set vt_spef $build_dir/vt/cobar_cms.spef

if {[info exists ::env(VT_STEP)] && $::env(VT_STEP) eq "extract"} {
  set_flow_threads
  read_db $build_dir/7_1_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  file mkdir [file dirname $vt_spef]
  write_spef $vt_spef
  report_stage_time vt_extract $start
  exit
}
if {![file exists $vt_spef]} {
  error "no parasitics at $vt_spef: run the extraction step first"
}

# Setup margin of the swap and the most passes, in ps
set vt_margin 5.0
set vt_passes 4

open_top_corners $build_dir/7_1_eco.odb
set block [ord::get_db_block]
foreach corner $repair_corners {
  read_spef -corner $corner $vt_spef
}
read_flow_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $vt_spef
}
report_corner_slack $report_dir/vt_before.rpt "Before the flavour swap"

proc worst_hold {} {
  set worst 1e9
  foreach corner $::repair_corners {
    set worst [expr {min($worst, [corner_slack $corner min])}]
  }
  return $worst
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set channel [open $report_dir/vt_swaps.rpt w]
puts $channel [format "%-4s %-60s %-28s %-28s" pass cell from to]
set swapped 0
set hold_floor [expr {min([worst_hold], $hold_margin)}]
for {set pass 1} {$pass <= $vt_passes} {incr pass} {
  # The RVT cells on every path under the margin, read before any swap
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max $vt_margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} continue
      if {[cell_class [$inst getMaster]] in {macro fill tap tie clock_gate}} continue
      # The path begins with its clock's tree, whose cells stay as they are:
      # swapped, they moved every register behind them (hold -74.3 ps).
      if {[on_clock_net $inst]} continue
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL"} continue
      dict set cells [$inst getName] [list $inst $master [$twin getName]]
    }
  }
  if {![dict size $cells]} break
  dict for {name entry} $cells {
    lassign $entry inst master twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  set hold [worst_hold]
  if {$hold < $hold_floor} {
    dict for {name entry} $cells {
      lassign $entry inst master twin
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "vt: pass %d took back %d swaps, hold would drop to %.1f ps" $pass [dict size $cells] $hold]
    break
  }
  dict for {name entry} $cells {
    lassign $entry inst master twin
    puts $channel [format "%-4d %-60s %-28s %-28s" $pass $name $master $twin]
  }
  incr swapped [dict size $cells]
  puts [format "vt: pass %d swapped %d cells, setup %.1f ps at SS, hold %.1f ps" $pass [dict size $cells] \
    [corner_slack SS max] $hold]
}
puts "vt: $swapped cells swapped to LVT"

# LVT cells of the paths that still miss, to SLVT
# A path whose cells are all LVT already, between blocks, keeps its miss after
# the passes above (fourth build: -2.3 ps from u_tile5's l1_addr[5] through one
# AO21x2 to u_l1_ram5). Only the cells of missing paths move, as SLVT leaks most.
set slvt 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      if {[cell_class [$inst getMaster]] in {macro fill tap tie clock_gate}} continue
      if {[on_clock_net $inst]} continue
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      dict set cells [$inst getName] [list $inst $master [$twin getName]]
    }
  }
  if {![dict size $cells]} break
  dict for {name entry} $cells {
    lassign $entry inst master twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  set hold [worst_hold]
  if {$hold < $hold_floor} {
    dict for {name entry} $cells {
      lassign $entry inst master twin
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "vt: SLVT pass %d took back %d swaps, hold would drop to %.1f ps" $pass [dict size $cells] $hold]
    break
  }
  dict for {name entry} $cells {
    lassign $entry inst master twin
    puts $channel [format "%-4s %-60s %-28s %-28s" S$pass $name $master $twin]
  }
  incr slvt [dict size $cells]
  puts [format "vt: SLVT pass %d swapped %d cells, setup %.1f ps at SS, hold %.1f ps" $pass [dict size $cells] \
    [corner_slack SS max] $hold]
}
puts "vt: $slvt cells swapped to SLVT"

# The last hold misses
# The misses left after the ECO's reroute sit where setup has room but no cell
# can be slowed without a new wire: the input buffers of core1, core5, core2 and
# core3_req_addr[8], LVT and strong, drive straight into their tiles (-4.1 ps at
# FF, 50 to 69 ps of setup at SS), and a scan hop from the crossbar into
# u_l1_ram0's collar has no cell at all (-1.7 ps at SS). Each miss first gets
# its data cells one flavour slower (SLVT to LVT, LVT to RVT), then the
# dedicated chain that clocks its capturing block (a tile's or a macro's or
# collar's chain of cts.tcl, one buffer per stage) one stage faster at a time
# (RVT to LVT), which moves only that block's clock, by about 2 ps at FF a
# stage. A swap stays only if the miss improves, setup at SS stays at or above
# its floor and no hold slack elsewhere drops below where it was.
set hold_target 2.0
set setup_floor [expr {min([corner_slack SS max], $vt_margin)}]
proc hold_at {pin corner} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1] 0]
  if {$path_end eq ""} { return 1e9 }
  return [get_property $path_end slack]
}
proc endpoint_hold {pin} {
  return [expr {min([hold_at $pin SS], [hold_at $pin FF])}]
}
proc chain_stages {inst} {
  # The buffers of the clock chain ahead of an instance's clock pin, nearest first
  set stages {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {CLK clk}} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![regexp {^(tile_clock|sram_clock)_} [$buffer getName]]} break
      lappend stages $buffer
      set next "NULL"
      foreach input [$buffer getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
      }
      set net $next
    }
    break
  }
  return $stages
}
proc try_swap {inst to pin before channel label} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base]} { return 0 }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  if {$twin eq "NULL"} { return 0 }
  set others [worst_hold_except $pin]
  set violations [sta::endpoint_violation_count min]
  $inst swapMaster $twin
  set after [endpoint_hold $pin]
  if {$after > $before && [corner_slack SS max] >= $::setup_floor && [worst_hold_except $pin] >= min($others, $::hold_target)
      && [sta::endpoint_violation_count min] <= $violations} {
    puts $channel [format "%-4s %-60s %-28s %-28s" $label [$inst getName] $master [$twin getName]]
    return 1
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  return 0
}
proc worst_hold_except {pin} {
  set worst 1e9
  foreach corner $::repair_corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 2 -endpoint_path_count 1] {
      if {[get_full_name [get_property $path_end endpoint]] eq [get_full_name $pin]} continue
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}
set hold_swaps 0
set misses {}
foreach corner $repair_corners {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_target] {
    dict set misses [get_full_name [get_property $path_end endpoint]] [get_property $path_end endpoint]
  }
}
dict for {name pin} $misses {
  set hold [endpoint_hold $pin]
  set start_hold $hold
  # Data cells one flavour slower, read from the endpoint's worst path before any swap
  set corner [expr {[hold_at $pin FF] < [hold_at $pin SS] ? "FF" : "SS"}]
  set data_cells {}
  set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1] 0]
  foreach path_pin [[$path_end path] pins] {
    if {[$path_pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$path_pin instance]]
    if {[cell_class [$inst getMaster]] in {macro fill tap tie clock_gate}} continue
    if {[on_clock_net $inst]} continue
    if {$inst ni $data_cells} { lappend data_cells $inst }
  }
  foreach inst $data_cells {
    if {$hold >= $hold_target} break
    set master [[$inst getMaster] getName]
    set to [dict get {R "" L R SL L} [regsub {^.*_ASAP7_75t_} $master ""]]
    if {$to eq ""} continue
    if {[try_swap $inst $to $pin $hold $channel H]} {
      incr hold_swaps
      set hold [endpoint_hold $pin]
    }
  }
  # The capturing block's own clock chain one stage faster at a time
  set capture [sta::sta_to_db_inst [$pin instance]]
  foreach stage [chain_stages $capture] {
    if {$hold >= $hold_target} break
    if {![string match *_ASAP7_75t_R [[$stage getMaster] getName]]} continue
    if {[try_swap $stage L $pin $hold $channel C]} {
      incr hold_swaps
      set hold [endpoint_hold $pin]
    }
  }
  puts [format "vt: hold at %s from %.1f to %.1f ps" $name $start_hold $hold]
}
puts "vt: $hold_swaps swaps for hold"

# Slew misses after the reroute
# The ECO sizes on its estimate and then routes the whole block again, and a wire
# that comes out longer can leave its driver over the kit's 320 ps (fourth build:
# hold21446, an RVT HB4xp67 on a scan hop into u_l1_ram2's collar, 368.8 ps at
# SS, with 89 ps of hold to spare at FF; LVT gives 298.9 ps). The driver of each
# pin over its limit goes one flavour faster, kept only if the slew falls and no
# hold slack drops below where it was or below the target.
proc slew_misses {file} {
  report_check_types -max_slew -violators -digits 1 > $file
  set pins {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} { lappend pins $name [list $limit $slew] }
  }
  close $source
  return $pins
}
set slew_swaps 0
set misses [slew_misses $report_dir/vt_slew_before.rpt]
puts "vt: [expr {[llength $misses] / 2}] pins over their slew limit"
foreach {name entry} $misses {
  lassign $entry limit slew
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  # A pin that an earlier swap brought within its limit stays as it is
  set now [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$now <= $limit} continue
  set slew $now
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {[on_clock_net $inst] || [cell_class [$inst getMaster]] in {macro fill tap tie clock_gate}} continue
  set master [[$inst getMaster] getName]
  set to [dict get {R L L SL SL ""} [regsub {^.*_ASAP7_75t_} $master ""]]
  if {$to eq ""} continue
  set twin [[ord::get_db] findMaster [regsub {_(R|L|SL)$} $master "_$to"]]
  if {$twin eq "NULL"} continue
  set hold_before [worst_hold]
  $inst swapMaster $twin
  set after [get_property $pin slew_max_rise]
  set after [expr {max($after, [get_property $pin slew_max_fall])}]
  if {$after < $slew && [worst_hold] >= min($hold_before, $hold_target)} {
    puts $channel [format "%-4s %-60s %-28s %-28s" V [$inst getName] $master [$twin getName]]
    puts [format "vt: slew at %s from %.1f to %.1f ps" $name $slew $after]
    incr slew_swaps
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}
set left [slew_misses $report_dir/vt_slew_after.rpt]
puts "vt: $slew_swaps swaps for slew, [expr {[llength $left] / 2}] pins over their slew limit left"
close $channel
report_corner_slack $report_dir/vt_after.rpt "After the flavour swap"
write_checkpoint $build_dir/7_2_vt.odb
report_stage_time vt_swap $start
