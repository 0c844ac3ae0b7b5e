# ======================================================================
# timing_eco.tcl : timer, sizing and delay cells of a timing ECO
# ======================================================================

# A timing ECO times the routed database as sign-off does: the same
# libraries, parasitics extracted from the layout and scaled by corner,
# the grade's derates and one scene for each mode at each corner. Its
# edits are decided from that timer's path list, and applied afterwards
# as plain commands on a database whose router follows them.

# ----------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------

# Scenes: name, mode of the SDC, role and kit corner, as corners(scenes)
proc teco_scenes {modes kit_corners} {
    set scenes {}
    foreach {role kit_corner} $kit_corners {
        foreach mode $modes {
            lappend scenes ${role}_$mode $mode $role $kit_corner
        }
    }
    return $scenes
}

# Reads the libraries of every corner, the constraints of every scene
# and the parasitics of each corner from spef_dir, named as the block
# and the corner. libraries is a dict of role to files.
proc teco_timer {scenes libraries spef_dir} {
    global corners
    set block [[ord::get_db_block] getName]
    set read {}
    dict for {role files} $libraries {
        foreach file $files {
            if {$file ni $read && $file ni [dict get $libraries slow]} {
                read_liberty $file
                lappend read $file
            }
        }
    }
    set corners(scenes) $scenes
    foreach {scene mode role kit_corner} $scenes {
        flow_read_scene_constraints $scene
    }
    set spefs {}
    foreach {scene mode role kit_corner} $scenes {
        if {$kit_corner in $spefs} {
            continue
        }
        set spef [file join $spef_dir ${block}_$kit_corner.spef]
        if {![file isfile $spef]} {
            error "teco: no parasitics at $spef"
        }
        read_spef -name $kit_corner $spef
        lappend spefs $kit_corner
    }
    foreach {scene mode role kit_corner} $scenes {
        define_scene $scene -mode $scene -liberty [dict get $libraries $role] -spef $kit_corner
    }
    set_scene [lindex $scenes 0]
}

# Worst setup or hold slack over the scenes of the given roles
proc teco_worst {kind roles} {
    global corners
    set worst ""
    foreach {scene mode role kit_corner} $corners(scenes) {
        if {$role ni $roles} {
            continue
        }
        set slack [worst_slack -$kind -scene $scene]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst path of the given kind under the margin over the scenes of the
# given roles, whose endpoint the skip list does not name, as
# {slack scene path}, or an empty list
proc teco_worst_path {kind roles margin {skip {}}} {
    global corners
    set worst {}
    foreach {scene mode role kit_corner} $corners(scenes) {
        if {$role ni $roles} {
            continue
        }
        foreach path [find_timing_paths -path_delay $kind -sort_by_slack -slack_max $margin \
                          -group_path_count [expr {[llength $skip] + 1}] -endpoint_path_count 1 -scene $scene] {
            if {[get_full_name [get_property $path endpoint]] in $skip} {
                continue
            }
            if {![llength $worst] || [get_property $path slack] < [lindex $worst 0]} {
                set worst [list [get_property $path slack] $scene $path]
            }
            break
        }
    }
    return $worst
}

# Slack of one endpoint pin over the scenes of the given roles
proc teco_pin_slack {kind pin roles} {
    global corners
    set worst ""
    foreach {scene mode role kit_corner} $corners(scenes) {
        if {$role ni $roles} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay $kind -to $pin -scene $scene] 0]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst hold slack of the paths through a cell's outputs over the scenes
# of the given roles, or an empty string
proc teco_hold_through {name roles} {
    global corners
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    set worst ""
    foreach {scene mode role kit_corner} $corners(scenes) {
        if {$role ni $roles} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay min -through $outputs -scene $scene] 0]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
            set worst [get_property $path slack]
        }
    }
    return $worst
}

# Worst setup and hold slack of every scene, by mode and corner, as
# sign-off's report gives them
proc teco_report_table {report title} {
    global corners
    set channel [open $report a]
    puts $channel "\n$title"
    puts $channel [format "%-11s %-16s %9s %9s" mode corner setup hold]
    foreach {scene mode role kit_corner} $corners(scenes) {
        puts $channel [format "%-11s %-16s %9.4f %9.4f" $mode $kit_corner \
                           [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    close $channel
}

# ----------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------

# The next stronger cell of the same function, or an empty string.
# Names end in the drive strength (sg13g2_nor2_1, sg13g2_nor2_2).
proc teco_next_size {master_name} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp {^(.*)_(\d+)$} $name -> other other_drive] && $other eq $family
                    && $other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
                set best $name
                set best_drive $other_drive
            }
        }
    }
    return $best
}

