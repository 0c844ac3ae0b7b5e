# ======================================================================
# edit.tcl : crossing FIFO reset handshake on the routed database
# ======================================================================

# Paths through the new cells keep at least release 1.1's worst setup
# and hold slack at sign-off.
set eco_margin(setup) 0.037
set eco_margin(hold)  0.050

# ----------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------

# The core's hold register and the request register reset high, and
# every flip-flop of the kit has a reset pin alone, so synthesis keeps
# their complement. Their outputs read core_hold_q and write_reset_q low.
set hold_first [eco_find_register {u_cdc_fifo.u_hold_sync.stage_q\[0\]$*}]
set hold_last  [eco_find_register {u_cdc_fifo.u_hold_sync.stage_q\[1\]$*}]
set request    [eco_find_register {u_cdc_fifo.write_reset_q$*}]
set core_hold  [eco_find_register {u_cdc_fifo.core_hold_q$*}]

# ----------------------------------------------------------------------
# Hold synchronizer resets low
# ----------------------------------------------------------------------

# RESET_VALUE 1'b0 of u_hold_sync: its stages now keep hold_fe itself,
# so the complemented hold register is inverted ahead of the first stage.
set core_hold_n [eco_pin_net $core_hold Q]
set hold_in_inv [eco_make_cell eco1_hold_in_inv sg13g2_inv_1]
set hold_in     [eco_make_net eco1_hold_in]
eco_connect $hold_in_inv A $core_hold_n
eco_connect $hold_in_inv Y $hold_in
eco_connect $hold_first  D $hold_in

# The start condition of running_q reads hold_fe low as before, now
# through an inverter. The scan input of the next register in the chain
# stays on the stage's output.
set hold_fe     [eco_pin_net $hold_last Q]
set hold_fe_inv [eco_make_cell eco1_hold_fe_inv sg13g2_inv_1]
set hold_fe_n   [eco_make_net eco1_hold_fe_n]
set start_loads {}
foreach load [$hold_fe getITerms] {
    if {[$load getInst] ne $hold_last && [[$load getMTerm] getName] ne "SCD"} {
        lappend start_loads $load
    }
}
if {![llength $start_loads]} {
    error "eco: hold_fe has no load outside the scan chain"
}
eco_connect $hold_fe_inv A $hold_fe
eco_connect $hold_fe_inv Y $hold_fe_n
foreach load $start_loads {
    eco_connect [$load getInst] [[$load getMTerm] getName] $hold_fe_n
}

# ----------------------------------------------------------------------
# Request held until the acknowledgement
# ----------------------------------------------------------------------

# write_reset_q <= write_reset_q && !hold_fe. The register keeps the
# complement, so its input is its output ORed with hold_fe, in place of
# the tie cell's constant.
set request_n    [eco_pin_net $request Q]
set request_or   [eco_make_cell eco1_request_or sg13g2_or2_1]
set request_next [eco_make_net eco1_request_next]
eco_connect $request_or A $request_n
eco_connect $request_or B $hold_fe
eco_connect $request_or X $request_next
eco_connect $request    D $request_next
