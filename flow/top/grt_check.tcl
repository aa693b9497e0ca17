# Top electrical check at global route

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl

# Open one corner alone, as sign-off times it
suppress_message STA 1111
suppress_message STA 1212
# The database is the one that detailed routing reads, after the hold ECO.
set corner $::env(CHECK_CORNER)
set repair_corners [list $corner]
set odb $build_dir/6_1_hold.odb
open_top_corners $odb
if {![grt::have_routes]} {
  error "$odb holds no global routes"
}
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
read_flow_sdc
estimate_parasitics -global_routing

# Hold clock pins to sign-off's 60 ps at TT, where sign-off checks them
if {$corner eq "TT"} {
  set_max_transition 60 -clock_path [all_clocks]
}

# Report the worst pin of each kind
# A kind without a limit prints no section, and is taken as a failure. The
# top sets no fanout limit, and neither Liberty nor the sign-off constraints
# have one, so fanout is reported where a limit exists but not required.
set report $report_dir/grt_electrical_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -digits 4 -no_line_splits > $report
set channel [open $report]
set worst [read $channel]
close $channel
foreach kind {slew capacitance} {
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
set channel [open $report a]
puts $channel ""
puts $channel [format "violators %d" $violators]
close $channel
puts [format "Global route at %s: %d slew, capacitance or fanout violators" $corner $violators]
if {$violators > 0} {
  error "grt check at $corner: $violators violators, see $violators_file"
}
