# ======================================================================
# eco.tcl : baldachin repairs on the routed database
# ======================================================================

set block [ord::get_db_block]
lassign [split $flow(signal_layers) -] bottom top
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $route(seed) \
                    {*}[flow_route_options $eco(time_limit)]]

flow_extract_corners $corners(rules)
flow_report_scenes $report "Slack on the routed database"

# ----------------------------------------------------------------------
# Skew floor
# ----------------------------------------------------------------------

# The spread of clk_core counts every sink, the line-store macros' clock
# pins included, which the clock stage advances on placement estimates.
# On the routed layout of a release attempt they ran up to 0.80 ns ahead
# of the latest register (limit 0.6 ns), while their capture registers
# sat up to 0.3 ns before that register (run r15). No clock pin is to
# arrive before the floor: the clock's latest register less the window
# that the skew budget gives (the limit less the room for the estimate).
# The changes below are timed on the tool's own extraction at the slow
# corner's capacitance, which follows the nets that they add; parasitics
# read from a file leave a new net without any.
set_scene [lindex $corners(scenes) 0]
flow_extract [flow_slow_rules $corners(rules)]

proc clock_latest_register {clock} {
    set block [ord::get_db_block]
    set pins [flow_clock_pins_below [[$block findBTerm $clock] getNet]]
    return [lindex [flow_arrival_range $pins] 1]
}

proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

foreach clock $cts(clocks) {
    set latest($clock) [clock_latest_register $clock]
    set floor($clock) [expr {$latest($clock) - $eco(skew_window)}]
    puts [format "eco: %s latest register %.3f ns, no clock pin before %.3f ns" $clock $latest($clock) $floor($clock)]
}

# The line-store macros, each with its clock pin, the pins of its read
# data and its read slack.
set line_stores {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(line_store)} {
        continue
    }
    set outputs {}
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin
        } elseif {[$net getSigType] eq "CLOCK"} {
            set clock_pin $pin
            set box [$iterm getBBox]
        }
    }
    if {$clock_pin eq "" || [llength $outputs] == 0} {
        continue
    }
    set location [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    lappend line_stores [list $inst $clock_pin $outputs $location]
}

proc read_slack {outputs} {
    return [get_property [lindex [find_timing_paths -path_delay max -through [get_pins $outputs]] 0] slack]
}

global_route -start_incremental

# ----------------------------------------------------------------------
# Capture registers on extracted wires
# ----------------------------------------------------------------------

# A read path under its aim gets its capture registers clocked later, one
# delay stage for the registers of each leaf net, bounded by the clock's
# latest register and the margin of the paths that they launch, as at the
# clock stage. The aim is the margin, and for a macro clocked before the
# floor the margin and the read slack that its trim to the floor costs,
# so that the macro can then be clocked that much later. Aimed at the
# margin and the distance to the floor, two macros kept 0.16 ns of read
# slack and no trim, since the least delay cell lifted them further
# (trial of run r16).
# The read slack that a macro's trim to the floor costs: of the delay
# cells that lift its clock pin to the floor, the one that lifts it
# least, timed by trial.
proc trim_cost {clock_pin outputs location name target} {
    global cts
    set slack [read_slack $outputs]
    set cost ""
    foreach cell $cts(trim_cells) {
        flow_trial_begin
        insert_buffer -buffer_cell $cell -load_pins [get_pins $clock_pin] -buffer_name $name \
            -net_name ${name}_net -location $location
        set trial [read_slack $outputs]
        set trial_arrival [pin_arrival $clock_pin]
        flow_trial_undo
        if {$trial_arrival >= $target && ($cost eq "" || $trial_arrival < $least)} {
            set cost [expr {$slack - $trial}]
            set least $trial_arrival
        }
    }
    return [expr {$cost eq "" ? 0.0 : $cost}]
}

