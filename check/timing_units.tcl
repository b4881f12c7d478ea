# Setup slack by unit

source flow/lib/kit.tcl
set corner $::env(CORNER)
set top $::env(TOP)
set report $::env(REPORT)
set units $::env(UNITS)
set worst_count 20

# Stop on a missing input
foreach path [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(BLOCK_LIBERTY)] {
    if {![file exists $path]} {
        puts "timing units: FAIL, missing $path"
        exit 1
    }
}

# Design, parasitics and constraints
read_timing_views $corner $::env(FLAVOURS)
foreach lib $::env(BLOCK_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_propagated_clock [all_clocks]
puts "timing units: $top at $corner, grade $::env(GRADE)"

# Unit of a pin name, from the first pattern that matches
# Each line of the units file holds a unit and its glob patterns on pin names.
set rules {}
set file [open $units]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend rules [lindex $line 0] [lrange $line 1 end]
}
close $file
proc unit_of {name} {
    foreach {unit patterns} $::rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return other
}

# Worst path to every endpoint of the core clock
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
    -to [get_clocks clk_core]]
puts "timing units: [llength $paths] endpoints"
if {[llength $paths] == 0} {
    puts "timing units: FAIL, no path found"
    exit 1
}

# Add up by the endpoint's unit and by the SRAMs at either end
set period [get_property [get_clocks clk_core] period]
foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set groups [list [unit_of $end]]
    set start_cell [get_cells -quiet -of_objects [get_pins -quiet $start]]
    set end_cell [get_cells -quiet -of_objects [get_pins -quiet $end]]
    foreach cell [list $start_cell $end_cell] side {launched captured} {
        if {$cell ne "" && [string match fake* [get_property $cell ref_name]]} {
            lappend groups "SRAM $side"
        }
    }
    foreach group $groups {
        if {![info exists count($group)]} {
            set count($group) 0
            set failing($group) 0
            set tns($group) 0.0
            set wns($group) $slack
        }
        incr count($group)
        if {$slack < 0} {
            incr failing($group)
            set tns($group) [expr {$tns($group) + $slack}]
        }
        if {$slack < $wns($group)} {
            set wns($group) $slack
        }
    }
}

# Cells and wires of one path
proc path_summary {path} {
    set points [get_property $path points]
    set depth 0
    set cell_delay 0.0
    set wire_delay 0.0
    set kinds {}
    set flavours {}
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set delay [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $delay}]
                incr depth
                set master [get_property [get_cells -of_objects $pin] ref_name]
                regsub {_ASAP7_75t_(L|R|SL)$} $master {} kind
                regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
                dict incr kinds $kind
                if {[info exists flavour]} {
                    dict incr flavours $flavour
                    unset flavour
                }
            } else {
                set wire_delay [expr {$wire_delay + $delay}]
            }
        }
        set previous $arrival
    }
    list $depth $cell_delay $wire_delay $kinds $flavours
}

# Report
set out [open $report w]
puts $out "# Setup at $corner, grade $::env(GRADE), period [format %.1f $period] ps"
puts $out [format "%-26s %9s %9s %10s %12s" unit endpoints failing "WNS (ps)" "TNS (ps)"]
foreach group [lsort [array names count]] {
    puts $out [format "%-26s %9d %9d %10.1f %12.1f" $group $count($group) $failing($group) $wns($group) $tns($group)]
}
puts $out ""
puts $out "# The $worst_count worst paths"
puts $out [format "%-4s %8s %6s %10s %10s  %s" rank "slack" depth "cell (ps)" "wire (ps)" "start, end, cell kinds, flavours"]
set rank 0
foreach path [lrange $paths 0 [expr {$worst_count - 1}]] {
    incr rank
    lassign [path_summary $path] depth cell_delay wire_delay kinds flavours
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%-4d %8.1f %6d %10.1f %10.1f  %s -> %s" $rank [get_property $path slack] $depth $cell_delay \
        $wire_delay $start $end]
    puts $out [format "%40s %s" "" [lsort -stride 2 -index 1 -integer -decreasing $kinds]]
    puts $out [format "%40s %s" "" $flavours]
}

# Clock lead of each SRAM over the mean of the registers
# Late arrivals of the corner on both sides.
set macro_clocks {}
set register_clocks {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macro_clocks $pin
    } else {
        lappend register_clocks $pin
    }
}
if {[llength $macro_clocks]} {
    set sum 0.0
    foreach pin $register_clocks {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $register_clocks]}]
    puts $out ""
    puts $out [format "# SRAM clocks against the mean of %d register clocks, %.1f ps at %s" [llength $register_clocks] $mean $corner]
    foreach pin $macro_clocks {
        puts $out [format "%-44s lead %6.1f ps" [get_full_name $pin] [expr {$mean - [get_property $pin arrival_max_rise]}]]
    }
}
close $out
puts "timing units: wrote $report"
