# ======================================================================
# floorplan.tcl : baldachin outline, macros, pins and keep-outs
# ======================================================================

set block [ord::get_db_block]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $flow(site)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# ----------------------------------------------------------------------
# Outline from the netlist's area
# ----------------------------------------------------------------------

# The scan swap follows at once, so flip-flops are counted at the size
# of their scan cells: utilization is that of the cells that placement
# starts from.
set db [ord::get_db]
foreach {plain scan_cell} $scan(swap) {
    set swapped_master($plain) [$db findMaster $scan_cell]
}

set synthesized_area 0.0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set synthesized_area [expr {$synthesized_area + $area}]
    if {[info exists swapped_master([$master getName])]} {
        set master $swapped_master([$master getName])
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# The outline was frozen with the RTL. Later netlists keep it, and the
# starting utilization below shows how far they moved from the target.
if {[info exists floorplan(core_size)]} {
    lassign $floorplan(core_size) core_width core_height
} else {
    set core_target [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
    set core_height [snap_up [expr {sqrt($core_target / $floorplan(aspect_ratio))}] $row_height]
    set core_width  [snap_up [expr {$core_height * $floorplan(aspect_ratio)}] $site_width]
}

set core_x0 $floorplan(margin_x)
set core_y0 $floorplan(margin_y)
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $floorplan(margin_x)}]
set die_y1  [expr {$core_y1 + $floorplan(margin_y)}]

initialize_floorplan -site $flow(site) \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $floorplan(x_pitch) -y_offset 0 -y_pitch $floorplan(y_pitch)
}
set_routing_layers -signal $flow(signal_layers)

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.3f mm2 as synthesized, %.3f mm2 with scan cells, macros %.3f mm2" \
          [expr {$synthesized_area / 1e6}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" \
          $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_x1 $die_y1]
puts [format "floorplan: starting utilization %.1f %% (%.1f %% before the scan swap), aspect ratio %.3f" \
          [expr {100 * $utilization}] [expr {100 * ($synthesized_area + $macro_area) / ($core_width * $core_height)}] \
          [expr {$core_width / $core_height}]]

# ----------------------------------------------------------------------
# Line store rows
# ----------------------------------------------------------------------

# A slot's four banks are read in one cycle as the four bins around one
# position of one line, so each slot is a 2 x 2 group: banks 0 and 1 in
# the north row, banks 2 and 3 below them in the south row. Slot 0 is at
# the west, slot 1 at the centre and slot 2 at the east.
set line_store_places {
    0 0 north 0    0 1 north 1    0 2 south 0    0 3 south 1
    1 0 north 2    1 1 north 3    1 2 south 2    1 3 south 3
    2 0 north 4    2 1 north 5    2 2 south 4    2 3 south 5
}

set line_store [insts_matching $floorplan(line_store) u_line_store.*]
if {[llength $line_store] != 12} {
    error "floorplan: expected 12 line-store macros, found [llength $line_store]"
}
set line_master [[lindex $line_store 0] getMaster]
set line_width  [to_um [$line_master getWidth]]
set line_height [to_um [$line_master getHeight]]

# Three macros each side of the south pin window, the outer ones flush
# with the core. The north row takes the same columns. A narrow core
# gives up window width first, down to what the south pins need, before
# the gaps between macros go below two halos.
set spare [expr {$core_width - 6 * $line_width}]
set window [expr {min($floorplan(south_window), $spare - 8 * $floorplan(halo_x))}]
if {$window < $floorplan(south_window_min)} {
    error "floorplan: core of $core_width um is too narrow for six line-store macros and the pin window"
}
set row_gap [snap_down [expr {($spare - $window) / 4.0}] $site_width]
puts [format "floorplan: line-store columns %.2f um apart, south window %.2f um" \
          $row_gap [expr {$spare - 4 * $row_gap}]]
