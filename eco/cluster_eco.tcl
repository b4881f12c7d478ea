# Cluster ECO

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
read_db $build/0_base.odb
set ::clock_tree_built 1
read_sdc -mode func eco/cluster_eco_func.sdc
read_sdc -mode shift constraints/cluster_shift.sdc
define_scene SS -mode func -liberty $slow_libraries
define_scene FF -mode func -liberty $fast_libraries
define_scene SS_shift -mode shift -liberty $slow_libraries
define_scene FF_shift -mode shift -liberty $fast_libraries
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M6 M5}
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Worst slack of the paths from or to some ports
proc port_slack {direction ports {scene SS} {delay max}} {
    set path [lindex [find_timing_paths -scene $scene -path_delay $delay $direction [get_ports $ports]] 0]
    get_property $path slack
}

proc report_eco_timing {stage} {
    set outputs {out_valid out_row out_last[*] out_keep[*] out_data[*]}
    puts [format "eco: %s, SS in_ slack %.1f ps, in_ready %.1f ps, out_ %.1f ps, out_ready %.1f ps, FF hold out_ %.1f ps" $stage \
        [port_slack -from {in_valid in_last in_data[*]}] [port_slack -to in_ready] \
        [port_slack -to $outputs] [port_slack -from out_ready] [port_slack -to $outputs FF min]]
    foreach scene {SS FF SS_shift FF_shift} {
        puts [format "eco: %s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Base timing at the ECO budgets
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_eco_timing "base"

# Every cell but fill, with master, place and orientation
# Fill is removed below and placed again at the finish, so it takes no part in the comparison.
proc layout_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Cells that the ECO must leave alone
# These are the tiles, the registers and clock gates, and every cell on a clock net, the tree's buffers included.
proc protected_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            dict set cells [$inst getName] 1
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            foreach iterm [$net getITerms] {
                dict set cells [[$iterm getInst] getName] 1
            }
        }
    }
    return $cells
}
set base_cells [layout_cells]
set base_protected [protected_cells]

# Cells that differ from the base in master or place
proc changed_cells {base} {
    set changed {}
    dict for {name cell} [layout_cells] {
        if {![dict exists $base $name] || [dict get $base $name] ne $cell} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Legalize the changed cells alone
# Every other cell is locked, so that the legalizer makes room around it rather than shifting it.
proc legalize {changed} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Driver of a net, and the net on a buffer's or inverter's input
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Route in detail and stop on any violation
proc route_in_detail {report} {
    detailed_route -output_drc $report -verbose 1
    set file [open $report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    require {$violations == 0} "no router violations"
}

# Start an incremental route
# The router follows every edit from here on and routes the touched nets at its end.
remove_fillers
global_route -start_incremental

# Result pins in the NoC router's port order, south to north
set result_pins {out_valid out_ready out_row}
foreach bus {out_last out_keep} {
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend result_pins $bus\[$bit\]
    }
}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend result_pins out_data\[$bit\]
}
require {[llength $result_pins] == 267} "267 result pins in port order"

# Spine between the tile rows
set spine_bottom [$die yMin]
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
puts [format "eco: spine from %.3f to %.3f um" [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]]

# Place the pins on every other M4 track across the middle of the spine
# M4 is the lowest horizontal layer above the cells' pins. Two tracks a pin
# leave a free track between neighbours for the router's way in.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set lowest [expr {($spine_bottom + $spine_top) / 2 - [llength $result_pins] * [$m4 getPitch]}]
set track 0
while {[lindex $m4_tracks $track] < $lowest} {
    incr track
}
set pin_length 0.084
set pin_x [expr {[$die xMax] / double($dbu) - $pin_length / 2}]
set touched_nets {}
foreach name $result_pins {
    set y [lindex $m4_tracks $track]
    place_pin -pin_name $name -layer M4 -location [list $pin_x [expr {$y / double($dbu)}]] \
        -pin_size [list $pin_length [expr {[$m4 getWidth] / double($dbu)}]]
    dict set pin_heights $name $y
    dict set touched_nets [[[$block findBTerm $name] getNet] getName] 1
    incr track 2
}
set lowest_pin [dict get $pin_heights out_valid]
set highest_pin [dict get $pin_heights {out_data[255]}]
puts [format "eco: placed %d pins on M4 on the east edge, from %.3f to %.3f um" \
    [llength $result_pins] [expr {$lowest_pin / double($dbu)}] [expr {$highest_pin / double($dbu)}]]
require {$lowest_pin > $spine_bottom && $highest_pin < $spine_top} "result pins within the spine"

# Remove the buffers of the climb to the north edge
# Each result output leaves its flop through the inverter that QN needs, and the base revision's repairs
# strung buffers from there up the east margin to the north edge. The inverter is kept and drives the pin.
set climb {}
foreach name $result_pins {
    set port [$block findBTerm $name]
    if {[$port getIoType] ne "OUTPUT"} {
        continue
    }
    set inst [driver [$port getNet]]
    while {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
        if {$kind eq "BUF"} {
            lappend climb [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    dict set touched_nets [[$iterm getNet] getName] 1
                }
            }
        }
        set inst [driver [input_net $inst]]
    }
}
# Stop on an empty list, with which the command would strip every buffer, the clock tree's too.
require {[llength $climb] > 0} "buffers of the climb found"
remove_buffers {*}$climb
puts "eco: removed [llength $climb] buffers of the climb to the north edge"

