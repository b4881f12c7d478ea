# Scan insertion by database edits

# Swap every rising-edge flop for the scan flop of the same drive and flavour, its enable on scan_en
# SDFH has QN alone, like DFFHQN, so the functional nets stay as they are and only SE and SI are new.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        set status [$inst getPlacementStatus]
        set module [$inst getModule]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name $module]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable
        $scan_inst setLocation {*}$location
        $scan_inst setOrient $orientation
        $scan_inst setPlacementStatus $status
        incr swapped
    }
    puts "scan: swapped $swapped flops"
    return $swapped
}

# Scan flops of the design with their centres, as {name x y}
# Spare flops stay off the chains, with every input tied, until a fix takes one.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set box [$inst getBBox]
            lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $flops
}

# Order flops along columns of the given width, up one column and down the next
proc order_by_location {flops column_width} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {$column_width * $dbu}]
    set keyed {}
    foreach flop $flops {
        lassign $flop name x y
        set column [expr {int($x / $width)}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $name]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Last flop that may end a chain, moved to the end of the order
# A chain must not end on a flop that already drives a port, nor on one whose name matches avoid_last
# (a synchronizer's first stage).
proc end_on_allowed_flop {flops avoid_last} {
    set block [ord::get_db_block]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $flops $index]
        set net [[[$block findInst $name] findITerm QN] getNet]
        set on_port [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
        if {!$on_port && ($avoid_last eq "" || ![string match $avoid_last $name])} {
            return [concat [lreplace $flops $index $index] [list $name]]
        }
    }
    error "scan: no flop may end the chain"
}

# Stitch one chain from a scan input port through the flops to a scan output port
# The output port loses its tie cell.
proc stitch_scan_chain {scan_in scan_out flops {avoid_last {}}} {
    set block [ord::get_db_block]
    set flops [end_on_allowed_flop $flops $avoid_last]

    set port [$block findBTerm $scan_in]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${scan_in}_chain]
        $port connect $previous
    }
    foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${name}_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # Remove the tie cell and the buffers behind it that drove only this port
    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    $port disconnect
    while {$tied ni {"" NULL} && ![llength [$tied getBTerms]]} {
        set iterms [$tied getITerms]
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
            break
        }
        set driver [[lindex $iterms 0] getInst]
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $input
    }
    $port connect $previous
    puts "scan: chain $scan_in to $scan_out through [llength $flops] flops"
}

# Stitch a segment of top flops behind a block's scan output pin
# The segment's last flop takes over the loads of the pin's net, port buffers included, so the chain
# still ends at its scan output port.
proc stitch_scan_segment {scan_in scan_out block_pin flops {avoid_last {}}} {
    set block [ord::get_db_block]
    set flops [end_on_allowed_flop $flops $avoid_last]
    set downstream [$block_pin getNet]
    set name "[[$block_pin getInst] getName]_[[$block_pin getMTerm] getName]_segment"
    set previous [odb::dbNet_create $block [string map {\\ {} [ _ ] {} . _} $name]]
    $block_pin connect $previous
    foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${name}_scan]
            [$inst findITerm QN] connect $previous
        }
    }
    foreach iterm [$downstream getITerms] {
        $iterm connect $previous
    }
    foreach port [$downstream getBTerms] {
        $port disconnect
        $port connect $previous
    }
    odb::dbNet_destroy $downstream
    puts "scan: chain $scan_in to $scan_out through [llength $flops] flops behind [[$block_pin getInst] getName]"
}

# Walk a scan path from a net through buffers to the next scan inputs
# Returns the flops in shift order, the buffers passed, the path's end (a scan_out port or a block's
# scan input pin) and the pin or port on the last flop's output net that leads to that end.
proc trace_scan_path {net} {
    set flops {}
    set buffers {}
    while 1 {
        set frontier [list [list $net ""]]
        set reached [list $net]
        set next ""
        set end ""
        set hop_to_end ""
        while {[llength $frontier]} {
            lassign [lindex $frontier 0] current hop
            set frontier [lrange $frontier 1 end]
            foreach port [$current getBTerms] {
                if {[string match scan_out* [$port getName]] && $end eq ""} {
                    set end $port
                    set hop_to_end [expr {$hop eq "" ? $port : $hop}]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                    lappend next $inst
                } elseif {[$master isBlock] && [string match scan_in* $pin] && $end eq ""} {
                    set end $iterm
                    set hop_to_end [expr {$hop eq "" ? $iterm : $hop}]
                } elseif {[string match BUF* [$master getName]] && $pin eq "A"} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL" && $output ni $reached} {
                        lappend reached $output
                        lappend frontier [list $output [expr {$hop eq "" ? $iterm : $hop}]]
                        lappend buffers [$inst getName]
                    }
                }
            }
        }
        if {[llength $next] > 1} {
            error "scan: path forks after [llength $flops] flops"
        }
        if {![llength $next]} {
            if {$end eq ""} {
                error "scan: path stops after [llength $flops] flops"
            }
            return [list $flops $buffers $end $hop_to_end]
        }
        set inst [lindex $next 0]
        if {[$inst getName] in $flops} {
            error "scan: path loops at [$inst getName]"
        }
        lappend flops [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
}

