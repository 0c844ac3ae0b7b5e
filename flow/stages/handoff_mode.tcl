# ======================================================================
# handoff_mode.tcl : block constraints of one mode and corner
# ======================================================================

set block  $::env(FLOW_BLOCK)
set out    $::env(HANDOFF_OUT)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source $::env(FLOW_ROOT)/flow/$block/setup.tcl
source $::env(FLOW_ROOT)/flow/stages/handoff_libraries.tcl
if {[info exists ::env(FLOW_SDC)]} {
    set flow(sdc) $::env(FLOW_SDC)
}

read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
foreach lef $flow(macro_lefs) {
    read_lef $lef
}
foreach library [handoff_libraries $corner] {
    read_liberty $library
}
read_verilog $out/$block.v
link_design $block

# ----------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------

# The grade's derates follow the mode and the corner's role. Each port
# delay refers to the register nearest the mean clock arrival at this
# corner, so the corner's parasitics are read first, as in sign-off.
set spef $out/${block}_$corner.spef
if {![file isfile $spef]} {
    error "handoff: no parasitics at $spef"
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_CORNER   $corner
read_spef $spef
read_sdc $flow(sdc)

set sdc $out/${block}_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc.new

# The project's SDC sources a helper from outside the repository. The
# file as written must hold only the numbers it gave, derates included.
set channel [open $sdc.new r]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s.*$} $text line] || [regexp -line {^[^#].*[\s\{"]/[[:alnum:]_]+/.*$} $text line]} {
    error "handoff: $sdc reads another file: $line"
}
if {![regexp -line {^set_timing_derate .*-late} $text]} {
    error "handoff: $sdc holds no late derate"
}
file rename -force $sdc.new $sdc
puts "handoff: wrote $sdc, grade role $::SIGNOFF_ROLE"
