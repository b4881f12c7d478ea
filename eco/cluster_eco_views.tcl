# Cluster ECO hand-off views

source flow/lib/kit.tcl
source flow/lib/stage.tcl
set build $::env(BUILD_DIR)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build/views

# Final layout with both modes at the slow corner
foreach lib [concat [liberty_files SS $flavours] [list $::env(TILE_LIBERTY)]] {
    read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc -mode func eco/cluster_eco_func.sdc
read_sdc -mode shift constraints/cluster_shift.sdc

# Netlist and constraints of each mode
write_verilog $build/views/npu_cluster.v
foreach mode {func shift} {
    write_sdc -mode $mode $build/views/npu_cluster_$mode.sdc
}
puts "views: wrote $build/views/npu_cluster.v, npu_cluster_func.sdc and npu_cluster_shift.sdc"

# Parasitics of the routed wires
# ASAP7 has one set of extraction rules, so the file serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/views/npu_cluster.spef
puts "views: wrote $build/views/npu_cluster.spef"

# Abstract for the SoC
write_abstract_lef -bloat_occupied_layers $build/views/npu_cluster.lef
puts "views: wrote $build/views/npu_cluster.lef"
