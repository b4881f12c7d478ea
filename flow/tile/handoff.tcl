# Tile hand-off constraints

source flow/lib/kit.tcl
source flow/lib/stage.tcl
set build $::env(BUILD_DIR)
set views $build/views
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $views

# Final layout on the set's parasitics at the slow corner
read_timing_views SS $flavours
read_db $build/6_final.odb
read_spef $views/npu_tile.spef

# Constraints of each mode with the port budgets resolved
# The budgets count from the register nearest the mean clock arrival, which the written files name, so
# the constraints are read once the extracted wires are in place.
# Each grade gets its own pair, and the Liberty views, which hold no period, serve both.
set ::clock_tree_built 1
foreach grade {standard fast} {
    set ::env(GRADE) $grade
    read_sdc -mode func_$grade constraints/tile_func.sdc
    read_sdc -mode shift_$grade constraints/tile_shift.sdc
}
foreach grade {standard fast} {
    foreach mode {func shift} {
        write_sdc -mode ${mode}_$grade $views/npu_tile_${mode}_$grade.sdc
    }
    puts "views: wrote $views/npu_tile_func_$grade.sdc and npu_tile_shift_$grade.sdc"
}
