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
set layout $::env(HANDOFF_DEF)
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
# Worst slack by mode and corner
# ----------------------------------------------------------------------

# Each mode and corner is set against sign-off's same mode and corner.
# Sign-off's setup figure counts recovery and its hold figure removal,
# as the read-back does. A difference over the tolerance fails the step
# once the table is written.
set tolerance 0.010
set figures [dict get $judged figures]
set rows {}
set over {}
foreach mode $::env(HANDOFF_MODES) {
    foreach corner $::env(HANDOFF_CORNERS) {
        set slack_file $out/logs/slack_${mode}_$corner.txt
        if {![file isfile $slack_file]} {
            error "handoff: no read-back slack in $slack_file"
        }
        set channel [open $slack_file r]
        set read_back [read $channel]
        close $channel
        if {[lrange $read_back 0 1] ne [list $mode $corner]} {
            error "handoff: $slack_file holds '[string trim $read_back]'"
        }

        set row [list $mode $corner]
        foreach {check column} {setup 2 hold 3} {
            set key ${check}_slack_${mode}_${corner}_ns
            if {![dict exists $figures $key]} {
                error "handoff: $signoff has no figure $key"
            }
            set judged_value [dict get $figures $key]
            if {![string is double -strict $judged_value]} {
                error "handoff: $signoff gives $key as '$judged_value'"
            }
            set read_value [lindex $read_back $column]
            if {![string is double -strict $read_value]} {
                error "handoff: no $check slack in $slack_file"
            }
            set difference [expr {$read_value - $judged_value}]
            if {abs($difference) < 0.0005} {
                set difference 0.0
            }
            if {abs($difference) > $tolerance} {
                lappend over "$mode $check at $corner ([format %+.3f $difference] ns)"
            }
            lappend row $judged_value $read_value $difference
        }
        lappend rows $row
    }
}

note "Worst slack by mode and corner in ns, sign-off against the views read back"
set form "%-10s  %-16s  %14s %10s %10s  %14s %10s %10s"
note [format $form mode corner "setup sign-off" read-back difference "hold sign-off" read-back difference]
set form "%-10s  %-16s  %14.3f %10.3f %+10.3f  %14.3f %10.3f %+10.3f"
foreach row $rows {
    note [format $form {*}$row]
}
if {[llength $over]} {
    note "over the tolerance of $tolerance ns: [join $over {, }]"
} else {
    note "every difference is within $tolerance ns"
}

close $report
file rename -force $report_file.new $report_file
if {[llength $over]} {
    error "handoff: the read-back differs from sign-off by more than $tolerance ns in [llength $over] figures"
}
