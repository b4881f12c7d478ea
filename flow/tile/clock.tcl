# Tile clock tree

set stage clock
set start 3_place
source flow/tile/setup.tcl
file mkdir $build/reports
set block [ord::get_db_block]

# Both modes at the slow and fast corners
# Repair then sees setup at SS, hold at SS and FF, and the scan chains' hold in the shift mode.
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

# Clock wires priced as M5
# The kit's estimate of 51 ohm/um fits the thin layers, while the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# Each pin loads 25 fF. They get their own buffers after the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm disconnect
            lappend sram_clock_pins $iterm
        }
    }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Build the tree, with the tool's own options from its hook
# Leaf clusters of up to 40 sinks over 80 um need fewer buffers above the gates than the default ones,
# which took 1.2 mW of the tile's 1.4 mW of clock buffers.
# The tree is built of LVT buffers and inverters alone, as the specification's cell flavours say.
set tree_options {}
run_hook clock_tree
set_dont_use [get_lib_cells -quiet {*/BUF*_SL */INV*_SL}]
clock_tree_synthesis {*}$tree_options -sink_clustering_size 40 -sink_clustering_max_diameter 80
unset_dont_use [get_lib_cells -quiet {*/BUF*_SL */INV*_SL}]
set ::clock_tree_built 1

# Clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable report {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "clock: no rising clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Outputs of the tree's buffers, with their place and arrival at FF
estimate_parasitics -placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set driver [$iterm getInst]
            lassign [$driver getLocation] x y
            set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
            lappend taps [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [clock_arrival $pin FF]]
        }
    }
}

# Worst hold slack at FF of the inputs timed by each SRAM clock pin
proc sram_hold_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        dict set slacks [get_full_name $pin] 1e9
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $pins] -filter "direction == input"]
    foreach path [find_timing_paths -path_delay min -scene FF -to $inputs -group_path_count 10000 -endpoint_path_count 1] {
        set clock_pin [get_full_name [get_property $path endpoint_clock_pin]]
        set slack [get_property $path slack]
        if {[dict exists $slacks $clock_pin] && $slack < [dict get $slacks $clock_pin]} {
            dict set slacks $clock_pin $slack
        }
    }
    return $slacks
}

# Give each SRAM clock pin a buffer of its own
# The SRAMs need 55 ps of hold and their inputs come straight from flops next to them, so each SRAM is
# clocked early enough that its inputs keep 25 ps of hold at FF, which the repair margin of 10 ps then
# leaves alone. Each buffer starts from a tap about 31 ps ahead of the mean register arrival.
set mean_arrival [mean_clock_arrival clk_core FF]
set sram_hold_goal 25.0

# Clock the weight SRAMs well ahead of the registers
# The lanes take the weight SRAM's read data without a register, so its data must come about as early
# as a register's. The search aims at a lead of 150 ps, which the tree cannot give, so it takes the
# earliest tap within reach: about 50 ps ahead at FF and more at SS, where the tree is slower. The
# SRAM's inputs then keep well over their 50 ps of hold, so their tap goes by the lead alone.
set weight_lead 150.0
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_clock_buffers {}
foreach iterm $sram_clock_pins {
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {abs($pin_x - [$macro_box xMin] / double($dbu)) < abs($pin_x - [$macro_box xMax] / double($dbu))} {
        set buffer_x [expr {[$macro_box xMin] / double($dbu) - 4.0}]
    } else {
        set buffer_x [expr {[$macro_box xMax] / double($dbu) + 3.0}]
    }
    set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set clock_net [odb::dbNet_create $block ${name}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set lead 31.0
    set early 0
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
        set lead $weight_lead
        set early 1
    }
    lappend sram_clock_buffers [dict create buffer $buffer pin $iterm x $buffer_x y $pin_y \
        wanted [expr {$mean_arrival - $lead}] stage 15.0 tried {} best {} error 1e9 early $early]
}

