# Cluster hand-off views

source flow/lib/kit.tcl
source flow/lib/stage.tcl
set build $::env(BUILD_DIR)
set views $build/views
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $views

# Final layout at the slow corner
read_timing_views SS $flavours
read_liberty $::env(TILE_LIBERTY)
read_db $build/6_final.odb

# Netlist and abstract
write_verilog $views/npu_cluster.v
write_abstract_lef -bloat_occupied_layers $views/npu_cluster.lef
puts "views: wrote $views/npu_cluster.v and npu_cluster.lef"

# Parasitics of the set
read_spef $views/npu_cluster.spef

# Constraints of each mode with the port budgets resolved
# The budgets count from the register nearest the mean clock arrival, which the written files name, so
# the constraints are read once the extracted wires are in place.
# Each grade gets its own pair, and the Liberty views, which hold no period, serve both.
set ::clock_tree_built 1
foreach grade {standard fast} {
    set ::env(GRADE) $grade
    read_sdc -mode func_$grade $::env(FUNC_SDC)
    read_sdc -mode shift_$grade constraints/cluster_shift.sdc
}
foreach grade {standard fast} {
    foreach mode {func shift} {
        write_sdc -mode ${mode}_$grade $views/npu_cluster_${mode}_$grade.sdc
    }
    puts "views: wrote $views/npu_cluster_func_$grade.sdc and npu_cluster_shift_$grade.sdc"
}
