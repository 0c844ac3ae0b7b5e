# ======================================================================
# trunk_report.tcl : layer and width of every clock trunk segment
# ======================================================================

# Reads a routed layout (LAYOUT, an .odb or a DEF), traces each clock
# from its port and lists every wire segment of the trunk nets, those
# that drive a further clock cell. Exits with 1 when a segment lies off
# the trunk layers, is narrower than the trunk width or closer to another
# net than the trunk spacing. A segment on a lower layer counts as pin
# access when it lies within the access reach of a pin of its net; any
# other one fails.

set root [file dirname [file dirname [file normalize [info script]]]]
set block_name [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "baldachin"}]
source $root/flow/$block_name/setup.tcl
source $root/$::env(FLOW_HOOKS)

if {![info exists ::env(LAYOUT)] || ![file exists $::env(LAYOUT)]} {
    puts "trunk_report: FAIL, no layout (set LAYOUT to an .odb or .def)"
    exit 1
}
set layout $::env(LAYOUT)
set listing [expr {[info exists ::env(LISTING)] ? $::env(LISTING) : ""}]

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
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Minimum widths from the technology LEF
# ----------------------------------------------------------------------

set channel [open $flow(tech_lef) r]
set text [read $channel]
close $channel
foreach {-> layer body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1\s} $text] {
    if {[regexp {TYPE\s+ROUTING\s*;} $body] && [regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]} {
        set min_width($layer) $width
    }

    # A plain SPACING rule, or the first entry of the spacing table
    set spacings {}
    foreach {-> value} [regexp -all -inline {\n\s*SPACING\s+([0-9.]+)\s*;} $body] {
        lappend spacings $value
    }
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH\s+[0-9.]+\s+([0-9.]+)} $body -> value]} {
        lappend spacings $value
    }
    if {[llength $spacings] > 0} {
        set min_spacing($layer) [tcl::mathfunc::min {*}$spacings]
    }
}
foreach layer $targets(trunk_layers) {
    if {![info exists min_width($layer)] || ![info exists min_spacing($layer)]} {
        puts "trunk_report: FAIL, $flow(tech_lef) gives no width or spacing for $layer"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------

# The trunk is traced from each clock port through every clock cell,
# whatever rule its nets carry. A sink is a macro pin or a register's
# pin; a clock gate or any other cell that the clock reaches is a clock
# cell, and every net that drives one is a trunk net, sinks or not.
proc clock_cell {inst} {
    global cts
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[$master getName] in $cts(gate_cells) || ![$master isSequential]}]
}

set failures {}
set missed_nets {}
set trunk {}
set traced {}
set sinks 0
set leaf_nets 0
foreach clock $cts(clocks) {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend failures "no net on clock port $clock"
        continue
    }
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $traced [$net getName]]} {
            continue
        }
        dict set traced [$net getName] $clock
        set cells 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![clock_cell $inst]} {
                incr sinks
                continue
            }
            incr cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$cells > 0} {
            lappend trunk $net
        } else {
            incr leaf_nets
        }
    }
}
set ruled 0
foreach net $trunk {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $cts(trunk_rule)} {
        incr ruled
    }
}

# ----------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------

# Gap between a shape and the nearest pin of its net, the net's ports
# included, in database units.
proc pin_gap {net box} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set gap ""
    foreach pin $boxes {
        set dx [expr {max(0, max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax]))}]
        set dy [expr {max(0, max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax]))}]
        set distance [expr {max($dx, $dy)}]
        if {$gap eq "" || $distance < $gap} {
            set gap $distance
        }
    }
    return $gap
}

# Shapes of other nets on the trunk layers, and the macros' pins and
# obstructions there, in bins of 5 um, for the spacing of each segment.
set bin [expr {5 * $units}]
proc add_neighbour {layer name x0 y0 x1 y1} {
    global neighbours bin targets
    if {$layer ni $targets(trunk_layers)} {
        return
    }
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            lappend neighbours($layer,$i,$j) [list $name $x0 $y0 $x1 $y1]
        }
    }
}
proc add_via_boxes {name via x y} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
            add_neighbour [[$box getTechLayer] getName] $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}