# Find the cell behind each result pin
set pin_cells {}
foreach name $result_pins {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {[$port getIoType] eq "OUTPUT"} {
        dict set pin_cells $name [driver $net]
    } else {
        require {[llength [$net getITerms]] == 1} "$name meets a single cell"
        dict set pin_cells $name [[lindex [$net getITerms] 0] getInst]
    }
}
set odd [dict filter $pin_cells script {name inst} {
    expr {![regexp {^(INV|CKINV|BUF)} [[$inst getMaster] getName]]}
}]
require {[dict size $odd] == 0} "every result output driven by an inverter, and out_ready by a buffer"

# Move each of these cells to the east end of the row at its pin's height
# The cells join the base's egress region, which is a fence for every other cell. Left out, the
# legalizer pushes them out of the spine into the margins beside the corner tiles.
set egress [$block findRegion egress]
require {$egress ne "NULL"} "egress region of the base found"
set moved_cells {}
dict for {name inst} $pin_cells {
    $egress addInst $inst
    $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] [dict get $pin_heights $name]
    $inst setPlacementStatus PLACED
    dict set moved_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
}
puts "eco: moved [dict size $moved_cells] cells next to their pins"
legalize [changed_cells $base_cells]

# Destroy the wires of the touched nets
# Buffer removal has merged some of these nets into others, so only those that still stand are taken.
set rerouted 0
dict for {name _} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched_nets $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted touched nets to route again"

# Route the touched nets
global_route -end_incremental
estimate_parasitics -global_routing
report_eco_timing "global routes"
route_in_detail $build/reports/5_eco_drc.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_eco_timing "routed"

