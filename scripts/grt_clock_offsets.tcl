# Each tile's clock offset from the top registers' mean, on global-route parasitics
#
# A report with no verdict, for judging a clock tree before detailed routing.
# It opens a top database that has global routes (6_grt.odb or 6_1_hold.odb),
# estimates parasitics from them, and prints one line a corner: the top
# registers' mean clock arrival and, for each tile, its clock pin's arrival
# plus the tile's latency from its views, less that mean, in ps (positive:
# the tile's registers are late). Run from the repository's root:
#   OFFSET_ODB=build/cobar_cms/6_1_hold.odb TOP_BUILD=<scratch folder> \
#   TOP_TILE_DIR=build/cms_tile/views FLOW_THREADS=2 \
#   openroad -no_init -no_splash -exit scripts/grt_clock_offsets.tcl
# Set CLOCK_MIN_LAYER as the build that wrote the database did.
source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl
suppress_message STA 1111
suppress_message STA 1212
if {![info exists ::env(OFFSET_ODB)] || ![file exists $::env(OFFSET_ODB)]} {
  error "grt_clock_offsets: set OFFSET_ODB to a top database with global routes"
}
open_top_corners $::env(OFFSET_ODB)
set_wire_parasitics
read_flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
foreach corner $repair_corners {
  set mean [mean_clock_arrival clk $corner]
  set line "OFFSET $corner top [format %.1f $mean]"
  foreach index {0 1 2 3 4 5 6 7} {
    append line [format " u_tile%d %+.1f" $index \
      [expr {[pin_clock_arrival u_tile$index/clk $corner] + [tile_latency $corner] - $mean}]]
  }
  puts $line
}