set shapes [flow_wire_shapes]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                add_via_boxes $name $via $x $y
            } else {
                set box [$shape getBox]
                add_neighbour [[$shape getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_neighbour [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            add_via_boxes $name $via $x $y
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    set orient [$inst getOrient]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            set boxes [concat $boxes [$mpin getGeometry]]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] eq "NULL"} {
            continue
        }
        set layer [[$box getTechLayer] getName]
        if {$orient eq "R0"} {
            add_neighbour $layer [$inst getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        } elseif {$orient eq "MX"} {
            add_neighbour $layer [$inst getName] [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
                [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]
        } else {
            set outline [$inst getBBox]
            add_neighbour $layer [$inst getName] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
        }
    }
}

# Distance from a shape to the nearest shape of another net on its layer,
# in database units; -1 when none lies within 2 um.
proc spacing_of {name layer x0 y0 x1 y1} {
    global neighbours bin units
    set reach [expr {2 * $units}]
    set best -1
    for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
        for {set j [expr {($y0 - $reach) / $bin}]} {$j <= ($y1 + $reach) / $bin} {incr j} {
            if {![info exists neighbours($layer,$i,$j)]} {
                continue
            }
            foreach other $neighbours($layer,$i,$j) {
                lassign $other other_name ox0 oy0 ox1 oy1
                if {$other_name eq $name} {
                    continue
                }
                set dx [expr {max(0, max($ox0 - $x1, $x0 - $ox1))}]
                set dy [expr {max(0, max($oy0 - $y1, $y0 - $oy1))}]
                set distance [expr {$dx > 0 && $dy > 0 ? sqrt(double($dx) * $dx + double($dy) * $dy) : max($dx, $dy)}]
                if {$distance <= $reach && ($best < 0 || $distance < $best)} {
                    set best $distance
                }
            }
        }
    }
    return $best
}

set reach [expr {round($targets(pin_access) * $units)}]
set lines {}
set counts {}
set per_net {}
set unrouted 0
foreach net [lsort -dictionary -index 0 [lmap net $trunk {list [$net getName] $net}]] {
    lassign $net name net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        lappend failures "trunk net $name has no wire"
        continue
    }
    set shapes [flow_wire_shapes]
    set shape [odb::dbShape]
    set pieces {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            dict incr counts vias
            continue
        }
        set box [$shape getBox]
        lappend pieces [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
    }

    # Wide pieces first: a narrow piece that lies mostly on a wide one of
    # its layer is a patch the router added at a via, not a segment.
    set wide {}
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1
        set width [expr {double(min($x1 - $x0, $y1 - $y0)) / $units}]
        if {$layer in $targets(trunk_layers) && $width >= $targets(trunk_width) * $min_width($layer) - 0.0005} {
            dict lappend wide $layer [list $x0 $y0 $x1 $y1]
        }
    }
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1 box
        set width  [expr {double(min($x1 - $x0, $y1 - $y0)) / $units}]
        set length [expr {double(max($x1 - $x0, $y1 - $y0)) / $units}]
        set gap [pin_gap $net $box]
        set covered 0.0
        if {[dict exists $wide $layer]} {
            foreach other [dict get $wide $layer] {
                lassign $other ox0 oy0 ox1 oy1
                set dx [expr {min($x1, $ox1) - max($x0, $ox0)}]
                set dy [expr {min($y1, $oy1) - max($y0, $oy0)}]
                if {$dx > 0 && $dy > 0} {
                    set covered [expr {$covered + double($dx) * $dy}]
                }
            }
        }
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set spacing ""
        if {$layer in $targets(trunk_layers) && $width >= $targets(trunk_width) * $min_width($layer) - 0.0005} {
            set kind trunk
            set verdict pass
            set spacing [spacing_of $name $layer $x0 $y0 $x1 $y1]
            set spacing_target [expr {$targets(trunk_width) * $min_spacing($layer)}]
            if {$spacing >= 0 && double($spacing) / $units < $spacing_target - 0.0005} {
                set verdict FAIL
            }
            if {$spacing >= 0 && (![info exists least_spacing($layer)] || $spacing < $least_spacing($layer))} {
                set least_spacing($layer) $spacing
            }
            dict incr per_net "$name $layer"
        } elseif {$covered >= 0.5 * $area} {
            set kind patch
            set verdict pass
        } elseif {$gap ne "" && $gap <= $reach} {
            set kind access
            set verdict pass
        } else {
            set kind trunk
            set verdict FAIL
        }
        dict incr counts "$kind $layer $verdict"
        set shown_spacing [expr {$spacing eq "" ? "" : ($spacing < 0 ? "over 2" : [format "%.3f" [expr {double($spacing) / $units}]])}]
        lappend lines [format "%-40s %-7s %-6s %6.3f um %9.2f um %8.2f um %8s  %s" $name $layer $kind $width $length \
                           [expr {$gap eq "" ? -1 : double($gap) / $units}] $shown_spacing $verdict]
        if {$verdict ne "pass"} {
            dict set missed_nets $name 1
            set spaced [expr {$shown_spacing eq "" ? "" : ", $shown_spacing um from another net"}]
            lappend failures [format "%s: %s segment of %.3f um width%s, at (%.2f %.2f)" \
                                  $name $layer $width $spaced [expr {double($x0) / $units}] [expr {double($y0) / $units}]]
        }
    }
}

