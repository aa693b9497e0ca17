# Top fill, final database, netlist and parasitics

source flow/top/settings.tcl
source flow/common/corners.tcl
source flow/top/backend.tcl
set start [clock milliseconds]

suppress_message STA 1111
suppress_message STA 1212
open_top_corners $build_dir/7_3_clock.odb
set block [ord::get_db_block]

# Fill the rows
# Each flavour's own fillers are offered, since a gap beside a repaired LVT
# cell needs a filler of the same implant.
set fillers {}
foreach vt $vt_flavours {
  foreach cell $fill_cells { lappend fillers [regsub {_R$} $cell _$vt] }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
report_stage_time fill $start

# Write the final database, DEF and netlist
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_checkpoint $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[cell_class $master] in {fill tap}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# Extract with the kit's rules
# The kit has one rule set, so the SPEF of each corner holds the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
file mkdir $build_dir/spef
foreach corner {SS TT FF} {
  write_spef $build_dir/spef/cobar_cms_$corner.spef
}
report_stage_time extract $start

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the timer's power and drop reports.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Time the routed top with its own parasitics at each corner
# The parasitics are read before the constraints, so that the port budgets
# count from the routed tree, and again after them for the port loads.
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/spef/cobar_cms_$corner.spef
}
read_flow_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/spef/cobar_cms_$corner.spef
}
report_stage_paths final
report_corner_slack $report_dir/final_summary.rpt "Routed"
report_clock_skew -setup > $report_dir/final_skew.rpt
report_clock_skew -hold >> $report_dir/final_skew.rpt
set channel [open $report_dir/final_latency.rpt w]
puts $channel "corner mean_arrival_ps"
foreach corner $repair_corners {
  puts $channel [format "%s %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $channel
report_cell_counts $report_dir/final_cells.rpt "Cells in the final database"
report_stage_time final $start
