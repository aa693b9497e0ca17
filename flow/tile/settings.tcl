# Tile settings

set design cms_tile
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Constraints
set func_sdc constraints/cms_tile.func.sdc
set shift_sdc constraints/cms_tile.shift.sdc

# Floorplan
# The outline is sized from the synthesized netlist. Scan replacement is
# counted exactly, and the clock tree and repair get a further 15% of the
# scan netlist: about 1% for a tree of one buffer per 20 flops, 4% for hold
# buffers on the scan links and 10% for repair buffers and upsizing at SS.
# Taps are counted from the rows.
set target_utilization 0.54
set utilization_tolerance 0.03
set aspect_ratio 1.5
set growth_allowance 0.15

# Width steps of 1.728 um fit the site and the M3, M5 and M7 pitches, so a
# copy mirrored about the vertical axis stays on every vertical track. Height
# steps of 4.32 um fit the rows, the M4 pitch and half the M6 band period, so
# the bands below can end on the top edge.
set width_step 1.728
set height_step 4.32
set core_margin_x 0.432
set core_margin_y 0.54

# Routing
set min_routing_layer M2
set max_routing_layer M6
set routing_layers {M1 M2 M3 M4 M5 M6}

# M6 bands kept for the top
# In every 8.64 um of height, 2.88 um are a routing blockage (45 of 135
# tracks), so the top can run its buses over the tile. The bands are laid
# from the top edge down, so the last one ends on the edge and the top keeps
# at least a third of M6. Laid from the bottom edge, they left a 99.36 um
# tile half a period short of a band, with 31.9% kept (run tile-route-3).
set m6_period 8.64
set m6_reserved_height 2.88

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 8.64}

# Set the band and M6 strap offsets for a die height
# Each strap pair sits 2.88 um below its band's foot, from the core's edge,
# as it did when the bands started 4.32 um up. Offsets are worked in nm.
proc set_m6_pattern {height} {
  set period [expr {round($::m6_period * 1000)}]
  set band [expr {round($::m6_reserved_height * 1000)}]
  set offset [expr {(round($height * 1000) - $band) % $period}]
  if {$offset + $band > $period} {
    error "a die $height um tall puts an M6 band across a period boundary"
  }
  set ::m6_reserved_offset [expr {$offset / 1000.0}]
  dict set ::m6_strap offset [expr {(($offset - $band) % $period) / 1000.0}]
}

# L1 pin band, centred on the tile's height where the macro's pin edge faces it
set l1_band_height 47.0

# Placement
# The scan netlist fills 47% of the core, so a density of 0.62 leaves the
# placer room to spread the flop-dense tag array for its M2 and M3 tracks.
set place_density 0.62

# Scan
set scan_chain_count 4
set scan_enable_port scan_en

# Power estimate for the grid
# The plan puts the cluster's logic at 70 to 100 mW. The eight tiles hold
# 192,000 of the 211,000 placed cells, so at the upper end one tile draws
# 100 mW * 192/211 / 8 = 11.4 mW. IR is judged at TT (0.70 V) against the
# tile's share of 0.4% at the simulated virus power.
set tile_power 0.0114
set ir_voltage 0.70
set ir_limit_pct 0.4
