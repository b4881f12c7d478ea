# Hold repair hook

# Pad only the endpoints under the margin
# Without this the repair also pads endpoints that meet hold narrowly, for crosstalk and variation.
lappend hold_options -hold_missed_only