# Hold every cell and net but the touched ones
# The clock tree, the flops and the rest of the base then stay as they are, and the repairs can only
# buffer the touched nets and size the cells that were moved.
set held_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $moved_cells [$inst getName]]} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched_nets [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "eco: held [llength $held_cells] cells and [llength $held_nets] nets"

# Repair what the touched paths miss on the routed wires
# The repairs run only on a missed limit or margin, because unasked they also buffer nets into the tiles
# against coupling and pad hold where it is met. The margins cover the difference between this
# extraction and sign-off's.
set setup_margin 10
set hold_margin 3
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set worst_setup [tcl::mathfunc::min {*}[lmap scene {SS FF SS_shift FF_shift} { worst_slack -max -scene $scene }]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene {SS FF SS_shift FF_shift} { worst_slack -min -scene $scene }]]
puts [format "eco: %d slew, load or fanout misses, worst setup %.1f ps, worst hold %.1f ps" $limit_misses $worst_setup $worst_hold]
# A resize keeps the set of changed cells, so the repair is judged by every cell's master and place.
set before_repair [layout_cells]
global_route -start_incremental
if {$limit_misses > 0} {
    repair_design
}
if {$worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$worst_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
if {[layout_cells] ne $before_repair} {
    legalize [changed_cells $base_cells]
    global_route -end_incremental
    route_in_detail $build/reports/5_eco_repair_drc.rpt
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_eco_timing "repaired and routed"
} else {
    global_route -end_incremental
    puts "eco: nothing to repair"
}

# Sort the changes against the base into removed, added, resized and moved cells
# A cell that is both resized and moved counts in both, and is listed once, as resized.
set final_cells [layout_cells]
set changes [dict create removed {} added {} resized {} moved {}]
dict for {name cell} $base_cells {
    if {![dict exists $final_cells $name]} {
        dict lappend changes removed $name
    }
}
set moved_only {}
dict for {name cell} $final_cells {
    if {![dict exists $base_cells $name]} {
        dict lappend changes added $name
        continue
    }
    set base_cell [dict get $base_cells $name]
    if {[lindex $cell 0] ne [lindex $base_cell 0]} {
        dict lappend changes resized $name
    }
    if {[lrange $cell 1 2] ne [lrange $base_cell 1 2]} {
        dict lappend changes moved $name
        if {[lindex $cell 0] eq [lindex $base_cell 0]} {
            lappend moved_only $name
        }
    }
}
set total 0
foreach kind {added resized moved removed} {
    set count($kind) [llength [dict get $changes $kind]]
    incr total $count($kind)
}
puts "eco: $count(added) cells added, $count(resized) resized, $count(moved) moved, $count(removed) removed, $total in all"
require {$total <= 1500} "at most 1,500 cells added, resized, moved or removed"

# Check that every changed cell is a buffer or an inverter off the clock tree
set protected [dict merge $base_protected [protected_cells]]
set offending {}
foreach name [concat {*}[dict values $changes]] {
    set cell [expr {[dict exists $final_cells $name] ? [dict get $final_cells $name] : [dict get $base_cells $name]}]
    if {[dict exists $protected $name] || ![regexp {^(BUF|INV|CKINV)} [lindex $cell 0]]} {
        lappend offending "$name ([lindex $cell 0])"
    }
}
if {[llength $offending]} {
    puts "eco: changed cells outside the ECO's reach: [lrange $offending 0 9]"
}
require {[llength $offending] == 0} "every changed cell a buffer or inverter off the clock tree"

# Write the frozen exceptions of sign-off
# make compares this file with the committed copy, so the names are sorted and the header names no build folder.
# Added cells are counted above but not listed: the ECO adds no flop, so an added buffer changes no start
# cell, its place or the clock tree, and sign-off fails an exception that matches no change.
set listed [dict create \
    removed [dict get $changes removed] \
    resized [dict get $changes resized] \
    moved $moved_only]
set toml [open $build/cluster_eco_frozen.toml w]
puts $toml "# Generated by eco/cluster_eco.tcl: cells of the ECO's routed database that differ from 0_base.odb"
puts $toml "# make eco-cluster stops while the committed copy differs from the one that the ECO run writes."
puts $toml ""
puts $toml "\[frozen\]"
puts $toml "except = \["
dict for {kind names} $listed {
    if {[llength $names] == 0} {
        continue
    }
    puts $toml "    # [llength $names] $kind"
    foreach name [lsort -dictionary $names] {
        puts $toml "    \"[string map {\\ \\\\ \" \\\"} $name]\","
    }
}
puts $toml "\]"
close $toml
puts "eco: wrote $build/cluster_eco_frozen.toml"

# Timing reports of the routed ECO
report_checks -path_delay max -scene SS -group_path_count 10 -format full_clock -digits 1 > $build/reports/5_eco_setup.txt
report_checks -path_delay max -scene SS -to [get_ports {out_*}] -group_path_count 5 -format full_clock -digits 1 > $build/reports/5_eco_result_outputs.txt
report_checks -path_delay max -scene SS -from [get_ports out_ready] -format full_clock -digits 1 >> $build/reports/5_eco_result_outputs.txt
report_checks -path_delay min -scene FF -group_path_count 10 -format full_clock -digits 1 > $build/reports/5_eco_hold.txt

# Routed database
save_stage $build/5_route

# Netlist without scan outputs for the equivalence check
# The chains end on these ports, which the RTL ties low, so they are compared in neither design.
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
set tap_cell TAPCELL_ASAP7_75t_[flavour_tag [lindex $flavours 0]]
write_verilog -remove_cells [list $tap_cell] $build/5_route_functional.v
puts "eco: wrote $build/5_route_functional.v"
