# Stage helpers

# Source a tool hook of this stage, where the build names a folder of them
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        puts "hook: $name"
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Save a stage as database and DEF
proc save_stage {path} {
    write_db $path.odb
    write_def $path.def
    puts "stage: wrote $path.odb and $path.def"
}

# Stop the run on a failed check
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "check failed: $message"
        exit 1
    }
    puts "check passed: $message"
}
