# Cluster placement

set stage place
set start 2_floorplan
source flow/cluster/setup.tcl
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Spine between the tile rows
set spine_bottom 0
set spine_top [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "npu_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}

# Keep the egress within 40 um of the east edge
# The later revision moves the result pins to the east edge with every flop frozen, so the egress
# registers must already stand where those pins will be.
set egress_west [expr {[$die xMax] - 36 * $dbu}]
set egress [odb::dbRegion_create $block egress]
odb::dbBox_create $egress $egress_west $spine_bottom [$die xMax] $spine_top
$egress setRegionType INCLUSIVE
set egress_cells 0
foreach inst [$block getInsts] {
    if {[string match u_egress.* [$inst getName]]} {
        $egress addInst $inst
        incr egress_cells
    }
}
puts "place: $egress_cells egress cells kept east of [expr {$egress_west / double($dbu)}] um"

# Keep the gates behind out_ready in the egress region too
# The later revision moves out_ready to the east edge with every flop and the clock tree frozen. Placed
# for the base's pin over the north-east tile, the first gate behind its pin buffer stood 115 um from
# the later pin, so the gates up to the egress registers and clock gate stand by the egress from the start.
set frontier [list [[$block findBTerm out_ready] getNet]]
set ready_cells 0
for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[$inst getRegion] eq "NULL"} {
                $egress addInst $inst
                incr ready_cells
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier $next
}
puts "place: $ready_cells gates behind out_ready kept in the egress region"

# Routing layers, signals up to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement, timing and routability driven
global_placement -timing_driven -routability_driven -density 0.45

# Clock port that reaches a flop, through the clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Tile chain length from the tile's placement log, beside its abstract
set tile_log [file join [file dirname $::env(TILE_LEF)] 3_place.log]
set log [open $tile_log]
set tile_chains [regexp -all -inline {scan: chain scan_in\[[0-9]+\] to scan_out\[[0-9]+\] through ([0-9]+) flops} [read $log]]
close $log
require {[llength $tile_chains]} "tile chain lengths read from $tile_log"
set tile_chain_length [tcl::mathfunc::max {*}[lmap {line length} $tile_chains { set length }]]

# Split the top's flops by clock
set core_flops {}
set safety_flops {}
foreach flop [scan_flops] {
    if {[clock_source [$block findInst [lindex $flop 0]]] eq "clk_safety"} {
        lappend safety_flops $flop
    } else {
        lappend core_flops $flop
    }
}

# Balance the 17 core chains
# Each tile chain gets a segment of top flops behind the tile, which brings it to the mean length of
# the core chains. The segment follows the tile's scan output, so that the tile's scan inputs stay on
# their ports as in the RTL, and it takes the free core flops nearest that pin, ordered so that its
# first flop stands next to it. Chain 16 keeps the rest.
set mean [expr {int(ceil(([llength $core_flops] + 16.0 * $tile_chain_length) / 17))}]
set segment_length [expr {max(0, $mean - $tile_chain_length)}]
set taken {}
for {set chain 0} {$chain < 16} {incr chain} {
    set tile_input [lindex [trace_scan_path [[$block findBTerm scan_in\[$chain\]] getNet]] 2]
    regexp {^scan_in\[([0-9]+)\]$} [[$tile_input getMTerm] getName] -> tile_chain
    set tile_pin [[$tile_input getInst] findITerm scan_out\[$tile_chain\]]
    set pin_box [$tile_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set by_distance {}
    foreach flop $core_flops {
        lassign $flop name x y
        if {![dict exists $taken $name]} {
            lappend by_distance [list $name $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        }
    }
    set segment [lrange [lsort -integer -index 3 $by_distance] 0 [expr {$segment_length - 1}]]
    foreach flop $segment {
        dict set taken [lindex $flop 0] 1
    }
    set order [order_by_location $segment 10.0]
    set first [lindex $segment [lsearch -index 0 $segment [lindex $order 0]]]
    set last [lindex $segment [lsearch -index 0 $segment [lindex $order end]]]
    if {[lindex $first 3] > [lindex $last 3]} {
        set order [lreverse $order]
    }
    stitch_scan_segment scan_in\[$chain\] scan_out\[$chain\] $tile_pin $order *first_stage*
}
set rest {}
foreach flop $core_flops {
    if {![dict exists $taken [lindex $flop 0]]} {
        lappend rest $flop
    }
}

# Chains 16 and 17 of the top by location
# Each runs east along the lower half of its flops and back west along the upper half, so that it
# starts and ends at the scan pins on the west edge.
foreach {chain flops} [list 16 $rest 17 $safety_flops] {
    set by_height [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_height] / 2}]
    set outward [order_by_location [lrange $by_height 0 [expr {$half - 1}]] 10.0]
    set inward [lreverse [order_by_location [lrange $by_height $half end] 10.0]]
    stitch_scan_chain scan_in\[$chain\] scan_out\[$chain\] [concat $outward $inward] *first_stage*
}

