# Top-level flow settings

source flow/common/session.tcl

set design cobar_cms
set build_dir $::env(TOP_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Constraints
set func_sdc constraints/cobar_cms.func.sdc
set shift_sdc constraints/cobar_cms.shift.sdc

# SRAM macros
set l1_master fakeram7_64x256
set bank_master fakeram_256x64
set sram_lefs [list $platform_dir/lef/$l1_master.lef $platform_dir/lef/$bank_master.lef]
set sram_libs [list $lib_dir/$l1_master.lib $lib_dir/$bank_master.lib]

# Hardened tile, or its placeholder until the tile flow has written its views
set tile_master cms_tile
set tile_dir $::env(TOP_TILE_DIR)
set tile_lef $tile_dir/cms_tile.lef

# Floorplan
# Across the cluster, from the west edge: the L1 macro, a collar gap, the tile and a channel,
# then the spine, then the same mirrored. The spine holds two columns of bank macros with a
# logic column between them for the bank controllers, the crossbar and the barrier unit.
# Up the cluster: the south strip, then four tiles with channels between them.
set edge_margin 1.08
set collar_gap 10.0
set channel_max 12.0
# The logic column holds the bank controllers, the crossbar and the barrier unit. At 32.4 um it
# held them at 61.2% standard-cell utilization, and the first detailed route iteration left
# 23,249 markers, most of them M2 end-of-line and M2 to M5 spacing and shorts between the
# cells (runs top-grt-13 and top-route-18).
set logic_column 46.656
set south_strip 27.0
set bank_gap 4.32
set macro_halo 1.08

# Placement grid: 1.728 um fits the site and the M3, M5 and M7 pitches, so mirrored copies
# stay on the vertical tracks, and 2.16 um fits the rows and the M4 pitch
set x_step 1.728
set y_step 2.16
# The tiles have pins on M4 and M6 on their west edge, and both levels start their tracks from
# the same offsets, so a tile's pins lie on the top's tracks only where its y is a multiple of
# both pitches (0.048 and 0.064 um): 0.192 um. On the 2.16 um grid three rows of tiles in four
# had their M6 pins between the top's M6 tracks, and the router could not reach them cleanly
# (run top-route-17).
set tile_y_step 0.192

# Placement density of the top's own cells, with a site of padding on either side of each
# At 0.5 the crossbar filled the middle of the logic column to 42% while its north third stayed
# under 6%, and its flops and multiplexers carried most of the first route iteration's M2 and M3
# markers (top-place-13, top-route-19). At 0.42 it spreads toward the empty rows.
set place_density 0.42

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Lowest layer of the clock nets' routes
# The estimates before routing time clock wires as M5 (set_wire_parasitics),
# while the router, free down to M2, laid 76% of the register tree's wire on
# M2 and M3, at 45.3 ohm/um in extraction against M5's 19.3 (repair-2 at SS,
# scripts/clock_wire_rc.py). The tiles' chains are fitted on those estimates,
# and routing then moves each tile by its own amount against the top's
# registers. M2 by default, as in every signed-off layout; M4 on trial (make
# TOP_CLOCK_MIN_LAYER=M4, runs/clock_retune.rst).
set clock_min_routing_layer $min_routing_layer
if {[info exists ::env(CLOCK_MIN_LAYER)] && $::env(CLOCK_MIN_LAYER) ne ""} {
  set clock_min_routing_layer $::env(CLOCK_MIN_LAYER)
}

# Bumps
# A 50 um array over the whole cluster, VDD and VSS alternating in a checkerboard
set bump_pitch 50.0
set bump_size 20.0

# Scan
# Chains 0 to 31 belong to the tiles (chain 4K+J is the tile K chain J) and are wired in the RTL.
set clk_chains {32 33 34 35 36 37 38 39}
set pclk_chains {40}
set synchronizer_patterns {*.stage1_q$_* *.stage2_q$_*}

# Read the views of the top
proc read_top_views {corner} {
  global sram_lefs tile_lef sram_libs tile_dir
  set_flow_threads
  suppress_message STA 1212
  read_lefs [concat $sram_lefs [list $tile_lef]]
  read_libs $corner [concat $sram_libs [list $tile_dir/cms_tile_$corner.lib]]
  puts "Tile views from $tile_dir"
}

# Report a stage's elapsed time
proc report_stage_time {stage start} {
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "%s: %.1f s" $stage $seconds]
  set channel [open $::report_dir/runtime.txt a]
  puts $channel [format "%-12s %8.1f s" $stage $seconds]
  close $channel
}
