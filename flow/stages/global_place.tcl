# ======================================================================
# global_place.tcl : first global placement of the cells
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/trees.tcl
source $::env(FLOW_ROOT)/flow/lib/ties.tcl
flow_begin global_place
flow_open 3_grid
flow_read_constraints

# Synthesis ties every unused reset and constant input to one tie cell
# of each kind. Left whole, those nets span the die, and the placer's
# timing repair builds buffer chains from them whose far pins reach
# 1.7 ns of slew at the slow corner (sign-off's electrical check). Each
# load gets its own tie cell instead, which the placer puts beside it.
repair_tie_fanout -separation $place(tie_separation)

set_placement_padding -global -left $place(padding_sites) -right $place(padding_sites)

set options [list -density $place(density)]
if {$place(timing_driven)} {
    lappend options -timing_driven
}
global_placement {*}$options

# Tie cells shared among the placed loads. The fanout is the kit's
# default_max_fanout, which the grade applies and sign-off's electrical
# check enforces. A group of cell pins spans the box that holds that many
# loads of its kind at their mean density over the core, taken twice as
# a half-perimeter (124 um for the 10,345 reset pins tied high), and at
# most place(tie_span_max). Macro pins stand in rows on the macro edges,
# so their groups keep the box of eight scan flip-flops at the placement
# density, 2 x sqrt(8 x 63.5 / 0.72) = 53 um.
set tie_fanout [expr {int([kit_liberty_default [lindex $flow(slow_libs) 0] default_max_fanout])}]
set span_master [[ord::get_db] findMaster $place(tie_span_cell)]
set span_area [expr {[to_um [$span_master getWidth]] * [to_um [$span_master getHeight]]}]
set macro_span [expr {2.0 * sqrt($tie_fanout * $span_area / $place(density))}]
set shared [flow_share_ties $place(tie_cells) $tie_fanout $macro_span $place(tie_span_max)]
puts [format "ties: %d tie cells, %d after sharing in %d groups (fanout at most %d, macro pins within %.1f um); widest group %.1f um, fullest %d loads; %d left alone (ports, dont_touch, fixed); %d nets of macro pins held" \
          [dict get $shared before] [dict get $shared after] [dict get $shared groups] $tie_fanout $macro_span \
          [dict get $shared widest] [dict get $shared fullest] [dict get $shared alone] [dict get $shared held]]

flow_save 4_global_place