set captures 0
foreach line_store $line_stores {
    lassign $line_store inst clock_pin outputs location
    set aim $eco(advance_margin)
    if {[pin_arrival $clock_pin] < $floor($eco(capture_clock))} {
        set aim [expr {$aim + [trim_cost $clock_pin $outputs $location \
                                   "[regsub -all {[^A-Za-z0-9_]+} [plain_name [$inst getName]] _]_trim" \
                                   $floor($eco(capture_clock))]}]
    }
    set groups {}
    foreach path [find_timing_paths -path_delay max -through [get_pins $outputs] -slack_max $aim \
                      -group_path_count 64 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set capture_pin [string range $end 0 [string last / $end]]CLK
        set net [get_full_name [get_nets -of_objects [get_pins $capture_pin]]]
        if {$capture_pin ni [dict get [dict merge [dict create $net {}] $groups] $net]} {
            dict lappend groups $net $capture_pin
        }
    }
    set index 0
    dict for {net capture_pins} $groups {
        set clock_pins [get_pins $capture_pins]
        set data_pins [get_pins [lmap pin $capture_pins {string map {/CLK /D} $pin}]]
        set start [get_property [lindex [find_timing_paths -path_delay max -to $data_pins] 0] slack]
        set first [lindex $capture_pins 0]
        lassign [pin_xy [[$block findInst [string range $first 0 [string last / $first]-1]] findITerm CLK]] x y
        set capture_location [list [to_um $x] [to_um $y]]
        set name "[regsub -all {[^A-Za-z0-9_]+} [plain_name [$inst getName]] _]_capture_eco_$index"
        set best ""
        foreach cell $cts(capture_cells) {
            flow_trial_begin
            insert_buffer -buffer_cell $cell -load_pins $clock_pins -buffer_name $name -net_name ${name}_net \
                -location $capture_location
            set read [get_property [lindex [find_timing_paths -path_delay max -to $data_pins] 0] slack]
            set launched [find_timing_paths -path_delay max -from $clock_pins]
            set launch [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e9}]
            set late [lindex [flow_arrival_range $clock_pins] 1]
            flow_trial_undo
            if {$late > $latest($eco(capture_clock)) || $launch < $eco(advance_margin) || $read <= $start} {
                continue
            }
            set closes [expr {$read >= $aim}]
            if {$best eq "" || ($closes && (!$best_closes || $read < $best_read))
                || (!$closes && !$best_closes && $read > $best_read)} {
                set best $cell
                set best_read $read
                set best_closes $closes
            }
        }
        if {$best ne ""} {
            insert_buffer -buffer_cell $best -load_pins $clock_pins -buffer_name $name -net_name ${name}_net \
                -location $capture_location
            incr captures
            puts [format "eco: %-48s %d capture registers behind %s, read slack %.3f to %.3f ns (aim %.3f)" \
                      [plain_name [$inst getName]] [llength $capture_pins] $best $start $best_read $aim]
        }
        incr index
    }
}
puts "eco: $captures capture delay stages"

# ----------------------------------------------------------------------
# SRAM advance on extracted wires
# ----------------------------------------------------------------------

