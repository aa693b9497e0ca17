# Cobar-CMS top, scan shift mode
# Times in ps, loads in fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls at their shift values
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Port groups
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set clk_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_in [get_ports [lmap chain $clk_chains { string cat "scan_in\[$chain\]" }]]
set clk_scan_out [get_ports [lmap chain $clk_chains { string cat "scan_out\[$chain\]" }]]
set pclk_scan_in [get_ports {scan_in[40]}]
set pclk_scan_out [get_ports {scan_out[40]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk rst_n presetn}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set_load 4 $core_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_load 10 $axi_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_load 4 $apb_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in[*] scan_en scan_mode}]
set_load 4 [get_ports {scan_out[*]}]

# Data slew limit
# The tile's timing view carries no transition limit on its pins, so nothing
# bounded the slew of the top's nets into the tiles: in flat timing of the third
# build the barrier's broadcast of bar_inv_base[19] reached u_tile7 with 1,479 ps
# of slew at SS (one INVx11 driving eight tiles, 153 fF), where the tile's input
# buffer allows 320 ps. The kit's own limit, 320 ps, holds at every pin here,
# the tiles' and the SRAMs' pins included.
set_max_transition 320 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Scan chains 0 to 39 shift on clk and chain 40 on pclk, with the tester's budget of 2 ns each way
set_input_delay {*}$outside -max 2000 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 2000 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$apb_outside -max 2000 $pclk_scan_in
set_input_delay {*}$apb_outside -min 0 $pclk_scan_in
set_output_delay {*}$apb_outside -max 2000 $pclk_scan_out
set_output_delay {*}$apb_outside -min 0 $pclk_scan_out

# Core ports, with the functional budgets
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4 slave
set_input_delay {*}$outside -max 610 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 610 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# APB3 on pclk
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# rst_n and presetn are asserted asynchronously. In this mode scan_mode takes them past the
# synchronizers, and the tester holds them steady while it shifts. Bound the wire to one period
# and skip hold, which a steady input does not need.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# Each crossing is a request and acknowledge handshake whose data is held until the other side
# has synchronized the request. Bound the held data to one period and skip hold, which held data
# does not need.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
