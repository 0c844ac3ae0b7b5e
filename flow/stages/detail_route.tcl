# ======================================================================
# detail_route.tcl : detailed routes on the global guides
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
flow_begin detail_route
flow_open 9_global_route
set ::clock_tree_built 1
flow_define_scenes
read_guides $flow(results)/9_global_route.guide
foreach net [flow_trunk_nets] {
    flow_net_layers [$net getName] $route(trunk_layers)
}
set report $flow(results)/reports/10_detail_route.rpt
file delete $report

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

# The trunks go first. Routed among the other nets, a trunk could change
# track on Metal5 through a piece of default width.
lassign [split $flow(signal_layers) -] bottom top
detailed_route -output_drc $flow(results)/reports/10_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top \
    {*}[flow_route_options $route(time_limit) [lmap net [flow_trunk_nets] {$net getName}]] \
    -droute_end_iter $route(end_iteration) \
    -or_seed $route(seed) -verbose 1
set violations [detailed_route_num_drvs]

# ----------------------------------------------------------------------
# Checks and timing on extracted wires
# ----------------------------------------------------------------------

set antennas [check_antennas -report_file $flow(results)/reports/10_antennas.rpt]
set wiring [flow_check_wiring]
flow_extract_corners $corners(rules)
flow_report_scenes $report "Slack on the extracted routes"
set channel [open $report a]
puts $channel [format "\nRouter violations %d, antenna violations %d, wiring faults %d" $violations $antennas $wiring]
close $channel
puts "detail_route: $violations router violations, $antennas antenna violations, $wiring wiring faults"

flow_save 10_detail_route