# The clock stage sets each line-store macro's advance on placement
# estimates, which read the read paths about 0.1 ns worse than the routed
# wires do, so the macros ran up to 0.48 ns ahead where their read paths
# had 0.14 ns to spare. A delay cell at the macro's clock pin takes back
# what the read paths do not need, keeping the margin given: of the cells
# that keep it, the least that lifts the pin to the floor, else the one
# that lifts it most, else, for a macro at or after the floor, the one
# that leaves the least slack beyond the margin. The read paths' setup
# comes before the spread.
set trims 0
foreach line_store $line_stores {
    lassign $line_store inst clock_pin outputs location
    set slack [read_slack $outputs]
    set arrival [pin_arrival $clock_pin]
    set target $floor($eco(capture_clock))
    set name "[regsub -all {[^A-Za-z0-9_]+} [plain_name [$inst getName]] _]_trim"
    set best ""
    foreach cell $cts(trim_cells) {
        flow_trial_begin
        insert_buffer -buffer_cell $cell -load_pins [get_pins $clock_pin] -buffer_name $name \
            -net_name ${name}_net -location $location
        set trial [read_slack $outputs]
        set trial_arrival [pin_arrival $clock_pin]
        flow_trial_undo
        if {$trial < $eco(advance_margin) || $trial >= $slack} {
            continue
        }
        if {$arrival < $target} {
            set reaches [expr {$trial_arrival >= $target}]
            if {$best eq "" || ($reaches && (!$best_reaches || $trial_arrival < $best_arrival))
                || (!$reaches && !$best_reaches && $trial_arrival > $best_arrival)} {
                set best $cell
                set best_slack $trial
                set best_arrival $trial_arrival
                set best_reaches $reaches
            }
        } elseif {$best eq "" || $trial < $best_slack} {
            set best $cell
            set best_slack $trial
            set best_arrival $trial_arrival
        }
    }
    if {$best ne ""} {
        insert_buffer -buffer_cell $best -load_pins [get_pins $clock_pin] -buffer_name $name \
            -net_name ${name}_net -location $location
        incr trims
    }
    puts [format "eco: %-48s clock %.3f ns, read slack %.3f ns%s" [plain_name [$inst getName]] $arrival $slack \
              [expr {$best eq "" ? "" : [format ", %.3f ns and %.3f ns behind %s" $best_arrival $best_slack $best]}]]
}
puts "eco: $trims macro clock pins trimmed"

# ----------------------------------------------------------------------
# Clock balance on extracted wires
# ----------------------------------------------------------------------

# The skew target counts the macros' advance, which leaves the registers
# little room, so the trees are balanced once more on extracted wires and
# the new buffers are routed.
set balance [flow_balance_clocks $eco(balance_spread) $eco(balance_tolerance)]
flow_clear_regions
flow_keep_channel_drivers
detailed_placement

# A net that now drives a capture, trim or balance cell is a trunk net,
# routed with the rule.
puts "eco: [flow_rule_clock_trunk $route(trunk_layers)] clock nets given the trunk rule"
global_route -end_incremental
if {[llength $balance] + $trims + $captures > 0} {
    detailed_route {*}$route_args
    flow_extract_corners $corners(rules)
}
puts "eco: [llength $balance] buffers added to balance the clock trees"

# ----------------------------------------------------------------------
# Timing and limits on extracted wires
# ----------------------------------------------------------------------

# The macros keep their wider hold margin through the rounds.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [get_cells $macros]
foreach {scene mode role kit_corner} $corners(scenes) {
    set_scene $scene
    flow_hold_path_margin $macros $eco(macro_hold_margin)
}
set_scene [lindex $corners(scenes) 0]

flow_routed_repair $eco(rounds) $eco(setup_margin) $eco(hold_margin) [flow_slow_rules $corners(rules)] \
    $route_args $repair(slew_margin)

# The routed repair times its own extraction at the slow corner's
# capacitance; the corners are read again for what follows.
flow_extract_corners $corners(rules)

# ----------------------------------------------------------------------
# Setup on the corners' capacitance
# ----------------------------------------------------------------------

# At nominal capacitance the routed repair saw the scorer's paths into
# the trellis met, which read 0.17 ns short at 1.12 times it (run r13).
# Rounds of design and setup repair follow where a path is still short,
# each routed and extracted again. The repairs time the tool's own
# extraction at the slow corner's capacitance, which follows the nets
# that they change; on parasitics read from a file, a changed net kept
# its old values, and a repair left a 1.56 ns slew on a long net of the
# output stage unbuffered (release trial of run r14).
proc scaled_setup_rounds {label} {
    global eco corners route_args
    for {set round 1} {$round <= $eco(scaled_rounds)} {incr round} {
        set worst [worst_slack -max -scene [lindex $corners(scenes) 0]]
        puts [format "eco: %s round %d, worst setup %.3f ns" $label $round $worst]
        if {$worst >= $eco(scaled_setup_margin)} {
            break
        }
        flow_extract [flow_slow_rules $corners(rules)]
        global_route -start_incremental
        flow_repair_design
        repair_timing -setup -setup_margin $eco(scaled_setup_margin)
        flow_clear_regions
        flow_keep_channel_drivers
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$route_args
        flow_extract_corners $corners(rules)
    }
}
scaled_setup_rounds scaled

