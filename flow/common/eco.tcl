# Post-route ECO steps

# Record every cell's master and place, and every net's pins, and take the
# signal wires off their nets
# On a database whose nets all have wires, repair estimates the nets it
# changes on global routes: routes read back from the guides stopped it
# (GRT-0703, "No segment was found in the routing that connects to the pin
# position", and RSZ-0074, "found route to 1 pins, expected 3"), also after a
# fresh global route, and without incremental global routing it crashed in the
# router's callback (GlobalRouter::addDirtyNet). With the wires detached, the
# block reads as unrouted and repair estimates on Steiner trees.
proc eco_record {} {
  set block [ord::get_db_block]
  set ::eco_cells {}
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell_state $inst]
  }
  set ::eco_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::eco_nets [$net getName] [eco_net_pins $net]
  }
  set ::eco_wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $wire detach
    dict set ::eco_wires [$net getName] $wire
  }
  puts "eco: [dict size $::eco_wires] wires detached for the repair"
}

proc eco_cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

# Cells that are new, resized or moved since eco_record
proc eco_changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq [eco_cell_state $inst]} continue
    lappend changed $inst
  }
  return $changed
}

# Legalize the new, resized and moved cells, with every other cell locked in place
# Each new, resized or moved cell keeps a site free on either side. Abutted, a new
# delay cell can take every access point of its neighbour's pin: the router
# then stops on that pin (DRT-1231), as it did on u_bank2.ram_wdata_q[23]/D
# among the 731 delay cells of top-eco-3.
proc eco_legalize {} {
  set block [ord::get_db_block]
  global_connect
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq [eco_cell_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  puts "eco: [llength $padded] new or resized cells legalized with a site either side"
  detailed_placement
  foreach inst $padded { dpl::set_padding_inst $inst 0 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Signal nets whose pins changed, or that reach a new, resized or moved cell
proc eco_changed_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [eco_changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $::eco_nets $name] && [dict get $::eco_nets $name] eq [eco_net_pins $net]} continue
    dict set nets $name $net
  }
  return $nets
}

# Summarize the cells that repair added and resized, by master
proc eco_repair_summary {file} {
  set added {}
  set resized {}
  foreach inst [eco_changed_cells] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::eco_cells $name]} {
      dict incr added $master
    } elseif {[lindex [dict get $::eco_cells $name] 0] ne $master} {
      dict incr resized "[lindex [dict get $::eco_cells $name] 0] $master"
    }
  }
  set removed 0
  dict for {name state} $::eco_cells {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} { incr removed }
  }
  set count_added [tcl::mathop::+ 0 {*}[dict values $added]]
  set count_resized [tcl::mathop::+ 0 {*}[dict values $resized]]
  set channel [open $file w]
  puts $channel "cells_added $count_added"
  puts $channel "cells_resized $count_resized"
  puts $channel "cells_removed $removed"
  dict for {master count} $added { puts $channel "added $master $count" }
  dict for {change count} $resized { puts $channel "resized $change $count" }
  close $channel
  puts "eco: repair added $count_added cells, resized $count_resized, removed $removed"
  return [expr {$count_added + $count_resized + $removed}]
}

# Put the wires back on the nets that keep their pins and cells, destroy the
# others, and list the nets to route
proc eco_restore_wires {nets file} {
  set block [ord::get_db_block]
  set kept 0
  set destroyed 0
  dict for {name wire} $::eco_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $nets $name]} {
      odb::dbWire_destroy $wire
      incr destroyed
    } else {
      $wire attach $net
      incr kept
    }
  }
  set channel [open $file w]
  foreach name [dict keys $nets] { puts $channel $name }
  close $channel
  puts "eco: $kept wires kept, $destroyed destroyed, [dict size $nets] nets to route, listed in $file"
  return $destroyed
}

# Route the nets without wires, keeping every other wire
# The router keeps the wires it reads, but it runs pin access and track
# assignment for the whole block, its first three iterations sweep every
# gcell, and its checker finds markers in wiring that nobody changed (517 on
# the signed-off tile), which the later iterations rip up. It can stop on a
# pin without access point (DRT-1231) of a net that the ECO did not touch, once
# a later iteration rips that net up (u_bank2.ram_wdata_q[23]/D in the third
# iteration of top-eco-3, twice; two SI pins of crossbar FIFO flops, printed by
# two threads, in the third iteration of top-eco-4). Its error carries only the
# code, so each attempt's messages are copied to a file of their own (tee) and
# every such pin is read from there. After the first stop the wires of every
# net on those pins' cells are destroyed; after a second, the wires of every
# signal net, so that the last attempt routes the whole block on its guides,
# which leaves no net with wires and without access points.
proc eco_route {report_dir iterations} {
  set block [ord::get_db_block]
  set attempt 1
  while 1 {
    set route_log $report_dir/eco_route_attempt_$attempt.log
    set command [list detailed_route -output_drc $report_dir/eco_route_drc.rpt -output_maze $report_dir/eco_route_maze.log \
                   -droute_end_iter $iterations -drc_report_iter_step 10 -verbose 1]
    if {![catch {tee -file $route_log $command} message]} break
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set pin_names [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $text]]
    set pin_names [lmap line $pin_names { lindex [regexp -inline {Pin (\S+) does not} $line] 1 }]
    if {![llength $pin_names]} {
      error "eco: detailed route failed: $message (messages in $route_log)"
    }
    if {$attempt >= 3} {
      error "eco: pins $pin_names without access in attempt $attempt (messages in $route_log)"
    }
    set destroyed {}
    if {$attempt == 1} {
      foreach pin_name $pin_names {
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} {
          error "eco: no instance $inst_name for pin $pin_name"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
          odb::dbWire_destroy [$net getWire]
          lappend destroyed [$net getName]
        }
      }
    } else {
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend destroyed [$net getName]
      }
    }
    if {![llength $destroyed]} {
      error "eco: pins $pin_names have no wired net to route again"
    }
    incr attempt
    puts "eco: no access to $pin_names; wires of [llength $destroyed] nets destroyed, attempt $attempt"
  }
}
