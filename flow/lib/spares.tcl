# Spare cell groups

# Kinds of a group, with their cells and counts
# A group holds what a fix of a few gates needs, and the tie cells for its inputs. The tie-high is a
# spare constant, so that a fix can take a one without a new base layer.
set spare_kinds {
    nand2 NAND2x1 2
    nor2  NOR2x1  2
    inv   INVx2   2
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    xor2  XOR2x1  1
    buf   BUFx4   1
    flop  SDFHx1  1
}

# Add one group at a point, in a row centred on it, every input on the group's tie-low
# The flop hangs on the level's clock, because an unclocked register fails the constraint check, and
# so that a fix that takes it needs no new clock wire. Its data, scan input and scan enable are tied,
# and it is left free of dont_touch, since the clock tree builder stops on a kept flop. It drives
# nothing and takes a constant, so neither repair nor resizing reaches it.
proc add_spare_group {index x y flavour clock} {
    global spare_kinds
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set group [format spare_%02d $index]
    set cells [list [list ${group}_tielo TIELOx1] [list ${group}_tiehi TIEHIx1]]
    foreach {kind cell count} $spare_kinds {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list ${group}_${kind}_$copy $cell]
        }
    }

    # Create the cells side by side
    set width 0
    set insts {}
    foreach entry $cells {
        lassign $entry name cell
        set master [$db findMaster ${cell}_ASAP7_75t_[flavour_tag $flavour]]
        set inst [odb::dbInst_create $block $master $name]
        lappend insts $inst
        set width [expr {$width + [$master getWidth]}]
    }
    set left [expr {round($x * $dbu - $width / 2.0)}]
    set bottom [expr {round($y * $dbu)}]
    foreach inst $insts {
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        set left [expr {$left + [[$inst getMaster] getWidth]}]
    }

    # Tie every input low
    set low [odb::dbNet_create $block ${group}_low]
    [[lindex $insts 0] findITerm L] connect $low
    foreach inst [lrange $insts 2 end] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                $iterm connect $low
            }
        }
    }
    [[$block findInst ${group}_flop_0] findITerm CLK] connect [$block findNet $clock]

    # Keep the gates, ties and tie net from repair, resizing and removal
    $low setDoNotTouch 1
    foreach inst $insts {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return $insts
}

# Add the planned groups, each as {x y} in um, on the net of a clock port, and connect their supplies
proc add_spare_groups {points flavour clock} {
    set index 0
    set count 0
    foreach point $points {
        lassign $point x y
        incr count [llength [add_spare_group $index $x $y $flavour $clock]]
        puts [format "spares: group %02d at %.1f %.1f um" $index $x $y]
        incr index
    }
    global_connect
    puts "spares: $count cells in $index groups"
}

# Fix the legalized spares, so that no later legalization moves them
proc fix_spares {} {
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "spares: $fixed cells fixed in place"
}