# ----------------------------------------------------------------------
# Launch advance
# ----------------------------------------------------------------------

# The setup rounds stop short on a few launching registers: the scorer's
# channel selects drive some hundred trellis registers through the
# add-compare-select logic, and the rounds left them 0.05 to 0.08 ns
# short while the paths into those registers had over 3 ns to spare
# (run r15). Such a register is clocked one stage earlier: its clock pin
# moves from its leaf net to the net above, where that net has room and
# no clock gate or trunk cell is passed. A move is kept if the register's
# own paths gain, the paths into it keep the room given, and each of its
# hold paths keeps the hold goal or ends where the setup slack leaves
# room for the delay cell that the hold step below gives it; the moved
# pins are routed and extracted anew.
# Later rounds take the launching registers that the rounds before left
# short, those moved once included. Only a strong leaf or tree buffer's
# net takes a moved pin: hung on a delay cell of a balance chain, a
# register launched 0.2 ns later instead (trial, run r15). A register at
# the foot of a balance chain moves past the chain's weak delay cells to
# the net of the strong buffer above them. A full net passes the pin on
# to the next one up with room (a scorer bus range register found none
# one level up, trial of run r15). Every failing path of an
# endpoint names its launching register, not only the worst: the ACS's
# depth selects fail one bit after another into one endpoint.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A clock buffer whose registers all moved up drives nothing: it goes,
# with its net, and so does each balance cell above it that is then left
# without a load. A leaf buffer left so had no parasitics on the routed
# layout, which stopped the clock report (trial of run r15). Trunk and
# tap cells, which are dont_touch, and clock gates stay.
set idle_clock_cells_removed 0
proc remove_idle_clock_cells {net} {
    global cts eco idle_clock_cells_removed
    while {$net ne "NULL" && $net ne "" && [net_loads $net] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || [$driver isDoNotTouch]
            || [[$driver getMaster] getName] ni [concat $cts(leaf_cells) $cts(delay_cells) $eco(launch_drivers)]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        puts "eco: [$driver getName] drives nothing after the launch advance and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr idle_clock_cells_removed
        set net $input
    }
}

# The net above the one that a strong buffer drives: past the weak delay
# cells of a balance chain, to the net of the next strong buffer up, or
# "" where a clock gate, a trunk cell or the clock port comes first.
proc strong_net_above {net} {
    global cts eco
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni $eco(launch_drivers) || [$driver isDoNotTouch]} {
        return ""
    }
    set parent [[$driver findITerm A] getNet]
    while {1} {
        set upper [net_driver $parent]
        if {$upper eq "" || [[$upper getMaster] getName] ni $cts(delay_cells)
            || ![string match *_delay_* [$upper getName]]} {
            break
        }
        set parent [[$upper findITerm A] getNet]
    }
    set driver [net_driver $parent]
    if {$driver eq "" || [[$driver getMaster] getName] ni $eco(launch_drivers) || [$driver isDoNotTouch]} {
        return ""
    }
    return $parent
}

# Pins that the round's kept moves will add to a net. Each trial sees the
# net as it stands, so two moves onto one net each saw room for one pin:
# four leaf-tree buffers drove ten pins (sign-off's fanout check, run r15).
set launch_moves_to {}
proc launch_pending {net} {
    global launch_moves_to
    set name [$net getName]
    return [expr {[dict exists $launch_moves_to $name] ? [dict get $launch_moves_to $name] : 0}]
}

