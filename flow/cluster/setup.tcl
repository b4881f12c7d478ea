# Cluster setup

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

set build $::env(BUILD_DIR)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries of the slow corner, the tile's view included
read_timing_views SS $flavours
read_liberty $::env(TILE_LIBERTY)

# Design at the start of the stage
if {$stage eq "floorplan"} {
    read_physical_views $flavours
    read_lef $::env(TILE_LEF)
    read_verilog $build/1_synth.v
    link_design npu_cluster
} else {
    read_db $build/$start.odb
}

# Constraints and wire estimates
read_sdc constraints/cluster_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
run_hook setup
