# ======================================================================
# global_route.tcl : global routes, repair on them and antenna diodes
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
flow_begin global_route
flow_open 8_repair
set ::clock_tree_built 1
flow_define_scenes
set report $flow(results)/reports/9_global_route.rpt
file delete $report

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

set_routing_layers -signal $flow(signal_layers)
foreach {layer share} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
foreach net [flow_trunk_nets] {
    flow_net_layers [$net getName] $route(trunk_layers)
}

# ----------------------------------------------------------------------
# Routes and repair on them
# ----------------------------------------------------------------------

global_route -congestion_report_file $flow(results)/reports/9_congestion.rpt
flow_estimate global_routing
flow_report_scenes $report "Slack on the global routes"

# The trees are balanced again on the routes of their nets, ahead of the
# repair, which then sees their final arrivals.
global_route -start_incremental
flow_balance_clocks $route(balance_spread) $route(balance_tolerance)
flow_clear_regions
flow_keep_channel_drivers
detailed_placement
puts "global_route: [flow_rule_clock_trunk $route(trunk_layers)] clock nets given the trunk rule"
global_route -end_incremental
flow_estimate global_routing

global_route -start_incremental
flow_repair_design
repair_timing -setup -setup_margin $route(setup_margin)
flow_hold_repair $route(hold_margin) $route(macro_hold_margin)
flow_clear_regions
flow_keep_channel_drivers
detailed_placement
global_route -end_incremental
flow_estimate global_routing
flow_report_scenes $report "Slack after repair on the global routes"

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

global_route -start_incremental
repair_antennas $route(diode_cell) -ratio_margin $route(antenna_margin)
flow_clear_regions
flow_keep_channel_drivers
detailed_placement
global_route -end_incremental
check_antennas -report_file $flow(results)/reports/9_antennas.rpt

check_placement
write_guides $flow(results)/9_global_route.guide
flow_save 9_global_route
