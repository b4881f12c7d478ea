# Flow checks

# Read constraints and stop at any name or pattern that matches nothing
# The timer only warns of such names and drops them, so the queries are wrapped for the reading.
proc read_sdc_strictly {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set patterns [lindex $args end]
            set options [lrange $args 0 end-1]
            if {[llength $args] && "-of_objects" ni $options && "-quiet" ni $options && ![string match -* $patterns]} {
                foreach pattern $patterns {
                    if {![llength [::unchecked_QUERY -quiet {*}$options $pattern]]} {
                        error "QUERY: '$pattern' matches nothing"
                    }
                }
            }
            ::unchecked_QUERY {*}$args
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        puts "check failed: $file: $message"
        exit 1
    }
}

# Every endpoint, input and output timed
proc check_constraints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $report] ne ""} {
        puts $report
    }
    require {[string trim $report] eq ""} "constraints cover every port and endpoint"
}

# Macros placed, fixed, inside the core and apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach fault $faults {
        puts "  $fault"
    }
    require {[llength $boxes] > 0 && [llength $faults] == 0} "[expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance on its net, and each grid whole
proc check_supplies {nets} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    require {$open == 0} "every supply pin connected"
    foreach net $nets {
        require {![catch {check_power_grid -net $net} message]} "grid of $net whole"
    }
}
