# ======================================================================
# ties.tcl : tie cells shared among nearby loads
# ======================================================================

# The global placement starts with one tie cell beside each constant
# input, so that no tie net spans the die while the timing-driven
# placement buffers nets (design review P6). Once the loads are placed,
# they are grouped by place, and each group keeps one tie cell at its
# centre for the legalizer. Loads of other regions, macro pins and cell
# pins are never merged, nor are ties of ports or under dont_touch. A
# shared net of macro pins is set dont_touch, since the placement repair
# would otherwise give each macro pin its own tie cell again.

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Shares the ties whose masters match tie_masters. Returns a dict of
# counts for the log.
proc flow_share_ties {tie_masters fanout macro_span max_span} {
    set block [ord::get_db_block]

    # Loads by key (tie master and the load's region)
    set keys {}
    set kept_alone 0
    set before 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $tie_masters $master] < 0} {
            continue
        }
        incr before
        set out [tie_output $inst]
        set net [expr {$out eq "" ? "NULL" : [$out getNet]}]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch] || [$inst isDoNotTouch] \
                || [$inst isFixed]} {
            incr kept_alone
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set region [$load getRegion]
            set key [list $master [expr {$region eq "NULL" ? "" : [$region getName]}] [[$load getMaster] isBlock]]
            lassign [pin_xy $iterm] x y
            if {![dict exists $keys $key]} {
                dict set keys $key {}
            }
            dict lappend keys $key [list $x $y $iterm $inst]
        }
    }

    set groups 0
    set held 0
    set removed 0
    set widest 0
    set fullest 0
    dict for {key loads} $keys {
        set span [expr {[lindex $key 2] ? $macro_span : min([flow_group_span $fanout [llength $loads]], $max_span)}]
        foreach members [flow_group_by_place $loads $fanout [to_dbu $span]] {
            # The first load's tie serves the group from the group's centre
            set keep [lindex $loads [lindex $members 0] 3]
            set keep_net [[tie_output $keep] getNet]
            set sx 0
            set sy 0
            set box {}
            foreach j $members {
                lassign [lindex $loads $j] x y iterm inst
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                if {$box eq ""} {
                    set box [list $x $y $x $y]
                }
                lassign $box x1 y1 x2 y2
                set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
                if {$inst eq $keep} {
                    continue
                }
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $keep_net
                set left 0
                foreach other [$old_net getITerms] {
                    if {[$other getInst] ne $inst} {
                        incr left
                    }
                }
                if {$left == 0} {
                    foreach other [$old_net getITerms] {
                        $other disconnect
                    }
                    odb::dbNet_destroy $old_net
                    odb::dbInst_destroy $inst
                    incr removed
                }
            }
            set n [llength $members]
            if {[lindex $key 2] && $n > 1} {
                $keep_net setDoNotTouch 1
                incr held
            }
            set master [$keep getMaster]
            set cx [expr {$sx / $n - [$master getWidth] / 2}]
            set cy [expr {$sy / $n - [$master getHeight] / 2}]
            $keep setLocation [expr {int($cx)}] [expr {int($cy)}]
            $keep setPlacementStatus PLACED
            lassign $box x1 y1 x2 y2
            set widest [expr {max($widest, ($x2 - $x1) + ($y2 - $y1))}]
            set fullest [expr {max($fullest, $n)}]
            incr groups
        }
    }
    return [dict create before $before after [expr {$before - $removed}] groups $groups removed $removed \
                alone $kept_alone held $held widest [to_um $widest] fullest $fullest]
}