# The first net above a register's clock net that has room for its pin,
# the moves kept before it included, at most the levels given up.
proc launch_clock_parent {inst} {
    global cts eco
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    set net [$clock_pin getNet]
    for {set level 0} {$level < $eco(launch_levels)} {incr level} {
        set net [strong_net_above $net]
        if {$net eq ""} {
            return ""
        }
        if {[net_loads $net] + [launch_pending $net] + 1 <= $cts(max_fanout)} {
            return $net
        }
    }
    return ""
}

# Moves a register's clock pin onto the net given, through a delay cell
# beside the register where one is named.
set launch_delay_index 0
proc launch_move {inst parent delay_cell} {
    global launch_delay_index
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $parent
    if {$delay_cell ne ""} {
        lassign [pin_xy $clock_pin] x y
        set name eco_launch_delay_$launch_delay_index
        incr launch_delay_index
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$inst getName]/CLK"] -buffer_name $name \
            -net_name ${name}_net -location [list [to_um $x] [to_um $y]]
    }
}

proc worst_path_slack {kind scene args} {
    set paths [find_timing_paths -path_delay $kind -scene $scene {*}$args]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

set first_scene [lindex $corners(scenes) 0]
set hold_scenes {}
foreach {scene mode role kit_corner} $corners(scenes) {
    if {$role eq "fast"} {
        lappend hold_scenes $scene
    }
}
set advanced {}
set launch_rounds_made 0
for {set round 1} {$round <= $eco(launch_rounds)
                   && [worst_slack -max -scene $first_scene] < $eco(scaled_setup_margin)} {incr round} {
    set moves {}
    flow_extract [flow_slow_rules $corners(rules)]
    set starts {}
    foreach path [find_timing_paths -path_delay max -slack_max $eco(scaled_setup_margin) -group_path_count 5000 \
                      -endpoint_path_count $eco(launch_paths_per_end) -unique_paths_to_endpoint -scene $first_scene] {
        set start [get_full_name [get_property $path startpoint]]
        set name [string range $start 0 [expr {[string last / $start] - 1}]]
        if {$name ne "" && $name ni $starts} {
            lappend starts $name
        }
    }
    foreach name $starts {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_register $inst]} {
            continue
        }
        set parent [launch_clock_parent $inst]
        if {$parent eq ""} {
            puts "eco: launch advance of $name: no net above its leaf with room"
            continue
        }
        set cell [get_cells $name]
        set outputs [get_pins -of_objects $cell -filter {direction == output}]
        set inputs [get_pins -of_objects $cell -filter {direction == input}]
        set launch [worst_path_slack max $first_scene -from $outputs]
        set clock [flow_clock_source $inst]

        # A move that would clock the register before the floor takes a
        # delay cell beside it, the least that keeps it in the window.
        flow_trial_begin
        launch_move $inst $parent ""
        set plain_arrival [pin_arrival $name/CLK]
        flow_trial_undo
        set delay_cell ""
        if {$plain_arrival < $floor($clock)} {
            set delay_cell none
            foreach candidate $eco(launch_delay_cells) {
                flow_trial_begin
                launch_move $inst $parent $candidate
                set candidate_arrival [pin_arrival $name/CLK]
                set candidate_latest [lindex [flow_arrival_range [flow_clock_pins_below $parent]] 1]
                flow_trial_undo
                if {$candidate_arrival >= $floor($clock) && $candidate_latest <= $latest($clock) + $eco(balance_tolerance)
                    && ($delay_cell eq "none" || $candidate_arrival < $delay_arrival)} {
                    set delay_cell $candidate
                    set delay_arrival $candidate_arrival
                }
            }
            if {$delay_cell eq "none"} {
                puts [format "eco: launch advance of %s left: clock %.3f ns before the floor, no delay cell keeps it in the window" \
                          $name $plain_arrival]
                continue
            }
        }
        flow_trial_begin
        launch_move $inst $parent $delay_cell
        set trial_launch [worst_path_slack max $first_scene -from $outputs]
        set trial_input [worst_path_slack max $first_scene -to $inputs]
        set trial_arrival [pin_arrival [get_full_name $cell]/CLK]
        set trial_latest [lindex [flow_arrival_range [flow_clock_pins_below $parent]] 1]
        set trial_hold 1e9
        set hold_mended 1
        foreach scene $hold_scenes {
            set trial_hold [expr {min($trial_hold, [worst_path_slack min $scene -from $outputs])}]
            foreach path [find_timing_paths -path_delay min -from $outputs -slack_max $eco(hold_goal) \
                              -group_path_count 200 -endpoint_path_count 1 -scene $scene] {
                if {[worst_path_slack max $first_scene -to [get_property $path endpoint]] < $eco(hold_setup_room)} {
                    set hold_mended 0
                }
            }
        }
        flow_trial_undo
        set in_window [expr {$trial_arrival >= $floor($clock)
                             && $trial_latest <= $latest($clock) + $eco(balance_tolerance)}]
        if {$trial_launch > $launch && $trial_input >= $eco(launch_input_room) && $hold_mended && $in_window} {
            lappend moves [list $name $parent $delay_cell]
            lappend advanced $name
            dict incr launch_moves_to [$parent getName]
            puts [format "eco: launch advance of %s%s, its paths %.3f to %.3f ns, inputs %.3f ns, hold %.3f ns, clock %.3f ns" \
                      $name [expr {$delay_cell eq "" ? "" : " behind $delay_cell"}] $launch $trial_launch $trial_input \
                      $trial_hold $trial_arrival]
        } else {
            puts [format "eco: launch advance of %s left: its paths %.3f to %.3f ns, inputs %.3f ns, hold %.3f ns, clock %.3f ns, latest below %.3f ns" \
                      $name $launch $trial_launch $trial_input $trial_hold $trial_arrival $trial_latest]
        }
    }
    set launch_moves_to {}
    if {[llength $moves] == 0} {
        break
    }
    incr launch_rounds_made
    if {[llength $moves] > 0} {
        global_route -start_incremental
        set left_nets {}
        foreach move $moves {
            lassign $move name parent delay_cell
            set inst [$block findInst $name]
            lappend left_nets [[[$inst findITerm CLK] getNet] getName]
            launch_move $inst $parent $delay_cell
        }
        foreach net_name [lsort -unique $left_nets] {
            remove_idle_clock_cells [$block findNet $net_name]
        }
        # The delay cells are legalized before routing: unplaced, one had
        # no pin access and stopped the router (trial of run r16).
        flow_clear_regions
        flow_keep_channel_drivers
        detailed_placement
        puts "eco: [flow_rule_clock_trunk $route(trunk_layers)] clock nets given the trunk rule"
        global_route -end_incremental
        detailed_route {*}$route_args
    }
    flow_extract_corners $corners(rules)
}
puts "eco: [llength $advanced] launch advances in $launch_rounds_made rounds, $idle_clock_cells_removed clock cells left idle removed"

