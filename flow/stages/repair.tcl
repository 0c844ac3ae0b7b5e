# ======================================================================
# repair.tcl : setup and hold repair over the clock trees
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
flow_begin repair
flow_open 7_clock
set ::clock_tree_built 1
flow_define_scenes
flow_estimate placement
set report $flow(results)/reports/8_repair.rpt
file delete $report
flow_report_scenes $report "Slack over the clock trees"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

for {set round 1} {$round <= $repair(rounds)} {incr round} {
    flow_repair_design
    repair_timing -setup -setup_margin $repair(setup_margin)
    flow_hold_repair $repair(hold_margin) $repair(macro_hold_margin)

    # Tie cells that repair splits off for the two-port macros belong in
    # their pin channels, or their nets crowd the channel mouths.
    flow_clear_regions
    flow_keep_channel_drivers
    detailed_placement
    flow_estimate placement
    flow_report_scenes $report "Slack after repair round $round"
}

check_placement
flow_save 8_repair
