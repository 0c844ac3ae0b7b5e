# ======================================================================
# closing.tcl : scenes and placement helpers of the later stages
# ======================================================================

# ----------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------

# Each scene is one mode of the SDC at one corner, read under a mode of
# its own, because the grade's derates follow the corner's role.
proc flow_define_scenes {} {
    global flow corners
    foreach library $corners(fast_libs) {
        read_liberty $library
    }
    set_dont_use $flow(excluded_cells)
    foreach {scene mode role kit_corner} $corners(scenes) {
        flow_read_scene_constraints $scene
        set libraries [expr {$role eq "fast" ? $corners(fast_libs) : $flow(slow_libs)}]
        define_scene $scene -mode $scene -liberty $libraries
    }
    set_scene [lindex $corners(scenes) 0]
    flow_extraction_rules $corners(rules)
    set ::flow_scenes 1
}

# The SDC of one scene, with the grade's globals for its mode and role.
# The stages call it again once the clock trees are built.
proc flow_read_scene_constraints {scene} {
    global flow corners
    set index [lsearch -exact $corners(scenes) $scene]
    lassign [lrange $corners(scenes) $index [expr {$index + 3}]] scene mode role kit_corner
    set ::SIGNOFF_MODE   $mode
    set ::SIGNOFF_ROLE   $role
    set ::SIGNOFF_CORNER $kit_corner
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $scene $flow(sdc)
    unset ::SIGNOFF_MODE ::SIGNOFF_ROLE ::SIGNOFF_CORNER
}

proc flow_read_all_constraints {} {
    global corners
    foreach {scene mode role kit_corner} $corners(scenes) {
        flow_read_scene_constraints $scene
    }
}

# ----------------------------------------------------------------------
# Corner capacitance
# ----------------------------------------------------------------------

# Sign-off times the slow corner with 1.12 times the nominal capacitance
# and the fast corner with 0.88, couplings included. The timer reads the
# same from a scaled copy of the nominal parasitics, scene by scene. The
# repair commands estimate the nets that they change at nominal, so each
# stage reads the corners again before it reports or decides.
proc flow_corner_parasitics {nominal} {
    global flow corners
    set folder [file dirname $nominal]
    foreach {role factor} $corners(capacitance) {
        exec python3 $flow(root)/scripts/spef_corner.py --factor $factor $nominal $folder/$role.spef
    }
    if {![info exists ::flow_scenes]} {
        read_spef $folder/$corners(single_role).spef
        return
    }
    foreach {scene mode role kit_corner} $corners(scenes) {
        if {![dict exists $corners(capacitance) $role]} {
            error "flow: no capacitance factor for the $role corner of $scene"
        }
        read_spef -corner $scene $folder/$role.spef
    }
}

proc flow_estimate {kind} {
    global flow corners
    set folder $flow(results)/parasitics/$::flow_stage
    file delete -force $folder
    file mkdir $folder
    estimate_parasitics -$kind -spef_file $folder/estimate.spef
    if {[info exists ::flow_scenes]} {
        set first [lindex $corners(scenes) 0]
        file rename -force $folder/estimate_$first.spef $folder/nominal.spef
        foreach {scene mode role kit_corner} $corners(scenes) {
            file delete $folder/estimate_$scene.spef
        }
    } else {
        file rename -force $folder/estimate.spef $folder/nominal.spef
    }
    flow_corner_parasitics $folder/nominal.spef
}

# Estimates of placed wires at the slow corner's capacitance that follow
# the cells inserted after them. A copy of the parasitics read from a file
# leaves a new net without any: a capture delay buffer that drove eight
# registers over some hundred um read 0.47 ns faster than on estimated
# wires, and the capture registers ended up to 0.47 ns past the clock's
# latest register (clock stage, run r15). Once a scaled copy has been
# read, the tool's estimate finds no wire values (EST-0018) and times the
# clock wires as bare pins, so a stage that estimates this way does so
# from its start. The clock stage decides at the slow corner alone; the
# fast corners then read the slow corner's capacitance too, and the later
# stages estimate both again.
proc flow_estimate_slow_live {} {
    global corners
    flow_extraction_rules [flow_slow_rules $corners(rules)]
    estimate_parasitics -placement
}

