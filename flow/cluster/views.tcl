# Cluster timing view of one corner

source flow/lib/kit.tcl
source flow/lib/stage.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/views
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries of this corner alone, the tile's view included
# With a second corner loaded, the fast view takes the slow corner's clock-to-output.
set tile_view [string map [list _SS.lib _$corner.lib] $::env(TILE_LIBERTY)]
foreach lib [concat [liberty_files $corner $flavours] [list $tile_view]] {
    read_liberty $lib
}
read_db $build/6_final.odb
read_spef $views/npu_cluster.spef

# Functional constraints without port drivers
# The model would count the clock port's driver into every arc, while the SoC times the cell that
# really drives each pin. The base constraints have no switch for the drivers, so their lines are
# left out of the copy that is read here.
set source [open $::env(FUNC_SDC)]
set constraints [read $source]
close $source
set dropped [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints]
require {$dropped > 0} "port drivers left out of the constraints of the view"
file mkdir $build/reports
set copy $build/reports/views_func_$corner.sdc
set sink [open $copy w]
puts $sink $constraints
close $sink
set ::clock_tree_built 1
set ::writing_views 1
read_sdc $copy

# Nominal delays
# The SoC derates every instance, the cluster included, so the view carries no derates of its own.
unset_timing_derate

# Delays as sign-off's timer gives them
# The hook has the inputs of a gate that carry one signal timed one by one, as in sign-off's timer.
run_hook timing_views

write_timing_model -library_name npu_cluster_$corner -cell_name npu_cluster $views/npu_cluster_$corner.lib
puts "views: wrote $views/npu_cluster_$corner.lib"
