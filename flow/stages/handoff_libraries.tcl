# ======================================================================
# handoff_libraries.tcl : Liberty of one hand-off corner
# ======================================================================

# The views are written and read back with the standard-cell Liberty
# that the release was signed off with. Releases 1.1 and 1.2 were signed
# off with the flow platform's copy (revision 0.1.3), release 1.3 with
# the kit's own (0.1.4), whose tables of the scan flip-flops and some
# gates differ by up to 23%: HANDOFF_CELL_LIBRARY names platform or kit.
# The SRAMs have no fast view at -40 C and take the one at -55 C.
if {![info exists ::env(HANDOFF_CELL_LIBRARY)]} {
    error "handoff: HANDOFF_CELL_LIBRARY names no standard-cell Liberty (platform or kit)"
}
switch -- $::env(HANDOFF_CELL_LIBRARY) {
    platform {
        set handoff_cell_folder $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    }
    kit {
        set handoff_cell_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
    }
    default {
        error "handoff: HANDOFF_CELL_LIBRARY is $::env(HANDOFF_CELL_LIBRARY), not platform or kit"
    }
}
set handoff_slow_corner  slow_1p08V_125C
set handoff_sram_corners {slow_1p08V_125C slow_1p08V_125C
                          typ_1p20V_25C   typ_1p20V_25C
                          fast_1p32V_m40C fast_1p32V_m55C}

proc handoff_libraries {corner} {
    global flow handoff_cell_folder handoff_slow_corner handoff_sram_corners
    if {![dict exists $handoff_sram_corners $corner]} {
        error "handoff: no views are made at $corner"
    }

    set libraries {}
    foreach library $flow(slow_libs) {
        set name [file tail $library]
        if {[string match RM_* $name]} {
            set library [string map [list $handoff_slow_corner [dict get $handoff_sram_corners $corner]] $library]
        } else {
            set library [file join $handoff_cell_folder [string map [list $handoff_slow_corner $corner] $name]]
        }
        if {![file isfile $library]} {
            error "handoff: $library is missing"
        }
        lappend libraries $library
    }
    return $libraries
}
