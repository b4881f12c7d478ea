# Tile constraints, scan shift mode

# Shift clock
set period 10000
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan shifting
# Shift paths only: every flop takes its scan input, and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views are typical only
# Their delays get twice the derate of the cells, since no slow or fast view exists. Their setup and hold
# checks get the same 10%, and an early derate above 1 is what lengthens the hold requirement.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set port_budget 4000

# Scan chains
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports at the shift clock
# The spine flops that drive these inputs are the functional mode's, on the same tree, so their earliest
# arrival is the functional one.
set input_hold_budget 3
set_input_delay {*}$outside -max $port_budget [get_ports {rst_n link_valid link_data[*] link_last link_abort result_ready}]
set_input_delay {*}$outside -min $input_hold_budget [get_ports {rst_n link_valid link_data[*] link_last link_abort result_ready}]
set_output_delay {*}$outside -max $port_budget [get_ports {link_ready result_valid result_data[*] result_keep result_last status_valid status_sequence[*]}]
set_output_delay {*}$outside -min 0 [get_ports {link_ready result_valid result_data[*] result_keep result_last status_valid status_sequence[*]}]
