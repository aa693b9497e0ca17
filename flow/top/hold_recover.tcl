# Setup recovery on delay cells, for the top's hold ECO
#
# The hold ECO chooses the pins of a pass on one timing state, so two delay
# cells can land on one setup path, each within the setup room that it saw
# alone. This procedure walks each path that misses setup at the slow corner
# and swaps delay cells on it, of the ECO or of repair_timing's hold repair,
# for the next shorter one. A swap stays only if the hold slack at the cell's
# output, the worst over all corners and all paths through it, stays at or
# above the hold margin, or above its old value where that was already lower.
# Each swap is judged on the timer's state after it, so paths are read again
# after every swap and no path object is kept.

# The next shorter delay cell, or none for the shortest
proc shorter_delay_cell {master vt} {
  set order [list HB4xp67_ASAP7_75t_$vt HB3xp67_ASAP7_75t_$vt HB2xp67_ASAP7_75t_$vt HB1xp67_ASAP7_75t_$vt]
  set index [lsearch -exact $order $master]
  if {$index < 0 || $index == [llength $order] - 1} { return "" }
  return [lindex $order [expr {$index + 1}]]
}

# Pin slack in ps, with no path read as a large slack
# get_property gives a pin's slack in the user's time unit, which the kit's
# Liberty sets to ps; a path end's slack method gives seconds.
proc pin_slack_ps {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack > 1e20} { return 1e9 }
  return $slack
}

# The delay cells on a path, from its endpoint back, as instance names
proc path_delay_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {[string match HB* [get_property $inst ref_name]]} { lappend cells [get_full_name $inst] }
  }
  return [lreverse $cells]
}

# Swap delay cells on setup misses at the slow corner; returns the swaps made
proc recover_setup_on_delay_cells {block vt hold_margin report} {
  set swaps {}
  set refused {}
  for {set round 1} {$round <= 4} {incr round} {
    # Read every miss of the round first, as names
    set misses {}
    foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
      lappend misses [list [get_full_name [$path_end pin]] [path_delay_cells $path_end]]
    }
    if {[llength $misses] == 0} break
    set count 0
    foreach miss $misses {
      lassign $miss end_name cells
      set end_pin [get_pins $end_name]
      foreach cell_name $cells {
        if {[pin_slack_ps $end_pin max] >= 0} break
        if {[dict exists $refused $cell_name]} continue
        set inst [get_cells $cell_name]
        set master [get_property $inst ref_name]
        set target [shorter_delay_cell $master $vt]
        if {$target eq ""} continue
        set out_pin [get_pins $cell_name/Y]
        set hold_before [pin_slack_ps $out_pin min]
        replace_cell $inst $target
        set hold_after [pin_slack_ps $out_pin min]
        if {$hold_after < $hold_margin && $hold_after < $hold_before} {
          replace_cell $inst $master
          dict set refused $cell_name [format "%s hold %.1f ps after" $target $hold_after]
          continue
        }
        lappend swaps [list $cell_name $master $target $end_name]
        incr count
      }
    }
    puts "hold_recover: round $round, [llength $misses] setup misses, $count swaps"
    if {$count == 0} break
  }
  set channel [open $report w]
  foreach swap $swaps {
    puts $channel "swap [join $swap { }]"
  }
  dict for {name why} $refused {
    puts $channel "refused $name $why"
  }
  close $channel
  return $swaps
}
