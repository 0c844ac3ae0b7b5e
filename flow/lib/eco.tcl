# ======================================================================
# eco.tcl : netlist edits and gap placement on routed databases
# ======================================================================

# A functional ECO names its new cells and nets after the change, and
# every net whose pins change is kept in ::eco_nets, so that only those
# are routed again.
set ::eco_cells {}
set ::eco_nets {}
set ::eco_removed_fill {}
set ::eco_added_fill {}

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# The one register whose plain name matches, or an error
proc eco_find_register {pattern} {
    set found {}
    foreach inst [insts_matching * $pattern] {
        if {[is_register $inst]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $pattern, not one"
    }
    return [lindex $found 0]
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [plain_name [$inst getName]] has no pin $pin"
    }
    return $iterm
}

proc eco_pin_net {inst pin} {
    set net [[eco_iterm $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain_name [$inst getName]]/$pin is not connected"
    }
    return $net
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

proc eco_make_cell {name master} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: an instance $name exists already"
    }
    lappend ::eco_cells $inst
    return $inst
}

proc eco_make_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: a net $name exists already"
    }
    lappend ::eco_nets $net
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [eco_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        eco_touch $old
    }
    $iterm connect $net
    eco_touch $net
    puts "eco: [plain_name [$inst getName]]/$pin to [plain_name [$net getName]]"
}

proc eco_touch {net} {
    if {$net ni $::eco_nets} {
        lappend ::eco_nets $net
    }
}

# ----------------------------------------------------------------------
# Gap placement
# ----------------------------------------------------------------------

# Runs of abutting fill cells, row by row, as {x_min x_max {fill ...}}
# Fill inside a region is left out, because the regions belong to the
# registers of their wrapper.
proc eco_fill_runs {fill_masters} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        foreach fence [$region getBoundaries] {
            lappend fences [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
        }
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_masters} {
            continue
        }
        set box [$inst getBBox]
        set fenced 0
        foreach fence $fences {
            lassign $fence x_min y_min x_max y_max
            if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
                set fenced 1
                break
            }
        }
        if {$fenced} {
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs [dict create]
    dict for {y cells} $rows {
        set row_runs {}
        set current {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x_min x_max inst
            if {[llength $current] && [lindex $current 1] == $x_min} {
                lset current 1 $x_max
                lset current 2 [concat [lindex $current 2] [list $inst]]
            } else {
                if {[llength $current]} {
                    lappend row_runs $current
                }
                set current [list $x_min $x_max [list $inst]]
            }
        }
        lappend row_runs $current
        dict set runs $y $row_runs
    }
    return $runs
}

# Centre of the pins that share a net with the cell
proc eco_target {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} {
                continue
            }
            lassign [pin_xy $other] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: [plain_name [$inst getName]] shares no net with a placed cell"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Places the cell in the run of fill nearest its pins. The fill under it
# is removed and the rest of that fill's width is filled again, so no
# other cell moves.
proc eco_place_in_fill {inst fill_masters runs_name} {
    upvar $runs_name runs
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    lassign [eco_target $inst] target_x target_y

    # A place whose ends meet the ends of fill cells takes no new fill.
    # Any other place costs as much as refill_cost of distance.
    set refill_cost [to_dbu 20.0]
    set best {}
    set best_distance -1
    dict for {y row_runs} $runs {
        set row_distance [expr {abs($y + $height / 2 - $target_y)}]
        if {$best_distance >= 0 && $row_distance >= $best_distance} {
            continue
        }
        foreach run $row_runs {
            lassign $run x_min x_max fills
            if {$x_max - $x_min < $width} {
                continue
            }
            set edges [list $x_min]
            foreach fill $fills {
                lappend edges [[$fill getBBox] xMax]
            }
            foreach x $edges {
                if {$x + $width > $x_max || [lsearch -exact -integer -sorted $edges [expr {$x + $width}]] < 0} {
                    continue
                }
                set distance [expr {$row_distance + abs($x + $width / 2 - $target_x)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [list $y $run $x]
                    set best_distance $distance
                }
            }
            set x [expr {$target_x - $width / 2}]
            set x [expr {$x_min + round(double($x - $x_min) / $site_width) * $site_width}]
            set x [expr {min(max($x, $x_min), $x_max - $width)}]
            set distance [expr {$row_distance + abs($x + $width / 2 - $target_x) + $refill_cost}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best [list $y $run $x]
                set best_distance $distance
            }
        }
    }
    if {![llength $best]} {
        error "eco: no run of fill is wide enough for [plain_name [$inst getName]]"
    }

    # Fill under the cell
    lassign $best y run x
    set removed_min -1
    set removed_max -1
    set kept {}
    foreach fill [lindex $run 2] {
        set box [$fill getBBox]
        if {[$box xMax] <= $x || [$box xMin] >= $x + $width} {
            lappend kept $fill
            continue
        }
        if {$removed_min < 0} {
            set removed_min [$box xMin]
            set orient [$fill getOrient]
        }
        set removed_max [$box xMax]
        lappend ::eco_removed_fill [plain_name [$fill getName]]
        odb::dbInst_destroy $fill
    }

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set distance [expr {abs($y + $height / 2 - $target_y) + abs($x + $width / 2 - $target_x)}]
    puts [format "eco: %s placed at %.2f %.2f, %.1f um from the centre of its pins" \
              [plain_name [$inst getName]] [to_um $x] [to_um $y] [to_um $distance]]

    # Fill again on both sides, widest cells first
    set added {}
    foreach {gap_min gap_max} [list $removed_min $x [expr {$x + $width}] $removed_max] {
        set position $gap_min
        foreach master_name [lsort -decreasing -command eco_by_width $fill_masters] {
            set master [[ord::get_db] findMaster $master_name]
            while {$position + [$master getWidth] <= $gap_max} {
                set name "[string map {. _} $::eco_name]_fill_[llength $::eco_added_fill]"
                set fill [odb::dbInst_create $block $master $name]
                $fill setOrient $orient
                $fill setLocation $position $y
                $fill setPlacementStatus PLACED
                lappend ::eco_added_fill $name
                lappend added $fill
                set position [expr {$position + [$master getWidth]}]
            }
        }
        if {$position != $gap_max} {
            error "eco: fill leaves [expr {$gap_max - $position}] database units open beside [plain_name [$inst getName]]"
        }
    }

    # The run is split for the cells that follow.
    set row_runs [dict get $runs $y]
    set index [lsearch -exact $row_runs $run]
    set pieces {}
    set left [list]
    set right [list]
    foreach fill [concat $kept $added] {
        set box [$fill getBBox]
        if {[$box xMax] <= $x} {
            lappend left $fill
        } elseif {[$box xMin] >= $x + $width} {
            lappend right $fill
        }
    }
    if {[llength $left]} {
        lappend pieces [list [lindex $run 0] $x $left]
    }
    if {[llength $right]} {
        lappend pieces [list [expr {$x + $width}] [lindex $run 1] $right]
    }
    dict set runs $y [lreplace $row_runs $index $index {*}$pieces]
}

proc eco_by_width {first second} {
    set db [ord::get_db]
    return [expr {[[$db findMaster $first] getWidth] - [[$db findMaster $second] getWidth]}]
}
