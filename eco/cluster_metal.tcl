# Cluster metal-only fix of the error enable

source flow/lib/kit.tcl
source flow/lib/stage.tcl
set build $::env(BUILD_DIR)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build/reports

# Routed start revision
# The database is read from its DEF, since the held wires are later remade as special wires, which the
# router does not take from a database read back from its own file.
read_physical_views $flavours
read_lef $::env(TILE_LEF)
read_def $build/0_start.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Layers that the fix may change
# Every net that the fix touches must lie on these layers in the start revision, so that rerouting it
# leaves V4 and everything above it as it was.
set fix_layers {M1 V1 M2 V2 M3 V3 M4}
set fix_routing {M2-M4}

# Instance whose name, read without escapes, begins with a prefix
proc instance {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    require {[llength $found] == 1} "one instance begins with $prefix"
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    require {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} "[$inst getName]/$pin is connected"
    return [$iterm getNet]
}

proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            foreach box [[$shape getTechVia] getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

proc low {net} {
    global fix_layers
    foreach layer [wire_layers $net] {
        if {$layer ni $fix_layers} {
            return 0
        }
    }
    return 1
}

proc is_buffer {inst} {
    string match {BUF*} [[$inst getMaster] getName]
}

proc is_hold_buffer {inst} {
    string match {HB*} [[$inst getMaster] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

# Walk back from a net through buffers to the earliest copy of its value that lies on the fix's layers
# The copy nearest the chain's source is taken, since each buffer of the chain adds delay to the fix.
proc low_source {net} {
    set start [$net getName]
    set chain [list $net]
    set inst [driver $net]
    while {$inst ne "NULL" && ([is_buffer $inst] || [is_hold_buffer $inst])} {
        set net [pin_net $inst A]
        lappend chain $net
        set inst [driver $net]
    }
    foreach net [lreverse $chain] {
        if {[low $net]} {
            return $net
        }
    }
    require 0 "$start has a copy on the fix's layers"
}

# Walk forward from a net through buffers to the nearest copy of its value on the fix's layers
proc low_copy {net} {
    set start [$net getName]
    set front [list $net]
    while {[llength $front] > 0} {
        set next_front {}
        foreach candidate $front {
            if {[low $candidate]} {
                return $candidate
            }
            foreach iterm [loads $candidate] {
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    lappend next_front [pin_net $inst Y]
                }
            }
        }
        set front $next_front
    }
    require 0 "$start has a buffered copy on the fix's layers"
}

# Net ends that reach logic, following buffers and leaving the scan path
proc logic_ends {net} {
    set ends {}
    set logic 0
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            continue
        }
        if {[is_buffer $inst] || [is_hold_buffer $inst]} {
            lappend ends {*}[logic_ends [pin_net $inst Y]]
        } else {
            set logic 1
        }
    }
    if {$logic} {
        lappend ends $net
    }
    return $ends
}

# Nets whose wires the fix replaces
set touched {}
proc touch {net} {
    global touched
    if {[$net getName] ni $touched} {
        lappend touched [$net getName]
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    global block
    require {[$block findNet $name] eq "NULL"} "net $name is new"
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Free spares by group and kind
# A spare is free while every input sits on its group's tie-low net, as the base layout leaves it.
set free [dict create]
set group_places [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d\d)_([a-z0-9]+?)(?:_\d+)?$} [$inst getName] -> group kind]} {
        continue
    }
    dict lappend group_places $group [centre $inst]
    if {$kind in {tielo tiehi}} {
        dict lappend free $group $kind [$inst getName]
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
                set tied 0
            }
        }
    }
    if {$tied} {
        dict lappend free $group $kind [$inst getName]
    }
}
require {[dict size $free] > 0} "spare groups found"

