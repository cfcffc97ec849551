# CLOCKS
create_clock -name clk -period 833.33 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# MODE
# Scan shift is off in functional operation. The scan mode has its own constraints.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Before the tree is built that is the clock edge.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# AGU lookup and completion ports (west)
set agu_inputs [get_ports -filter "direction == input" agu*]
set agu_outputs [get_ports -filter "direction == output" agu*]
set_input_delay {*}$core -max 300 $agu_inputs
set_input_delay {*}$core -min 0 $agu_inputs
set_output_delay {*}$core -max 330 $agu_outputs
set_output_delay {*}$core -min 0 $agu_outputs

# Data cache (north)
set dc_inputs [get_ports -filter "direction == input" dc_*]
set dc_outputs [get_ports -filter "direction == output" dc_*]
set_input_delay {*}$core -max 375 $dc_inputs
set_input_delay {*}$core -min 0 $dc_inputs
set_output_delay {*}$core -max 375 $dc_outputs
set_output_delay {*}$core -min 0 $dc_outputs

# Walker and paging control (east)
set ptw_inputs [get_ports -filter "direction == input" ptw_*]
set ptw_outputs [get_ports -filter "direction == output" ptw_*]
set_input_delay {*}$core -max 450 $ptw_inputs
set_input_delay {*}$core -min 0 $ptw_inputs
set_output_delay {*}$core -max 450 $ptw_outputs
set_output_delay {*}$core -min 0 $ptw_outputs

# Feedthrough (north in, south out)
set_input_delay {*}$core -max 300 [get_ports ft_in_*]
set_input_delay {*}$core -min 0 [get_ports ft_in_*]
set_output_delay {*}$core -max 300 [get_ports ft_out_*]
set_output_delay {*}$core -min 0 [get_ports ft_out_*]

# Core reset (south)
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# APB and its reset (south)
set apb_inputs [get_ports -filter "direction == input" {apb_* presetn}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# Scan ports (south)
# Chain 15 holds the pclk flops, so its ports are timed against pclk. The scan inputs still reach
# the SI pins in this mode, and they take the feedthrough exit's budget on the same edge.
set pclk_scan_in [get_ports {scan_in[15]}]
set pclk_scan_out [get_ports {scan_out[15]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $pclk_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $pclk_scan_out]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 $pclk_scan_in
set_input_delay {*}$apb -min 0 $pclk_scan_in
set_output_delay {*}$apb -max 4000 $pclk_scan_out
set_output_delay {*}$apb -min 0 $pclk_scan_out

# CLOCK CROSSINGS
# The APB bridge and the core exchange a request and an acknowledge through two-flop synchronizers, with
# the address and data words held until the synchronized request is seen. Bounding each crossing to one core
# period, without clock latency, keeps the held words settled well before the request that qualifies them.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 833.33
# Same bound in the other direction, for the request, address and write data into the core.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 833.33
# The clocks are unrelated, so hold has no fixed edge to check against. The synchronizer absorbs it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the words and request entering the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
