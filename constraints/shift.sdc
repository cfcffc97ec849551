# CLOCKS
# The tester shifts on clk for the core chains and on pclk for the APB chain, both at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# MODE
# Every scan flop loads from its SI pin, every clock gate is held open and the SRAM enables are held low.
set_case_analysis 1 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains (south)
# Chain 15 holds the pclk flops and is shifted on pclk.
set pclk_scan_in [get_ports {scan_in[15]}]
set pclk_scan_out [get_ports {scan_out[15]}]
set core_scan_in [delete_from_list [get_ports scan_in*] $pclk_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $pclk_scan_out]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 $pclk_scan_in
set_input_delay {*}$apb -min 0 $pclk_scan_in
set_output_delay {*}$apb -max 4000 $pclk_scan_out
set_output_delay {*}$apb -min 0 $pclk_scan_out

# Functional ports
# The tester holds these still while shifting. They keep the functional minimum of 0 and a loose maximum,
# so that hold at the port registers is checked as in the functional mode.
set apb_inputs [get_ports -filter "direction == input" {apb_* presetn}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat [get_ports {scan_en scan_in*}] $apb_inputs]]
set core_outputs [delete_from_list [all_outputs] [concat [get_ports scan_out*] $apb_outputs]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# CLOCK CROSSINGS
# No chain mixes the two clocks, so paths between them are functional paths that shifting never captures.
# They keep the crossing bound of the functional mode, stretched to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000
# Same bound in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 10000
# The tester's two clocks have no fixed phase, so hold has no edge to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
