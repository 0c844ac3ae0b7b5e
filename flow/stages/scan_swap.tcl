# ======================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ======================================================================

source $::env(FLOW_ROOT)/flow/lib/flow.tcl
flow_begin scan_swap
flow_open 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# The swap runs before the grid, and by database edits because the scan
# cell has two more pins than the cell it replaces. Instance names stay,
# and so do region and group memberships.
foreach {plain scan_cell} $scan(swap) {
    set scan_master($plain) [$db findMaster $scan_cell]
    if {$scan_master($plain) eq "NULL"} {
        error "scan_swap: no cell $scan_cell"
    }
}
# Registers with Q and Q_N take the Q-only scan cell where Q_N drives
# nothing: the kit's Q-only scan cell is 1.44 um narrower at size 1.
foreach {plain scan_cell} $scan(q_only) {
    set q_only_master($plain) [$db findMaster $scan_cell]
    if {$q_only_master($plain) eq "NULL"} {
        error "scan_swap: no cell $scan_cell"
    }
}

set enable_port [$block findBTerm $scan(enable)]
if {$enable_port eq "NULL"} {
    error "scan_swap: no port $scan(enable)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan(enable)]
    $enable_port connect $enable_net
}

set swapped 0
set by_master {}
set added_area 0.0
set left_alone {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists scan_master($master_name)]} {
        if {[is_register $inst] && [lsearch -exact $scan(swap) $master_name] < 0} {
            dict incr left_alone $master_name
        }
        continue
    }

    set name [$inst getName]
    set region [$inst getRegion]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set new_master $scan_master($master_name)
    if {[info exists q_only_master($master_name)] && ![dict exists $connections Q_N]} {
        set new_master $q_only_master($master_name)
    }
    dict incr by_master [$new_master getName]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan_swap: [$new_master getName] has no pin $pin for $name"
        }
        $iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }

    set added_area [expr {$added_area + [to_um [$new_master getWidth]] * [to_um [$new_master getHeight]] \
                                      - [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    incr swapped
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]

puts [format "scan_swap: %d registers swapped, %.3f mm2 added" $swapped [expr {$added_area / 1e6}]]
puts [format "scan_swap: utilization now %.1f %%" [expr {100 * $cell_area / $core_area}]]
dict for {master_name count} $by_master {
    puts "scan_swap: $count to $master_name"
}
dict for {master_name count} $left_alone {
    puts "scan_swap: left alone $count of $master_name"
}

flow_save 2_scan_swap
