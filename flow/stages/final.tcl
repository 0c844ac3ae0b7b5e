# ======================================================================
# final.tcl : fill, final database, netlists and checks
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
flow_begin final
flow_open 11_eco
set ::clock_tree_built 1
flow_define_scenes
set report $flow(results)/reports/final.rpt
file delete $report

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $final(fill_cells)
global_connect
check_placement

# ----------------------------------------------------------------------
# Database, layout and netlists
# ----------------------------------------------------------------------

# The netlist for equivalence and simulation leaves out fill and antenna
# diodes. The one with supplies keeps every cell.
flow_save final
write_verilog -remove_cells $final(physical_cells) $flow(results)/final.v
write_verilog -include_pwr_gnd $flow(results)/final_pg.v

# ----------------------------------------------------------------------
# Checks and timing on extracted wires
# ----------------------------------------------------------------------

drt::check_drc -output_file $flow(results)/reports/final_drc.rpt
set wiring [flow_check_wiring]
set antennas [check_antennas -report_file $flow(results)/reports/final_antennas.rpt]
set routed [design_is_routed]
flow_extract_corners $corners(rules)
flow_report_scenes $report "Slack of the final database"

set markers 0
set channel [open $flow(results)/reports/final_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
        incr markers
    }
}
close $channel
set channel [open $report a]
puts $channel [format "\nDRC markers %d, wiring faults %d, antenna violations %d, routed %d" \
                   $markers $wiring $antennas $routed]
close $channel
puts "final: $markers DRC markers, $wiring wiring faults, $antennas antenna violations, routed $routed"
