# laypnr commands that OpenROAD lacks, under the names that the layout stages call

# setup and hold repair on the routed database, in rounds of repair, reroute and extraction
proc repair_routed {rounds setup_margin hold_margin} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::extraction_rules] \
        -route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
}

# router markers of the finished layout, written to a report
proc check_route_markers {report} {
    detailed_route -check_only -output_drc $report
}

# count of opens and unconnected pins in the routed wiring
proc wiring_faults {} {
    check_wiring
}

# options that bound the clock tree's skew
proc clock_tree_skew_options {bound} {
    list -max_skew $bound
}

# port buffers kept through repair
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# setup repair cut to steps that change a few cells at a time, each timed
proc stepwise_setup_repair_options {} {
    list -few_cells
}
