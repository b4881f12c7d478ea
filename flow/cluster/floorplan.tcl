# Cluster floorplan

set stage floorplan
source flow/cluster/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Tile outline
lassign [master_size npu_tile] tile_width tile_height
puts [format "floorplan: tile %.3f x %.3f um" $tile_width $tile_height]

# Die around two rows of four tiles
# The column pitch is rounded down to the macro grid, so channels stay at 12 um or less.
set spine_height 30.0
set channel_width 12.0
set margin_x 10.0
set margin_y 5.0
set column_pitch [snap [expr {$tile_width + $channel_width}] 0.432]
set west_x [snap_up $margin_x 0.432]
set south_y [snap_up $margin_y 2.16]
set north_y [snap_up [expr {$south_y + $tile_height + $spine_height}] 2.16]
set die_width [snap_up [expr {$west_x + 3 * $column_pitch + $tile_width + $margin_x}] 0.432]
set die_height [snap_up [expr {$north_y + $tile_height + $margin_y}] 0.54]
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, channels %.3f um" \
    $die_width $die_height [expr {$spine_top - $spine_bottom}] [expr {$column_pitch - $tile_width}]]
require {$column_pitch - $tile_width <= 12.0} "channels of 12 um or less"

# Rows from the bottom of the south row to the top of the north row
# The north and south margins carry only the wires that drop from M7 to the pins. Cells there would
# crowd the few horizontal tracks that these wires need.
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.432 $south_y [expr {$die_width - 0.432}] [snap [expr {$north_y + $tile_height}] 0.27]]
source $platform_dir/openRoad/make_tracks.tcl
set die [$block getDieArea]

# Track grid of M7
# The database grid must step at the technology LEF's pitch, because straps and obstructions are laid on it.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_width [$m7 getWidth]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
require {[lindex $m7_tracks 1] - [lindex $m7_tracks 0] == $m7_pitch} \
    "M7 tracks step at the LEF pitch of [expr {$m7_pitch / double($dbu)}] um"

# Tiles by their chains
# Tile t carries chains 2t and 2t+1, so the port on its first scan input gives its index.
set tiles {}
foreach name [find_macros npu_tile] {
    set net [[[$block findInst $name] findITerm scan_in\[0\]] getNet]
    regexp {^scan_in\[([0-9]+)\]$} [[lindex [$net getBTerms] 0] getName] -> chain
    dict set tiles [expr {$chain / 2}] $name
}
require {[lsort -integer [dict keys $tiles]] eq {0 1 2 3 4 5 6 7}} "tiles 0 to 7 found by their scan inputs"

# Place the north row as drawn and the south row mirrored, ports facing the spine
dict for {index name} $tiles {
    set x [expr {$west_x + ($index % 4) * $column_pitch}]
    if {$index < 4} {
        place_macro_on_grid $name $x $north_y R0
    } else {
        place_macro_on_grid $name $x $south_y MX
    }
}

# Cut rows around the tiles and add taps
set halo_x 0.864
set halo_y 0.54
set tap_cell TAPCELL_ASAP7_75t_[flavour_tag [lindex $flavours 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Block placement over the tiles and their halos
foreach name [dict values $tiles] {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}

# Pins, power grid and track reservation
# Reserve the tracks after the grid is built, because pdngen drops a strap that runs beside an
# obstruction at minimum spacing.
source flow/cluster/pins.tcl
source flow/cluster/power_grid.tcl
source flow/cluster/tracks.tcl

# Swap flops for scan flops
swap_scan_flops scan_en

run_hook floorplan
save_stage $build/2_floorplan
