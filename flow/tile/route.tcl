# Tile routing

set stage route
set start 4_cts
set ::clock_tree_built 1
source flow/tile/setup.tcl
file mkdir $build/reports

# Both modes at the slow and fast corners
set slow_libraries [liberty_files SS $flavours]
set fast_libraries [liberty_files FF $flavours]
foreach lib $fast_libraries {
    if {$lib ni $slow_libraries} {
        read_liberty $lib
    }
}
read_sdc -mode func constraints/tile_func.sdc
read_sdc -mode shift constraints/tile_shift.sdc
define_scene SS -mode func -liberty $slow_libraries
define_scene FF -mode func -liberty $fast_libraries
define_scene SS_shift -mode shift -liberty $slow_libraries
define_scene FF_shift -mode shift -liberty $fast_libraries

# Report the slack of every scene
proc report_scenes {step} {
    foreach scene {SS FF SS_shift FF_shift} {
        puts [format "route: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $step $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Keep M5 off the SRAM pin columns
# Where a column of M4 pins lies on an M5 track, the router climbs from each pin on that one track, and
# at the result buffers' pin pitch of 0.144 um the stacked vias break spacing. The pins are then reached
# along M4 alone.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 24 / 1000}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    odb::dbObstruction_create $block $m5 [expr {$x_min - $margin}] $y_min [expr {$x_max + $margin}] $y_max
}

# Global route
# It stops on any overflow, and the congestion report then shows where.
global_route -verbose -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_scenes global

# Repair on global routes, then route the changed nets again
repair_timing -setup -setup_margin 10
# The kit's hold cells, barred by the platform with every other *xp* cell, stand in for two or three
# buffers each, here and in the repairs on the routed wires.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
# Repair hold only where the margin is missed
# Endpoints that meet it keep their slack. The margin of 8 ps covers the up to 4 ps that extraction and
# the views move an endpoint, and as much again that flat timing reads inside the tile.
set hold_options {}
run_hook hold_repair
repair_timing -hold -hold_margin 8 {*}$hold_options

# Hold cells behind the inputs
# Sign-off counts the inputs' minimum delay from the register nearest the mean clock arrival in its own
# timer, which chose a register clocked about 7 ps earlier than this tool's choice. Every register that
# an input reaches with under 16 ps of hold therefore gets one more hold cell.
set input_ports [get_ports {link_valid link_data[*] link_last link_abort result_ready rst_n scan_in[*]}]
set input_loads {}
foreach scene {SS FF SS_shift FF_shift} {
    foreach path [find_timing_paths -path_delay min -scene $scene -from $input_ports -slack_max 16 -group_path_count 1000 \
            -endpoint_path_count 1] {
        lappend input_loads [get_full_name [get_property $path endpoint]]
    }
}
set input_loads [lsort -unique $input_loads]
foreach pin $input_loads {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name hold_input -net_name hold_input
}
puts "route: [llength $input_loads] input paths under 16 ps of hold took a hold cell"
detailed_placement
check_placement
global_connect
global_route -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
report_scenes repaired

# Antennas
# The kit's technology LEF states no antenna rules and the library has no diode, so this only checks.
require {[check_antennas -report_file $build/reports/5_antennas.txt] == 0} "no antenna violations on global routes"

# Detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt -top_routing_layer M6
set report [open $build/reports/5_route_drc.rpt]
puts "route: [regexp -all {violation type} [read $report]] router violations left"
close $report

save_stage $build/5_route

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_scenes extracted
report_checks -path_delay max -scene SS -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/5_route_setup.txt
report_checks -path_delay min -scene FF -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/5_route_hold.txt
