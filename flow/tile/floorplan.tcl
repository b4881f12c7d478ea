# Tile floorplan

set stage floorplan
source flow/tile/setup.tcl

# Outline
# Cells and macros of the first synthesis fill 53% of a 1:1.4 die with its long edge on the spine. The
# margin is a multiple of the macro grid, so that the core edges fall on it too.
set die_width 154.224
set die_height 110.16
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set centre [expr {$die_width / 2}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Weight SRAMs at the west and east edges, pins facing inward
lassign [master_size fakeram_256x128] weight_width weight_height
set weight_a [find_macros fakeram_256x128 weights.memory_a.*]
set weight_b [find_macros fakeram_256x128 weights.memory_b.*]
set weight_bottom [snap [expr {($die_height - $weight_height) / 2}] 2.16]
place_macro_on_grid $weight_a $core_left $weight_bottom MY
place_macro_on_grid $weight_b [expr {$core_right - $weight_width}] $weight_bottom R0

# Activation SRAMs side by side at the middle of the north edge, pins facing their halves
lassign [master_size fakeram_256x64] activation_width activation_height
lassign [find_macros fakeram_256x64 activations.*] activation_west activation_east
set activation_left [snap [expr {$centre - $activation_width}] 0.432]
set activation_bottom [snap [expr {$core_top - $activation_height}] 2.16]
place_macro_on_grid $activation_west $activation_left $activation_bottom R0
place_macro_on_grid $activation_east [snap_up [expr {$activation_left + $activation_width}] 0.432] $activation_bottom MY

# Result buffers at the south edge, a stacked pair on each side of the centre column
# Each pair faces the centre column, and its upper buffer is mirrored so that the clock pins of the two
# meet in the middle of the pair.
set column_width 42.0
lassign [master_size fakeregfile_128x64] buffer_width buffer_height
lassign [find_macros fakeregfile_128x64 buffers.*] buffer_0 buffer_1 buffer_2 buffer_3
set buffer_lower $core_bottom
set buffer_upper [snap_up [expr {$buffer_lower + $buffer_height}] 2.16]
set buffer_west [snap [expr {$centre - $column_width / 2 - $buffer_width}] 0.432]
set buffer_east [snap_up [expr {$centre + $column_width / 2}] 0.432]
place_macro_on_grid $buffer_0 $buffer_west $buffer_lower MY
place_macro_on_grid $buffer_1 $buffer_west $buffer_upper R180
place_macro_on_grid $buffer_2 $buffer_east $buffer_lower R0
place_macro_on_grid $buffer_3 $buffer_east $buffer_upper MX

# Starting utilization of the synthesized cells and the macros
set used_area 0
foreach inst [[ord::get_db_block] getInsts] {
    lassign [master_size [[$inst getMaster] getName]] width height
    set used_area [expr {$used_area + $width * $height}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: starting utilization %.1f%% of %.0f um2" [expr {100 * $used_area / $core_area}] $core_area]

# Rows cut around the macros, with taps
set halo 2.0
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance 25 -halo_width_x $halo -halo_width_y $halo

# Pins on the middle third of the south edge
# The clock takes the centre, reset and scan sit beside it, the input link to the west and the result
# and status links to the east.
set third [expr {$die_width / 3}]
set_io_pin_constraint -pin_names [get_ports {link_*}] -region bottom:$third-[expr {$centre - 2}]
set_io_pin_constraint -pin_names [get_ports {result_* status_*}] -region bottom:[expr {$centre + 2}]-[expr {2 * $third}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Power grid to M6, supply pins on M6
# Rails on M1 and M2 under the rows, M5 straps across them and M6 straps on top. The macros' supply
# pins are M4 bars, which the M5 straps over them pick up.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -macro -default -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Abstract for the cluster
write_abstract_lef -bloat_occupied_layers $build/tile.lef
puts "floorplan: wrote $build/tile.lef"

# Scan flops in place of the plain ones
swap_scan_flops scan_en
save_stage $build/2_floorplan
