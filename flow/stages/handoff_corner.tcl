# ======================================================================
# handoff_corner.tcl : timing view of one corner
# ======================================================================

set block  $::env(FLOW_BLOCK)
set out    $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
source $::env(FLOW_ROOT)/flow/$block/setup.tcl
source $::env(FLOW_ROOT)/flow/stages/handoff_libraries.tcl
if {[info exists ::env(FLOW_SDC)]} {
    set flow(sdc) $::env(FLOW_SDC)
}
set_thread_count $::env(HANDOFF_THREADS)

# ----------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------

# A session with several corners gives every view the slow corner's
# clock-to-output, so each corner has a session of its own.
read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
foreach lef $flow(macro_lefs) {
    read_lef $lef
}
foreach library [handoff_libraries $corner] {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
file mkdir $out/logs

set spef $out/${block}_$corner.spef
if {![file isfile $spef]} {
    error "handoff: no parasitics at $spef"
}
read_spef $spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Functional mode on the built trees, without the port drivers. The
# SPEF is read again after the SDC, whose loads are not timed until then.
set ::clock_tree_built 1
set ::SIGNOFF_MODE     func
set ::SIGNOFF_CORNER   $corner
set ::SDC_PORT_DRIVERS 0
read_sdc $flow(sdc)
read_spef $spef

set as_read $out/logs/${block}_${corner}_view.sdc
write_sdc $as_read
set channel [open $as_read r]
set drivers [regexp -all -line {^set_driving_cell} [read $channel]]
close $channel
if {$drivers > 0} {
    error "handoff: $flow(sdc) sets $drivers port drivers with SDC_PORT_DRIVERS at 0"
}

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib
puts "handoff: wrote $out/${block}_$corner.lib"
