# Cluster routing hook

# Repair setup and hold on extracted wires, routing again after each round
repair_routed_timing -setup_margin 10 -hold_margin 5 \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
