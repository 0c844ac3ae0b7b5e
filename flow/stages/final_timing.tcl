# ======================================================================
# final_timing.tcl : final database on sign-off's parasitics
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
flow_begin final_timing
flow_open final
set ::clock_tree_built 1
flow_define_scenes

# The hand-off's parasitics, extracted from the DEF as sign-off extracts
# and scaled by corner as it times them. The tool's own extraction gives
# the double-width trunks less resistance, and the clock arrivals moved
# by up to 0.030 ns with it.
foreach {scene mode role kit_corner} $corners(scenes) {
    read_spef -corner $scene $::env(FLOW_SPEF_DIR)/$flow(top)_$kit_corner.spef
}
set report $flow(results)/reports/final_timing.rpt
file delete $report
flow_report_scenes $report "Slack of the final database on the hand-off parasitics"

# ----------------------------------------------------------------------
# Endpoints for the correlation with sign-off
# ----------------------------------------------------------------------

# The worst setup endpoints at the slow corner and the worst hold
# endpoints at the fast corner with aged capture clocks, one line each.
set endpoints $flow(results)/reports/final_endpoints.rpt
set channel [open $endpoints w]
foreach {kind scene} $timing(correlation_scenes) {
    foreach path [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count $timing(correlation_paths) \
                      -endpoint_path_count 1 -scene $scene] {
        puts $channel [format "%s %s %.4f %s %s" [expr {$kind eq "max" ? "setup" : "hold"}] $scene \
                           [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
    }
}
close $channel

# ----------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------

# Each gate's enable is timed against its clock pin by the cell's setup
# and hold arcs.
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $cts(gate_cells)} {
        lappend enables [$inst getName]/GATE
    }
}
set enables [get_pins $enables]
set channel [open $report a]
foreach {kind scene} $timing(correlation_scenes) {
    set path [lindex [find_timing_paths -path_delay $kind -to $enables -scene $scene] 0]
    set line [format "Clock gate enables, %d gates: worst %s slack %.3f ns at %s (%s)" [llength $enables] \
                  [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                  [get_full_name [get_property $path endpoint]] $scene]
    puts $channel $line
    puts "final_timing: $line"
}
close $channel
