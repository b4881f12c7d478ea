# Tile setup

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl

set build $::env(BUILD_DIR)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {![info exists corner]} {
    set corner SS
}

# Libraries of the corner
read_timing_views $corner $flavours

# Design at the start of the stage
if {$stage eq "floorplan"} {
    read_physical_views $flavours
    read_verilog $build/1_synth.v
    link_design npu_tile
} else {
    read_db $build/$start.odb
}

# Constraints and wire estimates
read_sdc_strictly constraints/tile_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# SLVT in logic alone
# Registers, clock gates and hold cells keep LVT, so that clock-to-output and the scan shift's hold
# stay as with LVT alone.
if {"SLVT" in $flavours} {
    set_dont_use [get_lib_cells {*/DFF*_SL */SDF*_SL */ICG*_SL */HB*_SL}]
}

# Routing layers
# The tile keeps to M6, which holds its supply pins, so that the cluster owns M7 above it. The layers
# need tracks, which the floorplan makes.
if {$stage ne "floorplan"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
}