# The setup rounds once more where the launch advance left a few paths
# short (-0.011 ns on the scorer's bus ranges in a trial of run r15).
if {[llength $advanced] > 0} {
    scaled_setup_rounds "after launch advance"
}

flow_report_scenes $report "Slack after setup repair on the corners' capacitance"

foreach {scene mode role kit_corner} $corners(scenes) {
    set_scene $scene
    unset_path_exceptions -hold -to $macros
}
set_scene [lindex $corners(scenes) 0]

# ----------------------------------------------------------------------
# Trunk width
# ----------------------------------------------------------------------

# The router tapers a trunk wire where it jogs the wrong way or nears a
# pin. Each round widens the tapered pieces to the rule and lets the
# router mend the spacing where a widened piece came too near a supply
# via stack. Trunk nets with a piece still off the rule are then routed
# anew, first and giving way last, and widened again: on the first layout
# with the rule on every trunk net, 20 nets kept such pieces, pin-access
# jogs on Metal3 just beyond reach of the pin and tapered jogs beside
# supply via stacks. The trunks are finished ahead of the hold ends,
# which then see their final wires, and checked once more after them.
proc trunk_width {label} {
    global eco route flow targets route_args
    for {set round 1} {$round <= $eco(trunk_rounds)} {incr round} {
        set widened [flow_untaper_trunks [split $route(trunk_layers) -]]
        set violations [flow_route_check $flow(results)/reports/11_drc.rpt]
        puts "eco: $label trunk round $round, $widened tapered pieces widened to the rule, $violations router violations"
        if {$violations == 0} {
            break
        }
        detailed_route {*}$route_args {*}[flow_route_options $eco(time_limit) [lmap net [flow_trunk_nets] {$net getName}]]
    }
    for {set round 1} {$round <= $eco(trunk_reroutes)} {incr round} {
        set misses [flow_trunk_misses [split $route(trunk_layers) -] $targets(pin_access)]
        puts "eco: $label trunk reroute $round, [llength $misses] trunk nets with a piece off the rule"
        if {![llength $misses]} {
            break
        }
        foreach net $misses {
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route {*}$route_args {*}[flow_route_options $eco(time_limit) [lmap net $misses {$net getName}]]
        set widened [flow_untaper_trunks [split $route(trunk_layers) -]]
        set violations [flow_route_check $flow(results)/reports/11_drc.rpt]
        puts "eco: $label trunk reroute $round, $widened tapered pieces widened to the rule, $violations router violations"
        if {$violations > 0} {
            detailed_route {*}$route_args
        }
    }
}

trunk_width before
flow_extract_corners $corners(rules)

# ----------------------------------------------------------------------
# Hold ends left over
# ----------------------------------------------------------------------

# Hold repair can leave a few ends in every round, and it worked at the
# slow corner's capacitance, under which the fast corner's data paths
# read slower than sign-off's. Each end under the hold goal on the
# corners' capacitance gets a delay cell of its own at the load pin,
# where its setup slack has room for the cell, and the touched nets are
# routed anew.
# A launch advance can leave a scan shift path short by more than one
# delay cell gives (-0.267 ns at the slow corner, trial of run r15), so
# the ends get cells round by round until none is left under the aim.
set index 0
for {set hold_round 1} {$hold_round <= $eco(hold_rounds)} {incr hold_round} {
    set left {}
    foreach {scene mode role kit_corner} $corners(scenes) {
        foreach path [find_timing_paths -path_delay min -slack_max [expr {$eco(hold_goal) + $eco(port_hold_guard)}] \
                          -group_path_count 1000 -endpoint_path_count 1 -scene $scene] {
            set pin [get_property $path endpoint]
            set start [get_full_name [get_property $path startpoint]]
            set goal $eco(hold_goal)
            if {[llength [get_ports -quiet $start]] > 0} {
                set goal [expr {$goal + $eco(port_hold_guard)}]
            }
            if {[get_property $path slack] >= $goal} {
                continue
            }
            if {[get_full_name $pin] in [lmap entry $left {get_full_name $entry}]} {
                continue
            }
            set setup [lindex [find_timing_paths -path_delay max -to $pin] 0]
            if {$setup ne "" && [get_property $setup slack] < $eco(hold_setup_room)} {
                puts "eco: hold end [get_full_name $pin] left, setup slack [get_property $setup slack] ns"
                continue
            }
            lappend left $pin
        }
    }
    set added 0
    if {[llength $left] > 0} {
        global_route -start_incremental
        foreach pin $left {
            insert_buffer -buffer_cell $eco(hold_cell) -load_pins $pin \
                -buffer_name eco_hold_$index -net_name eco_hold_$index
            incr index
            incr added
        }
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$route_args
        flow_extract_corners $corners(rules)
    }
    puts "eco: hold round $hold_round, $added hold ends given a delay cell of their own"
    if {$added == 0} {
        break
    }
}

trunk_width after

check_antennas -report_file $flow(results)/reports/11_antennas.rpt
flow_report_scenes $report "Slack after the changes"
