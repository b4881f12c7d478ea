# Synthesis of one level

# Options as name-value pairs on the command line
set options [dict merge {
    flavours LVT
    parameters {}
    blackboxes {}
    resets {}
    views {}
    threads 4
    effort medium
} $argv]
foreach {name value} $options {
    set $name $value
}
source flow/lib/kit.tcl
set_thread_count $threads

# Libraries at the slow corner
read_liberty -dont_use $synthesis_dont_use_cells {*}[liberty_files SS $flavours] {*}$views
read_lef $tech_lef {*}[cell_lefs $flavours] {*}[macro_lefs]

# Keep every register of the RTL under its own name
# Equal and constant registers would otherwise be joined, which the register-by-register check against
# the RTL can't follow, and scan needs every flop of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength $resets]} {
    set_reset_inputs $resets
}

# Sources
set read_options {}
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
foreach blackbox $blackboxes {
    lappend read_options -blackbox $blackbox
}
read_rtl -top $top {*}$read_options {*}$files

# Constraints of the main mode
foreach file $sdc {
    read_sdc -read_dir /opt/signoff $file
}

# Build
file mkdir $reports
synthesize -effort $effort -stages $reports/stages

# Reports and netlist
report_results > $reports/synthesis.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist $netlist
puts "synthesis: wrote $netlist"