set used {}
proc group_centre {group} {
    global group_places
    set xs [lmap place [dict get $group_places $group] {lindex $place 0}]
    set ys [lmap place [dict get $group_places $group] {lindex $place 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc free_count {group kind} {
    global free
    set count 0
    foreach {name value} [dict get $free $group] {
        if {$name eq $kind} {
            incr count
        }
    }
    return $count
}

# Choose the group nearest the nets or cells to be joined that still has every kind asked for
# A group's distance is the sum over the nets of the distance to the nearest pin of each, since a
# rerouted net joins a new pin from wherever it passes closest.
proc nearest_group {targets kinds} {
    global free
    set best ""
    foreach group [lsort [dict keys $free]] {
        set ok 1
        foreach kind [lsort -unique $kinds] {
            if {[free_count $group $kind] < [llength [lsearch -all $kinds $kind]]} {
                set ok 0
            }
        }
        if {!$ok} {
            continue
        }
        lassign [group_centre $group] x y
        set distance 0
        foreach target $targets {
            if {[string match *dbInst $target]} {
                set insts [list $target]
            } else {
                set insts [lmap iterm [$target getITerms] {$iterm getInst}]
            }
            set nearest ""
            foreach inst $insts {
                lassign [centre $inst] pin_x pin_y
                set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$nearest eq "" || $d < $nearest} {
                    set nearest $d
                }
            }
            set distance [expr {$distance + $nearest}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    require {$best ne ""} "a spare group holds [join $kinds {, }]"
    return $best
}

proc take {group kind purpose} {
    global free used block
    set entries [dict get $free $group]
    set index [lsearch -exact $entries $kind]
    require {$index >= 0 && $index % 2 == 0} "group $group has a free $kind"
    set name [lindex $entries [expr {$index + 1}]]
    dict set free $group [lreplace $entries $index [expr {$index + 1}]]
    lappend used [list $name $purpose]
    return [$block findInst $name]
}

# Enable bits and their next values
# QN of an enable flop is the bit inverted, and its D is the bit's next value, which reads 1 during a
# core reset. NOR2 of the two is high when a set bit is being cleared.
for {set bit 0} {$bit < 9} {incr bit} {
    set flop($bit) [instance "u_decoder.err_enable\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set bit_n($bit) [low_copy [pin_net $flop($bit) QN]]
    set next($bit) [low_source [pin_net $flop($bit) D]]
    puts [format "metal: enable bit %d, inverted %s, next %s" $bit [$bit_n($bit) getName] [$next($bit) getName]]
}

# Config write and the event register
# The enable register's clock gate opens on config_write or reset, an AO21 whose AND terms are the
# CONFIG opcode without header error and the header being taken.
set enable_gate [instance "u_decoder.u_enable_gate."]
set gate_driver [driver [pin_net $enable_gate ENA]]
while {[is_buffer $gate_driver]} {
    set gate_driver [driver [pin_net $gate_driver A]]
}
require {[string match AO21* [[$gate_driver getMaster] getName]]} "the enable gate's condition comes from an AO21"
set config_opcode [pin_net $gate_driver A1]
set header_taken [pin_net $gate_driver A2]
require {[low $config_opcode] && [low $header_taken]} "the config write terms lie on the fix's layers"
set event_flop [instance "u_decoder.error_event"]
set event_next [pin_net $event_flop D]
require {[low $event_next]} "the event register's D lies on the fix's layers"
puts "metal: config write from [$config_opcode getName] and [$header_taken getName], event register D [$event_next getName]"

# Clearing terms of the bits, in three groups by the places of their next values
# The next values carry the core reset, which reaches them late, so each bit joins the group nearest
# its next value's driver. Bits 5, 6 and 7 are driven at the east end of the decoder, bits 0, 2 and 3 in
# the middle, and bits 1 and 4 at the west end beside the event register, where the fewest gates follow.
proc clearing_terms {label pair single} {
    global bit_n next
    lassign $pair first second
    set nets [list $bit_n($first) $next($first) $bit_n($second) $next($second) $bit_n($single) $next($single)]
    set group [nearest_group $nets {oai22 nor2 nor2}]
    set pair_net [new_net error_enable_fix_cleared_${first}_${second}]
    set single_net [new_net error_enable_fix_cleared_${single}]
    set kept [new_net error_enable_fix_kept_${label}]
    set gate [take $group oai22 "bits $first and $second cleared"]
    connect $gate A1 $bit_n($first)
    connect $gate A2 $next($first)
    connect $gate B1 $bit_n($second)
    connect $gate B2 $next($second)
    connect $gate Y $pair_net
    set gate [take $group nor2 "bit $single cleared"]
    connect $gate A $bit_n($single)
    connect $gate B $next($single)
    connect $gate Y $single_net
    set gate [take $group nor2 "bits $first, $second and $single kept"]
    connect $gate A $pair_net
    connect $gate B $single_net
    connect $gate Y $kept
    puts "metal: bits $first, $second and $single in spare group $group"
    return [list $kept $group]
}
lassign [clearing_terms east {5 7} 6] kept_east
lassign [clearing_terms middle {2 3} 0] kept_middle middle_group

# Join the east and middle terms in the middle group, which lies between the two
# The west group's second NAND2 is hemmed in by a held M2 wire, which left an end-of-line violation there.
set cleared_other [new_net error_enable_fix_cleared_east_middle]
set gate [take $middle_group nand2 "a bit of 0, 2, 3, 5, 6 or 7 cleared"]
connect $gate A $kept_east
connect $gate B $kept_middle
connect $gate Y $cleared_other

# Event term, joined into the event register's D
set nets [list $bit_n(1) $next(1) $bit_n(4) $next(4) $config_opcode $header_taken $event_next]
set group [nearest_group $nets {oai22 nand2 nor2 nor2 aoi22 inv}]
puts "metal: bits 1 and 4 and the event term in spare group $group"
set cleared_west [new_net error_enable_fix_cleared_1_4]
set kept_all [new_net error_enable_fix_kept]
set write_n [new_net error_enable_fix_write_n]
set clear_event [new_net error_enable_fix_event]
set event_n [new_net error_enable_fix_event_next_n]
set event_joined [new_net error_enable_fix_event_next]

set gate [take $group oai22 "bits 1 and 4 cleared"]
connect $gate A1 $bit_n(1)
connect $gate A2 $next(1)
connect $gate B1 $bit_n(4)
connect $gate B2 $next(4)
connect $gate Y $cleared_west
set gate [take $group nand2 "config write, inverted"]
connect $gate A $config_opcode
connect $gate B $header_taken
connect $gate Y $write_n
set gate [take $group nor2 "no bit cleared"]
connect $gate A $cleared_other
connect $gate B $cleared_west
connect $gate Y $kept_all
set gate [take $group nor2 "config write that clears a bit"]
connect $gate A $kept_all
connect $gate B $write_n
connect $gate Y $clear_event

# Join the event term with both pairs of the AOI22, because the two terms never hold together
set gate [take $group aoi22 "event register D, inverted"]
connect $gate A1 $event_next
connect $gate A2 $event_next
connect $gate B1 $clear_event
connect $gate B2 $clear_event
connect $gate Y $event_n
set gate [take $group inv "event register D"]
connect $gate A $event_n
connect $gate Y $event_joined
connect $event_flop D $event_joined

# Decoder source always enabled
# Bit 8 reaches the collector through a chain of buffers. The input of the chain's last buffer is tied
# low, which the collector reads as the bit set, because the chain carries the bit inverted.
set ends [logic_ends [pin_net $flop(8) QN]]
require {[llength $ends] == 1} "enable bit 8 reaches the collector on one net"
set last_buffer [driver [lindex $ends 0]]
require {[is_buffer $last_buffer]} "enable bit 8 ends in a buffer"
set chain [pin_net $last_buffer A]
require {[low $chain] && [llength [loads $chain]] == 1} "the last buffer's input lies on the fix's layers and feeds it alone"
set group [nearest_group [list $last_buffer] {tielo}]
set tie [take $group tielo "enable bit 8 held set"]
connect $last_buffer A [pin_net $tie L]
puts "metal: enable bit 8 cut at [$last_buffer getName]/A from [$chain getName], tied to group $group"

# Touched nets
foreach name $touched {
    set net [$block findNet $name]
    require {[low $net]} "touched net $name lies on the fix's layers"
}
puts "metal: [llength $touched] nets touched, [llength $used] spares used"
set list [open $build/spares_used.txt w]
puts $list "# Spares that the metal fix uses, written by eco/cluster_metal.tcl"
foreach entry $used {
    puts $list [format "%-20s %s" {*}$entry]
}
close $list
set list [open $build/touched_nets.txt w]
puts $list [join $touched \n]
close $list

# Patched start without the touched nets' wires
set start_length 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        set start_length [expr {$start_length + [$wire getLength]}]
    }
}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $build/1_patched.def
puts "metal: wrote $build/1_patched.def"

# Window around the fix
# Held nets that pass through it keep all their shapes in this session, and the others none, since the
# router of the touched nets meets nothing outside it. The margin is wider than any detour that the
# global router takes here.
set margin [expr {30 * $dbu}]
set window_x0 ""
foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$window_x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] window_x0 window_y0 window_x1 window_y1
        }
        set window_x0 [expr {min($window_x0, [$box xMin])}]
        set window_y0 [expr {min($window_y0, [$box yMin])}]
        set window_x1 [expr {max($window_x1, [$box xMax])}]
        set window_y1 [expr {max($window_y1, [$box yMax])}]
    }
}
set window [list [expr {$window_x0 - $margin}] [expr {$window_y0 - $margin}] [expr {$window_x1 + $margin}] [expr {$window_y1 + $margin}]]
puts [format "metal: window %.1f %.1f %.1f %.1f um" {*}[lmap value $window {expr {$value / double($dbu)}}]]

