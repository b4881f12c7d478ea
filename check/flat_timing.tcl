# Flat timing across the hierarchy

source flow/lib/kit.tcl
set corner $::env(CORNER)
set flavours $::env(FLAVOURS)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set cluster_netlist $::env(CLUSTER_NETLIST)
set cluster_spef $::env(CLUSTER_SPEF)
set report $::env(REPORT)
set failed 0

# Stop on a missing input
foreach path [list $tile_netlist $tile_spef $cluster_netlist $cluster_spef] {
    if {![file exists $path]} {
        puts "flat timing: FAIL, missing $path"
        exit 1
    }
}
puts "flat timing: corner $corner, grade $::env(GRADE), $cluster_netlist over $tile_netlist"

# Both netlists on the corner's libraries
read_timing_views $corner $flavours
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design npu_cluster
set tiles [get_cells -filter "ref_name == npu_tile" *]
puts "flat timing: [llength $tiles] tiles linked"
if {[llength $tiles] != 8} {
    puts "flat timing: FAIL, expected 8 tiles"
    incr failed
}

# Parasitics of the top and of every tile copy
read_spef $cluster_spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}

# Functional constraints of the top
# The tile's own constraints add twice the cell derate on the SRAMs, whose views are typical only.
# Port budgets count from the mean clock arrival once the tree is built, so the constraints are read
# with the parasitics in place and the tree taken as built.
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
# Read the port budgets as sign-off sets them
# The SDC counts each budget from the register nearest the mean clock arrival of the registers that it
# finds. Sign-off times the tiles as views, so it finds the top's registers alone, while here every tile
# register is found too. On a metal revision of release 1.3 that picked a tile register whose early arrival at FF was
# 13 ps later, and the result outputs failed hold by 4.1 ps, so the tiles' registers are hidden while the
# SDC is read.
rename all_registers all_registers_flat
proc all_registers {args} {
    lmap object [all_registers_flat {*}$args] {
        if {[string match {g_tile\[*\].u_tile/*} [get_full_name $object]]} continue
        set object
    }
}
read_sdc [expr {[info exists ::env(CLUSTER_SDC)] ? $::env(CLUSTER_SDC) : "constraints/cluster_func.sdc"}]
rename all_registers {}
rename all_registers_flat all_registers
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Count the drivers without parasitics
# A net that a SPEF misses keeps no wire at all, which would make the paths through it look fast. Tie cells
# and outputs without loads need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "flat timing: FAIL, the annotation report can't be read"
    puts $annotation
    exit 1
}
set ties 0
set unloaded 0
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr ties
    } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
puts "flat timing: $unannotated drivers without parasitics, $ties on tie cells, $unloaded without loads, [llength $missing] others"
if {[llength $missing]} {
    puts "flat timing: FAIL, nets without parasitics, such as [lrange $missing 0 4]"
    incr failed
}

# Worst slack of each side
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e30 || abs($hold) > 1e30} {
    puts "flat timing: FAIL, no constrained path"
    exit 1
}
puts [format "flat timing: corner %s, grade %s, setup WNS %.1f ps, hold WNS %.1f ps, paths in %s" $corner $::env(GRADE) $setup $hold $report]
if {$setup < 0 || $hold < 0} {
    puts "flat timing: FAIL, negative slack at corner $corner"
    incr failed
}
puts "flat timing: [expr {$failed ? "FAIL" : "PASS"}] at corner $corner"
exit [expr {$failed ? 1 : 0}]
