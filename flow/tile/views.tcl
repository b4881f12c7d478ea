# Tile timing views

set corner $::env(CORNER)
set stage views
set start 6_final
set writing_views 1
set ::clock_tree_built 1
source flow/tile/setup.tcl
file mkdir $build/views

# Nominal delays of the corner on the extracted wires
# The cluster derates every instance, the tile's included, so the view must not carry derates of its own.
# The parasitics are the hand-off extraction's, which equals sign-off's, because the layout tool's own
# put 9% more capacitance on the wires and moved the ports' arcs by up to 7 ps.
unset_timing_derate
read_spef $build/views/npu_tile.spef

# Delays as sign-off's timer gives them
# The hook has the inputs of a gate that carry one signal timed one by one, as in sign-off's timer.
run_hook timing_views

write_timing_model -library_name npu_tile_$corner -cell_name npu_tile $build/views/npu_tile_$corner.lib
puts "views: wrote $build/views/npu_tile_$corner.lib"
