# Cluster constraints, scan shift mode

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Safety clock
create_clock -name clk_safety -period 10000 [get_ports clk_safety]
set_clock_uncertainty -setup 27 [get_clocks clk_safety]
set_clock_uncertainty -hold 8 [get_clocks clk_safety]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en high because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set safety_reference [at_mean_arrival clk_safety]

# Core chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core_reference -max 4000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 4000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# Safety chain
set_input_delay {*}$safety_reference -max 4000 [get_ports {scan_in[17]}]
set_input_delay {*}$safety_reference -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$safety_reference -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$safety_reference -min 0 [get_ports {scan_out[17]}]

# Input and result streams
set core_inputs [get_ports {in_valid in_last in_data[*] out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_keep[*] out_last[*] out_row}]
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Error interface
set error_outputs [get_ports {err_valid err_data[*]}]
set_input_delay {*}$safety_reference -max 4000 [get_ports err_ready]
set_input_delay {*}$safety_reference -min 0 [get_ports err_ready]
set_output_delay {*}$safety_reference -max 4000 $error_outputs
set_output_delay {*}$safety_reference -min 0 $error_outputs

# Functional core period of the grade
switch $::env(GRADE) {
    standard {
        set core_period 888.8
    }
    fast {
        set core_period 800
    }
}

# Reset synchronizers
# Both resets are asynchronous at the pins and enter two-flop synchronizers only. Bound the wire to the first
# stage as in functional mode, and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_safety_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_safety_n}]

# Error record handshake
# The shift clocks on the two pins stay asynchronous, and the handshake keeps its functional bound. Hold does
# not apply between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_safety]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_safety] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_safety]
set_false_path -hold -from [get_clocks clk_safety] -to [get_clocks clk_core]
