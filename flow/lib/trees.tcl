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
