# ======================================================================
# pnr_hooks.tcl : place-and-route commands outside OpenROAD's set
# ======================================================================

# The flow scripts and the trunk report call these procedures wherever
# the place-and-route tool offers a command or option of its own. A flow
# on another tool replaces this file.

# ----------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------

proc flow_trial_begin {} {
    begin_trial
}

proc flow_trial_undo {} {
    end_trial -undo
}

# ----------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------

# A buffer on a whole net, returned as a database instance. The tool
# appends a number to the given name, so the instance can't be found
# by that name.
proc flow_insert_buffer_on_net {cell net name} {
    return [insert_buffer -buffer_cell $cell -net $net -buffer_name $name -net_name ${name}_net]
}

# ----------------------------------------------------------------------
# Routing layers and checks
# ----------------------------------------------------------------------

proc flow_net_layers {net layers} {
    set_net_routing -layers $layers [get_nets $net]
}

# Options of detailed_route: a time limit, and nets routed first
proc flow_route_options {seconds {first_nets {}}} {
    set options [list -droute_time_limit $seconds]
    if {[llength $first_nets]} {
        lappend options -first_nets $first_nets
    }
    return $options
}

# Router violations of the routed database, without routing
proc flow_route_check {report} {
    detailed_route -check_only -output_drc $report
    return [detailed_route_num_drvs]
}

# Open and unconnected pins of the routed nets
proc flow_check_wiring {} {
    return [check_wiring]
}

# Iterator over a net's wire shapes, for scripts that walk the routes
proc flow_wire_shapes {} {
    return [odb::dbWireShapeItr]
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

proc flow_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Parasitics of the routed nets, handed to the timer
proc flow_extract {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

proc flow_cts_skew_options {skew} {
    return [list -max_skew $skew]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Extra hold margin on the paths into the given cells
proc flow_hold_path_margin {cells margin} {
    set_path_margin -hold -to $cells $margin
}

# Only ends under the margin are repaired. By default the tool also pads
# ends that meet the margin narrowly: 2,020 buffers on one global route
# where 29 ends missed.
proc flow_hold_repair_command {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Rounds of repair, routing and extraction on the routed database. The
# design repair also buffers ports under case analysis, scan_en and
# test_mode among them.
proc flow_routed_repair {rounds setup_margin hold_margin rules route_options slew_margin} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_options \
        -hold_args [list -hold_missed_only] -design_args [list -slew_margin $slew_margin -case_ports]
}
