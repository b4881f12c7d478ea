# Timing view hook

# Time the inputs of a gate that carry one signal one by one, as sign-off's static timer does
# By default the layout tool times them as switching together, which hastens the early edge: on the
# tile's rst_n path, AO32x1 with A1 and B1 on one net gave 25.9 ps where sign-off gives 30.3 ps, and the
# view's hold at rst_n came out 4.4 ps more pessimistic than the netlist's in sign-off's timer.
set_joint_inputs 0
