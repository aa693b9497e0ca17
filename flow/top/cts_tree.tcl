# Top clock tree, buffers only

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl
set start [clock milliseconds]

# The FF and SS views list a few XOR arcs differently; each corner still times with its own view.
suppress_message STA 1111
suppress_message STA 1212
open_top_corners $build_dir/4_place.odb
set block [ord::get_db_block]
set_wire_parasitics
restrict_to_primary_vt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
write_flow_sdc $func_sdc $flow_sdc
read_sdc $flow_sdc

# Take the SRAM and tile clock pins off clk
# The tree builder would put the macros on a macro tree and balance the
# registers to the tiles' Liberty clock path, which puts the whole register
# tree and its clock gates late. The tree is built on the top's registers and
# clock gates only, and the tiles and SRAMs are tapped from it afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $l1_master $bank_master $tile_master]} continue
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk"} { error "[$inst getName]/clk is not on clk" }
  $iterm disconnect
  lappend macro_pins $inst
}
puts "cts: [llength $macro_pins] macro clock pins taken off clk"

# Take the L1 collars' flops off clk too
# Each collar stands at the die's outer edge beside its macro, far from every other register, and
# on the register tree its 13 flops saw 120 ps of clock slew at TT (top-route-19). Each collar gets
# a tap of its own, as its macro has, and so does the wrapper's reset copy, which stands beside it.
set collar_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_l1_ram[0-7]\.|gen_l1_reset\\?\[[0-7]\\?\]\.)} [$inst getName]] || [cell_class [$inst getMaster]] ne "flop"} continue
  [$inst findITerm CLK] disconnect
  incr collar_flops
}
if {$collar_flops != 8 * 14} { error "cts: $collar_flops L1 collar flops, expected [expr {8 * 14}]" }
puts "cts: $collar_flops L1 collar flop clock pins taken off clk"

# Build the register tree from RVT buffers
repair_clock_inverters
# No dummy loads: the builder added 991 inverters (top-cts-16), about 7 on each gated branch and
# 191 on the ungated one, only to even out the load of its leaf clusters. The spread of each sink
# group is measured after the taps instead (cts_skew.rpt).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Split the long leaf nets
# The builder stops a gated branch's tree at about 15 sinks whatever their
# spread, and the flops of one crossbar FIFO entry or port stand along the
# data path, so leaf nets reached 111 um and their clock pins saw up to
# 105.9 ps of slew at TT on the routed top (sign-off's clocks check on
# top-eco-2, 130 pins over its 60 ps). repair_clock_nets cuts every long clock
# wire, the tree's upper levels too: at 30 um it put the median register 185 ps
# later and spread the registers over 345 ps (top-cts-22), at 50 um 49 ps later
# over 185 ps. A buffer in front of each part of a long leaf put that leaf's
# registers 33 to 41 ps behind the others. So each long leaf's driver is copied
# instead, with no stage added: the flops of a leaf whose net spans more than
# leaf_span_limit are cut in halves along the longer side until each part is
# within it, the driver moves to the centre of the first part and a copy of it,
# fed from the same net, stands at the centre of each other part. Where the
# driver also feeds clock gates, it stays, and every part gets a copy. On the
# builder's tree of top-place-18 this left one register clock pin over 60 ps on
# the estimate at SS (against 258) with the median register 3.6 ps later and a
# spread of 143 ps (against 128), cloning 153 drivers on 145 nets
# (runs/top_signoff.rst).
set leaf_span_limit 40.0
proc leaf_parts {pins limit} {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $limit || [llength $pins] < 2} { return [list $pins] }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] [leaf_parts [lrange $sorted $half end] $limit]]
}
set long_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set bbox [$net getTermBBox]
  if {([$bbox dx] + [$bbox dy]) / double([$block getDbUnitsPerMicron]) <= $leaf_span_limit} continue
  set driver ""
  set pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![$iterm isInputSignal]} continue
    if {[cell_class [[$iterm getInst] getMaster]] ne "flop"} { incr others; continue }
    lassign [$iterm getAvgXY] ok x y
    lappend pins [list $iterm $x $y]
  }
  if {$driver eq "" || ![llength $pins] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lappend long_leaves [list $net $driver $pins $others]
}
set clones 0
foreach leaf $long_leaves {
  lassign $leaf net driver pins others
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input [[$inst findITerm A] getNet]
  set first [expr {$others == 0}]
  foreach part [leaf_parts $pins [expr {$leaf_span_limit * [$block getDbUnitsPerMicron]}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $part { lindex $pin 1 }]] / [llength $part]) - [$master getWidth] / 2}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $part { lindex $pin 2 }]] / [llength $part]) - [$master getHeight] / 2}]
    if {$first} {
      $inst setLocation $x $y
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block $master leaf_clone_$clones]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $input
    set output [odb::dbNet_create $block leaf_clone_net_$clones]
    $output setSigType CLOCK
    [$clone findITerm Y] connect $output
    foreach pin $part {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr clones
  }
}
puts "cts: [llength $long_leaves] leaf nets over $leaf_span_limit um, $clones drivers copied"
report_stage_time clock_tree $start

# Legalize the clock buffers
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_checkpoint $build_dir/5_1_cts_tree.odb
report_stage_time cts_legalize $start
