# Repair on extracted wires for flow/eco.tcl: each round resizes and buffers, routes what changed, extracts
# again, and is undone if it loses. Rounds go on for any gain, since what is left after the tree is narrow.
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -all_gains \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
