# ======================================================================
# timing_eco_check.tcl : timing of a routed timing ECO
# ======================================================================

# Times the routed ECO as its stage timed the start: the kit's Liberty at
# every corner and parasitics of a new extraction of the routed layout,
# scaled by corner. The database becomes the ECO's final one only when
# no setup or hold slack is negative and hold keeps its margin in every
# mode at every corner. Setup endpoints under the setup margin are
# listed; they are the ones that the stage found no stage to size on.

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
source $::env(FLOW_ROOT)/flow/lib/timing_eco.tcl
flow_begin timing_eco_check
set ::eco_name $::env(ECO_NAME)
source $flow(root)/eco/$::eco_name/edit.tcl
flow_open eco_routed
set ::clock_tree_built 1
set report $flow(results)/reports/eco_check.rpt
file delete $report

set typical_libs [lmap library $flow(slow_libs) {string map {slow_1p08V_125C typ_1p20V_25C} $library}]
set libraries [dict create slow $flow(slow_libs) typical $typical_libs fast $corners(fast_libs)]
set scenes [teco_scenes {func func_aged shift shift_aged} \
                {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}]
teco_timer $scenes $libraries $::env(ECO_SPEF)
flow_report_scenes $report "Slack of the routed ECO" 10

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

set negative 0
set hold_short 0
set setup_short {}
teco_report_table $report "Worst slack of the routed ECO by mode and corner in ns, for comparison with sign-off"
foreach {scene mode role kit_corner} $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    if {$setup < 0 || $hold < 0} {
        incr negative
    }
    if {$hold < $eco_margin(hold)} {
        incr hold_short
    }
    foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $eco_margin(setup) \
                      -group_path_count 1000 -endpoint_path_count 1 -scene $scene] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $setup_short $endpoint] || [dict get $setup_short $endpoint] > $slack} {
            dict set setup_short $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
}
set channel [open $report a]
puts $channel "\nSetup endpoints under [format %.3f $eco_margin(setup)] ns: [dict size $setup_short]"
dict for {endpoint item} $setup_short {
    lassign $item slack startpoint
    puts $channel [format "  %7.3f  %s -> %s" $slack $startpoint $endpoint]
}
puts $channel "\nScenes with a negative slack: $negative; scenes with hold under [format %.3f $eco_margin(hold)] ns: $hold_short"
close $channel
puts "timing_eco_check: $negative scenes negative, $hold_short scenes under the hold margin,\
      [dict size $setup_short] setup endpoints under [format %.3f $eco_margin(setup)] ns"

if {$negative > 0 || $hold_short > 0} {
    error "timing_eco_check: the routed ECO misses its timing (see [file tail $report])"
}
flow_save final
write_verilog -remove_cells $final(physical_cells) $flow(results)/final.v
write_verilog -include_pwr_gnd $flow(results)/final_pg.v