# Move each buffer to the tap that its measured slack and delay point to, keeping the best try
# Wire to the tap is priced at 0.1 ps/um. The write data flops of the result buffers sit behind a
# clock gate and are clocked about 20 ps before the mean, so the slack, not the lead, decides.
set sram_pins [lmap entry $sram_clock_buffers { get_pins [[[dict get $entry pin] getInst] getName]/[[[dict get $entry pin] getMTerm] getName] }]
for {set round 0} {$round < 8} {incr round} {
    set index 0
    foreach entry $sram_clock_buffers {
        set best_tap ""
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap net x y arrival
            if {$net in [dict get $entry tried]} {
                continue
            }
            set distance [expr {abs($x - [dict get $entry x]) + abs($y - [dict get $entry y])}]
            set cost [expr {abs($arrival + [dict get $entry stage] + 0.1 * $distance - [dict get $entry wanted])}]
            if {$cost < $best_cost} {
                set best_tap $net
                set best_cost $cost
            }
        }
        set input [[dict get $entry buffer] findITerm A]
        $input disconnect
        $input connect $best_tap
        dict lappend entry tried $best_tap
        lset sram_clock_buffers $index $entry
        incr index
    }

    estimate_parasitics -placement
    set slacks [sram_hold_slacks $sram_pins]
    set index 0
    foreach entry $sram_clock_buffers pin $sram_pins {
        set buffer_name [[dict get $entry buffer] getName]
        set output_arrival [clock_arrival [get_pins $buffer_name/Y] FF]
        set slack [dict get $slacks [get_full_name $pin]]
        set error [expr {abs($slack - $sram_hold_goal)}]
        if {[dict get $entry early]} {
            set error [expr {abs([mean_clock_arrival clk_core FF] - [clock_arrival $pin FF] - $weight_lead)}]
        }
        if {$error < [dict get $entry error]} {
            dict set entry error $error
            dict set entry best [lindex [dict get $entry tried] end]
        }
        dict set entry stage [expr {$output_arrival - [clock_arrival [get_pins $buffer_name/A] FF]}]
        if {![dict get $entry early]} {
            dict set entry wanted [expr {$output_arrival - ($sram_hold_goal - $slack)}]
        } else {
            dict set entry wanted [expr {[mean_clock_arrival clk_core FF] - $weight_lead + $output_arrival - [clock_arrival $pin FF]}]
        }
        lset sram_clock_buffers $index $entry
        incr index
    }
}

# Connect the best taps and keep the buffers
foreach entry $sram_clock_buffers {
    set input [[dict get $entry buffer] findITerm A]
    $input disconnect
    $input connect [dict get $entry best]
}
set sram_clock_buffers [lmap entry $sram_clock_buffers { [dict get $entry buffer] getName }]
global_connect
detailed_placement
set_dont_touch [get_cells $sram_clock_buffers]

# Constraints again, now with the tree's arrivals
read_sdc -mode func constraints/tile_func.sdc
read_sdc -mode shift constraints/tile_shift.sdc
estimate_parasitics -placement
set slacks [sram_hold_slacks $sram_pins]
foreach pin $sram_pins {
    puts [format "clock: %s leads the registers by %.1f ps at FF, its inputs keep %.1f ps of hold" [get_full_name $pin] \
        [expr {[mean_clock_arrival clk_core FF] - [clock_arrival $pin FF]}] [dict get $slacks [get_full_name $pin]]]
}
puts [format "clock: tree built, setup WNS %.1f ps, hold WNS %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -max -scene SS] [worst_slack -min -scene SS] [worst_slack -min -scene FF]]

# Order both chains along the leaves of the tree
# This comes after the SRAM taps are chosen, because the new scan wires change the loads of the flops
# that the tap search times, and before hold repair.
reorder_scan_chains

# Repair setup, then hold with a margin
repair_timing -setup -setup_margin 10
# The hold cells, which the platform bars with every other *xp* cell, each stand in for two or three
# buffers, and the router reaches their pins.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
# Endpoints that meet a margin of 4 ps keep their slack here, and the routing stage repairs to its own
# margin on the routed wires. A margin of 10 ps at this stage took 530 hold cells for 333 endpoints, most
# of which the routed wires then carried past the routing stage's margin anyway.
set hold_options {}
run_hook hold_repair
repair_timing -hold -hold_margin 4 {*}$hold_options
detailed_placement
check_placement
global_connect

# Timing after the tree
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.txt
report_checks -path_delay max -scene SS -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/4_cts_setup.txt
report_checks -path_delay min -scene FF -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/4_cts_hold.txt
report_design_area
foreach scene {SS FF SS_shift FF_shift} {
    puts [format "clock: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

save_stage $build/4_cts
