# Steps for which the router has commands of its own. The layout scripts call these procedures, so that
# they stay in OpenROAD's commands and a change of router touches only this file.

# REPAIR ON EXTRACTED WIRES
proc routed_timing_repair {extraction_rules setup_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] \
        -setup_margin $setup_margin -hold_margin $hold_margin
}

# WIRING TRACE
proc wiring_faults {} {
    return [check_wiring]
}

# ESTIMATES FROM THE EXTRACTION RULES
# The router's estimates at placement and on global routes foretell extraction from the rules named here.
# Without them it takes the platform's values for each layer and for clock wires.
proc estimates_from_rules {rules} {
    set_extraction_rules_file $rules
}

# CLOCK TREE REPAIR
proc clock_tree_repair {args} {
    repair_clock_tree {*}$args
}

# REPAIR POLICY ON GLOBAL ROUTES
# Crosstalk repair is left out, since no limit asks for it, and setup repair closes the ends within
# reach when some cannot meet.
proc repair_without_crosstalk {} {
    set_signoff_parts -noise_cures 0
}
proc close_reachable_ends {} {
    set_opt_config -close_reachable 1
}

# Setup repair works on every failing end, and pays more area for speed than by default, where the rows
# have room to spare.
proc repair_every_end {area_per_period} {
    set_opt_config -close_reachable 0 -area_per_period $area_per_period
}

# REPAIR ON A ROUTED LAYOUT
# The ECO stage sizes and buffers in place: no cell moves, no rebuilt logic and no new placement of a
# crowded die, so that few wires have to be routed again.
proc eco_repair_options {} {
    return {-skip_cell_moves -skip_remap -skip_placing_again}
}

# NEW NETLIST ON A ROUTED LAYOUT
# Registers, blocks and ports take the signals of the new netlist, cells that still serve stay, and new
# cells are put near their place. Returns the number of nets whose pins changed.
proc take_netlist {netlist top} {
    return [update_netlist -top $top $netlist]
}
