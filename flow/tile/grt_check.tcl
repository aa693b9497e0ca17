# Tile electrical check at global route

source flow/common/corners.tcl
source flow/tile/settings.tcl
source flow/tile/checks.tcl
source flow/tile/backend.tcl

# Open one corner alone, as sign-off times it
suppress_message STA 1212
set corner $::env(CHECK_CORNER)
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/grt.odb"}]
open_checkpoint_corners $odb [list $corner]
if {![grt::have_routes]} {
  error "$odb holds no global routes"
}
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set ::clock_tree_built 1
set check_sdc $build_dir/grt_check_$corner.sdc
write_flow_sdc $func_sdc $check_sdc
read_sdc_strict $check_sdc
estimate_parasitics -global_routing

# Report the worst pin of each kind
# A kind without a limit prints no section, and is taken as a failure.
set report $report_dir/grt_electrical_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -digits 4 -no_line_splits > $report
set channel [open $report]
set worst [read $channel]
close $channel
foreach kind {slew capacitance fanout} {
  if {![regexp -nocase "max $kind" $worst]} {
    error "grt check at $corner: no max $kind limit found in $report"
  }
}

# Count the violators
set violators_file $report_dir/grt_electrical_violators_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000 \
  -digits 4 -no_line_splits > $violators_file
set channel [open $violators_file]
set text [read $channel]
close $channel
set violators [regexp -all -line {\(VIOLATED\)\s*$} $text]

set setup [corner_slack $corner max]
set hold [corner_slack $corner min]
set channel [open $report a]
puts $channel ""
puts $channel [format "violators %d" $violators]
puts $channel [format "setup_ps %.1f" $setup]
puts $channel [format "hold_ps %.1f" $hold]
close $channel
puts [format "Global route at %s: %d slew, capacitance or fanout violators, setup %.1f ps, hold %.1f ps" \
  $corner $violators $setup $hold]
if {$violators > 0} {
  error "grt check at $corner: $violators violators, see $violators_file"
}
