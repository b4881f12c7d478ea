# Slack of the paths through the metal fix

source flow/lib/kit.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set sdc $::env(SDC)
set spef $::env(SPEF)
set flavours [expr {[info exists ::env(FLAVOURS)] ? $::env(FLAVOURS) : "LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
    global corner
    puts "fix paths: FAIL at $corner, $message"
    exit 1
}

# One corner, the tile's view included
read_timing_views $corner $flavours
read_liberty $::env(TILE_LIBERTY)
read_db $build/6_final.odb

# Sign-off's parasitics of this layout
# The run's report holds the digest of the DEF that it read, and the SPEF is taken only if that DEF is this one.
set run_report [file dirname [file dirname $spef]]/report.json
if {![file exists $spef] || ![file exists $run_report]} {
    fail "no sign-off parasitics $spef with its report"
}
set level_def [file tail $build]/6_final.def
set file [open $run_report]
set recorded [regexp -inline [format {"[^"]*/%s": "([0-9a-f]{64})"} [string map {. \\.} $level_def]] [read $file]]
close $file
if {[lindex $recorded 1] ne [lindex [exec sha256sum $build/6_final.def] 0]} {
    fail "the sign-off run that extracted $spef read another $level_def"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Outputs of the spares that the fix uses
set list [open $build/spares_used.txt]
set pins {}
foreach line [split [read $list] \n] {
    if {[regexp {^(spare_\S+)} $line -> name] && ![string match {*tie*} $name]} {
        lappend pins [get_pins $name/Y]
    }
}
close $list
if {[llength $pins] == 0} {
    fail "no spare outputs listed in $build/spares_used.txt"
}

# Worst setup and hold through any of them
foreach {kind delay} {setup max hold min} {
    set worst ""
    foreach pin $pins {
        set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
        if {$path eq ""} {
            fail "no $kind path through [get_full_name $pin]"
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set through [get_full_name $pin]
            set from [get_full_name [get_property $path startpoint]]
            set to [get_full_name [get_property $path endpoint]]
        }
    }
    puts [format "fix paths: %s %s %.1f ps through %s, from %s to %s" $corner $kind $worst $through $from $to]
}
