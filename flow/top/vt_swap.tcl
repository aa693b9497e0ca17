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
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
      }
      if {$on_clock} continue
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
close $channel
puts "vt: $swapped cells swapped to LVT"
report_corner_slack $report_dir/vt_after.rpt "After the flavour swap"
write_checkpoint $build_dir/7_2_vt.odb
report_stage_time vt_swap $start
