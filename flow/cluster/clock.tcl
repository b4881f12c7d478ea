# Cluster clock tree

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
set build $::env(BUILD_DIR)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build/reports

# Both modes at the slow and fast corners, the tile's views included
# Repair then sees setup at SS, hold at SS and FF, and the scan chains' hold in the shift mode.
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
read_db $build/3_place.odb
read_sdc -mode func constraints/cluster_func.sdc
read_sdc -mode shift constraints/cluster_shift.sdc
define_scene SS -mode func -liberty $slow_libraries
define_scene FF -mode func -liberty $fast_libraries
define_scene SS_shift -mode shift -liberty $slow_libraries
define_scene FF_shift -mode shift -liberty $fast_libraries
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Buffer inputs that reach logic directly
# A port may feed flops or buffers, never gates. The clock ports get their buffers from the tree, and
# scan_en is held by case analysis in each mode.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || $name in {clk_core clk_safety scan_en}} {
        continue
    }
    set bare 0
    foreach iterm [[$port getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match SDFH* $master]} {
            set bare 1
        }
    }
    # Name the buffer without brackets, which the netlist and the parasitics would read differently
    if {$bare} {
        set plain [string map {[ _ ] {}} $name]
        insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_[flavour_tag [lindex $flavours 0]] \
            -buffer_name ${plain}_port -net_name ${plain}_buffered
        puts "clock: buffered input $name"
    }
}

# Price clock wires as the trunk's layers
# The platform's clock estimate of 51 ohm/um is that of the lower layers. The routed trunk runs on M6
# (11.9 ohm/um) along the spine and on M5 (19.3 ohm/um) across it, and the leaves' short wires on M2 to
# M4 add little delay. The layout tool prices trunks by their routing layers whatever this sets.
set_wire_rc -clock -layers {M6 M5}

# Build both trees
# The tree builder counts each tile's own insertion delay from its timing view, so the tile clock pins
# are reached that much earlier than the spine's flops. The skew bound keeps the port registers near the
# mean arrival that the port budgets count from. Leaf clusters of up to 32 sinks over 70 um lie along the
# spine and save two levels against 24 sinks over 40 um. Only the root levels get the double-spacing rule:
# with the lower levels ruled too, clock nets took the last track at the spine's worst cut, west of column 3.
clock_tree_synthesis -max_skew 30 -sink_clustering_size 32 -sink_clustering_max_diameter 70 -apply_ndr root_only

# Order the chains along the leaves of the tree, ahead of hold repair
reorder_scan_chains *first_stage*

# Report the tree before repair
set ::clock_tree_built 1
read_sdc -mode func constraints/cluster_func.sdc
read_sdc -mode shift constraints/cluster_shift.sdc
estimate_parasitics -placement
report_clock_latency -digits 1 > $build/reports/4_clock_latency.txt
report_clock_skew -digits 1 >> $build/reports/4_clock_latency.txt
report_clock_skew -hold -digits 1 >> $build/reports/4_clock_latency.txt

# Compare the tiles' registers with the spine's at SS
# A tile's registers see its clock pin's arrival plus the tree latency that its view gives.
set view [open $::env(TILE_LIBERTY)]
regexp {max_clock_tree_path;.*?values\("([0-9.]+),} [read $view] -> tile_tree
close $view
set tile_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == npu_tile" *] -filter "name == clk"] {
    with_output_to_variable report {
        report_arrival -scene SS -digits 3 $pin
    }
    regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late
    lappend tile_arrivals [expr {($early + $late) / 2 + $tile_tree}]
}
puts [format "clock: tile registers at %.1f to %.1f ps (view tree %.1f ps), spine registers at a mean of %.1f ps at SS" \
    [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] $tile_tree [mean_clock_arrival clk_core SS]]
puts [format "clock: tree built, setup WNS %.1f ps, hold WNS %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -max -scene SS] [worst_slack -min -scene SS] [worst_slack -min -scene FF]]

# Repair setup with the stream ports at their later budgets
source flow/cluster/eco_budgets.tcl
set_mode func
set core_reference [at_mean_arrival clk_core]
set stream_inputs [get_ports {in_valid in_last in_data[*]}]
set result_outputs [get_ports {out_valid out_data[*] out_keep[*] out_last[*] out_row}]
set_input_delay {*}$core_reference -max $eco_input_budget $stream_inputs
set_output_delay {*}$core_reference -max $eco_input_budget [get_ports in_ready]
set_output_delay {*}$core_reference -max $eco_output_budget $result_outputs
set_input_delay {*}$core_reference -max $eco_output_budget [get_ports out_ready]
# The hook has the repair close every end within reach, not only the worst: the out_ ends lie behind
# out_ready into the egress output gate, which misses the later budget by more than repair can give.
run_hook stream_repair
repair_design
repair_timing -setup -setup_margin 20
read_sdc -mode func constraints/cluster_func.sdc

# Repair hold at both corners and in both modes
# The margin covers what extraction and the routed tile views may still take, and endpoints that meet
# it keep their slack. The hold cells, which the platform bars with every other *xp* cell, each stand in
# for two or three buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set hold_options {}
run_hook hold_repair
repair_timing -hold -hold_margin 4 {*}$hold_options

# Legal placement
detailed_placement
check_placement

# Timing after the tree
estimate_parasitics -placement
report_checks -path_delay max -scene SS -group_path_count 10 -format full_clock -digits 1 > $build/reports/4_clock_setup.txt
report_checks -path_delay min -scene FF -group_path_count 10 -format full_clock -digits 1 > $build/reports/4_clock_hold.txt
report_design_area
foreach scene {SS FF SS_shift FF_shift} {
    puts [format "clock: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Stream port slack
set input_slack [get_property [lindex [find_timing_paths -scene SS -from [get_ports {in_valid in_last in_data[*]}]] 0] slack]
set output_slack [get_property [lindex [find_timing_paths -scene SS -to [get_ports {out_*}]] 0] slack]
puts [format "clock: in_ slack %.1f ps, out_ slack %.1f ps" $input_slack $output_slack]

save_stage $build/4_clock