# Rules whose capacitance is the slow corner's, for the routed repair,
# whose own extractions have one model for every corner. Setup is decided
# at the slow corner; hold is read again on each corner's capacitance.
proc flow_slow_rules {rules} {
    global flow corners
    set folder $flow(results)/parasitics
    file mkdir $folder
    exec python3 $flow(root)/scripts/rules_scale.py --factor [dict get $corners(capacitance) slow] \
        $rules $folder/slow.rules
    return $folder/slow.rules
}

proc flow_extract_corners {rules} {
    global flow
    set folder $flow(results)/parasitics/$::flow_stage
    file delete -force $folder
    file mkdir $folder
    flow_extract $rules
    write_spef $folder/nominal.spef
    flow_corner_parasitics $folder/nominal.spef
}

# Design repair with the test ports free. Case analysis makes them
# constants, whose nets the repair would leave without buffer trees
# (scan_en reached 1.15 ns of slew behind placement's inverters); the
# constraints are read again afterwards. The slew margin covers the
# estimates, which read up to 4% below sign-off's extraction.
proc flow_repair_design {} {
    global place corners repair
    foreach {scene mode role kit_corner} $corners(scenes) {
        set_scene $scene
        unset_case_analysis [get_ports $place(free_ports)]
    }
    set_scene [lindex $corners(scenes) 0]
    repair_design -slew_margin $repair(slew_margin)
    flow_read_all_constraints
    set_scene [lindex $corners(scenes) 0]
}

# Worst setup and hold slack and their totals in each scene, and the
# worst paths, in the log and the stage's report.
proc flow_report_scenes {report title {count 5}} {
    global corners
    set lines [list "" $title [format "%-18s %10s %10s %10s %10s" scene "setup ns" "TNS ns" "hold ns" "TNS ns"]]
    foreach {scene mode role kit_corner} $corners(scenes) {
        lappend lines [format "%-18s %10.3f %10.3f %10.3f %10.3f" $scene \
                           [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                           [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    foreach {kind scenes} [list max [lindex $corners(scenes) 0] min [lmap {scene mode role kit_corner} $corners(scenes) {set scene}]] {
        set found {}
        foreach scene $scenes {
            foreach path [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count $count \
                              -endpoint_path_count 1 -scene $scene] {
                lappend found [list [get_property $path slack] $scene \
                                   [get_full_name [get_property $path startpoint]] \
                                   [get_full_name [get_property $path endpoint]]]
            }
        }
        lappend lines "[expr {$kind eq "max" ? "Setup" : "Hold"}] paths, worst first"
        foreach path [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
            lappend lines [format "  %8.3f  %-16s %s -> %s" {*}$path]
        }
    }
    set channel [open $report a]
    foreach line $lines {
        puts $channel $line
        puts "timing: $line"
    }
    close $channel
}

# ----------------------------------------------------------------------
# Repair helpers
# ----------------------------------------------------------------------

# Hold repair in every scene, with a wider margin into the macros, given
# as a path margin that is taken back once the repair is done.
proc flow_hold_repair {margin macro_margin} {
    global corners
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    set macros [get_cells $macros]
    foreach {scene mode role kit_corner} $corners(scenes) {
        set_scene $scene
        flow_hold_path_margin $macros $macro_margin
    }
    set_scene [lindex $corners(scenes) 0]
    flow_scan_hold $margin
    flow_hold_repair_command $margin
    foreach {scene mode role kit_corner} $corners(scenes) {
        set_scene $scene
        unset_path_exceptions -hold -to $macros
    }
    set_scene [lindex $corners(scenes) 0]
}

# Scan data pins that miss hold by more than one small buffer gives get
# one delay cell each, which costs less area per picosecond than the
# buffer chains of the general repair (two or three in a row on shift
# paths). Shift setup has the 40 ns period to spare, and a pin whose
# setup slack could not take the cell at the slow corner is left to the
# general repair.
proc flow_scan_hold {margin} {
    global corners repair
    set need {}
    foreach {scene mode role kit_corner} $corners(scenes) {
        if {$role ne "fast"} {
            continue
        }
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                          -endpoint_path_count 1 -scene $scene] {
            set pin [get_full_name [get_property $path endpoint]]
            if {![string match */$repair(scan_data_pin) $pin]} {
                continue
            }
            set short [expr {$margin - [get_property $path slack]}]
            if {![dict exists $need $pin] || [dict get $need $pin] < $short} {
                dict set need $pin $short
            }
        }
    }

    set added 0
    dict for {pin short} $need {
        if {$short <= $repair(scan_hold_floor)} {
            continue
        }
        set cell ""
        foreach {candidate fast_delay slow_delay} $repair(scan_hold_cells) {
            set cell $candidate
            set cell_slow $slow_delay
            if {$fast_delay >= $short} {
                break
            }
        }
        set setup [find_timing_paths -path_delay max -to [get_pins $pin] -scene [lindex $corners(scenes) 0]]
        if {[llength $setup] && [get_property [lindex $setup 0] slack] < 2 * $cell_slow} {
            continue
        }
        lassign [pin_xy [sta::sta_to_db_pin [get_pins $pin]]] x y
        set name scan_hold_${::flow_stage}_$added
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
            -location [list [to_um $x] [to_um $y]]
        incr added
    }
    puts "hold: $added scan data pins given a delay cell, [dict size $need] under the margin"
}

# Nets that carry the clock trunk rule.
proc flow_trunk_nets {} {
    global cts
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $cts(trunk_rule)} {
            lappend nets $net
        }
    }
    return $nets
}

# Clock nets that drive a further clock cell, traced from each clock
# port. They are the trunk, from the root down to the leaf buffers, and
# a net that also drives sinks is one of them.
proc flow_clock_trunk_trace {} {
    global cts
    set block [ord::get_db_block]
    set trunk {}
    set seen {}
    foreach clock $cts(clocks) {
        set queue [list [[$block findBTerm $clock] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set drives_cell 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || ([$master isSequential] && [$master getName] ni $cts(gate_cells))} {
                    continue
                }
                set drives_cell 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
            if {$drives_cell} {
                lappend trunk $net
            }
        }
    }
    return $trunk
}

# The trunk rule and layers on every traced trunk net. Returns the
# number of nets that had no rule before.
proc flow_rule_clock_trunk {layers} {
    global cts
    set added 0
    foreach net [flow_clock_trunk_trace] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $cts(trunk_rule)} {
            assign_ndr -ndr $cts(trunk_rule) -net [$net getName]
            incr added
        }
        flow_net_layers [$net getName] $layers
    }
    return $added
}