set columns {}
for {set column 0} {$column < 3} {incr column} {
    lappend columns [expr {$core_x0 + $column * ($line_width + $row_gap)}]
}
for {set column 2} {$column >= 0} {incr column -1} {
    lappend columns [expr {$core_x1 - $line_width - $column * ($line_width + $row_gap)}]
}
set row_y(south) $core_y0
set row_y(north) [snap_down [expr {$core_y1 - $line_height}] $row_height $core_y0]
set row_orient(south) MX
set row_orient(north) R0

foreach inst $line_store {
    regexp {g_slot\[(\d+)\]\.g_bank\[(\d+)\]} [plain_name [$inst getName]] -> slot bank
    foreach {place_slot place_bank row column} $line_store_places {
        if {$place_slot == $slot && $place_bank == $bank} {
            place_macro -macro_name [$inst getName] -exact \
                -location [list [lindex $columns $column] $row_y($row)] -orientation $row_orient($row)
        }
    }
}

# Hard blockages in the narrow gaps of both rows.
foreach row {south north} {
    for {set column 0} {$column < 5} {incr column} {
        set gap_x0 [expr {[lindex $columns $column] + $line_width}]
        set gap_x1 [lindex $columns [expr {$column + 1}]]
        if {$gap_x1 - $gap_x0 <= $floorplan(gap_blockage_max)} {
            odb::dbBlockage_create $block [to_dbu $gap_x0] [to_dbu $row_y($row)] \
                [to_dbu $gap_x1] [to_dbu [expr {$row_y($row) + $line_height}]]
        }
    }
}

set window_x0 [expr {[lindex $columns 2] + $line_width}]
set window_x1 [lindex $columns 3]

# ----------------------------------------------------------------------
# Two-port column and pin channels
# ----------------------------------------------------------------------

# The column hangs below the north row, leaving room there for that row's
# read registers. Each macro faces north into a channel that only its own
# wrapper's registers may use, so every DOUT net stays short.
set two_port_master [[lindex [insts_matching $floorplan(two_port)] 0] getMaster]
set two_port_width  [to_um [$two_port_master getWidth]]
set two_port_height [to_um [$two_port_master getHeight]]

set channel_top [expr {$row_y(north) - $floorplan(column_top_gap)}]
set column_top $channel_top
foreach wrapper $floorplan(column_order) {
    set inst [lindex [insts_matching $floorplan(two_port) $wrapper.*] 0]
    if {$inst eq ""} {
        error "floorplan: no $floorplan(two_port) under $wrapper"
    }
    set macro_y [snap_down [expr {$channel_top - $floorplan(channel) - $two_port_height}] $row_height $core_y0]
    set macro_top [expr {$macro_y + $two_port_height}]
    place_macro -macro_name [$inst getName] -exact -location [list $core_x0 $macro_y] -orientation MX

    set region [odb::dbRegion_create $block ${wrapper}_channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
        [to_dbu $core_x0] [to_dbu [snap_up [expr {$macro_top + $floorplan(halo_y)}] $row_height $core_y0]] \
        [to_dbu [expr {$core_x0 + $two_port_width}]] \
        [to_dbu [snap_down [expr {$macro_top + $floorplan(channel) - $floorplan(halo_y)}] $row_height $core_y0]]
    set group [odb::dbGroup_create $region ${wrapper}_channel]
    set members 0
    foreach register [insts_matching * $wrapper.*] {
        if {[is_register $register]} {
            $group addInst $register
            $region addInst $register
            incr members
        }
    }
    puts [format "floorplan: %s at (%.2f, %.2f) MX, %d registers in its channel" $wrapper $core_x0 $macro_y $members]
    set channel_top $macro_y
}
set column_bottom $channel_top

# Routing blockage in the die margin beside the column. Without it the
# router takes the 10 um strip as a way past the macros and overflows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        0 [to_dbu $column_bottom] [to_dbu $core_x0] [to_dbu $column_top]
}

cut_rows -halo_width_x $floorplan(halo_x) -halo_width_y $floorplan(halo_y) -row_min_width $floorplan(row_min_width)

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_list {patterns} {
    set names {}
    foreach pattern $patterns {
        set names [concat $names [ports_matching $pattern]]
    }
    return $names
}

