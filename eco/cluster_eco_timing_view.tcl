# Cluster ECO timing view of one corner

source flow/lib/kit.tcl
source flow/lib/stage.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries of the corner, the tile's view included
# The tile's view of the corner lies beside the slow one that the flow names.
set tile_view [string map [list _SS.lib _$corner.lib] $::env(TILE_LIBERTY)]
foreach lib [concat [liberty_files $corner $flavours] [list $tile_view]] {
    read_liberty $lib
}
read_db $build/6_final.odb

# Functional constraints without port drivers or derates
# The SoC derates every instance, the cluster included, so the view must not carry derates of its own.
set ::clock_tree_built 1
set ::writing_views 1
read_sdc eco/cluster_eco_func.sdc
unset_timing_derate
read_spef $build/views/npu_cluster.spef

write_timing_model -library_name npu_cluster_$corner -cell_name npu_cluster $build/views/npu_cluster_$corner.lib
puts "views: wrote $build/views/npu_cluster_$corner.lib"
