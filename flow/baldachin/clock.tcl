# ======================================================================
# clock.tcl : baldachin clock trunks, leaf trees and SRAM advance
# ======================================================================

source $flow(root)/constraints/grade/clock_trunk_rule.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set trunk_rule [create_clock_trunk_rule $cts(trunk_rule)]

foreach lib [$db getLibs] {
    set site [$lib findSite $flow(site)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set core [$block getCoreArea]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc quantile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_gate {inst} {
    global cts
    return [expr {[[$inst getMaster] getName] in $cts(gate_cells)}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Register and macro clock pins below a net, through buffers and gates.
proc clock_sinks_below {net} {
    set found {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![is_gate $inst])} {
            lappend found $load
            continue
        }
        set next [output_net $inst]
        if {$next ne ""} {
            set found [concat $found [clock_sinks_below $next]]
        }
    }
    return $found
}

proc is_repeater {master} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Registers whose data pins a macro's outputs drive, directly or
# through buffers and inverters that repair has added.
proc macro_readers {macro} {
    set readers {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [loads_of $net] {
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![is_gate $inst]} {
                lappend readers $load
            } elseif {[is_repeater $master] && [output_net $inst] ne ""} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $readers
}

# Name for a new cell or net taken from an instance's name, with its
# brackets and dots made underscores. openroad's SPEF reader finds no net
# whose name holds escaped brackets, and leaves it without parasitics.
proc cell_name {name} {
    return [regsub -all {[^A-Za-z0-9_]+} [plain_name $name] _]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# New cell on the row and site grid at (x, y), centred in x. The stage
# legalizes it with the rest and then holds it.
proc clock_cell {name master_name x y} {
    global block site_width row_height core
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set x [snap_down [expr {$x - [to_um [$master getWidth]] / 2.0}] $site_width [to_um [$core xMin]]]
    set y [snap_down $y $row_height [to_um [$core yMin]]]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffer at (x, y) between net input and a new net named after it. The
# net's name differs from the buffer's, because a net and an instance of
# one name leave SPEF readers unable to annotate the net.
proc trunk_buffer {name master_name x y input} {
    global trunk_insts
    set inst [clock_cell $name $master_name $x $y]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$inst findITerm X] connect $output
    lappend trunk_insts $inst
    return $inst
}

# H-tree of the given depth centred on (x, y) over a box, driven from
# net input. The ends of each level, with the net that reaches them,
# are kept as {x y net} in ends(CLOCK,LEVEL), the first level being 1.
proc h_tree {clock input x y width height depth {level 1}} {
    global cts trunk_nets ends
    set name "${clock}_trunk_[llength $trunk_nets($clock)]"
    set buffer [trunk_buffer $name $cts(trunk_cell) $x $y $input]
    set output [[$buffer findITerm X] getNet]
    lappend trunk_nets($clock) $output
    foreach dx {-1 1} {
        foreach dy {-1 1} {
            set end_x [expr {$x + $dx * $width / 4.0}]
            set end_y [expr {$y + $dy * $height / 4.0}]
            lappend ends($clock,$level) [list $end_x $end_y $output]
            if {$level < $depth} {
                h_tree $clock $output $end_x $end_y [expr {$width / 2.0}] [expr {$height / 2.0}] \
                    $depth [expr {$level + 1}]
            }
        }
    }
}

# A leaf buffer that drove only a macro clock pin goes once the pin has
# moved up, and so does its parent if that is left without loads.
proc remove_unloaded {inst} {
    global trunk_insts
    if {$inst in $trunk_insts} {
        return
    }
    set output [output_net $inst]
    if {$output ne "" && [llength [loads_of $output]] > 0} {
        return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne ""} {
        odb::dbNet_destroy $output
    }
    if {$input ne "NULL" && [llength [loads_of $input]] == 0} {
        set driver [driver_of $input]
        if {$driver ne ""} {
            remove_unloaded [$driver getInst]
        }
    }
}

proc nearest {x y places} {
    set best ""
    foreach place $places {
        lassign $place px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $place
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Cells held in place
# ----------------------------------------------------------------------

# The placed cells are locked while the clock cells are legalized, which
# would else push cells out of the one-row strips at the top of the pin
# channels to the far side of a macro.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# A gate stands at the centre of the registers that it clocks, so that
# its own tree is as shallow as the taps' trees.
foreach clock $cts(clocks) {
    foreach sink [loads_of [[$block findBTerm $clock] getNet]] {
        set gate [$sink getInst]
        if {![is_gate $gate]} {
            continue
        }
        set xs {}
        set ys {}
        foreach register [clock_sinks_below [output_net $gate]] {
            lassign [pin_location $register] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $gate setPlacementStatus PLACED
        $gate setLocation [to_dbu [snap_down $x $site_width [to_um [$core xMin]]]] \
                          [to_dbu [snap_down $y $row_height [to_um [$core yMin]]]]
    }
}

# ----------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------

# Each clock's H-tree covers the box that holds all but the outermost
# registers on each side, those behind gates included. A box edge that
# would put a Metal4 bar over a blocked macro is moved past the macro,
# and the leaf trees reach the registers beyond it.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $cts(blocked_masters)} {
        lappend blocked [$inst getBBox]
    }
}

set trunk_insts {}
set leaf_roots {}
set gate_roots {}
set small_gates {}
set macro_sinks {}
foreach clock $cts(clocks) {
    set trunk_nets($clock) {}
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set sinks [loads_of $port_net]

    set xs {}
    set ys {}
    foreach register [clock_sinks_below $port_net] {
        lassign [pin_location $register] x y
        lappend xs $x
        lappend ys $y
    }
    set x0 [quantile $xs $cts(quantile)]
    set x1 [quantile $xs [expr {1.0 - $cts(quantile)}]]
    set y0 [quantile $ys $cts(quantile)]
    set y1 [quantile $ys [expr {1.0 - $cts(quantile)}]]
    foreach box $blocked {
        set bx0 [to_um [$box xMin]]
        set bx1 [to_um [$box xMax]]
        if {[to_um [$box yMax]] <= $y0 || [to_um [$box yMin]] >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} {
            continue
        }
        if {($bx0 + $bx1) / 2.0 < ($x0 + $x1) / 2.0} {
            set x0 [expr {max($x0, $bx1 + $floorplan(halo_x))}]
        } else {
            set x1 [expr {min($x1, $bx0 - $floorplan(halo_x))}]
        }
    }
    puts [format "clock: %s drives %d sinks, %d registers, trunk box (%.1f %.1f) to (%.1f %.1f)" \
              $clock [llength $sinks] [llength $xs] $x0 $y0 $x1 $y1]

    # Root buffer just inside the core above the port
    foreach sink $sinks {
        $sink disconnect
    }
    set port_box [$port getBBox]
    set port_x [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
    set root [trunk_buffer ${clock}_root $cts(trunk_cell) $port_x [expr {[to_um [$core yMin]] + $row_height}] $port_net]
    set root_net [[$root findITerm X] getNet]
    lappend trunk_nets($clock) $port_net $root_net

    h_tree $clock $root_net [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cts(levels)

    # A tap at each end of the last level drives a leaf tree. Gates hang
    # on taps of their own at an earlier level, which makes up for the
    # gate and its tree.
    set taps {}
    foreach end $ends($clock,$cts(levels)) {
        lassign $end x y net
        set tap [trunk_buffer ${clock}_tap_[llength $taps] $cts(tap_cell) $x $y $net]
        lappend taps [list $x $y [[$tap findITerm X] getNet]]
    }
    # A small gate, whose registers fit under one stage of leaf buffers,
    # hangs on a gate tap beside the taps or a level above them, so that
    # its gate, driver and leaf stage stand in for the stages of a tap's
    # leaf tree.
    set gate_taps {}
    foreach sink $sinks {
        lassign [pin_location $sink] x y
        if {[is_gate [$sink getInst]]} {
            set gate [$sink getInst]
            set count [llength [clock_sinks_below [output_net $gate]]]
            set small [expr {$count <= $cts(max_fanout) * $cts(max_fanout)}]
            set level [expr {$small ? [dict get $cts(small_gate_level) $clock] : $cts(gate_level)}]
            lassign [nearest $x $y $ends($clock,$level)] ex ey net
            set key "$level,$ex,$ey"
            if {![info exists gate_tap($key)] || [llength [loads_of $gate_tap($key)]] >= $cts(max_fanout)} {
                set tap [trunk_buffer ${clock}_gate_tap_[llength $gate_taps] $cts(tap_cell) $ex $ey $net]
                set gate_tap($key) [[$tap findITerm X] getNet]
                lappend gate_taps $gate_tap($key)
            }
            $sink connect $gate_tap($key)
            if {$small} {
                lappend small_gates $gate
            } else {
                lappend leaf_roots [output_net $gate]
            }
            continue
        }
        if {[[[$sink getInst] getMaster] isBlock]} {
            lappend macro_sinks $sink
            continue
        }
        $sink connect [lindex [nearest $x $y $taps] 2]
    }

    # A macro and the registers that take its read data join the tap
    # nearest the macro's clock pin, so that its advance is taken within
    # one leaf tree.
    foreach sink $macro_sinks {
        if {[$sink getNet] ne "NULL"} {
            continue
        }
        lassign [pin_location $sink] x y
        set tap_net [lindex [nearest $x $y $taps] 2]
        $sink connect $tap_net
        foreach reader [macro_readers [$sink getInst]] {
            set clock_pin [[$reader getInst] findITerm CLK]
            if {[$clock_pin getNet] ne "NULL" && [[driver_of [$clock_pin getNet]] getInst] in $trunk_insts} {
                $clock_pin disconnect
                $clock_pin connect $tap_net
            }
        }
    }
    # A tap whose sinks all went behind gates goes, with its net.
    foreach tap $taps {
        lassign $tap x y net
        if {[llength [loads_of $net]] == 0} {
            set buffer [driver_of $net]
            puts [format "clock: %-18s at (%7.1f %7.1f) has no sinks and goes" [$net getName] $x $y]
            set trunk_insts [lsearch -all -inline -not -exact $trunk_insts [$buffer getInst]]
            odb::dbInst_destroy [$buffer getInst]
            odb::dbNet_destroy $net
            continue
        }
        lappend leaf_roots $net
        puts [format "clock: %-18s at (%7.1f %7.1f) %5d sinks" [$net getName] $x $y [llength [loads_of $net]]]
    }
    foreach net $gate_taps {
        lappend gate_roots $net
        puts [format "clock: %-18s %5d gates" [$net getName] [llength [loads_of $net]]]
    }
    array unset gate_tap
}

# A trunk buffer whose taps all went drives nothing, and goes with its
# net (on clk_fe, where the gated entries leave few other registers).
foreach clock $cts(clocks) {
    set kept {}
    foreach net [lreverse $trunk_nets($clock)] {
        if {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
            set buffer [[driver_of $net] getInst]
            puts "clock: [$buffer getName] drives no tap and goes"
            set trunk_insts [lsearch -all -inline -not -exact $trunk_insts $buffer]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            continue
        }
        lappend kept $net
    }
    set trunk_nets($clock) [lreverse $kept]
}

# Trunk nets keep the fanout limit with the taps and gate taps on them.
foreach clock $cts(clocks) {
    foreach net $trunk_nets($clock) {
        if {[llength [loads_of $net]] > $cts(max_fanout)} {
            error "clock: [$net getName] drives [llength [loads_of $net]] cells, over $cts(max_fanout)"
        }
    }
}

# ----------------------------------------------------------------------
# Legal places, rule and layers of the trunks
# ----------------------------------------------------------------------

detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}
foreach clock $cts(clocks) {
    foreach net $trunk_nets($clock) {
        assign_ndr -ndr $trunk_rule -net [$net getName]
        flow_net_layers [$net getName] $cts(trunk_layers)
    }
}

# ----------------------------------------------------------------------
# Leaf stage of the small gates
# ----------------------------------------------------------------------

# The registers behind a small gate are split in halves across the longer
# side of their box until each part fits one leaf buffer at its
# centroid. An entry's registers lie in the bit slices of the FIFO's read
# multiplexers, spread over the whole FIFO, and the gate's one weak drive
# took about 1 ns to reach eight leaf buffers there, so a strong driver
# beside the gate carries the edge to them.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_place [lrange $sorted $half end] $limit]]
}

set gate_leaves 0
foreach gate $small_gates {
    set gated [output_net $gate]
    set items {}
    foreach register [clock_sinks_below $gated] {
        lappend items [list {*}[pin_location $register] $register]
    }
    set base [cell_name [$gate getName]]
    lassign [pin_location [$gate findITerm GCLK]] gate_x gate_y
    set driver [clock_cell ${base}_driver $cts(gate_driver_cell) $gate_x $gate_y]
    [$driver findITerm A] connect $gated
    set driven [odb::dbNet_create $block ${base}_driver_net]
    $driven setSigType CLOCK
    [$driver findITerm X] connect $driven
    set part 0
    foreach group [split_by_place $items $cts(max_fanout)] {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set name ${base}_leaf_$part
        set leaf [clock_cell $name $cts(gate_leaf_cell) $x $y]
        [$leaf findITerm A] connect $driven
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$leaf findITerm X] connect $output
        foreach item $group {
            set register [lindex $item 2]
            $register disconnect
            $register connect $output
        }
        incr part
        incr gate_leaves
    }
}
puts "clock: [llength $small_gates] small gates, each with a driver, $gate_leaves leaf buffers behind them"

# ----------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------

flow_estimate_slow_live
clock_tree_synthesis -clk_nets [lmap net $leaf_roots {$net getName}] -buf_list $cts(leaf_cells) \
    -sink_clustering_size $cts(cluster_size) {*}[flow_cts_skew_options $cts(leaf_skew)] -apply_ndr none

# ----------------------------------------------------------------------
# Leaf buffers split at the pin channels
# ----------------------------------------------------------------------

# The tree builder clusters sinks across a two-port macro, so that one
# leaf buffer can clock registers in two pin channels. Such a buffer
# serves no one wrapper and is legalized outside both channels, and its
# wire crosses the macro (up to 168 ps of clock slew at the typical
# corner). The sinks of each channel get a leaf buffer of their own: a
# copy of the buffer on its input net, or, where that net is full, a
# buffer behind it.
proc channel_of {inst} {
    global floorplan
    foreach wrapper $floorplan(column_order) {
        if {[string match "$wrapper.*" [$inst getName]]} {
            return $wrapper
        }
    }
    return ""
}

set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getInst] in $trunk_insts || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set groups {}
    foreach load [loads_of $net] {
        dict lappend groups [channel_of [$load getInst]] $load
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set largest ""
    dict for {key loads} $groups {
        if {$largest eq "" || [llength $loads] > [llength [dict get $groups $largest]]} {
            set largest $key
        }
    }
    set leaf [$driver getInst]
    set parent [[$leaf findITerm A] getNet]
    dict for {key loads} $groups {
        set xs {}
        set ys {}
        foreach load $loads {
            lassign [pin_location $load] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {$key eq $largest} {
            $leaf setLocation [to_dbu [snap_down $x $site_width [to_um [$core xMin]]]] \
                              [to_dbu [snap_down $y $row_height [to_um [$core yMin]]]]
            continue
        }
        set name "[$leaf getName]_split_$split"
        if {[llength [loads_of $parent]] < $cts(max_fanout)} {
            set copy [clock_cell $name [[$leaf getMaster] getName] $x $y]
            [$copy findITerm A] connect $parent
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$copy findITerm X] connect $output
            foreach load $loads {
                $load disconnect
                $load connect $output
            }
        } else {
            insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins [lmap load $loads {pin_name $load}]] \
                -buffer_name $name -net_name ${name}_net -location [list $x $y]
        }
        puts [format "clock: %-40s %d sinks of %s moved to %s" [$leaf getName] [llength $loads] \
                  [expr {$key eq "" ? "the core" : $key}] $name]
        incr split
    }
}
puts "clock: $split leaf buffers added at the pin channels"

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------

# The register leaves are balanced first, to the spread that the skew
# budget gives them; the capture delay and the SRAM advance below then
# count from the balanced window. Balanced after them, the taps that held
# an advanced macro pin were raised with their registers, and the macro
# pins ended up to 0.76 ns before the latest capture register on the
# routed layout (release trial of run r14).
flow_estimate_slow_live
# The timer's handles of the balance buffers, kept by name.
set balance_names [lmap buffer [flow_balance_clocks $cts(balance_spread) $cts(balance_tolerance)] {
    get_full_name $buffer
}]

# ----------------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------------

# Each macro clock pin moves up its leaf tree, one stage at a time, until
# the paths into the registers that take its read data meet setup with
# the margin given. A delay cell at the macro's clock pins then takes
# back what the last stage gave beyond that, so the macro is clocked
# ahead of those registers by the least advance that closes them.
flow_estimate_slow_live
set_scene [lindex $corners(scenes) 0]
foreach iterm $macro_sinks {
    dict lappend macro_clock_pins [$iterm getInst] $iterm
}

# Latest register arrival of each clock, the bound of the capture delay
foreach clock $cts(clocks) {
    set port_net [[$block findBTerm $clock] getNet]
    set register_pins [flow_clock_pins_below $port_net]
    lassign [flow_arrival_range $register_pins] earliest latest_register($clock)
    set last [lindex [lsort -real -decreasing -index 1 [lmap pin $register_pins {list $pin [get_property $pin arrival_max_rise]}]] 0]
    puts [format "clock: %s register arrivals %.3f to %.3f ns, latest at %s" $clock $earliest \
              $latest_register($clock) [get_full_name [lindex $last 0]]]
}

# Capture registers under the margin are clocked later, one delay stage
# for the registers of each leaf net, as long as they stay at or before
# the clock's latest register and the paths that they launch keep the
# margin. The least stage that closes the read paths is taken, else the
# one that gains most.
proc worst_slack_to {pins} {
    return [get_property [lindex [find_timing_paths -path_delay max -to $pins] 0] slack]
}

proc worst_slack_from {pins} {
    set paths [find_timing_paths -path_delay max -from $pins]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

proc delay_capture {macro readers ceiling {round 0}} {
    global cts
    set groups {}
    foreach reader $readers {
        if {[worst_slack_to [get_pins [pin_name $reader]]] >= $cts(advance_margin)} {
            continue
        }
        set clock_pin [[$reader getInst] findITerm CLK]
        dict lappend groups [[$clock_pin getNet] getName] $reader
    }
    set added 0
    set index 0
    dict for {net group} $groups {
        set data_pins [get_pins [lmap reader $group {pin_name $reader}]]
        set clock_pins [get_pins [lmap reader $group {format %s/CLK [[$reader getInst] getName]}]]
        set xs {}
        set ys {}
        foreach reader $group {
            lassign [pin_location [[$reader getInst] findITerm CLK]] x y
            lappend xs $x
            lappend ys $y
        }
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                           [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set name "[cell_name [$macro getName]]_capture_${round}_$index"
        set start [worst_slack_to $data_pins]
        set best ""
        foreach cell $cts(capture_cells) {
            flow_trial_begin
            insert_buffer -buffer_cell $cell -load_pins $clock_pins -buffer_name $name -net_name ${name}_net \
                -location $location
            set read [worst_slack_to $data_pins]
            set launch [worst_slack_from $clock_pins]
            set late [lindex [flow_arrival_range $clock_pins] 1]
            flow_trial_undo
            if {$late > $ceiling || $launch < $cts(advance_margin) || $read <= $start} {
                continue
            }
            set closes [expr {$read >= $cts(advance_margin)}]
            if {$best eq "" || ($closes && (!$best_closes || $read < $best_read))
                || (!$closes && !$best_closes && $read > $best_read)} {
                set best $cell
                set best_read $read
                set best_closes $closes
            }
        }
        if {$best ne ""} {
            insert_buffer -buffer_cell $best -load_pins $clock_pins -buffer_name $name -net_name ${name}_net \
                -location $location
            incr added [llength $group]
            puts [format "clock: %-44s %d capture registers behind %s, read slack %.3f to %.3f ns" \
                      [plain_name [$macro getName]] [llength $group] $best $start $best_read]
        }
        incr index
    }
    return $added
}

# A balance chain's weak delay cells drive one buffer input each. A macro
# clock pin hung on such a net loaded a sg13g2_buf_1 with some hundred um
# of wire, which put the tap's registers 0.4 ns behind the others and cost
# the scorer's paths 0.3 ns of setup (clock stage, run r15). A pin moving
# up into a chain passes on to the net above it, which the entry drives,
# and the trim below takes back what that gives beyond need.
proc past_delay_chain {net} {
    global balance_names cts
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getInst] getName] ni $balance_names
            || [[[$driver getInst] getMaster] getName] eq $cts(delay_driver)} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

dict for {macro clock_pins} $macro_clock_pins {
    set reader_iterms [macro_readers $macro]
    set readers [get_pins [lmap reader $reader_iterms {pin_name $reader}]]
    if {[llength $reader_iterms]} {
        set clock [flow_clock_source [[lindex $reader_iterms 0] getInst]]
        delay_capture $macro $reader_iterms $latest_register($clock)
    }
    set levels 0
    while {1} {
        set slack [get_property [lindex [find_timing_paths -path_delay max -to $readers] 0] slack]
        if {$slack >= $cts(advance_margin) || $levels >= $cts(advance_levels)} {
            break
        }
        set moved 0
        foreach iterm $clock_pins {
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "" || [$driver getInst] in $trunk_insts} {
                continue
            }
            set parent [[[$driver getInst] findITerm A] getNet]
            set added [expr {[llength [loads_of [$iterm getNet]]] > 1}]
            set parent [past_delay_chain $parent]

            # A full net passes the pin on to the next net up with room,
            # and the trim below takes back what that gives beyond need.
            # Held at a full net, two banks missed their read paths by
            # up to 19 ps in a trial.
            while {[llength [loads_of $parent]] + $added > $cts(max_fanout)} {
                set upper [driver_of $parent]
                if {$upper eq "" || [$upper getInst] in $trunk_insts} {
                    set parent ""
                    break
                }
                set parent [past_delay_chain [[[$upper getInst] findITerm A] getNet]]
                set added 1
            }
            if {$parent eq ""} {
                continue
            }
            $iterm disconnect
            $iterm connect $parent
            remove_unloaded [$driver getInst]
            set moved 1
        }
        if {!$moved} {
            break
        }
        incr levels
    }

    set trim ""
    if {$levels > 0} {
        set loads [get_pins [lmap iterm $clock_pins {pin_name $iterm}]]
        set name "[cell_name [$macro getName]]_advance"
        lassign [pin_location [lindex $clock_pins 0]] x y
        set best_slack $slack
        foreach cell $cts(trim_cells) {
            flow_trial_begin
            insert_buffer -buffer_cell $cell -load_pins $loads -load_pins_on_diff_nets \
                -buffer_name $name -net_name ${name}_net -location [list $x $y]
            set trimmed [get_property [lindex [find_timing_paths -path_delay max -to $readers] 0] slack]
            flow_trial_undo
            if {$trimmed >= $cts(advance_margin) && $trimmed < $best_slack} {
                set trim $cell
                set best_slack $trimmed
            }
        }
        if {$trim ne ""} {
            insert_buffer -buffer_cell $trim -load_pins $loads -load_pins_on_diff_nets \
                -buffer_name $name -net_name ${name}_net -location [list $x $y]
            set slack $best_slack
        }
    }
    puts [format "clock: %-44s %d stages ahead%s, read slack %.3f ns" [plain_name [$macro getName]] $levels \
              [expr {$trim eq "" ? "" : " less $trim"}] $slack]

    # A macro on a shallow leaf tree can run out of stages to move up; its
    # capture registers under the margin then get a second delay stage.
    if {$slack < $cts(advance_margin) && [llength $reader_iterms]} {
        delay_capture $macro $reader_iterms $latest_register($clock) 1
        set slack [worst_slack_to $readers]
        puts [format "clock: %-44s read slack %.3f ns after a second capture stage" [plain_name [$macro getName]] $slack]
    }
}

flow_extraction_rules $corners(rules)

# ----------------------------------------------------------------------
# Trunk cells held
# ----------------------------------------------------------------------

# Leaf buffers that clock a pin channel's registers alone join it.
flow_clear_regions
detailed_placement
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
foreach clock $cts(clocks) {
    foreach net $trunk_nets($clock) {
        assign_ndr -ndr $trunk_rule -net [$net getName]
        flow_net_layers [$net getName] $cts(trunk_layers)
    }
}

# Below the taps the trunk goes on through the stages that the tree
# builder, the gate drivers and the delay stages added, down to the
# leaf buffers.
set ruled [flow_rule_clock_trunk $cts(trunk_layers)]
puts "clock: [llength [flow_trunk_nets]] trunk nets, $ruled of them below the taps"