# The cells that drive the stages of a path, with each stage's delay:
# the arrival at the cell's output less the arrival at its input.
# Registers and macros are left out, and so is any cell that the
# exclusion list names.
proc teco_path_stages {path excluded} {
    set block [ord::get_db_block]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous ne ""} {
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $name]
            if {$inst ne "NULL" && ![is_register $inst] && ![[$inst getMaster] isBlock] && $name ni $excluded} {
                lappend stages [list $name [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return $stages
}

# Sizes the drivers of the worst setup paths under the margin, one cell a
# step. Only a size that fits the fill on the cell's right is tried, so
# that no start cell moves (::teco_rows and ::teco_fill_masters give the
# rows and the fill). Each step tries the next size of the path's slowest stages and
# keeps the one that gains most at the path's end without losing setup
# elsewhere or hold under hold_margin. An endpoint whose path no size
# improves is left, and named in the result. Returns
# {sizes endpoints_left}, each size as {instance old_master new_master
# gain endpoint}, and leaves the sizes applied.
proc teco_size_setup {setup_roles hold_roles margin hold_margin tries max_steps} {
    set sizes {}
    set left {}
    for {set step 0} {$step < $max_steps} {incr step} {
        set worst [teco_worst_path max $setup_roles $margin $left]
        if {![llength $worst]} {
            break
        }
        lassign $worst slack scene path
        set endpoint [get_property $path endpoint]
        set endpoint_name [get_full_name $endpoint]
        set before_worst [teco_worst max $setup_roles]
        set before_hold  [teco_worst min $hold_roles]

        set candidates {}
        foreach stage [lsort -real -decreasing -index 1 [teco_path_stages $path {}]] {
            lassign $stage name delay
            set inst [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            set next [teco_next_size $master]
            if {$next ne "" && [teco_fits_right $::teco_rows $inst $next $::teco_fill_masters]} {
                lappend candidates [list $name $master $next $delay]
            }
            if {[llength $candidates] >= $tries} {
                break
            }
        }

        set best {}
        foreach candidate $candidates {
            lassign $candidate name master next delay
            set before_through [teco_hold_through $name $hold_roles]
            replace_cell $name $next
            set after_end     [teco_pin_slack max $endpoint $setup_roles]
            set after_worst   [teco_worst max $setup_roles]
            set after_hold    [teco_worst min $hold_roles]
            set after_through [teco_hold_through $name $hold_roles]
            replace_cell $name $master
            set gain [expr {$after_end - $slack}]
            if {$after_worst < $before_worst - 0.0005 || $after_hold < min($before_hold, $hold_margin)} {
                continue
            }
            # A faster cell must not take a hold path through it under
            # the margin, which the worst hold (a scan data pin) hides.
            if {$after_through ne "" && $after_through < $hold_margin && $after_through < $before_through - 0.0005} {
                continue
            }
            if {$gain > 0.0005 && (![llength $best] || $gain > [lindex $best 3])} {
                set best [list $name $master $next $gain $endpoint_name]
            }
        }
        if {![llength $best]} {
            puts [format "teco: no size gains on the path to %s (%.3f ns, %d stages of another size)" \
                      $endpoint_name $slack [llength $candidates]]
            lappend left $endpoint_name
            continue
        }
        lassign $best name master next gain
        replace_cell $name $next
        lappend sizes $best
        puts [format "teco: step %d, %s %s to %s, %+.3f ns at %s (was %.3f ns)" \
                  $step $name $master $next $gain $endpoint_name $slack]
    }
    if {$step >= $max_steps} {
        error "teco: sizing took $max_steps steps and paths under $margin ns remain"
    }
    return [list $sizes $left]
}

# Register data pins under the hold margin over every scene, as a dict
# of pin to the shortfall in ns. A pin of a macro or a port under the
# margin is an error, because the ECO has no cell for it.
proc teco_hold_pins {margin} {
    global corners
    set block [ord::get_db_block]
    set need {}
    foreach {scene mode role kit_corner} $corners(scenes) {
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                          -endpoint_path_count 1 -scene $scene] {
            set endpoint [get_property $path endpoint]
            set pin [get_full_name $endpoint]
            set cell [get_cells -quiet -of_objects $endpoint]
            set inst [expr {$cell eq "" ? "NULL" : [$block findInst [get_full_name $cell]]}]
            if {$inst eq "NULL" || ![is_register $inst]} {
                error "teco: hold at $pin in $scene is [format %.3f [get_property $path slack]] ns, and only register pins take a delay cell"
            }
            set short [expr {$margin - [get_property $path slack]}]
            if {![dict exists $need $pin] || [dict get $need $pin] < $short} {
                dict set need $pin $short
            }
        }
    }
    return $need
}

# Delay cell for a register data pin short of hold: the first of the list
# {cell fast_delay slow_delay ...} whose fast delay covers the shortfall,
# else the last. Returns {cell slow_delay}.
proc teco_hold_cell {short cells} {
    foreach {cell fast_delay slow_delay} $cells {
        if {$fast_delay >= $short} {
            break
        }
    }
    return [list $cell $slow_delay]
}

# ----------------------------------------------------------------------
# Capture registers of macro read paths
# ----------------------------------------------------------------------

# Registers that capture a setup path under the margin starting at a
# macro's output, over the scenes of the given roles: a list of
# {instance master slack startpoint}, worst first. A path from a macro
# into a register has no cell between them to size, so the register's
# own setup time is what an edit can change. Only registers whose master
# is one of from_masters are listed, each once, on its data pin d_pin.
proc teco_capture_registers {roles margin d_pin from_masters} {
    global corners
    set block [ord::get_db_block]
    set found [dict create]
    foreach {scene mode role kit_corner} $corners(scenes) {
        if {$role ni $roles} {
            continue
        }
        foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1 -scene $scene] {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            if {[get_property $start is_port] || [get_property $end is_port]} {
                continue
            }
            set start_inst [[sta::sta_to_db_pin $start] getInst]
            set end_iterm [sta::sta_to_db_pin $end]
            set end_inst [$end_iterm getInst]
            if {![[$start_inst getMaster] isBlock] || [[$end_iterm getMTerm] getName] ne $d_pin
                    || [[$end_inst getMaster] getName] ni $from_masters} {
                continue
            }
            set name [$end_inst getName]
            set slack [get_property $path slack]
            if {![dict exists $found $name] || [lindex [dict get $found $name] 1] > $slack} {
                dict set found $name [list [[$end_inst getMaster] getName] $slack [get_full_name $start]]
            }
        }
    }
    set registers {}
    dict for {name item} $found {
        lappend registers [list $name {*}$item]
    }
    return [lsort -real -index 2 $registers]
}

# Gives a register a master with more pins (a register with set and
# reset for one with reset alone), keeping its name, place, orientation
# and every connection. The new master must have each pin that the old
# one connects and be no wider; a narrower one leaves its right end to
# fill. The row index is kept up to date. Returns the new instance.
proc teco_swap_register {rows_name name new_master_name fill_masters} {
    upvar $rows_name rows
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set new_master [[ord::get_db] findMaster $new_master_name]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
        error "teco: no instance $name or no master $new_master_name"
    }
    set old_master [$inst getMaster]
    set old_width [$old_master getWidth]
    set new_width [$new_master getWidth]
    if {$new_width > $old_width} {
        error "teco: $new_master_name is wider than [$old_master getName] of [plain_name $name]"
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set kept [$inst isDoNotTouch]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$new_master findMTerm $pin] eq "NULL"} {
            error "teco: $new_master_name has no pin $pin for [plain_name $name]"
        }
        lappend connections $pin $net
    }
    lassign $location x y
    set row_y [[$inst getBBox] yMin]
    dict set rows $row_y [lsearch -all -inline -not -exact [dict get $rows $row_y] $inst]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setDoNotTouch $kept
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    dict lappend rows $row_y $inst
    if {$new_width < $old_width} {
        set box [$inst getBBox]
        teco_refill rows $row_y [$box xMax] [expr {[$box xMin] + $old_width}] $orient $fill_masters
    }
    return $inst
}

