# Tile checks after placement

set stage checks
set start 3_place
source flow/tile/setup.tcl

check_constraints
check_macros
require {![catch {check_placement -verbose} message]} "cells placed legally"
check_supplies {VDD VSS}
