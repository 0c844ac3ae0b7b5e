# ======================================================================
# timing_eco.tcl : timing ECO on a released routed database
# ======================================================================

# Times the start database as sign-off does (the kit's Liberty at every
# corner, the grade's derates, parasitics extracted from the start
# layout and scaled by corner), decides the sizes and delay cells from
# that timer's path list, applies them as plain commands with the router
# following, places the grown and new cells in the fill beside or
# nearest them and routes the touched nets again. The routed database is
# timed again from a new extraction in a stage of its own.

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
source $::env(FLOW_ROOT)/flow/lib/closing.tcl
source $::env(FLOW_ROOT)/flow/lib/eco.tcl
source $::env(FLOW_ROOT)/flow/lib/timing_eco.tcl
flow_begin timing_eco
set ::eco_name $::env(ECO_NAME)
source $flow(root)/eco/$::eco_name/edit.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
foreach net [flow_trunk_nets] {
    flow_net_layers [$net getName] $route(trunk_layers)
}
set block [ord::get_db_block]
set report $flow(results)/reports/eco.rpt
file delete $report

set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------
# Capture registers, from the list of the capture stage
# ----------------------------------------------------------------------

# Each register of the list takes its new cell in place before the timer
# reads the parasitics, which name its pins as before. Its set pin is
# tied after the router has started below; until then it is open, which
# the timer reads as no check.
set ::teco_rows [teco_row_index]
set captures {}
set channel [open $::env(ECO_CAPTURE) r]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name master new_master slack start
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "teco: the capture list names $name as $master, which the start database does not hold"
    }
    teco_swap_register ::teco_rows $name $new_master $final(fill_cells)
    lappend captures [list $name $master $new_master $slack $start]
}
close $channel
puts "teco: [llength $captures] capture registers take their new cell"

# ----------------------------------------------------------------------
# Timer: every mode at the slow, typical and fast corners
# ----------------------------------------------------------------------

set typical_libs [lmap library $flow(slow_libs) {string map {slow_1p08V_125C typ_1p20V_25C} $library}]
set libraries [dict create slow $flow(slow_libs) typical $typical_libs fast $corners(fast_libs)]
set scenes [teco_scenes {func func_aged shift shift_aged} \
                {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}]
teco_timer $scenes $libraries $::env(ECO_SPEF)

flow_report_scenes $report "Slack with the capture registers' new cells" 10
teco_report_table $report "Worst slack with the capture registers' new cells by mode and corner in ns"

# ----------------------------------------------------------------------
# Decisions from the path list
# ----------------------------------------------------------------------

set ::teco_fill_masters $final(fill_cells)
set setup_margin [expr {$eco_margin(setup) + $eco_guard(setup)}]
set hold_margin  [expr {$eco_margin(hold) + $eco_guard(hold)}]
lassign [teco_size_setup $eco_setup_roles $eco_hold_roles $setup_margin $hold_margin \
             $eco_size(tries) $eco_size(max_steps)] sizes setup_left
flow_report_scenes $report "Slack with the sizes, before routing" 10

set holds {}
dict for {pin short} [teco_hold_pins $hold_margin] {
    lassign [teco_hold_cell $short $eco_hold(cells)] cell slow_delay
    set setup_slack [teco_pin_slack max [get_pins $pin] $eco_setup_roles]
    if {$setup_slack ne "" && $setup_slack < $setup_margin + 2 * $slow_delay} {
        error "teco: $pin is short of hold by [format %.3f $short] ns and has [format %.3f $setup_slack] ns of setup, too little for $cell"
    }
    lappend holds [list $pin $cell $short]
}

# The sizes are taken back, so that the router follows each edit below.
foreach size [lreverse $sizes] {
    lassign $size name master next
    replace_cell $name $master
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

global_route -start_incremental
set rows [teco_row_index]
set commands {}
set grown {}
set relocated {}

# Capture registers: each pin is connected again, so that the router
# routes the nets to the new cell's pins, and the set pin gets a tie-high
# cell of its own, which is placed in the fill below.
lassign $eco_capture(tie) tie_master tie_pin
set index 0
foreach capture $captures {
    lassign $capture name master new_master
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $iterm disconnect
        $iterm connect $net
        eco_touch $net
    }
    lappend commands [list teco_swap_register [plain_name $name] $new_master]
    set tie_name ${::eco_name}_tie_$index
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $tie_name]
    set tie_net [odb::dbNet_create $block ${tie_name}_net]
    [$tie findITerm $tie_pin] connect $tie_net
    [$inst findITerm $eco_capture(set_pin)] connect $tie_net
    lappend ::eco_cells $tie
    eco_touch $tie_net
    lappend commands [list connect_tie $tie_master $tie_name [plain_name $name]/$eco_capture(set_pin)]
    incr index
}
foreach size $sizes {
    lassign $size name master next gain endpoint
    set inst [$block findInst $name]
    set old_width [[$inst getMaster] getWidth]
    replace_cell $name $next
    lappend commands [list replace_cell $name $next]
    foreach net [teco_cell_nets $inst] {
        eco_touch $net
    }
    set side [teco_grow rows $inst $old_width $final(fill_cells)]
    if {$side eq ""} {
        lappend relocated [list $inst $old_width [$inst getLocation] [$inst getOrient]]
    } else {
        lappend grown [list $name $side]
    }
}

