# Netlist and estimated parasitics of a layout

source flow/lib/kit.tcl
set layout $::env(LAYOUT_DB)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
if {![file exists $layout]} {
    puts "export: FAIL, missing $layout"
    exit 1
}
file mkdir [file dirname $netlist] [file dirname $spef]

# Estimate the wires from the placement
# The SPEF writer takes its units from the libraries, which must be read first.
read_timing_views SS $::env(FLAVOURS)
read_db $layout
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $spef

# Write the netlist from the same database, so that its net names match
write_verilog $netlist
puts "export: $netlist and $spef from $layout"