# Trunk nets with a wire piece off the rule: below the rule's width or
# off the given layers, unless the piece lies mostly on a piece of full
# width (a patch) or within reach of a pin of its net (pin access).
proc flow_trunk_misses {layers reach} {
    set block [ord::get_db_block]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set misses {}
    foreach net [flow_trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend misses $net
            continue
        }
        set rule [$net getNonDefaultRule]
        set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getBBox]
        }
        set shapes [flow_wire_shapes]
        set shape [odb::dbShape]
        set pieces {}
        set wide {}
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set box [$shape getBox]
            set layer [$shape getTechLayer]
            set piece [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pieces $piece
            set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
            if {[$layer getName] in $layers && $width >= [[$rule getLayerRule $layer] getWidth]} {
                dict lappend wide [$layer getName] $piece
            }
        }
        foreach piece $pieces {
            lassign $piece layer x0 y0 x1 y1
            if {[dict exists $wide $layer] && $piece in [dict get $wide $layer]} {
                continue
            }
            set covered 0.0
            if {[dict exists $wide $layer]} {
                foreach other [dict get $wide $layer] {
                    lassign $other - ox0 oy0 ox1 oy1
                    set dx [expr {min($x1, $ox1) - max($x0, $ox0)}]
                    set dy [expr {min($y1, $oy1) - max($y0, $oy0)}]
                    if {$dx > 0 && $dy > 0} {
                        set covered [expr {$covered + double($dx) * $dy}]
                    }
                }
            }
            if {$covered >= 0.5 * double($x1 - $x0) * ($y1 - $y0)} {
                continue
            }
            set near 0
            foreach pin $pins {
                set dx [expr {max(0, max([$pin xMin] - $x1, $x0 - [$pin xMax]))}]
                set dy [expr {max(0, max([$pin yMin] - $y1, $y0 - [$pin yMax]))}]
                if {max($dx, $dy) <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend misses $net
                break
            }
        }
    }
    return $misses
}

# ----------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------

