# Tile finish

set stage finish
set start 5_route
set ::clock_tree_built 1
source flow/tile/setup.tcl

# Fill the rows
# Plain fillers only, since decaps placed after routing can break spacing to the wires.
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_[flavour_tag $flavour] FILLERxp5_ASAP7_75t_[flavour_tag $flavour]
}
filler_placement $fillers
global_connect
check_placement

# Final database, netlist and constraints
save_stage $build/6_final
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# Parasitics for the hand-off
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
puts "finish: wrote $build/6_final.v, .sdc and .spef"

# Abstract for the cluster
write_abstract_lef -bloat_occupied_layers $build/tile.lef
puts "finish: wrote $build/tile.lef"

# Merge the cells' layouts into the GDS with KLayout
# The SRAMs ship no GDS. They stay empty cells, which sign-off reads from their LEF views.
set merge_script {
import re
import sys
import klayout.db as db

def_file, gds_file, tech_file, allow_empty = sys.argv[1:5]
lef_files = sys.argv[5].split()
cell_files = sys.argv[6].split()

# read the DEF with the kit's layer map, taking each cell from the library GDS
technology = db.Technology.technology_from_xml(open(tech_file).read())
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layout_files = cell_files
layout = db.Layout()
layout.read(def_file, options)

# keep the listed macros as empty cells and stop at any other cell without layout
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if re.fullmatch(allow_empty, cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + " ".join(missing))

# write without timestamps, so that the same layout gives the same file
writer = db.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(gds_file, writer)
print("gds: wrote %s with %d cells" % (gds_file, layout.cells()))
}
set cell_layouts [lmap flavour $flavours { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [flavour_tag $flavour] }]
set lefs [concat $tech_lef [cell_lefs $flavours] [macro_lefs]]
puts [exec python3 - $build/6_final.def $build/6_final.gds $platform_dir/KLayout/asap7.lyt {(fakeram|fakeregfile)_.*} \
    $lefs $cell_layouts << $merge_script 2>@ stderr]
