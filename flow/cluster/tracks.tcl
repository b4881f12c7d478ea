# M7 track reservation

# Reserve every third track, counted from the west edge
# Each reserved track gets a routing obstruction of one track width over the full die height, which keeps
# the router and the power grid off it while the tracks on both sides stay usable at minimum spacing.
set reserved 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index 3} {
    set x [lindex $m7_tracks $index]
    odb::dbObstruction_create $block $m7 \
        [expr {$x - $m7_width / 2}] [$die yMin] [expr {$x + $m7_width / 2}] [$die yMax]
    incr reserved
}
puts "tracks: reserved $reserved of [llength $m7_tracks] M7 tracks"