set index 0
foreach hold $holds {
    lassign $hold pin cell short
    set load [get_pins $pin]
    lassign [pin_xy [sta::sta_to_db_pin $load]] x y
    set old_net [sta::sta_to_db_net [get_nets -of_objects $load]]
    set name ${::eco_name}_hold_$index
    set inst [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name $name -net_name ${name}_net \
                  -location [list [to_um $x] [to_um $y]]]
    lappend commands [list insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net]
    lappend ::eco_cells $inst
    eco_touch $old_net
    foreach net [teco_cell_nets $inst] {
        eco_touch $net
    }
    incr index
}

# New cells, and grown cells that found no fill beside them, go to the
# fill nearest their pins; a relocated cell's old place is filled.
set runs [eco_fill_runs $final(fill_cells)]
foreach item $relocated {
    lassign $item inst old_width location orient
    eco_place_in_fill $inst $final(fill_cells) runs
    lassign $location x y
    teco_refill rows $y $x [expr {$x + $old_width}] $orient $final(fill_cells)
    set runs [eco_fill_runs $final(fill_cells)]
}
foreach inst $::eco_cells {
    eco_place_in_fill $inst $final(fill_cells) runs
}
global_connect

foreach net $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------

lassign [split $flow(signal_layers) -] bottom top
detailed_route -output_drc $flow(results)/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top \
    {*}[flow_route_options $eco(time_limit)] \
    -droute_end_iter $route(end_iteration) \
    -or_seed $route(seed) -verbose 1
set violations [detailed_route_num_drvs]

# ----------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------

set moved {}
set resized 0
set removed 0
dict for {name start_place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[plain_name $name] ni $::eco_removed_fill} {
            puts "teco: start cell [plain_name $name] is gone"
        }
        incr removed
        continue
    }
    lassign $start_place location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved [plain_name $name]
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}

# Fill that this stage added and a new cell then took is no start cell.
set removed_start_fill 0
foreach fill $::eco_removed_fill {
    if {[dict exists $start_places $fill]} {
        incr removed_start_fill
    }
}

# ----------------------------------------------------------------------
# Checks, report and database
# ----------------------------------------------------------------------

drt::check_drc -output_file $flow(results)/reports/eco_routed_drc.rpt
set wiring [flow_check_wiring]
set antennas [check_antennas -report_file $flow(results)/reports/eco_routed_antennas.rpt]
set routed [design_is_routed]
set markers 0
set channel [open $flow(results)/reports/eco_routed_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
        incr markers
    }
}
close $channel

set channel [open $report a]
puts $channel "\nSizes, in the order decided (gain at the path's end before routing)"
foreach size $sizes {
    lassign $size name master next gain endpoint
    set side [lindex [lsearch -inline -index 0 $grown $name] 1]
    puts $channel [format "  %-34s %-22s -> %-22s %+.3f ns  %-6s %s" $name $master $next $gain \
                       [expr {$side eq "" ? "moved" : $side}] $endpoint]
}
puts $channel "\nCapture registers given a new cell (start slack from the capture stage)"
foreach capture $captures {
    lassign $capture name master new_master slack start
    puts $channel [format "  %-50s %-18s -> %-16s %+.4f ns  from %s" [plain_name $name] $master $new_master $slack $start]
}
puts $channel "\nSetup endpoints under [format %.3f $setup_margin] ns with no stage that a size improves: [llength $setup_left]"
foreach endpoint $setup_left {
    puts $channel "  $endpoint"
}
puts $channel "\nDelay cells on register data pins short of [format %.3f $hold_margin] ns of hold"
foreach hold $holds {
    lassign $hold pin cell short
    puts $channel [format "  %-22s %.3f ns short  %s" $cell $short $pin]
}
puts $channel "\nCommands of the edits"
foreach command $commands {
    puts $channel "  $command"
}
puts $channel [format "\nCapture registers %d; sized %d (grown on the right %d, on the left %d, relocated %d), new cells %d, touched nets %d" \
                   [llength $captures] [llength $sizes] [llength [lsearch -all -index 1 $grown right]] \
                   [llength [lsearch -all -index 1 $grown left]] [llength $relocated] \
                   [llength $::eco_cells] [llength $::eco_nets]]
puts $channel [format "Fill removed %d, fill added %d" [llength $::eco_removed_fill] [llength $::eco_added_fill]]
puts $channel "Start cells moved: [llength $moved] [join $moved { }]"
puts $channel [format "Start cells resized %d, removed %d (start fill taken by new cells %d)" $resized $removed $removed_start_fill]
puts $channel [format "Router violations %d, DRC markers %d, wiring faults %d, antenna violations %d, routed %d" \
                   $violations $markers $wiring $antennas $routed]
close $channel

if {$removed != $removed_start_fill || $markers > 0 || $wiring > 0 || $antennas > 0 || !$routed} {
    flow_save eco_failed
    error "timing_eco: the routed ECO misses its checks (see [file tail $report])"
}
flow_save eco_routed
