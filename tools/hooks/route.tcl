# Setup and hold on extracted wires, rerouted after each round of repair.
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin 5 -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
