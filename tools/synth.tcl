# ======================================================================
# synth.tcl : gatesyn synthesis of baldachin at the slow corner
# ======================================================================

# Arguments
set options [dict create -top baldachin -threads 4]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {-files -sdc -out -libs -lefs} {
    if {![dict exists $options $key]} {
        error "synth.tcl needs $key"
    }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# Barred: scan flops until the scan swap after the floorplan, delay
# cells, which layout keeps for hold repair, and three-state drivers and
# bus holders, which the block never needs, and the cells of the kit's
# exclusion lists. The kit's Liberty already bars fill, decap, antenna
# and clock gate cells, and the pad library is not read at all.
set dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
}

# Cells first: the first Liberty sets the units.
read_liberty -dont_use $dont_use {*}[dict get $options -libs]
read_lef {*}[dict get $options -lefs]

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
set channel [open [dict get $options -files] r]
set sources {}
set includes {}
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} {
        continue
    } elseif {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend includes -include $folder
    } else {
        lappend sources $line
    }
}
close $channel
if {![llength $sources]} {
    error "[dict get $options -files] lists no source"
}
read_rtl -top $top {*}$includes {*}$sources

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------
# Registers keep their names, values and polarity, so that sign-off's
# register checks and the equivalence check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_fe_n}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Functional mode at the slow corner, with the grade's late derate
set SIGNOFF_MODE   func
set SIGNOFF_ROLE   slow
set SIGNOFF_CORNER slow_1p08V_125C

# Each read_sdc lets the constraints read one more folder, and the
# folders add up: the kit's cell libraries for the grade's limits, then
# the sign-off helper for the port budgets.
set sdc [dict get $options -sdc]
set kit_libraries [file dirname [lindex [dict get $options -libs] 0]]
read_sdc -read_dir $kit_libraries [file join [file dirname $sdc] grade corner.tcl]
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay as instantiated, also where one is always enabled
set clock_gates {}
foreach cell [get_cells -hierarchical *u_gate] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
synthesize -stages [file join $out stages]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
report_results                      > [file join $out synth_results.txt]
report_estimate -path_count 4       > [file join $out synth_estimate.txt]
report_checks -group_path_count 20  > [file join $out synth_paths.txt]
report_cell_usage -flat             > [file join $out synth_cell_usage.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out synth_limits.txt]

# Cell counts
set count [dict create cells 0 buffers 0 inverters 0 flops 0 clock_gates 0 macros 0 area 0.0 macro_area 0.0]
set flops [dict create]
foreach register [all_registers -cells] {
    dict set flops [get_full_name $register] 1
}
foreach cell [get_cells -hierarchical *] {
    set area [get_property $cell area]
    dict incr count cells
    dict set count area [expr {[dict get $count area] + $area}]
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set count macro_area [expr {[dict get $count macro_area] + $area}]
    } elseif {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr count inverters
    } elseif {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        dict incr count clock_gates
    } elseif {[dict exists $flops [get_full_name $cell]]} {
        dict incr count flops
    }
}
set channel [open [file join $out synth_counts.txt] w]
puts $channel [format "%-28s %12d" cells                    [dict get $count cells]]
puts $channel [format "%-28s %12d" "cells without buffers"  [expr {[dict get $count cells] - [dict get $count buffers]}]]
puts $channel [format "%-28s %12d" buffers                  [dict get $count buffers]]
puts $channel [format "%-28s %12d" inverters                [dict get $count inverters]]
puts $channel [format "%-28s %12d" flops                    [dict get $count flops]]
puts $channel [format "%-28s %12d" "clock gates"            [dict get $count clock_gates]]
puts $channel [format "%-28s %12d" macros                   [dict get $count macros]]
puts $channel [format "%-28s %12.1f" "area um2"             [dict get $count area]]
puts $channel [format "%-28s %12.1f" "cell area um2"        [expr {[dict get $count area] - [dict get $count macro_area]}]]
puts $channel [format "%-28s %12.3f" "worst setup slack ns" [worst_slack -max]]
close $channel

# Netlist last, so that a finished file means a finished run
write_netlist [file join $out $top.v]
