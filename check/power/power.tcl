# Power of every cell on the workload

set layout $::env(LAYOUT_DB)
set spef $::env(SPEF)
set ports_sdc $::env(PORTS_SDC)
set activity $::env(ACTIVITY)
set out $::env(OUT)
foreach path [concat $::env(LIBERTY) [list $layout $spef $ports_sdc $activity]] {
    if {![file exists $path]} {
        puts "power split: FAIL, missing $path"
        exit 1
    }
}
file mkdir $out

# Read the typical libraries, the layout and its parasitics
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $layout
read_spef $spef
puts "power split: [llength [sta::network_leaf_instances]] cells of $layout"

# Take only the port drivers and loads from the constraints
# No clock is defined, so every clock pin switches at the simulated rate, gated or not.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc

# Load the simulated activity
# The activity file calls two inner commands of the timer, which not every tool has. They are defined
# here on set_power_activity, whose density is per command time unit (ns here), while the file gives
# it per second.
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $activity
report_activity_annotation

# Write each cell with its power
# A hardened block with clocked pins is listed among the registers, and is left out of them here.
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    dict set registers [get_full_name $cell] $cell
}
set micron [$block getDbUnitsPerMicron]
set table [open $out/cells.tsv w]
puts $table "instance\tmaster\ttype\tarea_um2\tregister\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach cell [sta::network_leaf_instances] {
    set name [get_full_name $cell]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set power [sta::instance_power $cell [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    puts $table [join [list $name [$master getName] [$master getType] $area [dict exists $registers $name] {*}$power] \t]
}
close $table
puts [format "power split: %.4f mW in the cells" [expr {$total * 1e3}]]

# Write every signal pin with its net, activity and Liberty clock flag
set table [open $out/pins.tsv w]
puts $table "instance\tpin\tdirection\tnet\tdensity_per_s\tduty\tclock"
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    lassign [get_property [get_ports [$term getName]] activity] density duty
    puts $table [join [list {} [$term getName] [$term getIoType] [$net getName] $density $duty 0] \t]
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} {
            set density 0
            set duty 0
            set clock 0
        } else {
            lassign [get_property $pin activity] density duty
            set clock [get_property $pin is_clock]
        }
        puts $table [join [list [$inst getName] [[$term getMTerm] getName] [$term getIoType] [$net getName] $density $duty $clock] \t]
    }
}
close $table

# Write the area of every master, for the synthesized netlist
set table [open $out/masters.tsv w]
puts $table "master\ttype\tarea_um2"
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        puts $table [join [list [$master getName] [$master getType] \
            [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]] \t]
    }
}
close $table

# Measure each register with its clock pin alone switching
# Every other pin keeps its duty, so that the leakage stays the same, and the difference from the
# full run is the part that depends on the data. Each new activity makes the next read recompute
# them all, so every duty is read before any is set, and pins of one duty are set together.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set by_duty {}
dict for {name cell} $registers {
    foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $clock_pins [get_full_name $pin]]} continue
        dict lappend by_duty [lindex [get_property $pin activity] 1] $pin
    }
}
dict for {duty pins} $by_duty {
    set_power_activity -pins $pins -density 0 -duty $duty
}
set table [open $out/registers_clock_only.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
dict for {name cell} $registers {
    puts $table [join [list $name {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
}
close $table
puts "power split: [dict size $registers] registers, tables in $out"
