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

# Spare groups in the free rows of the two halves and beside the centre column
# Each half gets two columns of four groups between its weight SRAM and its result buffer pair, and a
# group stands above each buffer pair at the column's top corners. The centre column itself holds none,
# because the realignment network and the result buffers already crowd its routing.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
lassign [instance_box_um [find_macros fakeram_256x128 weights.memory_a.*]] - - weight_a_east
lassign [instance_box_um [find_macros fakeram_256x128 weights.memory_b.*]] weight_b_west
lassign [find_macros fakeregfile_128x64 buffers.*] - buffer_west - buffer_east
lassign [instance_box_um $buffer_west] buffer_west_west - buffer_west_east buffer_top
lassign [instance_box_um $buffer_east] buffer_east_west - buffer_east_east
set spare_points {}
foreach {left right} [list $weight_a_east $buffer_west_west $buffer_east_east $weight_b_west] {
    foreach column {0.25 0.75} {
        foreach row {0.125 0.375 0.625 0.875} {
            lappend spare_points [list [expr {$left + $column * ($right - $left)}] [expr {$core_bottom + $row * $core_height}]]
        }
    }
}
lappend spare_points [list [expr {$buffer_west_east - 2.0}] [expr {$buffer_top + 4.0}]]
lappend spare_points [list [expr {$buffer_east_west + 2.0}] [expr {$buffer_top + 4.0}]]
add_spare_groups $spare_points [lindex $flavours 0] [[[$block findBTerm clk] getNet] getName]

# Port buffers, electrical repair and legal placement
# The port buffers skip scan_en, which is under case analysis, so it gets its own, and the repair then
# builds the tree behind it to the thousands of scan enables.
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_enable_port -net_name scan_enable
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
fix_spares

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
