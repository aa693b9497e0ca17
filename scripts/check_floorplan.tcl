# Tile floorplan and scan check

if {![info exists ::env(CHECK_ODB)]} {
  puts "check_floorplan: FAIL, CHECK_ODB names no database"
  exit 1
}
set ::env(BUILD_DIR) [file dirname $::env(CHECK_ODB)]
source flow/common/session.tcl
source flow/tile/settings.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set failures 0

# Read the keys of the listed misses
set listed {}
set channel [open signoff/pending]
foreach line [split [read $channel] \n] {
  if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} { lappend listed $key }
}
close $channel
set open_items 0

# Record one result
# A miss whose key has a row in signoff/pending stays open and does not fail
# the check. A listed item that passes fails it, so that the row is removed.
proc verdict {ok message {key ""}} {
  set is_listed [expr {$key ne "" && $key in $::listed}]
  if {$ok && $is_listed} {
    puts "check_floorplan: FAIL  $message (passes, but signoff/pending lists $key)"
    incr ::failures
  } elseif {$ok} {
    puts "check_floorplan: ok    $message"
  } elseif {$is_listed} {
    puts "check_floorplan: OPEN  $message (listed in signoff/pending as $key)"
    incr ::open_items
  } else {
    puts "check_floorplan: FAIL  $message"
    incr ::failures
  }
}

# Check the settings against the specification's targets
verdict [expr {$target_utilization == 0.54 && $aspect_ratio == 1.5}] \
  "settings: utilization $target_utilization, aspect ratio $aspect_ratio"
verdict [expr {$max_routing_layer eq "M6" && [lindex $routing_layers end] eq "M6"}] \
  "settings: signal routing $min_routing_layer to $max_routing_layer"
verdict [expr {$scan_chain_count == 4 && $scan_enable_port eq "scan_en"}] \
  "settings: $scan_chain_count chains, enable $scan_enable_port"

# Outline and utilization
# Placement comes before the clock tree and repair, so the placed cells grown
# by the flow's allowance must meet the target.
set ratio [expr {$height / $width}]
verdict [expr {abs($ratio / $aspect_ratio - 1.0) <= 0.03}] \
  [format "outline %.3f x %.3f um, %.3f tall to 1 wide" $width $height $ratio]
set utilization [core_utilization]
set projected [expr {$utilization * (1.0 + $growth_allowance)}]
verdict [expr {abs($projected - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.1f%% placed, %.1f%% with %.0f%% growth, target %.0f%% +/- %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $projected}] [expr {100 * $growth_allowance}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Placement is legal and complete
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
verdict [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Macros
# The tile holds logic only, so any block instance is an error.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
verdict [expr {[llength $macros] == 0}] "[llength $macros] macros in the tile"

# Routing layers: no track or shape above M6
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set above {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
    }
  }
}
verdict [expr {[llength $above] == 0}] "tracks and supply shapes up to $max_routing_layer only [lsort -unique $above]"

# M6 kept for the top: full-width blockages over a third of the height
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
  lappend bands [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set reserved 0.0
foreach band $bands { set reserved [expr {$reserved + [lindex $band 1] - [lindex $band 0]}] }
verdict [expr {$reserved / $height >= 1.0 / 3.0 - 0.005}] \
  [format "M6 blockages: %d full-width bands, %.1f%% of the height" [llength $bands] [expr {100.0 * $reserved / $height}]] \
  tile_m6_reserve

# No M6 strap or pin inside a band
proc in_band {low high} {
  foreach band $::bands {
    lassign $band band_low band_high
    if {$low < $band_high && $high > $band_low} { return 1 }
  }
  return 0
}
set crossing 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6} continue
      if {[in_band [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]} { incr crossing }
    }
  }
}
verdict [expr {$crossing == 0}] "$crossing M6 supply shapes inside the bands for the top"

# Pin sides and layers
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}
set expected_side {
  core_* west  l1_* west
  xbar_* east  bar_* east  cfg_* east  clk east
  scan_* south  rst_n south
}
set wrong {}
set l1_layers {}
set m6_in_band 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend wrong "$name (no pin)"
    continue
  }
  set side ""
  foreach {pattern edge} $expected_side {
    if {[string match $pattern $name]} { set side $edge; break }
  }
  set actual [pin_side $bterm]
  if {$side eq "" || $actual ne $side} { lappend wrong "$name ($actual)" }
  set layer [pin_layer $bterm]
  if {[string match l1_* $name]} { dict incr l1_layers $layer }
  if {$layer eq "M6"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[in_band [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]} { incr m6_in_band }
  }
}
verdict [expr {[llength $wrong] == 0}] "pins on their edges: [llength $wrong] misplaced [lrange $wrong 0 4]"
verdict [expr {[lsort [dict keys $l1_layers]] eq {M4 M6}}] "l1_ pins by layer: $l1_layers"
verdict [expr {$m6_in_band == 0}] "$m6_in_band M6 pins inside the bands for the top"

# Supply pins are M6 straps
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  verdict [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M6"}] \
    "$name pins: [llength $layers] shapes on [lsort -unique $layers]"
}

# Scan: every flop a scan flop with SE on the enable, and every clock gate's test enable on it
set scan_flops {}
set plain 0
set loose_enable 0
set enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_flop_map $master] && ![string match *stage?_q* [$inst getName]]} { incr plain }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SE] getNet] ne $enable_net} { incr loose_enable }
  }
  if {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $enable_net} { incr loose_enable }
}
verdict [expr {$plain == 0}] "$plain plain flops left outside the synchronizers"
verdict [expr {$loose_enable == 0}] "$loose_enable scan or test enables off $scan_enable_port"

# Scan: follow each chain from its input to its output
# Port buffers and repair buffers may stand on a link, so sinks are collected
# through buffers.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend found {*}[sinks [$output getNet]] }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
  }
  return $found
}
proc next_flop {net} {
  foreach entry [sinks $net] {
    lassign $entry kind sink
    if {$kind ne "pin"} continue
    if {[[$sink getMTerm] getName] eq "SI" && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
      return [$sink getInst]
    }
  }
  return ""
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set last ""
  while {[set inst [next_flop $net]] ne ""} {
    if {[dict exists $on_chain $inst]} break
    dict set on_chain $inst $chain
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  set reaches [expr {[list port $out_port] in [sinks $net]}]
  set ends_on_sync [expr {$last ne "" && [string match *stage1_q* [$last getName]]}]
  verdict [expr {$reaches && !$ends_on_sync}] \
    "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\][expr {$ends_on_sync ? ", ends on a synchronizer's first stage" : ""}][expr {$reaches ? "" : ", does not reach its output"}]"
  lappend lengths $length
}
set total [llength $scan_flops]
verdict [expr {[dict size $on_chain] == $total}] "[dict size $on_chain] of $total scan flops on a chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest - $shortest <= 1 + $longest / 100}] "chain lengths $lengths"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
if {$open_items} {
  puts "check_floorplan: $open_items checks open, listed in signoff/pending; the rest passed"
  exit 0
}
puts "check_floorplan: all checks passed"
