# ======================================================================
# handoff_views.tcl : abstract and netlists of the routed block
# ======================================================================

set block $::env(FLOW_BLOCK)
set out   $::env(HANDOFF_OUT)
source $::env(FLOW_ROOT)/flow/$block/setup.tcl
set_thread_count $::env(HANDOFF_THREADS)

read_lef $flow(tech_lef)
read_lef $flow(cell_lef)
foreach lef $flow(macro_lefs) {
    read_lef $lef
}
read_db $::env(HANDOFF_DB)
file mkdir $out/logs

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# No signal wire, cell or macro may reach above the top signal layer,
# because the supply pin layer is left open in the abstract below and
# the layer over it belongs to the chip.
set tech [ord::get_db_tech]
set top_signal [lindex [split $flow(signal_layers) -] end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]

set high 0
set decoder [odb::dbWireDecoder]
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
            [[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high
        }
    }
}
if {$high > 0} {
    error "handoff: $high signal wire segments lie above $top_signal"
}

foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                error "handoff: [$master getName] has shapes on [$layer getName]"
            }
        }
    }
}

# Supply wires and their vias stop at the strap layer.
set strap_level [[$tech findLayer $grid(strap_layer)] getRoutingLevel]
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $strap_level} {
                error "handoff: [$net getName] has wires on [$layer getName]"
            }
        }
    }
}

# Every layer in use is blocked over the whole die, signal pins and all.
# The supply pin layer keeps its pins alone: its only shapes are the
# supply stripes, and an obstruction over them would hide the pins from
# the chip's via arrays.
set raw $out/logs/$block.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

set channel [open $raw r]
set lines [split [read $channel] \n]
close $channel

set kept {}
set dropped 0
set in_obstruction 0
set skipping 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skipping [expr {$layer eq $grid(strap_layer)}]
    }
    if {$skipping} {
        incr dropped [regexp {^\s*RECT\s} $line]
        continue
    }
    lappend kept $line
}
set channel [open $out/$block.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "handoff: wrote $out/$block.lef, $dropped $grid(strap_layer) obstruction rectangles taken off"

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Fill, decap, tap and end cells have no logic and stay out of the
# logical netlist. Antenna diodes stay, since the parasitics name them.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP.*)$} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
if {[llength $physical] == 0} {
    error "handoff: no fill, decap, tap or end cell in the libraries"
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    incr placed [expr {[[$inst getMaster] getName] in $physical}]
}
puts "handoff: $placed physical cells of [llength $physical] masters"

write_verilog -remove_cells $physical $out/$block.v
write_verilog -include_pwr_gnd $out/${block}_physical.v
