# Stream repair hook

# Repair every end within reach at the later budgets
# The repair otherwise goes by the worst end alone, and out_ready into the egress output gate's enable,
# which misses the later budget by more than the repair can give, left the out_ ends unrepaired.
set_opt_config -close_reachable 1
