# ======================================================================
# timing.tcl : slow-corner setup report of the placed design
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
flow_begin timing
flow_open 6_detail_place
flow_read_constraints
flow_estimate placement

set report $flow(results)/reports/6_timing.rpt
set fields {-fields {capacitance slew fanout} -digits 3}

# Lists paths by slack, start and end, in the report and the log.
proc path_table {report title paths count} {
    set channel [open $report a]
    set lines [list "" $title [format "%9s  %-56s  %s" "slack ns" startpoint endpoint]]
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        lappend lines [format "%9.3f  %-56s  %s" [get_property $path slack] \
                           [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
    }
    foreach line $lines {
        puts $channel $line
        puts "timing: $line"
    }
    close $channel
}

puts "timing: writing $report"
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

set worst [find_timing_paths -path_delay max -group_path_count $timing(worst_paths) -sort_by_slack]
path_table $report "Worst setup paths" $worst $timing(worst_paths)
report_checks -path_delay max -group_path_count 1 {*}$fields >> $report

# ----------------------------------------------------------------------
# SRAM read paths
# ----------------------------------------------------------------------

set read_data {}
foreach inst [insts_matching RM_IHPSG13_*] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend read_data [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $read_data] == 0} {
    error "timing: no connected SRAM output"
}
set sram [find_timing_paths -path_delay max -through $read_data \
              -group_path_count $timing(sram_paths) -sort_by_slack]
path_table $report "SRAM read paths" $sram $timing(sram_paths)
report_checks -path_delay max -through $read_data -group_path_count 1 {*}$fields >> $report

# ----------------------------------------------------------------------
# ACS unit and its metric loop
# ----------------------------------------------------------------------

# Register to register within a pattern, ending on data pins, so the scan
# hops between the registers stay out.
foreach {title pattern} [list "ACS unit paths" $timing(acs_pattern) "ACS metric loop paths" $timing(acs_loop)] {
    set registers {}
    foreach register [all_registers -cells] {
        if {[string match $pattern [get_full_name $register]]} {
            lappend registers $register
        }
    }
    set data [get_pins -of_objects $registers -filter "name == D"]
    if {[llength $data] == 0} {
        error "timing: no registers match $pattern"
    }
    set paths [find_timing_paths -path_delay max -from $registers -to $data \
                   -group_path_count $timing(acs_paths) -sort_by_slack]
    if {[llength $paths] == 0} {
        error "timing: no register-to-register path within $pattern"
    }
    path_table $report $title $paths $timing(acs_paths)
    report_checks -path_delay max -from $registers -to $data -group_path_count 1 {*}$fields >> $report
}

report_worst_slack -max
report_tns