# ----------------------------------------------------------------------
# Rows and fill
# ----------------------------------------------------------------------

# Placed standard cells by row, as a dict of the row's lower edge to its
# instances
proc teco_row_index {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    return $rows
}

# Instances of a row that overlap the span from x_min to x_max
proc teco_row_overlaps {rows y x_min x_max {except ""}} {
    set found {}
    if {![dict exists $rows $y]} {
        return $found
    }
    foreach inst [dict get $rows $y] {
        if {$inst eq $except} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x_min && [$box xMin] < $x_max} {
            lappend found $inst
        }
    }
    return $found
}

# True when the fill on the cell's right covers the growth of the new
# size, so that the cell keeps its origin
proc teco_fits_right {rows inst master_name fill_masters} {
    set master [[ord::get_db] findMaster $master_name]
    set box [$inst getBBox]
    set growth [expr {[$master getWidth] - ([$box xMax] - [$box xMin])}]
    if {$growth <= 0} {
        return 1
    }
    set span_min [$box xMax]
    set span_max [expr {$span_min + $growth}]
    set covered 0
    foreach other [teco_row_overlaps $rows [$box yMin] $span_min $span_max $inst] {
        if {[[$other getMaster] getName] ni $fill_masters} {
            return 0
        }
        set other_box [$other getBBox]
        incr covered [expr {min([$other_box xMax], $span_max) - max([$other_box xMin], $span_min)}]
    }
    return [expr {$covered == $growth}]
}

