# ======================================================================
# handoff_read_timing.tcl : one mode and corner timed from the views
# ======================================================================

set block  $::env(FLOW_BLOCK)
set out    $::env(HANDOFF_OUT)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source $::env(FLOW_ROOT)/flow/$block/setup.tcl
source $::env(FLOW_ROOT)/flow/stages/handoff_libraries.tcl

# The report is renamed into place at the end, so a session that stops
# leaves no target behind.
set report_file $out/logs/read_timing_${mode}_$corner.rpt
set report [open $report_file.new w]
proc note {text} {
    puts $::report $text
    puts "handoff: $text"
}

# ----------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------

read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
foreach lef $flow(macro_lefs) {
    read_lef $lef
}
foreach library [handoff_libraries $corner] {
    read_liberty $library
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

read_verilog $out/$block.v
link_design $block

set block_db [ord::get_db_block]
set first [expr {$mode eq [lindex $::env(HANDOFF_MODES) 0]}]
if {$first && $corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
    note [format "netlist   %s.v, %d instances, %d nets, %d ports" $block \
              [llength [$block_db getInsts]] [llength [$block_db getNets]] [llength [$block_db getBTerms]]]
}

# The ports must be the abstract's signal pins, as the abstract's own
# session listed them.
set channel [open $out/logs/abstract_pins.txt r]
set abstract_pins [lsort [split [string trim [read $channel]] \n]]
close $channel
set ports [lsort [lmap bterm [$block_db getBTerms] {$bterm getName}]]
if {$ports ne $abstract_pins} {
    set differing {}
    foreach name [concat $ports $abstract_pins] {
        if {($name in $ports) != ($name in $abstract_pins)} {
            lappend differing $name
        }
    }
    error "handoff: the netlist ports and the abstract pins differ in [llength $differing] names ([lrange $differing 0 4])"
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# The SPEF comes after the SDC, whose port loads are timed only once
# the parasitics are read again.
set sdc  $out/${block}_${mode}_$corner.sdc
set spef $out/${block}_$corner.spef
foreach file [list $sdc $spef] {
    if {![file isfile $file]} {
        error "handoff: $file is missing"
    }
}
read_sdc $sdc
read_spef $spef

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
    error "handoff: $sdc defines no clock"
}
note [format "sdc       %-34s clocks %s" [file tail $sdc] [join $clocks {, }]]

set channel [open $sdc r]
set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $channel]]
close $channel
if {[llength $derates] == 0} {
    error "handoff: $sdc sets no derate"
}
note "derates   [join [lmap line $derates {string range $line 18 end}] {, }]"

# Every driver with a load must be annotated by the corner's file. The
# timer also lists drivers without a load (unused inputs, Q_N and SRAM
# outputs), which have no wire to extract. Once a corner is enough.
if {$first} {
    set listing $out/logs/annotation_$corner.txt
    report_parasitic_annotation -report_unannotated > $listing
    set channel [open $listing r]
    set lines [split [read $channel] \n]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
        error "handoff: no annotation count in $listing"
    }

    set unloaded 0
    set missing {}
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        if {[string match Found* $name]} {
            break
        }
        if {$name eq ""} {
            continue
        }
        # An input port's net has the port's name.
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "handoff: $listing names $name, which the netlist lacks"
        }
        set loads 0
        if {$net ni {"" NULL}} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 +
                             [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$loads == 0} {
            incr unloaded
        } else {
            lappend missing $name
        }
    }
    if {$unloaded + [llength $missing] != $listed} {
        error "handoff: $listing lists $listed drivers, of which [expr {$unloaded + [llength $missing]}] were read"
    }
    if {[llength $missing]} {
        error "handoff: $spef leaves [llength $missing] drivers with loads unannotated ([lrange $missing 0 4])"
    }
    if {![regexp {Found 0 partially unannotated drivers} [join $lines \n]]} {
        error "handoff: $spef leaves drivers partly unannotated, see $listing"
    }
    note [format "spef      %-34s every driver annotated, %d drivers without load" \
              [file tail $spef] $unloaded]
}

# ----------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------

# Setup counts recovery and hold counts removal, as in sign-off's
# figures.
set setup [worst_slack -max]
set hold  [worst_slack -min]
set channel [open $out/logs/slack_${mode}_$corner.txt w]
puts $channel [format "%s %s %.6f %.6f" $mode $corner $setup $hold]
close $channel
note [format "slack     %-6s at %-16s setup %7.3f ns, hold %7.3f ns" $mode $corner $setup $hold]

close $report
file rename -force $report_file.new $report_file
