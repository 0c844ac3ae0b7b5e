# ======================================================================
# flow.tcl : shared procedures of the stage scripts
# ======================================================================

# ----------------------------------------------------------------------
# Stage start and end
# ----------------------------------------------------------------------

# Sources the block's settings and reads the kit's views. The make include
# passes the block, the repository root and the output folder.
proc flow_begin {stage} {
    global flow
    set ::flow_stage $stage
    set root  $::env(FLOW_ROOT)
    set block $::env(FLOW_BLOCK)
    uplevel #0 [list source $root/flow/$block/setup.tcl]
    set flow(root)    $root
    set flow(results) $::env(FLOW_RESULTS)
    foreach {key variable} {netlist FLOW_NETLIST sdc FLOW_SDC} {
        if {[info exists ::env($variable)]} {
            set flow($key) $::env($variable)
        }
    }
    file mkdir $flow(results)/reports
    set_thread_count $flow(threads)

    # Commands of the place-and-route tool outside OpenROAD's set
    if {![info exists ::env(FLOW_HOOKS)]} {
        error "flow: FLOW_HOOKS names no file of the tool's own commands"
    }
    uplevel #0 [list source $root/$::env(FLOW_HOOKS)]

    read_lef $flow(tech_lef)
    read_lef $flow(cell_lef)
    foreach lef $flow(macro_lefs) {
        read_lef $lef
    }
    foreach lib $flow(slow_libs) {
        read_liberty $lib
    }
    puts "flow: stage $stage of $block, $flow(threads) threads"
}

proc flow_open {database} {
    global flow
    read_db $flow(results)/$database.odb
    set_dont_use $flow(excluded_cells)
}

proc flow_save {database} {
    global flow
    write_db  $flow(results)/$database.odb
    write_def $flow(results)/$database.def
    puts "flow: wrote $database"
}

# Constraints of one mode, with the grade's derates and limits, which the
# SDC sources, and the wire values of the estimates.
proc flow_read_constraints {} {
    global flow
    set ::env(SIGNOFF_MODE) $flow(mode)
    read_sdc $flow(sdc)
    set_wire_rc -signal -layer $flow(wire_layer_signal)
    set_wire_rc -clock  -layer $flow(wire_layer_clock)
}

# Repair puts its new buffers into the region of the cell they drive.
# Regions hold registers alone, so the others are taken out ahead of
# legalization, which then places them outside.
proc flow_clear_regions {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set wrapper [regsub {_channel$} [$region getName] ""]
        set group [lindex [$region getGroups] 0]
        set removed 0
        foreach inst [$region getRegionInsts] {
            if {[is_register $inst] || [serves_wrapper $inst $wrapper]} {
                continue
            }
            set member_group [$inst getGroup]
            if {$member_group ne "NULL"} {
                $member_group removeInst $inst
            }
            $region removeInst $inst
            incr removed
        }

        # Tie cells and buffers that drive only the wrapper's own pins join
        # its channel, so that their nets stay at the macro's pin edge.
        set added 0
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL" || [$inst isFixed]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set candidate 0
            foreach pattern $::flow(wrapper_cells) {
                if {[string match $pattern $master]} {
                    set candidate 1
                }
            }
            if {$candidate && [serves_wrapper $inst $wrapper]} {
                if {$group ne "NULL"} {
                    $group addInst $inst
                }
                $region addInst $inst
                incr added
            }
        }
        puts "flow: [$region getName] keeps registers and the cells that serve them, $removed other cells taken out, $added tie cells and buffers taken in"
    }
}

# True when every load of the cell lies inside the wrapper (its macro or
# its registers), so the cell belongs in the wrapper's pin channel.
proc serves_wrapper {inst wrapper} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            if {![string match "$wrapper.*" [[$load getInst] getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# Database names keep the escapes of the netlist's flattened names.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc insts_matching {master_pattern {name_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set name [plain_name [$inst getName]]
        if {[string match $name_pattern $name]} {
            lappend found [list $name $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [plain_name [$bterm getName]]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

# A pin's place, or its cell's centre where the pin has no shape
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential]}]
}

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rounds down onto a grid that starts at origin.
proc snap_down {value step {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value step {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