# Order flops by the clock net that drives them, the groups by location and each group by location
proc order_by_clock_net {flops group_column_width column_width} {
    set block [ord::get_db_block]
    set groups {}
    foreach flop $flops {
        set net [[[$block findInst [lindex $flop 0]] findITerm CLK] getNet]
        dict lappend groups [$net getName] $flop
    }
    set centres {}
    dict for {net members} $groups {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        lappend centres [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set order {}
    foreach net [order_by_location $centres $group_column_width] {
        lappend order {*}[order_by_location [dict get $groups $net] $column_width]
    }
    return [list $order [dict size $groups]]
}

# Pins on the way from a hop on a flop's output to the scan path's end, through buffers
proc scan_hops {pin end} {
    if {$pin eq $end} {
        return [list $pin]
    }
    if {![string match *dbITerm* $pin] || [[$pin getMTerm] getName] ne "A"
            || ![string match BUF* [[[$pin getInst] getMaster] getName]]} {
        return {}
    }
    set net [[[$pin getInst] findITerm Y] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach load [concat [$net getBTerms] [$net getITerms]] {
        if {[string match *dbITerm* $load] && ![$load isInputSignal]} {
            continue
        }
        set rest [scan_hops $load $end]
        if {[llength $rest]} {
            return [concat [list $pin] $rest]
        }
    }
    return {}
}

# Pin to move onto the new last flop's output
# It is the first pin on the way to the end behind which every net serves the scan path alone. A
# buffer on the way that also drives functional loads keeps its input, and the pin after it moves.
proc exclusive_scan_hop {hop end} {
    set pins [scan_hops $hop $end]
    if {![llength $pins]} {
        error "scan: no way from the last flop to the path's end"
    }
    set chosen [lindex $pins end]
    for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
        set net [[lindex $pins $index] getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            break
        }
        set chosen [lindex $pins [expr {$index - 1}]]
    }
    return $chosen
}

# Order the flops of a chain or segment again once the tree is built
# Consecutive flops then hang on one leaf of the tree where they can, and the hold of their scan path
# rests on the clock-to-output alone. The path keeps its input, its end and its length, and buffers
# that served only the old order are removed.
proc reorder_scan_path {start_net label {avoid_last {}}} {
    set block [ord::get_db_block]
    lassign [trace_scan_path $start_net] old buffers end hop
    if {![llength $old]} {
        return 0
    }
    foreach flop [scan_flops] {
        set located_flop([lindex $flop 0]) $flop
    }
    set flops [lmap name $old { set located_flop($name) }]
    lassign [order_by_clock_net $flops 20.0 5.0] order groups
    set order [end_on_allowed_flop $order $avoid_last]

    # Rewire the scan inputs and the end
    set head [[[$block findInst [lindex $old 0]] findITerm SI] getNet]
    set previous $head
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set hop [exclusive_scan_hop $hop $end]
    $hop disconnect
    $hop connect $previous

    # Remove buffers left without loads
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [lsort -unique $buffers] {
            set buffer [$block findInst $name]
            if {$buffer eq "NULL"} {
                continue
            }
            set output [[$buffer findITerm Y] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
                odb::dbInst_destroy $buffer
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                incr removed
                set changed 1
            }
        }
    }

    # Count the links between clock nets
    set links 0
    set last ""
    foreach name $order {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        if {$last ne "" && $net ne $last} {
            incr links
        }
        set last $net
    }
    puts "scan: $label reordered, [llength $order] flops on $groups clock nets, $links links between nets, $removed buffers removed"
    return [llength $order]
}

# Order every chain of the design again once the tree is built
proc reorder_scan_chains {{avoid_last {}}} {
    set block [ord::get_db_block]
    set chains {}
    foreach port [$block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
            lappend chains $chain
        }
    }
    foreach chain [lsort -integer $chains] {
        reorder_scan_path [[$block findBTerm scan_in\[$chain\]] getNet] "chain $chain" $avoid_last
    }

    # Segments of top flops behind the blocks' scan outputs
    # The pins are listed first, because a reorder may remove buffers.
    set block_outputs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match scan_out* [[$iterm getMTerm] getName]]} {
                    lappend block_outputs [list $iterm "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
    }
    foreach entry $block_outputs {
        lassign $entry iterm label
        if {[$iterm getNet] ne "NULL"} {
            reorder_scan_path [$iterm getNet] "segment behind $label" $avoid_last
        }
    }
}
