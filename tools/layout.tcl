# The layout tool's own commands and options that the top's flow uses, each behind a procedure
# whose name says what it does. The flow's scripts keep to OpenROAD's commands and call these;
# a team that changes the layout tool changes this file.

# Settings of every stage of the top, after the constraints are read.
proc layout_tool_settings {} {
    # Sign-off judges slew, load and fanout by the libraries and has no noise analysis. Left on,
    # the noise cures sharpened every net into or over a slice and put some 30,000 buffers into
    # the strip on global routes, which then no longer routed.
    set_signoff_parts -noise_cures 0
    # Every port keeps its buffer, which sign-off asks for. Setup repair took out the buffer of
    # rf_opd_valid, on the worst path of the top, when it was left free to.
    set_opt_config -keep_port_buffers 1
}

# Slew, load and fanout repair that also takes the ports held by case analysis.
proc repair_design_with_case_ports {args} {
    repair_design -case_ports {*}$args
}

# Mends the markers that the detailed router leaves and opens nets closed in a ring of wire;
# returns the markers left.
proc mend_route {} {
    return [finish_route]
}

# The router's design-rule check of the routed wires alone, written as a DRC report.
proc check_route {report} {
    detailed_route -check_only -output_drc $report
}

# Opens, shorts and dangling wires of the routed nets; returns their count.
proc wiring_faults {} {
    return [check_wiring]
}

# Extraction of the routed wires for timing, with the given rules file.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Keeps the given nets, and the nets behind buffers added to them later, to a range of routing
# layers in global and detailed routing, as far as pin access allows.
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Timing repair that moves no placed cell and does not place a crowded die again, for an ECO on a
# routed database; new cells are legalized afterwards.
proc repair_timing_in_place {args} {
    repair_timing {*}$args -skip_cell_moves -skip_placing_again
}
