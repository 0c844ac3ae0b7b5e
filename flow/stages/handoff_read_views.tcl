# ======================================================================
# handoff_read_views.tcl : abstract and timing views read back
# ======================================================================

set block $::env(FLOW_BLOCK)
set out   $::env(HANDOFF_OUT)
source $::env(FLOW_ROOT)/flow/$block/setup.tcl

# The report is renamed into place at the end, so a session that stops
# leaves no target behind.
set report_file $out/logs/read_views.rpt
set report [open $report_file.new w]
proc note {text} {
    puts $::report $text
    puts "handoff: $text"
}

# Late clock-to-output of each output pin in a timing view, from the
# first entry (least slew and load) of its edge arcs. The model keeps
# its early arcs in the groups with an sdf_cond.
proc clock_to_output {file} {
    set found {}
    set pin ""
    set late 0
    set wanted 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set late 0
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set late 0
        } elseif {[regexp {timing_type\s*:\s*(rising|falling)_edge} $line]} {
            set late 1
        } elseif {[regexp {sdf_cond} $line]} {
            set late 0
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set wanted $late
        } elseif {$wanted && [regexp {values\("\s*([-0-9.eE+]+)} $line -> value]} {
            if {![dict exists $found $pin] || $value > [dict get $found $pin]} {
                dict set found $pin $value
            }
            set wanted 0
        }
    }
    close $channel
    return $found
}

proc layer_names {boxes} {
    set names {}
    foreach box $boxes {
        lappend names [[$box getTechLayer] getName]
    }
    return [lsort -unique $names]
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

read_lef $flow(tech_lef)
read_lef $out/$block.lef

set master [[ord::get_db] findMaster $block]
if {$master eq "NULL" || ![$master isBlock]} {
    error "handoff: $out/$block.lef holds no block named $block"
}
note [format "abstract  %s, %.2f x %.2f um" $block \
          [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

# Obstructions on every routing layer from Metal1 to the top signal
# layer, and none on the supply pin layer
set top_signal [lindex [split $flow(signal_layers) -] end]
set expected {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    lappend expected [$layer getName]
    if {[$layer getName] eq $top_signal} {
        break
    }
}
set blocked [layer_names [$master getObstructions]]
if {$blocked ne [lsort $expected]} {
    error "handoff: the abstract blocks [join $blocked {, }], not [join $expected {, }]"
}
note "obstructions on [join $expected {, }]"

# Signal pins on signal layers, supply pins on the stripes alone
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    set layers [layer_names $boxes]
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne [list $grid(strap_layer)]} {
            error "handoff: supply pin $name lies on [join $layers {, }]"
        }
        lappend supply_pins $name
        note "supply pin $name  [$mterm getSigType], [llength $boxes] stripes on $layers"
    } else {
        if {[llength $boxes] == 0 || [lsearch -exact $expected [lindex $layers end]] < 0} {
            error "handoff: signal pin $name lies on [join $layers {, }]"
        }
        lappend signal_pins $name
    }
}
if {[lsort $supply_pins] ne [lsort [list $flow(power_net) $flow(ground_net)]]} {
    error "handoff: supply pins [join $supply_pins {, }] in place of $flow(power_net) and $flow(ground_net)"
}
note "signal pins [llength $signal_pins]"

set channel [open $out/logs/abstract_pins.txt w]
puts $channel [join [lsort $signal_pins] \n]
close $channel

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Each view has one cell with exactly the abstract's signal pins.
foreach corner $::env(HANDOFF_CORNERS) {
    set library ${block}_$corner
    read_liberty $out/$library.lib
    set cell [get_lib_cells -quiet $library/$block]
    if {$cell eq ""} {
        error "handoff: $out/$library.lib has no cell $block"
    }
    set missing {}
    foreach name $signal_pins {
        if {[get_lib_pins -quiet $library/$block/$name] eq ""} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "handoff: $library lacks [llength $missing] pins of the abstract ([lrange $missing 0 4])"
    }
    set bits 0
    foreach pin [get_lib_pins $library/$block/*] {
        incr bits [expr {![$pin is_bus]}]
    }
    if {$bits != [llength $signal_pins]} {
        error "handoff: $library has $bits pins, the abstract [llength $signal_pins]"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
        error "handoff: $library has no timing arcs"
    }

    set channel [open $out/$library.lib r]
    set text [read $channel]
    close $channel
    foreach name $pins(clocks) {
        if {![regexp [format {pin\("%s"\) \{[^\}]*clock : true;} $name] $text]} {
            error "handoff: $library does not mark $name as a clock"
        }
    }
    set outputs($corner) [clock_to_output $out/$library.lib]
    if {[dict size $outputs($corner)] == 0} {
        error "handoff: $library has no clock-to-output arc"
    }
    note [format "liberty   %-34s %d pins, %d arc sets, %d outputs timed from a clock" \
              $library $bits $arcs [dict size $outputs($corner)]]
}

# A model written with several corners loaded takes the slow corner's
# clock-to-output at each of them. The fast view must be quicker than
# the slow one at every output.
set slow [lindex $::env(HANDOFF_CORNERS) 0]
set fast [lindex $::env(HANDOFF_CORNERS) end]
dict for {name delay} $outputs($slow) {
    if {![dict exists $outputs($fast) $name]} {
        error "handoff: the $fast view has no clock-to-output arc at $name"
    }
    if {[dict get $outputs($fast) $name] >= $delay} {
        error "handoff: $name leaves the clock no sooner at $fast ([dict get $outputs($fast) $name] ns) than at $slow ($delay ns)"
    }
}
set sample [lindex [lsort [dict keys $outputs($slow)]] 0]
if {[dict exists $outputs($slow) pt_valid]} {
    set sample pt_valid
}
note [format "clock to %-11s %s" $sample \
          [join [lmap corner $::env(HANDOFF_CORNERS) {format "%s %.3f ns" $corner [dict get $outputs($corner) $sample]}] {, }]]

close $report
file rename -force $report_file.new $report_file