# A drop-in replacement keeps an earlier release's pins: every signal pin
# is placed from that release's pin table (name, direction, use, layer,
# rectangle in um, as scripts/lef_compare.py extracts it from the LEF).
# The supply pins come from the grid stage.
proc place_pins_from_table {path} {
    set file [open [file join $::env(FLOW_ROOT) $path]]
    set placed {}
    set size_seen 0
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[lindex $line 0] eq "MACRO"} {
            set size_seen 1
            set table_width  [lindex $line 3]
            set table_height [lindex $line 5]
            continue
        }
        lassign $line name direction use layer x0 y0 x1 y1
        if {$use in {POWER GROUND}} {
            continue
        }
        if {[llength $line] != 8} {
            error "floorplan: unparsed line in $path: $line"
        }
        if {[lsearch -exact $placed $name] >= 0} {
            error "floorplan: pin $name has more than one shape in $path"
        }
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "floorplan: pin $name of $path is not a port of the netlist"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        lappend placed $name
    }
    close $file
    if {!$size_seen} {
        error "floorplan: no MACRO size line in $path"
    }
    set die [[ord::get_db_block] getDieArea]
    set die_width  [to_um [$die dx]]
    set die_height [to_um [$die dy]]
    if {abs($die_width - $table_width) > 0.001 || abs($die_height - $table_height) > 0.001} {
        error [format "floorplan: die %.3f x %.3f um, the pin table's block is %s x %s" \
                   $die_width $die_height $table_width $table_height]
    }
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[lsearch -exact $placed $name] < 0} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        error "floorplan: [llength $missing] ports have no place in $path: [lrange $missing 0 9]"
    }
    puts "floorplan: [llength $placed] pins placed from $path"
}

if {[info exists pins(positions)]} {
    place_pins_from_table $pins(positions)
} else {
    # Clocks enter the south window on Metal4, either side of its centre.
    set window_centre [expr {($window_x0 + $window_x1) / 2.0}]
    set offset [expr {-$pins(clock_spacing) / 2.0}]
    foreach clock $pins(clocks) {
        place_pin -pin_name $clock -layer $pins(clock_layer) -location [list [expr {$window_centre + $offset}] 0] \
            -force_to_die_boundary
        set offset [expr {$offset + $pins(clock_spacing)}]
    }

    # Front-end pins between the south row and the two-port column, beside
    # the crossing FIFO. Point-stream pins at the middle of the east edge.
    set west_y0 [expr {$row_y(south) + $line_height + $pins(west_margin)}]
    set west_y1 [expr {$column_bottom - $pins(west_margin)}]
    set east_centre [expr {($row_y(south) + $line_height + $row_y(north)) / 2.0}]
    set east_y0 [expr {$east_centre - $pins(east_span) / 2.0}]
    set east_y1 [expr {$east_centre + $pins(east_span) / 2.0}]
    set south_x0 [expr {$window_x0 + $floorplan(pin_clearance)}]
    set south_x1 [expr {$window_x1 - $floorplan(pin_clearance)}]

    set_io_pin_constraint -pin_names [pin_list $pins(west)]  -region [format "left:%.2f-%.2f"   $west_y0 $west_y1]
    set_io_pin_constraint -pin_names [pin_list $pins(east)]  -region [format "right:%.2f-%.2f"  $east_y0 $east_y1]
    set_io_pin_constraint -pin_names [pin_list $pins(south)] -region [format "bottom:%.2f-%.2f" $south_x0 $south_x1]

    # Each chain's input and output side by side, in chain order.
    set scan_pairs {}
    for {set chain 0} {$chain < [llength [ports_matching $pins(scan_in)*]]} {incr chain} {
        lappend scan_pairs "$pins(scan_in)\[$chain\]" "$pins(scan_out)\[$chain\]"
    }
    set_io_pin_constraint -group -order -pin_names $scan_pairs

    place_pins -hor_layers $pins(hor_layers) -ver_layers $pins(ver_layers)
}
