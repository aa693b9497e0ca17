# Top-level floorplan

source flow/top/settings.tcl
source flow/common/scan.tcl
source flow/top/pin_tracks.tcl
set start [clock milliseconds]

# Read the netlist
read_top_views SS
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $func_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length in um to a step, down or up
proc snap {value step {direction down}} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $step}]
}

# Measure a master in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "floorplan: no master $name" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Find the span in y of a master's pins whose names match a pattern
proc pin_span {name pattern} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e12
  set high -1e12
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set low [expr {min($low, [$box yMin] / double($dbu))}]
    set high [expr {max($high, [$box yMax] / double($dbu))}]
  }
  if {$low > $high} { error "floorplan: $name has no pins $pattern" }
  return [list $low $high]
}

# Find instances of a master, each keyed by the first number in its path
proc find_by_master {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      error "floorplan: [$inst getName] ($master) does not match $pattern"
    }
    dict lappend found $index $inst
  }
  return $found
}

# Place one instance, fixed, with its lower-left corner at x y um
proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-16s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# Find the tiles and macros
set tiles [find_by_master $tile_master {^u_tile(\d+)$}]
set l1_macros [find_by_master $l1_master {u_l1_ram(\d+)}]
set bank_macros [find_by_master $bank_master {(\d+)}]
puts "floorplan: [dict size $tiles] tiles, [dict size $l1_macros] L1 macros, [llength [concat {*}[dict values $bank_macros]]] bank macros"
if {[dict size $tiles] != 8 || [dict size $l1_macros] != 8 || [dict size $bank_macros] != 8} {
  error "floorplan: expected 8 tiles, 8 L1 macros and 8 banks of 2 macros"
}
dict for {bank insts} $bank_macros {
  if {[llength $insts] != 2} { error "floorplan: bank $bank has [llength $insts] macros" }
  puts "floorplan: bank $bank macros [lmap inst $insts { $inst getName }]"
}

# Sizes
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $l1_master] l1_width l1_height
lassign [master_size $bank_master] bank_width bank_height
set spine_width [snap [expr {2 * $bank_width + $logic_column}] $x_step up]

# Across, from the west edge: L1 macro at the edge, the collar gap, the tile, then a channel of
# at most 12 um to the spine. The east half mirrors it. This gives about 315 um from
# 2 x (1.08 + 33.25 + 10 + 68 + 12) + 67.4 (two 16.72 um bank columns and a 32.4 um logic column).
set west_l1_x $edge_margin
set west_tile_x [snap [expr {$west_l1_x + $l1_width + $collar_gap}] $x_step up]
set spine_left [snap [expr {$west_tile_x + $tile_width + $channel_max}] $x_step]
set die_width [expr {2 * $spine_left + $spine_width}]
set spine_right [expr {$die_width - $spine_left}]
set east_tile_x [expr {$die_width - $west_tile_x - $tile_width}]
set east_l1_x [expr {$die_width - $west_l1_x - $l1_width}]

