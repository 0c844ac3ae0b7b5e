# ======================================================================
# timing_eco_capture.tcl : capture registers of a timing ECO
# ======================================================================

# Times the start database as the ECO stage does and lists the registers
# that capture a setup path under the margin plus guard straight from a
# macro's output. The ECO stage gives each of them the register cell of
# the ECO's settings before it times the database itself, so that its
# timer reads the new cells with the extraction's parasitics of their
# unchanged pins. The list is written to capture.txt, one register a
# line: instance, old master, new master, slack in ns, startpoint.

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
source $::env(FLOW_ROOT)/flow/lib/timing_eco.tcl
flow_begin timing_eco_capture
set ::eco_name $::env(ECO_NAME)
source $flow(root)/eco/$::eco_name/edit.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1

set typical_libs [lmap library $flow(slow_libs) {string map {slow_1p08V_125C typ_1p20V_25C} $library}]
set libraries [dict create slow $flow(slow_libs) typical $typical_libs fast $corners(fast_libs)]
set scenes [teco_scenes {func func_aged shift shift_aged} \
                {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}]
teco_timer $scenes $libraries $::env(ECO_SPEF)

set report $flow(results)/reports/eco_capture.rpt
file delete $report
flow_report_scenes $report "Slack of the start database" 10
teco_report_table $report "Worst slack of the start database by mode and corner in ns, for comparison with sign-off"

set margin [expr {$eco_margin(setup) + $eco_guard(setup)}]
set registers [teco_capture_registers $eco_setup_roles $margin $eco_capture(data_pin) \
                   [dict keys $eco_capture(cells)]]

set list $flow(results)/capture.txt
set channel [open $list.new w]
puts $channel "# Registers that capture a macro read path under [format %.3f $margin] ns of setup"
puts $channel "# (written by flow/stages/timing_eco_capture.tcl): instance, master, new master, slack, startpoint"
foreach register $registers {
    lassign $register name master slack start
    puts $channel [list $name $master [dict get $eco_capture(cells) $master] [format %.4f $slack] $start]
}
close $channel
file rename -force $list.new $list
set channel [open $report a]
puts $channel "\nRegisters that capture a macro read path under [format %.3f $margin] ns of setup: [llength $registers]"
foreach register $registers {
    lassign $register name master slack start
    puts $channel [format "  %7.4f  %-18s -> %-16s %s -> %s" $slack $master \
                       [dict get $eco_capture(cells) $master] $start [plain_name $name]]
}
close $channel
puts "timing_eco_capture: [llength $registers] registers capture a macro read path under [format %.3f $margin] ns"
