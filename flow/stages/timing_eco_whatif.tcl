# ======================================================================
# timing_eco_whatif.tcl : timing of a routed ECO with altered parasitics
# ======================================================================

# Times the ECO's final database as its check stage does (the kit's
# Liberty at every corner, the grade's derates, one extraction scaled by
# corner), but reads the parasitics from WHATIF_SPEF, a copy in which
# one net's wire is scaled. The report tables every mode and corner and
# lists the setup endpoints under the ECO's setup margin, so that a wire
# change can be judged before it is routed. Nothing is written back.

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
source $::env(FLOW_ROOT)/flow/lib/timing_eco.tcl
flow_begin timing_eco_whatif
set ::eco_name $::env(ECO_NAME)
source $flow(root)/eco/$::eco_name/edit.tcl
flow_open final
set ::clock_tree_built 1
set report $::env(WHATIF_REPORT)
file delete $report

set typical_libs [lmap library $flow(slow_libs) {string map {slow_1p08V_125C typ_1p20V_25C} $library}]
set libraries [dict create slow $flow(slow_libs) typical $typical_libs fast $corners(fast_libs)]
set scenes [teco_scenes {func func_aged shift shift_aged} \
                {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}]
teco_timer $scenes $libraries $::env(WHATIF_SPEF)

set channel [open $report w]
puts $channel "What-if: $::env(WHATIF_TITLE)"
puts $channel "Parasitics: $::env(WHATIF_SPEF)"
close $channel
teco_report_table $report "Worst slack by mode and corner in ns"

set setup_short {}
foreach {scene mode role kit_corner} $scenes {
    foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $eco_margin(setup) \
                      -group_path_count 1000 -endpoint_path_count 1 -scene $scene] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $setup_short $endpoint] || [lindex [dict get $setup_short $endpoint] 0] > $slack} {
            dict set setup_short $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
}
set channel [open $report a]
puts $channel "\nSetup endpoints under [format %.3f $eco_margin(setup)] ns: [dict size $setup_short]"
foreach {endpoint item} [lsort -stride 2 -index {1 0} -real $setup_short] {
    lassign $item slack startpoint
    puts $channel [format "  %7.4f  %s -> %s" $slack $startpoint $endpoint]
}
close $channel
puts "timing_eco_whatif: [dict size $setup_short] setup endpoints under [format %.3f $eco_margin(setup)] ns"