# After flow_clear_regions, a buffer or inverter that a channel's own
# registers or kept cells drive joins the channel too. Taken out, the
# legalizer puts it on the nearest free site, often beyond the macro
# below, and the register's wire must then go round the macro.
proc flow_keep_channel_drivers {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set kept 0
        set grown 1
        while {$grown} {
            set grown 0
            foreach inst [$region getRegionInsts] {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$iterm getNet] getITerms] {
                        set cell [$load getInst]
                        if {[$load isOutputSignal] || [$cell getRegion] ne "NULL" || [$cell isFixed]} {
                            continue
                        }
                        set repeater 0
                        foreach pattern $::flow(wrapper_cells) {
                            if {[string match $pattern [[$cell getMaster] getName]]} {
                                set repeater 1
                            }
                        }
                        if {!$repeater} {
                            continue
                        }
                        if {$group ne "NULL"} {
                            $group addInst $cell
                        }
                        $region addInst $cell
                        incr kept
                        set grown 1
                    }
                }
            }
        }
        puts "flow: [$region getName] keeps $kept buffers and inverters that its own cells drive"
    }
}

# ----------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------

# Clock pins below a net, through buffers, inverters and clock gates,
# as pins of the timer: those of registers, and with macros 1 those of
# macros too.
proc flow_clock_pins_below {net {macros 0}} {
    global cts
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                if {$macros} {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
                continue
            }
            if {[$master isSequential] && [$master getName] ni $cts(gate_cells)} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [get_pins $pins]
}

# Earliest and latest rising arrival at the pins, at the scene of
# commands.
proc flow_arrival_range {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Each tap of the clock trunks and each clock gate drives a leaf tree.
# An entry whose earliest sink, macro clock pins included, lies more
# than the spread given before the clock's latest register gets buffers
# behind it, as long as its own latest register stays within the
# tolerance of that latest. Entries inside the spread are left as they
# are, with the slack that their arrivals give. The buffers stand on the
# leaf side, where short wires keep their delays steady. Times are taken
# at the first scene. Returns the buffers added.
proc flow_balance_clocks {spread tolerance} {
    global cts corners
    set block [ord::get_db_block]
    set_scene [lindex $corners(scenes) 0]
    set added {}
    foreach clock $cts(clocks) {
        set entries {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[regexp "^${clock}_tap_\\d+\$" $name] ||
                ([[$inst getMaster] getName] in $cts(gate_cells) && [flow_clock_source $inst] eq $clock)} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend entries [list $inst [$iterm getNet]]
                    }
                }
            }
        }
        set latest {}
        foreach entry $entries {
            lassign $entry inst net
            set registers($inst) [flow_clock_pins_below $net]
            set sinks($inst) [flow_clock_pins_below $net 1]
            dict set latest $inst [lindex [flow_arrival_range $registers($inst)] 1]
        }
        set top [tcl::mathfunc::max {*}[dict values $latest]]
        set floor [expr {$top - $spread}]
        set ceiling [expr {$top + $tolerance}]

        # The first buffer behind an entry drives its tree, so it is a
        # strong one. The others drive a buffer input alone; each cell's
        # delay there is measured once by trial. Of the cells that keep
        # the entry under the ceiling, the least that lifts its earliest
        # sink to the floor is taken, else the largest.
        set delay_of {}
        foreach entry $entries {
            lassign $entry inst net
            lassign [flow_arrival_range $sinks($inst)] early
            set late [dict get $latest $inst]
            set base [regsub -all {[^A-Za-z0-9_]+} [plain_name [$inst getName]] _]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set count 0
            set chain $net
            while {$early < $floor} {
                set name ${base}_delay_$count
                set candidates [expr {$count == 0 ? [list $cts(delay_driver)] : $cts(delay_cells)}]
                set delays {}
                foreach cell $candidates {
                    if {$count > 0 && [dict exists $delay_of $cell]} {
                        dict set delays $cell [dict get $delay_of $cell]
                        continue
                    }
                    flow_trial_begin
                    insert_buffer -buffer_cell $cell -net $chain -buffer_name $name -net_name ${name}_net
                    set delay [expr {[lindex [flow_arrival_range $registers($inst)] 1] - $late}]
                    flow_trial_undo
                    dict set delays $cell $delay
                    if {$count > 0} {
                        dict set delay_of $cell $delay
                    }
                }
                set best ""
                dict for {cell delay} $delays {
                    if {$late + $delay > $ceiling} {
                        continue
                    }
                    set reaches [expr {$early + $delay >= $floor}]
                    if {$best eq "" || ($reaches && (!$best_reaches || $delay < $best_delay))
                        || (!$reaches && !$best_reaches && $delay > $best_delay)} {
                        set best $cell
                        set best_delay $delay
                        set best_reaches $reaches
                    }
                }
                if {$best eq ""} {
                    break
                }

                # Each new buffer goes between the entry and the buffer
                # added before it, whose input net it then drives.
                set buffer [flow_insert_buffer_on_net $best $chain $name]
                lappend added $buffer
                set chain [[$buffer findITerm A] getNet]
                lassign [flow_arrival_range $sinks($inst)] early
                set padded [lindex [flow_arrival_range $registers($inst)] 1]
                if {$count > 0} {
                    dict set delay_of $best [expr {$padded - $late}]
                }
                set late $padded
                incr count
            }
            $inst setDoNotTouch $held
            if {$count > 0} {
                puts [format "clock: %-40s %2d buffers added, sinks %.3f to %.3f ns, floor %.3f" \
                          [plain_name [$inst getName]] $count $early $late $floor]
            }
        }
        puts [format "clock: %s balanced to within %.3f ns of %.3f ns" $clock $spread $top]
    }
    return $added
}

