# ======================================================================
# edit.tcl : settings of ECO 2, the timing ECO on the kit's Liberty
# ======================================================================

# ECO 2 changes no logic. It sizes the drivers of the setup paths that
# the kit's standard-cell Liberty (revision 0.1.4) puts under the margin,
# gives the registers that capture SRAM read paths under the margin the
# scan cell with the shorter setup time, and gives the register data
# pins short of hold (scan data pins but for eight functional ones) the
# delay cell of the release's own hold repair of scan data pins. The
# stage reads these settings, decides
# the edits from its timer's path list and applies them as plain
# commands, which the stage report lists.

# Margins at sign-off: release 1.2's worst setup slack and aged hold.
set eco_margin(setup) 0.037
set eco_margin(hold)  0.050

# The edits are decided against the margins plus these guards, which
# cover the rerouted nets of the sized and new cells. The hold guard is
# small: a delay cell lifts its pin far above the margin, and every pin
# without one keeps its wires, while each 0.001 ns of guard adds about
# ten delay cells (97 pins under 0.050 ns, 121 under 0.052, 287 under
# 0.060 at the start).
set eco_guard(setup)  0.010
set eco_guard(hold)   0.002

# Setup is repaired at the slow and typical corners; no size may take
# hold under its margin at any corner.
set eco_setup_roles   {slow typical}
set eco_hold_roles    {fast typical slow}

# Sizing: the stages of a path tried each step, slowest first, and the
# most steps (an endpoint without a stage to size takes one too).
set eco_size(tries)     6
set eco_size(max_steps) 400

# Hold: the delay cells of the release's hold repair of scan data pins,
# with their least fast and most slow delays in ns (the flow's setup
# gives the same list). A pin takes one only where its setup slack
# covers twice the slow delay beyond the setup margin.
set eco_hold(cells)   {sg13g2_dlygate4sd2_1 0.14 0.34
                       sg13g2_dlygate4sd3_1 0.27 0.61}

# Capture registers: a path from an SRAM's output into a register has no
# cell to size, and with the kit's Liberty the register's setup time is
# the one part of it that an edit can change. In the kit's slow Liberty
# the scan cell with set and reset, sg13g2_sdfbbp_1, needs 0.21 to
# 0.26 ns of setup at D where sg13g2_sdfrbpq_1 and _2 need 0.32 to
# 0.34 ns, at the same width (16.80 um; _2 is 17.28). Its function with
# SET_B held high is theirs, Q_N stays open, and SET_B takes a tie-high
# cell of its own, placed in the fill nearest the pin, since the reset's
# tie cells already serve up to eight pins. The kit's Liberty marks the
# cell dont_use (as it does the clock gates that the flow instantiates),
# which bars it from synthesis and repair; here it is placed by name.
set eco_capture(data_pin) D
set eco_capture(cells)    {sg13g2_sdfrbpq_1 sg13g2_sdfbbp_1
                           sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set eco_capture(set_pin)  SET_B
set eco_capture(tie)      {sg13g2_tiehi L_HI}
