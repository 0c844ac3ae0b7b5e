# ======================================================================
# handoff_mode.tcl : block constraints of one mode as timed
# ======================================================================

set block $::env(FLOW_BLOCK)
set out   $::env(HANDOFF_OUT)
set mode  $::env(HANDOFF_MODE)
source $::env(FLOW_ROOT)/flow/$block/setup.tcl
if {[info exists ::env(FLOW_SDC)]} {
    set flow(sdc) $::env(FLOW_SDC)
}
set_thread_count $::env(HANDOFF_THREADS)

read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
foreach lef $flow(macro_lefs) {
    read_lef $lef
}
foreach library $flow(slow_libs) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------
# Constraints at the slow corner
# ----------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock
# arrival, so the extracted slow corner is read first, as in sign-off.
# The grade's derates in the file are those of the slow corner, so at
# the fast corner its late cell derate ages the capture clocks, as the
# aged modes do.
set ::clock_tree_built 1
set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_CORNER   slow_1p08V_125C
read_spef $::env(HANDOFF_SPEF)
read_sdc $flow(sdc)

set sdc $out/${block}_$mode.sdc
write_sdc $sdc

# The project's SDC sources a helper from outside the repository. The
# file as written must hold only the numbers it gave.
set channel [open $sdc r]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s.*$} $text line] || [regexp -line {^[^#].*[\s\{"]/[[:alnum:]_]+/.*$} $text line]} {
    error "handoff: $sdc reads another file: $line"
}
puts "handoff: wrote $sdc"
