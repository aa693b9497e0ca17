# Cobar-CMS top, functional mode
# Times in ps, loads in fF

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Core ports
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
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# This mode holds scan_en low, so scan_in reaches no capturing flop, but the scan flops' SI
# pins are still timed. The chain ends still drive scan_out, which get the core ports' budget.
# Chains 0 to 39 shift on clk and chain 40 on pclk, so each chain's ports count from its own
# clock's registers: counted from clk's, the input of the pclk chain met the 1,111 ps bound of
# the crossing below only after the clk tree's latency at the reference register (754 ps at
# SS), and missed it by 322 ps (run top-route-17).
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 500 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 500 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$apb_outside -max 500 [get_ports {scan_in[40]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$apb_outside -max 500 [get_ports {scan_out[40]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[40]}]
# No setup check on scan_in or scan_out in this mode: the interface specification (Scan) defines
# the scan ports only while scan_en is high, where the tester drives and strobes them at 100 MHz
# and the shift mode times them. This mode holds scan_en low, so a scan input is never captured.
# Hold stays checked, because the shift mode times the same hops.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Resets
# rst_n and presetn are asserted asynchronously and reach only the first stage of their
# synchronizers. Bound the wire to one period of the receiving clock and skip hold, which a
# two-flop synchronizer does not need.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# Each crossing is a request and acknowledge handshake whose data is held until the other side
# has synchronized the request. Bound the held data to one clk period so that it settles before
# the request leaves its synchronizer, and skip hold, which held data does not need.
# Data held by the pclk side settles within one clk period, before clk synchronizes the request
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Data held by the pclk side needs no hold check in clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Data held by the clk side settles within one clk period, before pclk synchronizes the request
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Data held by the clk side needs no hold check in pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
