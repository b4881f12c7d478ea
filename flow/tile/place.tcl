# Tile placement

set stage place
set start 2_floorplan
source flow/tile/setup.tcl
file mkdir $build/reports

# Global placement, timing driven
global_placement -timing_driven -density 0.65

# Scan chains by location
# Each chain takes the flops on one side of the median x, so the two have equal lengths. Both run on
# clk_core, the tile's only clock.
set flops [lsort -integer -index 1 [scan_flops]]
set half [expr {[llength $flops] / 2}]
stitch_scan_chain scan_in[0] scan_out[0] [order_by_location [lrange $flops 0 [expr {$half - 1}]] 10.0]
stitch_scan_chain scan_in[1] scan_out[1] [order_by_location [lrange $flops $half end] 10.0]

# Port buffers, electrical repair and legal placement
# The port buffers skip scan_en, which is under case analysis, so it gets its own, and the repair then
# builds the tree behind it to the thousands of scan enables.
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_enable_port -net_name scan_enable
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
run_hook place
report_checks -path_delay max -group_path_count 20 -format full_clock -digits 1 > $build/reports/3_place_setup.txt
report_checks -path_delay max -from [get_ports {link_valid link_data[*] link_last link_abort result_ready rst_n}] -group_path_count 5 -digits 1 > $build/reports/3_place_inputs.txt
report_checks -path_delay max -to [get_ports {link_ready result_* status_*}] -group_path_count 5 -digits 1 > $build/reports/3_place_outputs.txt
report_design_area
puts [format "place: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

save_stage $build/3_place
write_verilog $build/3_place.v

# Netlist without scan outputs for the equivalence check
# The chains end on these ports, which the RTL ties low, so they are compared in neither design.
foreach port {scan_out[0] scan_out[1]} {
    odb::dbBTerm_destroy [[ord::get_db_block] findBTerm $port]
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/3_place_functional.v
