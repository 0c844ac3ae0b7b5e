# ======================================================================
# clock_report.tcl : insertion delay and skew of each clock
# ======================================================================

# Reads a layout (LAYOUT, an .odb of the place-and-route tool or a DEF)
# at the slow corner, in the functional mode with the trees propagated,
# and reports for each clock the latest and earliest arrival of the
# rising edge at every register and macro clock pin. Exits with 1 when
# a clock misses its insertion or skew limit, or cannot be measured.

set root [file dirname [file dirname [file normalize [info script]]]]
set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "baldachin"}]
source $root/flow/$block_name/setup.tcl

if {![info exists ::env(LAYOUT)] || ![file exists $::env(LAYOUT)]} {
    puts "clock_report: FAIL, no layout (set LAYOUT to an .odb or .def)"
    exit 1
}
set layout $::env(LAYOUT)

# ----------------------------------------------------------------------
# Layout and slow corner
# ----------------------------------------------------------------------

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $flow(tech_lef)
    read_lef $flow(cell_lef)
    foreach lef $flow(macro_lefs) {
        read_lef $lef
    }
    read_def $layout
}
foreach lib $flow(slow_libs) {
    read_liberty $lib
}

set ::SIGNOFF_MODE   func
set ::SIGNOFF_ROLE   slow
set ::SIGNOFF_CORNER slow_1p08V_125C
set ::clock_tree_built 1
read_sdc $root/$flow(sdc)

# Routed wires are extracted. A placed layout is measured on estimates,
# and the report says so.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].spef]
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $corners(rules)
    write_spef $spef
    exec python3 $root/scripts/spef_corner.py --factor [dict get $corners(capacitance) slow] $spef $spef.slow
    read_spef $spef.slow
    file delete $spef $spef.slow
    set wires "extracted wires, capacitance times [dict get $corners(capacitance) slow] as sign-off times the slow corner"
} else {
    set_wire_rc -signal -layer $flow(wire_layer_signal)
    set_wire_rc -clock  -layer $flow(wire_layer_clock)
    estimate_parasitics -placement
    set wires "placement estimates, not extracted"
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# Drivers of the nets from each clock port down to the registers, found
# through buffers, inverters and clock gates.
set repeater {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set repeater [get_name $cell] 1
    }
}
set clock_drivers {}
set nets {}
foreach clock [dict keys $targets(insertion)] {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend nets [$port getNet]
    }
}
set seen {}
while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || !([dict exists $repeater $master] || $master in $cts(gate_cells))} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend clock_drivers "[string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]"
                lappend nets [$output getNet]
            }
        }
    }
}

# Every clock net must carry the parasitics that were read.
if {$wires ne "placement estimates, not extracted"} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing {}
    set is_clock_driver {}
    foreach name $clock_drivers {
        dict set is_clock_driver $name 1
    }
    foreach line [split $annotation \n] {
        set name [string map {\\ {}} [string trim $line]]
        if {[dict exists $is_clock_driver $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        puts "clock_report: FAIL, [llength $missing] clock nets without parasitics:"
        foreach name [lrange $missing 0 19] {
            puts "  $name"
        }
        exit 1
    }
    puts "clock_report: [llength $clock_drivers] clock nets, all with parasitics"
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [string map {\\ {}} [$inst getName]]
    }
}

puts [format "clock_report: %s at slow_1p08V_125C, late derate, %s" [file tail $layout] $wires]
puts [format "%-9s %7s %7s %11s %11s %9s %10s %9s  %s" clock sinks macros "insertion" "earliest" "skew" "registers" "limits" "verdict"]
set failed 0
set misses {}
set details {}
set arrival_of {}
foreach clock [dict keys $targets(insertion)] {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        puts "clock_report: FAIL, no clock $clock"
        set failed 1
        continue
    }
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
        puts "clock_report: FAIL, $clock reaches no register"
        set failed 1
        continue
    }
    set all {}
    set registers {}
    set macros 0
    set unclocked 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unclocked
            continue
        }
        set name [get_full_name $pin]
        dict set arrival_of $name $arrival
        lappend all [list $arrival $name]
        if {[file dirname $name] in $macro_names} {
            incr macros
        } else {
            lappend registers $arrival
        }
    }
    if {$unclocked > 0 || [llength $all] == 0} {
        puts "clock_report: FAIL, $clock has $unclocked sinks without a propagated arrival"
        set failed 1
        continue
    }
    set all [lsort -real -index 0 $all]
    lassign [lindex $all end] insertion latest
    lassign [lindex $all 0] earliest first
    set skew [expr {$insertion - $earliest}]
    set register_spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
    set insertion_limit [dict get $targets(insertion) $clock]
    set verdict pass
    if {$insertion > $insertion_limit} {
        set verdict FAIL
        lappend misses $clock:insertion
    }
    if {$skew > $targets(skew)} {
        set verdict FAIL
        lappend misses $clock:skew
    }
    puts [format "%-9s %7d %7d %8.3f ns %8.3f ns %6.3f ns %7.3f ns %4.1f/%.1f  %s" $clock [llength $sinks] $macros \
              $insertion $earliest $skew $register_spread $insertion_limit $targets(skew) $verdict]
    lappend details [format "  %-9s latest   %s" $clock $latest] [format "  %-9s earliest %s" $clock $first]
}
foreach line $details {
    puts $line
}

# ----------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------

# Each macro clock pin against the mean of the registers that take its
# read data.
foreach name $macro_names {
    set readers {}
    dict for {pin arrival} $arrival_of {
        if {[string first "[file rootname $name].read_data_q" $pin] == 0} {
            lappend readers $arrival
        }
    }
    if {[llength $readers] == 0} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$readers] / [llength $readers]}]
    dict for {pin arrival} $arrival_of {
        if {[file dirname $pin] eq $name} {
            puts [format "  advance %6.3f ns  %s" [expr {$mean - $arrival}] $pin]
        }
    }
}

# A completed report names each miss on its last line; anything else
# there means that the report did not run to its end.
if {$failed} {
    puts "clock_report: FAIL"
    exit 1
}
if {[llength $misses] > 0} {
    puts "clock_report: misses [join $misses]"
    exit 1
}
puts "clock_report: pass"
