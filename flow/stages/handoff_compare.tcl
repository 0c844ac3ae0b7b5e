# ======================================================================
# handoff_compare.tcl : read-back slack against the sign-off report
# ======================================================================

package require json

set block $::env(FLOW_BLOCK)
set out   $::env(HANDOFF_OUT)
source $::env(FLOW_ROOT)/flow/$block/setup.tcl
if {[info exists ::env(FLOW_SDC)]} {
    set flow(sdc) $::env(FLOW_SDC)
}

set report_file $out/logs/compare.rpt
set report [open $report_file.new w]
proc note {text} {
    puts $::report $text
    puts "handoff: $text"
}

# ----------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------

set signoff $::env(HANDOFF_SIGNOFF)
if {![file isfile $signoff]} {
    error "handoff: no sign-off report at $signoff"
}
set channel [open $signoff r]
set text [read $channel]
close $channel
if {[catch {json::json2dict $text} judged]} {
    error "handoff: $signoff does not parse as JSON ($judged)"
}
foreach key {verdict figures inputs} {
    if {![dict exists $judged $key]} {
        error "handoff: $signoff has no $key"
    }
}

# Sign-off must have judged this layout, as the DEF written beside the
# database, and these constraints. The files are matched by content,
# so a run on a copy of the layout counts.
set layout [file rootname $::env(HANDOFF_DB)].def
set judged_files {}
foreach file [list $layout $flow(sdc)] {
    set digest [lindex [exec sha256sum $file] 0]
    set judged_file {}
    dict for {name value} [dict get $judged inputs] {
        if {$value eq $digest && [file extension $name] eq [file extension $file]} {
            set judged_file $name
        }
    }
    if {$judged_file eq ""} {
        error "handoff: $signoff did not judge $file as it is now (inputs [join [dict keys [dict get $judged inputs]] {, }])"
    }
    lappend judged_files $judged_file
}
note ""
note "sign-off  $signoff, verdict [dict get $judged verdict], judged [join $judged_files {, }]"

# ----------------------------------------------------------------------
# Worst slack by mode
# ----------------------------------------------------------------------

# The worst of each mode over the corners, with its corner, on both
# sides. Sign-off's setup figure counts recovery and its hold figure
# removal, as the read-back does.
set figures [dict get $judged figures]
set rows {}
foreach mode $::env(HANDOFF_MODES) {
    foreach {check column} {setup 2 hold 3} {
        set judged_worst {}
        set read_worst {}
        foreach corner $::env(HANDOFF_CORNERS) {
            set key ${check}_slack_${mode}_${corner}_ns
            if {![dict exists $figures $key]} {
                error "handoff: $signoff has no figure $key"
            }
            set value [dict get $figures $key]
            if {![string is double -strict $value]} {
                error "handoff: $signoff gives $key as '$value'"
            }
            if {$judged_worst eq "" || $value < [lindex $judged_worst 0]} {
                set judged_worst [list $value $corner]
            }

            set channel [open $out/logs/slack_${mode}_$corner.txt r]
            set value [lindex [read $channel] $column]
            close $channel
            if {![string is double -strict $value]} {
                error "handoff: no $check slack in $out/logs/slack_${mode}_$corner.txt"
            }
            if {$read_worst eq "" || $value < [lindex $read_worst 0]} {
                set read_worst [list $value $corner]
            }
        }
        lappend rows [list $mode $check {*}$judged_worst {*}$read_worst \
                          [expr {[lindex $read_worst 0] - [lindex $judged_worst 0]}]]
    }
}

note "Worst slack over the corners, sign-off against the views read back"
set form "%-6s %-6s %12s  %-16s %12s  %-16s %13s"
note [format $form mode check "sign-off ns" corner "read-back ns" corner "difference ns"]
set form "%-6s %-6s %12.3f  %-16s %12.3f  %-16s %+13.3f"
foreach row $rows {
    note [format $form {*}$row]
}

# The mode files carry the slow corner's end-of-life cell derate, which
# at the fast corner lengthens the capture clock as the aged modes do.
foreach mode $::env(HANDOFF_MODES) {
    set aged {}
    foreach corner $::env(HANDOFF_CORNERS) {
        set key hold_slack_${mode}_aged_${corner}_ns
        if {[dict exists $figures $key]} {
            lappend aged [dict get $figures $key]
        }
    }
    if {[llength $aged]} {
        note [format "sign-off worst hold in %s_aged %.3f ns" $mode [tcl::mathfunc::min {*}$aged]]
    }
}

close $report
file rename -force $report_file.new $report_file
