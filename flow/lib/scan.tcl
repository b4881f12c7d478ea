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
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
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

# Stitch one chain from a scan input port through the flops to a scan output port
# The output port loses its tie cell. The chain must not end on a flop that already drives a port, nor
# on one whose name matches avoid_last (a synchronizer's first stage), so the last flop that may end it
# is moved to the end.
proc stitch_scan_chain {scan_in scan_out flops {avoid_last {}}} {
    set block [ord::get_db_block]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $flops $index]
        set net [[[$block findInst $name] findITerm QN] getNet]
        set on_port [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
        if {!$on_port && ($avoid_last eq "" || ![string match $avoid_last $name])} {
            break
        }
    }
    if {$index < 0} {
        error "scan: no flop may end the chain to $scan_out"
    }
    set flops [concat [lreplace $flops $index $index] [list $name]]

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