# Fills the span from x_min to x_max of a row, widest cells first
proc teco_refill {rows_name y x_min x_max orient fill_masters} {
    upvar $rows_name rows
    set block [ord::get_db_block]
    set position $x_min
    foreach master_name [lsort -decreasing -command eco_by_width $fill_masters] {
        set master [[ord::get_db] findMaster $master_name]
        while {$position + [$master getWidth] <= $x_max} {
            set name "[string map {. _} $::eco_name]_fill_[llength $::eco_added_fill]"
            set fill [odb::dbInst_create $block $master $name]
            $fill setOrient $orient
            $fill setLocation $position $y
            $fill setPlacementStatus PLACED
            lappend ::eco_added_fill $name
            dict lappend rows $y $fill
            set position [expr {$position + [$master getWidth]}]
        }
    }
    if {$position != $x_max} {
        error "teco: fill leaves [expr {$x_max - $position}] database units open at [to_um $x_min] [to_um $y]"
    }
}

# A cell that a new size made wider takes the fill beside it: on its
# right, where its origin stays, else on its left, where the origin moves
# by the growth. Returns right, left, or an empty string where neither
# side holds only fill.
proc teco_grow {rows_name inst old_width fill_masters} {
    upvar $rows_name rows
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [[$inst getMaster] getWidth]
    set growth [expr {$width - $old_width}]
    if {$growth <= 0} {
        return right
    }
    foreach {side span_min span_max new_x} [list right [expr {$x + $old_width}] [expr {$x + $width}] $x \
                                              left [expr {$x - $growth}] $x [expr {$x - $growth}]] {
        set overlaps [teco_row_overlaps $rows $y $span_min $span_max $inst]
        set fills {}
        foreach other $overlaps {
            if {[[$other getMaster] getName] in $fill_masters} {
                lappend fills $other
            }
        }
        if {[llength $fills] != [llength $overlaps] || ![llength $fills]} {
            continue
        }
        # The fill must cover the whole span without a gap, which a
        # span past the row's end would leave.
        set fill_min ""
        set fill_max ""
        set covered 0
        foreach fill $fills {
            set fill_box [$fill getBBox]
            set fill_min [expr {$fill_min eq "" ? [$fill_box xMin] : min($fill_min, [$fill_box xMin])}]
            set fill_max [expr {$fill_max eq "" ? [$fill_box xMax] : max($fill_max, [$fill_box xMax])}]
            incr covered [expr {[$fill_box xMax] - [$fill_box xMin]}]
        }
        if {$fill_min > $span_min || $fill_max < $span_max || $covered != $fill_max - $fill_min} {
            continue
        }
        set orient [$inst getOrient]
        foreach fill $fills {
            lappend ::eco_removed_fill [plain_name [$fill getName]]
            dict set rows $y [lsearch -all -inline -not -exact [dict get $rows $y] $fill]
            odb::dbInst_destroy $fill
        }
        $inst setLocation $new_x $y
        teco_refill rows $y $fill_min $span_min $orient $fill_masters
        teco_refill rows $y $span_max $fill_max $orient $fill_masters
        return $side
    }
    return ""
}

# Signal nets on a cell's pins
proc teco_cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}
