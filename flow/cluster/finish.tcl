# Cluster finish

source flow/lib/kit.tcl
source flow/lib/stage.tcl
set build $::env(BUILD_DIR)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $build/5_route.odb
set block [ord::get_db_block]

# Fill every row, the widest cells first
# Decap cells take the long gaps, so the rows hold about a tenth of the instances that plain fillers
# would need. Their M1 is the rails alone, and the check below confirms that they leave the wires clear.
set fillers {}
foreach flavour $flavours {
    set tag [flavour_tag $flavour]
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$tag
    }
}
filler_placement $fillers
global_connect
check_placement
set filled 0
foreach inst [$block getInsts] {
    if {[string match {DECAP*} [[$inst getMaster] getName]] || [string match {FILLER*} [[$inst getMaster] getName]]} {
        incr filled
    }
}
puts "finish: placed $filled fill cells"

# Check the fill against the wires
drt::check_drc -output_file $build/reports/6_final_drc.rpt
set report [open $build/reports/6_final_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
require {$violations == 0} "no router violations after fill"

# Final database and DEF
save_stage $build/6_final

# Stream the layout with the tiles merged
# Every cell is taken from its own GDS, the tile from its routed layout, so the DEF gives only the
# cluster's own wires and the places. The layer map is the platform's own, read from its KLayout
# technology, and the database unit is the kit's, so the cells' shapes keep their grid. The GDS gets no
# time stamps, so that the same layout always streams to the same file that sign-off recorded.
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