# The clock port whose tree reaches an instance's clock pin, found back
# through the nets' drivers.
proc flow_clock_source {inst} {
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            set net [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] ne "POWER"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Trunk wire pieces that the router tapered to the default width are
# given the trunk rule's width again. The router tapers a trunk net where
# it changes track or nears a trunk cell's pin (four pieces of 0.2 um in
# run r07, two of 10 um on Metal5 in a later trial), which the trunk rule
# does not allow. Each trunk net's wire is
# decoded and written anew with the rule on every tapered path of two
# points or more on the given layers; pin access, a point with a patch,
# keeps the default width. Returns the number of paths widened.
proc flow_untaper_trunks {layers} {
    set widened 0
    foreach net [flow_trunk_nets] {
        set ndr [$net getNonDefaultRule]
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set ops {}
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} { break }
            switch $op {
                0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
                1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
                2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
                3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
                4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
                5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
                6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
                7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
                8 { lappend ops [list rect {*}[$decoder getRect]] }
                9 { lappend ops [list iterm [$decoder getITerm]] }
                10 { lappend ops [list bterm [$decoder getBTerm]] }
                11 { lappend ops [list rule [$decoder getRule]] }
                default { error "flow_untaper_trunks: opcode $op on [$net getName]" }
            }
        }
        set count [llength $ops]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set ids {}
        for {set i 0} {$i < $count} {incr i} {
            set entry [lindex $ops $i]
            set kind [lindex $entry 0]
            if {$kind in {path junction short vwire}} {
                set rule ""
                if {$i + 1 < $count && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
                    set rule [lindex $ops [expr {$i + 1}] 1]
                }
                set layer [lindex $entry end-1]
                set points 0
                for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                    set next [lindex [lindex $ops $j] 0]
                    if {$next in {path junction short vwire}} { break }
                    if {$next in {point point_ext}} { incr points }
                }
                if {$rule eq "" && $points >= 2 && [$layer getName] in $layers} {
                    set rule [$ndr getLayerRule $layer]
                    incr widened
                }
            }
            switch $kind {
                path {
                    lassign $entry - layer type
                    if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
                }
                junction {
                    lassign $entry - old layer type
                    set jct [dict get $ids $old]
                    if {$rule eq ""} { $encoder newPath $jct $type } else { $encoder newPath $jct $type $rule }
                }
                short {
                    lassign $entry - old layer type
                    set jct [dict get $ids $old]
                    if {$rule eq ""} { $encoder newPathShort $jct $layer $type } else { $encoder newPathShort $jct $layer $type $rule }
                }
                vwire {
                    lassign $entry - old layer type
                    set jct [dict get $ids $old]
                    if {$rule eq ""} { $encoder newPathVirtualWire $jct $layer $type } else { $encoder newPathVirtualWire $jct $layer $type $rule }
                }
                point { lassign $entry - old x y; dict set ids $old [$encoder addPoint $x $y] }
                point_ext { lassign $entry - old x y ext; dict set ids $old [$encoder addPoint $x $y $ext] }
                via { lassign $entry - old via; dict set ids $old [$encoder addVia $via] }
                tech_via { lassign $entry - old via; dict set ids $old [$encoder addTechVia $via] }
                rect { lassign $entry - a b c d; $encoder addRect $a $b $c $d }
                iterm { $encoder addITerm [lindex $entry 1] }
                bterm { $encoder addBTerm [lindex $entry 1] }
                rule { }
            }
        }
        $encoder end
    }
    return $widened
}
