# Hold slack of every endpoint in one mode and corner

set layout $::env(LAYOUT)
set spef $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
foreach path [concat $::env(LEF) $::env(LIBERTY) $::env(SDC) [list $layout $spef]] {
    if {![file exists $path]} {
        puts "hold: FAIL, missing $path"
        exit 1
    }
}
file mkdir [file dirname $out]

# Read the corner's libraries, the layout and its parasitics
# A database is read as it stands. DEF is read over the LEF views, for a tool that can't read the
# database of the one that wrote it.
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
    foreach lef $::env(LEF) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
read_spef $spef

# Constrain the mode with the clock tree taken as built
# The port budgets count from the mean register clock, which the SDC finds only once the tree is
# said to be built.
set ::clock_tree_built 1
foreach file $::env(SDC) {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the worst hold path of each endpoint
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
set table [open $out w]
puts $table "endpoint\tslack_ps\tstartpoint"
foreach end $ends {
    puts $table [join [list [get_full_name [$end pin]] [get_property $end slack] [get_full_name [get_property $end startpoint]]] \t]
}
close $table
puts [format "hold: mode %s, corner %s, %d endpoints, worst %.2f ps, in %s" $mode $corner [llength $ends] [worst_slack -min] $out]