# Spare groups along the spine and in the channels that hold top logic
# Eighteen groups stand on the spine's centre line at an even pitch. Three each stand in the channel of
# the error interface below the spine, in the channel of the clock trunk above it, and in the strip east
# of the north-east tile, where the result outputs of the base revision leave.
set core [$block getCoreArea]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
set die_width [expr {[$die dx] / double($dbu)}]
set spare_points {}
for {set index 0} {$index < 18} {incr index} {
    lappend spare_points [list [expr {$die_width * ($index + 0.5) / 18}] $spine_middle]
}

# Middle of the channel between the tiles of one row on either side of a pin
proc channel_middle {pin orient} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set west [[$block getCoreArea] xMin]
    set east [[$block getCoreArea] xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "npu_tile" && [$inst getOrient] eq $orient} {
            set tile [$inst getBBox]
            if {[$tile xMax] <= $x} {
                set west [expr {max($west, [$tile xMax])}]
            } elseif {[$tile xMin] >= $x} {
                set east [expr {min($east, [$tile xMin])}]
            }
        }
    }
    expr {($west + $east) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
set error_channel [channel_middle clk_safety MX]
foreach share {0.1667 0.5 0.8333} {
    lappend spare_points [list $error_channel [expr {([$core yMin] + $share * ($spine_bottom - [$core yMin])) / $dbu}]]
}
set clock_channel [channel_middle clk_core R0]
foreach share {0.1667 0.5 0.8333} {
    lappend spare_points [list $clock_channel [expr {($spine_top + $share * ([$core yMax] - $spine_top)) / $dbu}]]
}
set north_east_edge [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "npu_tile" && [$inst getOrient] eq "R0"} {
        set north_east_edge [expr {max($north_east_edge, [[$inst getBBox] xMax])}]
    }
}
set margin_x [expr {($north_east_edge + [$core xMax]) / 2.0 / $dbu}]
foreach share {0.1667 0.5 0.8333} {
    lappend spare_points [list $margin_x [expr {($spine_top + $share * ([$core yMax] - $spine_top)) / $dbu}]]
}
add_spare_groups $spare_points [lindex $flavours 0] [[[$block findBTerm clk_core] getNet] getName]

# Keep the spares that stand in the egress region inside it
# Legalization keeps cells that are not members out of a region, which would split the group there.
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    if {[string match spare_* [$inst getName]] && [lindex $location 0] >= $egress_west
            && [lindex $location 1] >= $spine_bottom && [lindex $location 1] < $spine_top} {
        $egress addInst $inst
    }
}

