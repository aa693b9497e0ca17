# Clock arrival of each sink group of the flat top, one corner a session
# A report, not a check: it prints each group's arrival on the routed parasitics
# of both levels and makes no verdict. The groups are the top's own registers,
# each tile's registers, the L1 and bank macros, and each bank controller's
# registers apart from its macros' collars. Each arrival is the one that the
# sign-off's port budgets use (midway between early and late, at the active
# edge), so a tile's offset from the top is measured as the budgets see it.

set corner $::env(CLOCK_CORNER)
sta::set_thread_count $::env(CLOCK_THREADS)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
  read_liberty $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $kit/fakeram7_64x256.lib
read_liberty $kit/fakeram_256x64.lib

read_verilog $::env(CLOCK_TILE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design cobar_cms
read_spef $::env(CLOCK_TOP_SPEF)
set tiles [lsort [lmap cell [get_cells u_tile*] { get_full_name $cell }]]
if {[llength $tiles] != 8} { error "[llength $tiles] tile instances, not 8" }
foreach tile $tiles {
  read_spef -path $tile $::env(CLOCK_TILE_SPEF)
}

set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Group the register clock pins of clk
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} { error "no register on clk" }
set groups {}
dict for {pin corners} [dict get $latencies clk] {
  set name [get_full_name $pin]
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects [get_pins $name]]]]
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  if {[regexp {^(u_tile\d)/} $name -> tile]} {
    dict lappend groups $tile $time
    dict lappend groups tile_registers $time
  } elseif {[string match fakeram7* $cell]} {
    dict lappend groups l1_macros $time
  } elseif {[string match fakeram_* $cell]} {
    regexp {^u_bank(\d)} $name -> bank
    dict lappend groups bank${bank}_macros $time
    dict lappend groups bank_macros $time
  } else {
    dict lappend groups top_registers $time
    if {[regexp {^u_bank(\d)\.(gen_ram)?} $name -> bank collar]} {
      dict lappend groups [expr {$collar ne "" ? "bank${bank}_collars" : "bank${bank}_controller"}] $time
    }
  }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
set reference [mean [dict get $groups top_registers]]
puts [format "CLOCK %-18s %-3s %6s %9s %9s %9s %9s %12s" group corner sinks min_ps mean_ps max_ps spread_ps mean-top_ps]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [mean $times]
  puts [format "CLOCK %-18s %-3s %6d %9.1f %9.1f %9.1f %9.1f %+12.1f" $group $corner [llength $times] \
    $low $average $high [expr {$high - $low}] [expr {$average - $reference}]]
}
puts "CLOCK done"
