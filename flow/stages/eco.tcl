# ======================================================================
# eco.tcl : scripted changes on the routed database
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
flow_begin eco
flow_open 10_detail_route
set ::clock_tree_built 1
flow_define_scenes
foreach net [flow_trunk_nets] {
    flow_net_layers [$net getName] $route(trunk_layers)
}
set report $flow(results)/reports/11_eco.rpt
file delete $report

source $flow(root)/flow/$flow(top)/eco.tcl

flow_save 11_eco
