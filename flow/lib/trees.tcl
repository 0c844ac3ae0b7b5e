# ======================================================================
# trees.tcl : fanout trees rebuilt by place
# ======================================================================

# The kit's Liberty default for a key such as default_max_fanout, read as
# the grade's limits read it.
proc kit_liberty_default {liberty key} {
    set channel [open $liberty r]
    set value ""
    while {[gets $channel line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
        if {[regexp "^\\s*${key}\\s*:\\s*(\[0-9.eE+-\]+)" $line -> value]} {
            break
        }
    }
    close $channel
    if {$value eq ""} {
        error "ties: $liberty gives no $key"
    }
    return $value
}

# ----------------------------------------------------------------------
# Groups by place
# ----------------------------------------------------------------------

# Splits points {x y ...} (database units) into groups of at most fanout
# points whose box has a half-perimeter of at most span (database units).
# A group grows from the south-western point left, nearest first.
proc flow_group_by_place {points fanout span} {
    set indices {}
    for {set i 0} {$i < [llength $points]} {incr i} {
        lappend indices $i
    }
    set indices [lsort -command [list flow_compare_points $points] $indices]
    array set bin {}
    foreach i $indices {
        lassign [lindex $points $i] x y
        lappend bin([expr {$x / $span}],[expr {$y / $span}]) $i
    }
    array set taken {}
    set groups {}
    foreach seed $indices {
        if {[info exists taken($seed)]} {
            continue
        }
        set taken($seed) 1
        lassign [lindex $points $seed] x0 y0
        set members [list $seed]
        set x1 $x0
        set y1 $y0
        set x2 $x0
        set y2 $y0
        set bx [expr {$x0 / $span}]
        set by [expr {$y0 / $span}]
        set candidates {}
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                set name [expr {$bx + $dx}],[expr {$by + $dy}]
                if {![info exists bin($name)]} {
                    continue
                }
                foreach j $bin($name) {
                    if {![info exists taken($j)]} {
                        lassign [lindex $points $j] x y
                        lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $j]
                    }
                }
            }
        }
        foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
            if {[llength $members] >= $fanout} {
                break
            }
            set j [lindex $candidate 1]
            lassign [lindex $points $j] x y
            set nx1 [expr {min($x1, $x)}]
            set ny1 [expr {min($y1, $y)}]
            set nx2 [expr {max($x2, $x)}]
            set ny2 [expr {max($y2, $y)}]
            if {($nx2 - $nx1) + ($ny2 - $ny1) > $span} {
                continue
            }
            lassign [list $nx1 $ny1 $nx2 $ny2] x1 y1 x2 y2
            lappend members $j
            set taken($j) 1
        }
        lappend groups $members
    }
    return $groups
}

proc flow_compare_points {points a b} {
    lassign [lindex $points $a] xa ya
    lassign [lindex $points $b] xb yb
    if {$xa != $xb} {
        return [expr {$xa < $xb ? -1 : 1}]
    }
    if {$ya != $yb} {
        return [expr {$ya < $yb ? -1 : 1}]
    }
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# Span of a group of fanout sinks among count sinks spread over the core:
# the side of the square that holds fanout of them at their mean density,
# taken twice as a half-perimeter.
proc flow_group_span {fanout count} {
    set core [[ord::get_db_block] getCoreArea]
    set area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
    return [expr {2.0 * sqrt($fanout * $area / max($count, 1))}]
}

# ----------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::place(repeater_cells) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Sinks of the repeater tree on net, as {iterm inverted}, and the tree's
# repeaters, or an empty result where the tree reaches a port, a fixed or
# dont_touch cell, or a net under dont_touch.
proc repeater_tree {net} {
    set sinks {}
    set repeaters {}
    set stack [list [list $net 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net inverted
        set stack [lrange $stack 0 end-1]
        if {[$net isDoNotTouch] || ([llength $repeaters] && [llength [$net getBTerms]])} {
            return {}
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst] && ![$inst isDoNotTouch] && ![$inst isFixed]} {
                set output [repeater_output $inst]
                if {$output eq "" || [$output getNet] eq "NULL"} {
                    return {}
                }
                lappend repeaters $inst
                set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend stack [list [$output getNet] [expr {$inverted ^ $flip}]]
            } else {
                lappend sinks [list $iterm $inverted]
            }
        }
    }
    return [list $sinks $repeaters]
}

# Rebuilds every repeater tree with at least min_sinks sinks as a tree of
# buffers, fanout at most fanout, grouped by place level by level. The
# span of a level is that of the level below times the square root of
# the fanout, since each level's groups cover fanout times the area.
# Sinks that the old tree inverted hang on one inverter at the root.
proc flow_rebuild_fanout_trees {min_sinks fanout cells} {
    set block [ord::get_db_block]
    set roots {}
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![is_repeater $driver]} {
                dict set roots [$net getName] $net
            }
        }
    }

    set rebuilt {}
    set index 0
    dict for {name net} $roots {
        set tree [repeater_tree $net]
        if {$tree eq "" || [llength [lindex $tree 0]] < $min_sinks} {
            continue
        }
        lassign $tree sinks repeaters

        # The old tree goes, with its inner nets
        set inner {}
        foreach inst $repeaters {
            set output [repeater_output $inst]
            lappend inner [$output getNet]
            odb::dbInst_destroy $inst
        }
        foreach sink $sinks {
            [lindex $sink 0] disconnect
        }
        foreach old $inner {
            odb::dbNet_destroy $old
        }

        set removed [llength $repeaters]
        set added 0
        foreach polarity {0 1} {
            set items {}
            foreach sink $sinks {
                if {[lindex $sink 1] == $polarity} {
                    lassign [pin_xy [lindex $sink 0]] x y
                    lappend items [list $x $y [lindex $sink 0]]
                }
            }
            if {![llength $items]} {
                continue
            }
            set top $net
            if {$polarity} {
                set top [flow_tree_cell $block $::place(tree_inverter) $net [lindex $items 0] index]
                incr added
            }
            set span [flow_group_span $fanout [llength $items]]
            set level 0
            while {[llength $items] > $fanout} {
                set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
                set next {}
                foreach group [flow_group_by_place $items $fanout [to_dbu $span]] {
                    set sx 0
                    set sy 0
                    foreach i $group {
                        lassign [lindex $items $i] x y
                        incr sx $x
                        incr sy $y
                    }
                    set n [llength $group]
                    set centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
                    set buffer_net [flow_tree_cell $block $cell "" $centre index]
                    foreach i $group {
                        [lindex $items $i 2] connect $buffer_net
                    }
                    set input [[$block findInst $::flow_tree_last] findITerm A]
                    lappend next [list {*}$centre $input]
                    incr added
                }
                set items $next
                set span [expr {$span * sqrt($fanout)}]
                incr level
            }
            foreach item $items {
                [lindex $item 2] connect $top
            }
        }
        lappend rebuilt [list $name [llength $sinks] $removed $added]
    }
    return $rebuilt
}

# Creates a repeater at place, driving a new net; input_net, if given,
# drives its input. Returns the new net.
proc flow_tree_cell {block master input_net place index_name} {
    upvar $index_name index
    set inst_name fanout_tree_$index
    incr index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
    set net [odb::dbNet_create $block ${inst_name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isInputSignal] && $input_net ne ""} {
            $iterm connect $input_net
        }
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int([lindex $place 0] - $width / 2)}] [expr {int([lindex $place 1] - $height / 2)}]
    $inst setPlacementStatus PLACED
    set ::flow_tree_last $inst_name
    return $net
}