# Buffer each data input at its pin
# A timing view models an input as a lumped pin capacitance, so the wire from the pin to the first cell
# drops out of the driver's delay and slew. With the stream inputs' first cells 36 um from their pins on
# the median and up to 63 um, the cluster's view gave in_data[56] 5.8 ps less setup slack and 5.9 ps
# more hold slack than its netlist at SS. A buffer next to each pin keeps that wire a stub. The
# buffers and the pins' nets are kept from repair, so that hold buffers go in behind them, and so that
# out_ready keeps the single buffer that the later revision moves to the east edge with its pin. That
# pin stands over the north-east tile, so its buffer lands in the free strip east of the tile. The two
# resets get a buffer too, since sign-off wants one between every port and its first register.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffers {}
set port_nets {}
foreach port [get_ports {in_valid in_last in_data[*] out_ready err_ready rst_core_n rst_safety_n}] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set plain [string map {[ _ ] {}} $name]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_[flavour_tag [lindex $flavours 0]] \
        -buffer_name ${plain}_pin -net_name ${plain}_from_pin
    # The tool appends a number to the buffer's name, so the buffer is found as the pin's only load.
    set loads [[$bterm getNet] getITerms]
    require {[llength $loads] == 1} "$name drives only its new buffer"
    set buffer [[lindex $loads 0] getInst]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers [$buffer getName]
    lappend port_nets [[$bterm getNet] getName]
}
set_dont_touch [get_cells $port_buffers]
set_dont_touch [get_nets $port_nets]
puts "place: buffered [llength $port_buffers] inputs at their pins"

# Electrical repair
estimate_parasitics -placement
repair_design

# Repair setup with the stream ports at their later budgets
source flow/cluster/eco_budgets.tcl
set stream_inputs [get_ports {in_valid in_last in_data[*]}]
set result_outputs [get_ports {out_valid out_data[*] out_keep[*] out_last[*] out_row}]
set_input_delay -clock clk_core -max $eco_input_budget $stream_inputs
set_output_delay -clock clk_core -max $eco_input_budget [get_ports in_ready]
set_output_delay -clock clk_core -max $eco_output_budget $result_outputs
set_input_delay -clock clk_core -max $eco_output_budget [get_ports out_ready]
repair_timing -setup
read_sdc constraints/cluster_func.sdc

# Legal placement
detailed_placement
check_placement
fix_spares
run_hook place

# Check the egress registers against the east edge
set farthest 0
foreach inst [$block getInsts] {
    if {[string match u_egress.* [$inst getName]]} {
        set farthest [expr {max($farthest, [$die xMax] - [[$inst getBBox] xMin])}]
    }
}
require {$farthest <= 40 * $dbu} [format "egress within 40 um of the east edge, farthest %.1f um" [expr {$farthest / double($dbu)}]]

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock -digits 1 > $build/reports/3_place_setup.txt
report_checks -path_delay max -from [get_ports {in_valid in_last in_data[*]}] -group_path_count 5 -digits 1 > $build/reports/3_place_stream_inputs.txt
report_checks -path_delay max -to [get_ports in_ready] -digits 1 >> $build/reports/3_place_stream_inputs.txt
report_checks -path_delay max -to [get_ports {out_*}] -group_path_count 5 -digits 1 > $build/reports/3_place_result_outputs.txt
report_checks -path_delay max -from [get_ports out_ready] -digits 1 >> $build/reports/3_place_result_outputs.txt
report_design_area
puts [format "place: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# Stream port slack
set input_slack [get_property [lindex [find_timing_paths -from [get_ports {in_valid in_last in_data[*]}]] 0] slack]
set ready_slack [get_property [lindex [find_timing_paths -to [get_ports in_ready]] 0] slack]
set output_slack [get_property [lindex [find_timing_paths -to [get_ports {out_*}]] 0] slack]
set out_ready_slack [get_property [lindex [find_timing_paths -from [get_ports out_ready]] 0] slack]
puts [format "place: in_ slack %.1f ps, in_ready %.1f ps, out_ slack %.1f ps, out_ready %.1f ps" \
    $input_slack $ready_slack $output_slack $out_ready_slack]

# Density of the spine
set spine_area [expr {double([$die xMax] - [$die xMin]) * ($spine_top - $spine_bottom)}]
set spine_cells 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![[$inst getMaster] isBlock] && $centre > $spine_bottom && $centre < $spine_top} {
        set spine_cells [expr {$spine_cells + double([$box getDX]) * [$box getDY]}]
    }
}
puts [format "place: spine density %.1f%%" [expr {100 * $spine_cells / $spine_area}]]

save_stage $build/3_place