# Up, from the south edge: the south strip of 27 um, then four tiles at a pitch of the tile
# height plus a channel of at most 12 um. This gives about 475 um from 1.08 + 27 + 4 x 102 +
# 3 x 10.3 + 1.08.
# The pitch and the first row are then put on the tiles' own grid, so that their pins stay
# on the top's tracks.
set tile_pitch [snap [snap [expr {$tile_height + $channel_max}] $y_step] $tile_y_step up]
set column_height [expr {3 * $tile_pitch + $tile_height}]
set die_height [snap [expr {2 * $edge_margin + $south_strip + $column_height}] $y_step up]
set core_box [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# A mirrored tile's pins on a vertical layer (M3) land on the tracks only where the west
# and east tiles' positions and the tile's width add up to twice the tracks' offset: shift
# the east tiles by the remainder, toward the spine.
set m3_x [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX]
set m3_origin [lindex $m3_x 0]
set m3_pitch [expr {[lindex $m3_x 1] - $m3_origin}]
set m3_sum [expr {round(($west_tile_x + $tile_width + $east_tile_x) * $dbu) - 2 * $m3_origin}]
set east_tile_x [expr {$east_tile_x - ($m3_sum % $m3_pitch) / double($dbu)}]

set column_bottom [snap [snap [expr {$edge_margin + $south_strip}] $y_step up] $tile_y_step up]
set core_span [pin_span $tile_master core_*]
set l1_span [pin_span $tile_master l1_*]
for {set k 0} {$k < 8} {incr k} {
  set row [expr {$k % 4}]
  set y [expr {$column_bottom + $row * $tile_pitch}]
  set west [expr {$k < 4}]
  place_fixed [dict get $tiles $k] [expr {$west ? $west_tile_x : $east_tile_x}] $y [expr {$west ? "R0" : "MY"}]
  dict set tile_y $k $y

  # L1 macro beside its tile, centred on the tile's l1_ pins, pin edge facing the tile
  set l1_centre [expr {$y + ([lindex $l1_span 0] + [lindex $l1_span 1]) / 2}]
  set l1_y [snap [expr {$l1_centre - $l1_height / 2}] $y_step]
  if {$west} {
    place_fixed [lindex [dict get $l1_macros $k] 0] $west_l1_x $l1_y MY
  } else {
    place_fixed [lindex [dict get $l1_macros $k] 0] $east_l1_x $l1_y R0
  }
  dict set l1_y_of $k $l1_y
}
set column_top [expr {$column_bottom + $column_height}]

# Every tile pin on the top's tracks
set off_tracks [block_pins_off_tracks $tile_master]
if {$off_tracks > 0} {
  error "floorplan: $off_tracks tile pins lie between the top's tracks"
}

# Bank macros: two columns with their pin edges facing the centre, bank b's pair on one row.
# Banks 0 to 3 fill the south half of the spine and 4 to 7 the north half, leaving the middle
# for the crossbar and the barrier unit.
set bank_pitch [expr {$bank_height + $bank_gap}]
for {set bank 0} {$bank < 8} {incr bank} {
  if {$bank < 4} {
    set y [snap [expr {$column_bottom + $bank * $bank_pitch}] $y_step up]
  } else {
    set y [snap [expr {$column_top - (8 - $bank) * $bank_pitch + $bank_gap}] $y_step]
  }
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $bank_macros $bank]] west east
  place_fixed $west $spine_left $y MY
  place_fixed $east [expr {$spine_right - $bank_width}] $y R0
}
set middle_low [expr {$column_bottom + 4 * $bank_pitch}]
set middle_high [expr {$column_top - 4 * $bank_pitch + $bank_gap}]
puts [format "floorplan: crossbar and barrier region %.2f to %.2f um, %.2f um tall" $middle_low $middle_high [expr {$middle_high - $middle_low}]]

# Channels
puts [format "floorplan: tile to spine channel %.3f um, tile to tile channel %.3f um, collar gap %.3f um" \
  [expr {$spine_left - $west_tile_x - $tile_width}] [expr {$tile_pitch - $tile_height}] \
  [expr {$west_tile_x - $west_l1_x - $l1_width}]]

# Rows and taps around the fixed blocks
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Core ports K enter beside tile K on its outer side, clear of the L1 macro's pin edge.
# AXI, APB, scan, clocks and resets go on the south edge.
set excludes {}
for {set k 0} {$k < 8} {incr k} {
  set y [dict get $tile_y $k]
  set side [expr {$k < 4 ? "left" : "right"}]
  set low [expr {$y + [lindex $core_span 0]}]
  set high [expr {$y + [lindex $core_span 1]}]
  set_io_pin_constraint -pin_names [get_ports core${k}_*] -region $side:$low-$high
  set macro_low [dict get $l1_y_of $k]
  lappend excludes -exclude $side:$macro_low-[expr {$macro_low + $l1_height}]
}
set_io_pin_constraint -pin_names [get_ports {axi_* apb_* scan_* pclk rst_n presetn}] -region bottom:*

# The clock enters under the middle of the spine, where its trunk starts
set middle_x [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports clk] -region bottom:[expr {$middle_x - 2}]-[expr {$middle_x + 2}]
place_pins -hor_layers M4 -ver_layers M5 {*}$excludes

# Swap flops for scan flops, all but the synchronizers
replace_scan_flops $scan_flop_map scan_en $synchronizer_patterns

write_checkpoint $build_dir/2_floorplan.odb
report_stage_time floorplan $start
