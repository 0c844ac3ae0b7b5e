# ======================================================================
# handoff_parasitics.tcl : SPEF of every corner from one extraction
# ======================================================================

set block $::env(FLOW_BLOCK)
set out   $::env(HANDOFF_OUT)
source $::env(FLOW_ROOT)/flow/$block/setup.tcl

read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
foreach lef $flow(macro_lefs) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
file mkdir $out/logs

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# Sign-off extracts the DEF so, with the kit's rules, whose one model is
# nominal, and the cut resistances of the technology LEF. The
# place-and-route tool's own extraction gave the double-width clock
# trunks 17 to 37% less resistance, and clock arrivals up to 0.030 ns
# off sign-off's.
set nominal $out/logs/${block}_nominal.spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $corners(rules)
write_spef $nominal

# ----------------------------------------------------------------------
# Files by corner
# ----------------------------------------------------------------------

# Sign-off times the slow corner with the capacitance times 1.12 and the
# fast corner with 0.88, couplings included, and keeps the resistance.
# Every capacitance is rewritten, net totals too, and the unit stays
# 1 PF, so that a reader which takes C_UNIT as 1 PF gets the corner's
# values.
set capacitance_scale {slow_1p08V_125C 1.12
                       typ_1p20V_25C   1.00
                       fast_1p32V_m40C 0.88}

proc scale_value {line factor} {
    set at [string last " " $line]
    return [format "%s %.6g" [string range $line 0 [expr {$at - 1}]] \
                [expr {[string range $line [expr {$at + 1}] end] * $factor}]]
}

foreach corner $::env(HANDOFF_CORNERS) {
    if {![dict exists $capacitance_scale $corner]} {
        error "handoff: no capacitance scale for $corner"
    }
    set factor [dict get $capacitance_scale $corner]
    set spef $out/${block}_$corner.spef

    set input  [open $nominal r]
    set output [open $spef.new w]
    fconfigure $input  -buffersize 1048576
    fconfigure $output -buffersize 1048576
    set units   0
    set nets    0
    set section ""
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set keyword [lindex [split $line] 0]
            switch -- $keyword {
                *C_UNIT {
                    if {![regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                        error "handoff: $nominal gives $line, not 1 PF"
                    }
                    incr units
                }
                *NAME_MAP - *PORTS - *CAP - *RES - *CONN - *END {
                    set section $keyword
                }
                *D_NET {
                    set line [scale_value $line $factor]
                    incr nets
                }
                default {
                    # The layout is flat, so a slash in a name would be
                    # read as a level of hierarchy.
                    if {$section eq "*NAME_MAP" && [regexp {[^\\]/} [lindex [split $line] 1]]} {
                        error "handoff: $nominal names [lindex [split $line] 1], with a slash"
                    }
                }
            }
        } elseif {$section eq "*CAP" && $line ne ""} {
            set line [scale_value $line $factor]
        }
        puts $output $line
    }
    close $input
    close $output
    if {$units != 1 || $nets == 0} {
        error "handoff: $nominal holds $nets nets and $units capacitance units"
    }
    file rename -force $spef.new $spef
    puts "handoff: wrote $spef, $nets nets, capacitance times $factor"
}
file delete $nominal