if {$listing ne ""} {
    set channel [open $listing w]
    puts $channel [format "%-40s %-7s %-6s %9s %12s %11s %8s  %s" net layer kind width length "pin gap" spacing verdict]
    foreach line $lines {
        puts $channel $line
    }
    puts $channel ""
    puts $channel [format "%-40s %8s %8s %s" "trunk net" Metal4 Metal5 rule]
    foreach net [lsort -dictionary [lmap net $trunk {$net getName}]] {
        set rule [[$block findNet $net] getNonDefaultRule]
        puts $channel [format "%-40s %8d %8d %s" $net \
                           [expr {[dict exists $per_net "$net Metal4"] ? [dict get $per_net "$net Metal4"] : 0}] \
                           [expr {[dict exists $per_net "$net Metal5"] ? [dict get $per_net "$net Metal5"] : 0}] \
                           [expr {$rule eq "NULL" ? "none" : [$rule getName]}]]
    }
    close $channel
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

puts [format "trunk_report: %s, %d clock nets traced, %d trunk nets (%d with rule %s), %d leaf nets, %d sinks" \
          [file tail $layout] [dict size $traced] [llength $trunk] $ruled $cts(trunk_rule) $leaf_nets $sinks]
puts [format "trunk_report: %d segments, %d vias, %d trunk nets with a segment off the rule" [llength $lines] \
          [expr {[dict exists $counts vias] ? [dict get $counts vias] : 0}] [dict size $missed_nets]]
foreach layer $targets(trunk_layers) {
    puts [format "  %-7s minimum width %.3f um, trunk width at least %.3f um; minimum spacing %.3f um, trunk spacing at least %.3f um, least found %s" \
              $layer $min_width($layer) [expr {$targets(trunk_width) * $min_width($layer)}] $min_spacing($layer) \
              [expr {$targets(trunk_width) * $min_spacing($layer)}] \
              [expr {[info exists least_spacing($layer)] ? [format "%.3f um" [expr {double($least_spacing($layer)) / $units}]] : "none within 2 um"}]]
}
set bare 0
foreach net $trunk {
    set name [$net getName]
    if {![dict exists $per_net "$name Metal4"] && ![dict exists $per_net "$name Metal5"]} {
        incr bare
    }
}
puts [format "  %d trunk nets without any trunk-width segment on %s" $bare [join $targets(trunk_layers) " or "]]
dict for {key count} $counts {
    if {$key ne "vias"} {
        puts [format "  %-24s %6d segments" $key $count]
    }
}
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    if {[llength $failures] > 20} {
        puts "  ... [expr {[llength $failures] - 20}] more"
    }
    puts "trunk_report: [llength $failures] faults"
    puts "trunk_report: misses [join [lsort -dictionary [dict keys $missed_nets]]]"
    exit 1
}
puts "trunk_report: pass"
