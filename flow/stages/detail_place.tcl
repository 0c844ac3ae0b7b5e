# ======================================================================
# detail_place.tcl : repair and legal placement
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
source $::env(FLOW_ROOT)/flow/lib/trees.tcl
flow_begin detail_place
flow_open 5_scan_stitch
flow_read_constraints

# The functional mode holds scan enable and test mode low by case
# analysis, which would leave them without buffer trees (test mode feeds
# the clock gates' test enables, 1.08 ns of slew in run r07). Only the
# repair sees them free.
unset_case_analysis [get_ports $place(free_ports)]

# The placer's timing repair builds the largest fanout trees from weak
# buffers in long chains: 25 levels of sg13g2_buf_1 behind the core
# reset's bypass mux, and 2,415 cells on scan_en where 2,101 serve its
# 14,708 pins at the fanout limit. Trees of that size are rebuilt at the
# limit by place, and the repair below sizes their buffers.
set fanout [expr {int([kit_liberty_default [lindex $flow(slow_libs) 0] default_max_fanout])}]
foreach tree [flow_rebuild_fanout_trees $place(tree_min_sinks) $fanout $place(tree_cells)] {
    puts [format "trees: %s rebuilt, %d sinks, %d repeaters for %d" {*}$tree]
}
# Each data port gets a buffer of its own beside its pin, so that no port
# meets logic directly; the clock ports keep the trees' roots.
buffer_ports -inputs -outputs
flow_estimate placement
repair_design
flow_clear_regions

set_placement_padding -global -left $place(padding_sites) -right $place(padding_sites)
detailed_placement
optimize_mirroring
check_placement
foreach net [list $flow(power_net) $flow(ground_net)] {
    check_power_grid -net $net -error_file $flow(results)/reports/6_grid_$net.rpt
}

flow_save 6_detail_place
