# Threshold swap trial on the placed tile

set stage trial
set start 3_place
source flow/tile/setup.tcl
read_lef -library [lindex [cell_lefs SLVT] 0]

# Share of SLVT among the standard cells
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    list $cells $slvt
}

# Placed timing at the slow corner before the swap
estimate_parasitics -placement
puts [format "trial: before, setup WNS %.1f ps, TNS %.1f ps, failing %d" [worst_slack -max] [total_negative_slack -max] \
    [sta::endpoint_violation_count max]]

# Swap thresholds only, aiming at the flow's setup margin
# Every LVT cell on a path under the margin takes its SLVT twin, in rounds until no path gains.
set db [ord::get_db]
for {set round 1} {$round <= 8} {incr round} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -slack_max 10 -group_path_count 5000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL"} continue
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $name]} continue
            set twin [$db findMaster [string range $name 0 end-1]SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
    }
    estimate_parasitics -placement
    puts [format "trial: round %d, %d cells swapped, setup WNS %.1f ps" $round $swapped [worst_slack -max]]
    if {$swapped == 0} break
}
estimate_parasitics -placement
lassign [slvt_share] cells slvt
puts [format "trial: after, setup WNS %.1f ps, TNS %.1f ps, failing %d" [worst_slack -max] [total_negative_slack -max] \
    [sta::endpoint_violation_count max]]
puts [format "trial: %d of %d standard cells SLVT, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/vt_swap_trial_paths.txt
