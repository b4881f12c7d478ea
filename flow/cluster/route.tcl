# Cluster routing

source flow/lib/kit.tcl
source flow/lib/stage.tcl
set build $::env(BUILD_DIR)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build/reports

# Both modes at the slow and fast corners, the tile's views included
set slow_libraries [concat [liberty_files SS $flavours] [list $::env(TILE_LIBERTY)]]
set fast_libraries [concat [liberty_files FF $flavours] [list $::env(TILE_FAST_LIBERTY)]]
foreach lib $slow_libraries {
    read_liberty $lib
}
foreach lib $fast_libraries {
    if {$lib ni $slow_libraries} {
        read_liberty $lib
    }
}
read_db $build/4_clock.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/cluster_func.sdc
read_sdc -mode shift constraints/cluster_shift.sdc
define_scene SS -mode func -liberty $slow_libraries
define_scene FF -mode func -liberty $fast_libraries
define_scene SS_shift -mode shift -liberty $slow_libraries
define_scene FF_shift -mode shift -liberty $fast_libraries
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M6 M5}
set_dont_use $dont_use_cells

# Stream ports at their later budgets
source flow/cluster/eco_budgets.tcl
proc tighten_stream_budgets {} {
    global eco_input_budget eco_output_budget
    set_mode func
    set core_reference [at_mean_arrival clk_core]
    set stream_inputs [get_ports {in_valid in_last in_data[*]}]
    set result_outputs [get_ports {out_valid out_data[*] out_keep[*] out_last[*] out_row}]
    set_input_delay {*}$core_reference -max $eco_input_budget $stream_inputs
    set_output_delay {*}$core_reference -max $eco_input_budget [get_ports in_ready]
    set_output_delay {*}$core_reference -max $eco_output_budget $result_outputs
    set_input_delay {*}$core_reference -max $eco_output_budget [get_ports out_ready]
}

# Route to M7 on every free track
# The reserved M7 tracks carry routing obstructions from the floorplan, which both routers keep clear.
set_routing_layers -signal M2-M7 -clock M4-M7

# Count the gcell edges over capacity
# The router leaves them as markers in the database, so the category is cleared before each route.
proc overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

proc clear_overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# Route globally and stop on any overflow
set congestion_report $build/reports/5_route_congestion.rpt
global_route -congestion_report_file $congestion_report
report_wire_length -summary -global_route
puts "route: global routing overflow on [overflow] gcell edges"
require {[overflow] == 0} "no overflow after global routing, see $congestion_report"

# Repair timing on global routes
estimate_parasitics -global_routing
repair_design
tighten_stream_budgets
# The hook has the repair close every end within reach, not only the worst: the out_ ends lie behind
# out_ready into the egress output gate, which misses the later budget by more than repair can give.
run_hook stream_repair
repair_timing -setup -setup_margin 10
read_sdc -mode func constraints/cluster_func.sdc
# The kit's hold cells, barred by the platform with every other *xp* cell, stand in for two or three
# buffers each, here and in the repairs on the routed wires.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
# Repair hold only where the margin is missed
# Endpoints that meet it keep their slack, since extraction and the views have moved them by under 4 ps,
# and sign-off models no crosstalk.
set hold_options {}
run_hook hold_repair
repair_timing -hold -hold_margin 4 {*}$hold_options
detailed_placement
check_placement
clear_overflow
global_route -start_incremental
global_route -end_incremental
require {[overflow] == 0} "no overflow after the repairs"
puts [format "route: global routes, setup WNS %.1f ps, hold WNS %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -max -scene SS] [worst_slack -min -scene SS] [worst_slack -min -scene FF]]

# Route in detail
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
set report [open $build/reports/5_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
require {$violations == 0} "no router violations"

# Check antennas
# The kit's technology file gives no antenna rules, so this reads zero unless a later kit adds them.
set antennas [check_antennas -report_file $build/reports/5_route_antennas.rpt]
puts "route: $antennas antenna violations"

# Repair timing on extracted wires
tighten_stream_budgets
run_hook cluster_route
read_sdc -mode func constraints/cluster_func.sdc
save_stage $build/5_route

# Timing on the routed wires
# Extraction drops the router's patches from the database, so the stage is saved before it.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -scene SS -group_path_count 10 -format full_clock -digits 1 > $build/reports/5_route_setup.txt
report_checks -path_delay min -scene FF -group_path_count 10 -format full_clock -digits 1 > $build/reports/5_route_hold.txt
report_wire_length -summary -detailed_route
report_design_area
foreach scene {SS FF SS_shift FF_shift} {
    puts [format "route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Stream port slack
set input_slack [get_property [lindex [find_timing_paths -scene SS -from [get_ports {in_valid in_last in_data[*]}]] 0] slack]
set output_slack [get_property [lindex [find_timing_paths -scene SS -to [get_ports {out_*}]] 0] slack]
puts [format "route: in_ slack %.1f ps, out_ slack %.1f ps" $input_slack $output_slack]
