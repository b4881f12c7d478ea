# Cluster metal-only fix, final layout

source flow/lib/kit.tcl
source flow/lib/stage.tcl
set build $::env(BUILD_DIR)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_physical_views $flavours
read_lef $::env(TILE_LEF)
read_def $build/3_spliced.def
set block [ord::get_db_block]

# Check the spliced wires against the held ones
drt::check_drc -output_file $build/reports/6_final_drc.rpt
set report [open $build/reports/6_final_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
require {$violations == 0} "no router violations in the spliced layout"
set antennas [check_antennas -report_file $build/reports/6_final_antennas.rpt]
puts "finish: $antennas antenna violations"

# Final database and DEF
save_stage $build/6_final

# Stream the layout with the tiles merged, as the base revision's finish does
set tile_gds $::env(TILE_GDS)
require {[file exists $tile_gds]} "routed tile layout $tile_gds found"
set technology [open $platform_dir/KLayout/asap7.lyt]
regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} [read $technology] -> layer_map
close $technology
set layer_map [string map {' ""} $layer_map]
set lefs [concat [list $tech_lef] [cell_lefs $flavours] [macro_lefs] [list $::env(TILE_LEF)]]
set layouts [list $tile_gds]
foreach flavour $flavours {
    lappend layouts $platform_dir/gds/asap7sc7p5t_28_[flavour_tag $flavour]_220121a.gds
}
set messages [exec strm2gds --dbu-in 0.00025 --layer-map $layer_map --no-timestamps \
    --lefdef-no-implicit-lef --lefdef-lefs [join $lefs ,] \
    --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts [join $layouts ,] \
    --lefdef-dont-produce-blockages --lefdef-dont-produce-obstructions \
    --lefdef-dont-produce-placement-blockages --lefdef-dont-produce-regions \
    $build/6_final.def $build/6_final.gds 2>@1]
if {$messages ne ""} {
    puts $messages
}
puts "finish: wrote $build/6_final.gds"

# Netlist without scan outputs and physical cells for the equivalence check
# The chains end on these ports, which the RTL ties low, so they are compared in neither design.
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[string match {TAPCELL*} $master] || [string match {DECAP*} $master] || [string match {FILLER*} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $build/6_final_functional.v
puts "finish: wrote $build/6_final_functional.v"