proc in_window {box} {
    global window
    lassign $window x0 y0 x1 y1
    expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}
}

# Held nets as special wires
# The router leaves special nets alone and treats their shapes as fixed, so only the touched nets are
# routed. Vias are taken apart into their boxes, cuts included.
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} {
        continue
    }
    set near 0
    $shapes begin $wire
    while {!$near && [$shapes next $shape]} {
        set near [in_window [$shape getBox]]
    }
    if {$near} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set x [expr {[$box xMin] - [[$via getBBox] xMin]}]
                set y [expr {[$box yMin] - [[$via getBBox] yMin]}]
                foreach part [$via getBoxes] {
                    odb::dbSBox_create $special [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] NONE
                }
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
}
puts "metal: $held nets held"

# Route the touched nets on the fix's layers
set_routing_layers -signal $fix_routing
global_route -congestion_report_file $build/reports/metal_congestion.rpt
lassign [split $fix_routing -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build/reports/metal_route_drc.rpt -verbose 1
set report [open $build/reports/metal_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
require {$violations == 0} "no router violations on the touched nets"
set length 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    require {$wire ne "NULL" || [llength [[$block findNet $name] getITerms]] < 2} "touched net $name is routed"
    if {$wire ne "NULL"} {
        set length [expr {$length + [$wire getLength]}]
    }
}
puts [format "metal: touched nets routed, %.1f um of wire against %.1f um in the start, %.1f um added" \
    [expr {$length / double($dbu)}] [expr {$start_length / double($dbu)}] [expr {($length - $start_length) / double($dbu)}]]
write_def $build/2_routes.def
puts "metal: wrote $build/2_routes.def"

# Net entries of a DEF's NETS section, by name
proc net_entries {path names} {
    set file [open $path]
    set entries [dict create]
    set in_nets 0
    set name ""
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match {NETS *} $line]
            continue
        }
        if {$line eq "END NETS"} {
            break
        }
        if {$name eq "" && [regexp {^\s*- (\S+)} $line -> candidate] && $candidate in $names} {
            set name $candidate
            set text ""
        }
        if {$name ne ""} {
            append text $line \n
            if {[string match {*;} [string trimright $line]]} {
                dict set entries $name $text
                set name ""
            }
        }
    }
    close $file
    return $entries
}

# Splice the routed entries into the patched start
set routed [net_entries $build/2_routes.def $touched]
require {[dict size $routed] == [llength $touched]} "every touched net has a routed entry"
set source [open $build/1_patched.def]
set target [open $build/3_spliced.def w]
set in_nets 0
set skipping 0
set replaced 0
while {[gets $source line] >= 0} {
    if {!$in_nets} {
        set in_nets [string match {NETS *} $line]
        puts $target $line
        continue
    }
    if {$skipping} {
        set skipping [expr {![string match {*;} [string trimright $line]]}]
        continue
    }
    if {[regexp {^\s*- (\S+)} $line -> name] && [dict exists $routed $name]} {
        puts -nonewline $target [dict get $routed $name]
        incr replaced
        set skipping [expr {![string match {*;} [string trimright $line]]}]
        continue
    }
    if {$line eq "END NETS"} {
        set in_nets 0
    }
    puts $target $line
}
close $source
close $target
require {$replaced == [llength $touched]} "every touched net is spliced into the patched start"
puts "metal: wrote $build/3_spliced.def"
