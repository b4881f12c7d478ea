# Tile constraints, functional mode

# Grade
# GRADE selects the core period: standard (1.125 GHz) or fast (1.25 GHz). The flow implements the fast
# grade, and both are signed off on the same layout.
switch $::env(GRADE) {
    standard {
        set period 888.8
    }
    fast {
        set period 800
    }
}

# Core clock
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan held off
# Functional paths only: the shift mode times the chains with scan_en high.
set_case_analysis 0 [get_ports scan_en]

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
# The timing views of the tile are written without the driver, because the cluster times the cell that
# really drives each pin and would otherwise count it twice.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
# Every port keeps 40% of the period, rounded up to the picosecond.
set port_budget [expr {int(ceil(0.4 * $period))}]

# Earliest input arrival
# The inputs come from spine flops, and scan_en from a buffer tree under case analysis.
# On the routed cluster at FF the earliest, a link input, arrives 6.9 ps after the mean clock of the
# tile's registers: 38 ps of clock-to-output and wire from a link station flop whose clock leads that
# mean by 31 ps. Half of it is kept as the minimum delay of every input.
set input_hold_budget 3

# Input link
set_input_delay {*}$outside -max $port_budget [get_ports {link_valid link_data[*] link_last link_abort}]
set_input_delay {*}$outside -min $input_hold_budget [get_ports {link_valid link_data[*] link_last link_abort}]
set_output_delay {*}$outside -max $port_budget [get_ports link_ready]
set_output_delay {*}$outside -min 0 [get_ports link_ready]

# Result link
set_input_delay {*}$outside -max $port_budget [get_ports result_ready]
set_input_delay {*}$outside -min $input_hold_budget [get_ports result_ready]
set_output_delay {*}$outside -max $port_budget [get_ports {result_valid result_data[*] result_keep result_last}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_data[*] result_keep result_last}]

# Status events
set_output_delay {*}$outside -max $port_budget [get_ports {status_valid status_sequence[*]}]
set_output_delay {*}$outside -min 0 [get_ports {status_valid status_sequence[*]}]

# Reset from the spine register
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold_budget [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $input_hold_budget [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
