# Floorplan helpers

# Macro instances of one master whose names match a pattern, in name order
proc find_macros {master {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Box of an instance as {x0 y0 x1 y1} in microns
proc instance_box_um {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }
}

# Round down or up to a grid in microns
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# Place a macro with its lower left corner on the macro grid and fix it
# The grid is a common multiple of the site and the M4 and M5 track pitches, so that pins stay on tracks
# in every orientation.
proc place_macro_on_grid {name x y orientation} {
    set x [snap $x 0.432]
    set y [snap $y 2.16]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "macro: %s %s at %.3f %.3f to %.3f %.3f" $name $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Width and height of a master in microns
proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}
