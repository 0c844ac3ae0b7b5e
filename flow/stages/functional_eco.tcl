# ======================================================================
# functional_eco.tcl : functional ECO on a released routed database
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
source $::env(FLOW_ROOT)/flow/lib/eco.tcl
flow_begin functional_eco
set ::eco_name $::env(ECO_NAME)
read_db $::env(ECO_START)
set ::clock_tree_built 1
flow_define_scenes
foreach net [flow_trunk_nets] {
    flow_net_layers [$net getName] $route(trunk_layers)
}
set block [ord::get_db_block]
set report $flow(results)/reports/eco.rpt
file delete $report

# Start cells, so that the stage can show that none of them moved
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

flow_extract $corners(rules)
flow_report_scenes $report "Slack of the start database"

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# The router follows every change of the netlist from here on, so that
# only the nets that the edits touch are routed again.
global_route -start_incremental
source $flow(root)/eco/$::eco_name/edit.tcl

# ----------------------------------------------------------------------
# New cells in the fill
# ----------------------------------------------------------------------

set runs [eco_fill_runs $final(fill_cells)]
foreach inst $::eco_cells {
    eco_place_in_fill $inst $final(fill_cells) runs
}
global_connect

foreach net $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------

lassign [split $flow(signal_layers) -] bottom top
detailed_route -output_drc $flow(results)/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top \
    {*}[flow_route_options $eco(time_limit)] \
    -droute_end_iter $route(end_iteration) \
    -or_seed $route(seed) -verbose 1
set violations [detailed_route_num_drvs]

# ----------------------------------------------------------------------
# Timing of the new cells on extracted wires
# ----------------------------------------------------------------------

# Every path through a new cell must keep the margins below at every
# mode and corner. A miss stops the stage, because a repair would touch
# cells that the ECO does not name.
flow_extract $corners(rules)
flow_report_scenes $report "Slack after the ECO"
set misses 0
set channel [open $report a]
puts $channel "\nPaths through the new cells"
foreach {scene mode role kit_corner} $corners(scenes) {
    foreach inst $::eco_cells {
        set cell_pins [get_pins -of_objects [get_cells [plain_name [$inst getName]]]]
        foreach {kind margin} [list max $eco_margin(setup) min $eco_margin(hold)] {
            set path [lindex [find_timing_paths -path_delay $kind -through $cell_pins -scene $scene] 0]
            if {$path eq ""} {
                set line [format "%-16s %-28s %-4s unconstrained" $scene [plain_name [$inst getName]] $kind]
            } else {
                set slack [get_property $path slack]
                set line [format "%-16s %-28s %-4s %7.3f ns  %s to %s" $scene [plain_name [$inst getName]] $kind $slack \
                              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                if {$slack < $margin} {
                    append line "  below the margin of $margin ns"
                    incr misses
                }
            }
            puts $channel $line
            puts "eco: $line"
        }
    }
}
close $channel

# ----------------------------------------------------------------------
# Start cells in place
# ----------------------------------------------------------------------

set moved 0
set removed 0
dict for {name start_place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[plain_name $name] ni $::eco_removed_fill} {
            puts "eco: start cell [plain_name $name] is gone"
        }
        incr removed
        continue
    }
    if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $start_place} {
        puts "eco: start cell [plain_name $name] moved or changed"
        incr moved
    }
}

# ----------------------------------------------------------------------
# Checks, database, layout and netlists
# ----------------------------------------------------------------------

drt::check_drc -output_file $flow(results)/reports/final_drc.rpt
set wiring [flow_check_wiring]
set antennas [check_antennas -report_file $flow(results)/reports/final_antennas.rpt]
set routed [design_is_routed]
set markers 0
set channel [open $flow(results)/reports/final_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
        incr markers
    }
}
close $channel

set channel [open $report a]
puts $channel [format "\nNew cells %d, touched nets %d, fill removed %d, fill added %d" \
                   [llength $::eco_cells] [llength $::eco_nets] [llength $::eco_removed_fill] [llength $::eco_added_fill]]
puts $channel "New cells: [join [lmap inst $::eco_cells {plain_name [$inst getName]}] { }]"
puts $channel "Touched nets: [join [lmap net $::eco_nets {plain_name [$net getName]}] { }]"
puts $channel "Fill removed: [join [lsort -dictionary $::eco_removed_fill] { }]"
puts $channel [format "Start cells moved or changed %d, removed %d (fill %d)" $moved $removed [llength $::eco_removed_fill]]
puts $channel [format "Router violations %d, DRC markers %d, wiring faults %d, antenna violations %d, routed %d" \
                   $violations $markers $wiring $antennas $routed]
puts $channel "Paths through new cells below their margins: $misses"
close $channel
puts "functional_eco: [llength $::eco_cells] new cells, $moved start cells moved, $removed removed,\
      $markers DRC markers, $misses paths below their margins"

# A layout that misses a check is kept for diagnosis under another name.
if {$moved > 0 || $removed != [llength $::eco_removed_fill] || $markers > 0 || $wiring > 0 || $antennas > 0
        || !$routed || $misses > 0} {
    flow_save eco_failed
    error "functional_eco: the ECO layout misses its checks (see [file tail $report])"
}
flow_save final
write_verilog -remove_cells $final(physical_cells) $flow(results)/final.v
write_verilog -include_pwr_gnd $flow(results)/final_pg.v
