# ======================================================================
# setup.tcl : baldachin settings by flow stage
# ======================================================================

# Each stage reads the arrays named after it and the array flow. A stage
# is rerun when one of its arrays changes, so every setting belongs in an
# array.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------

set flow(top)                    baldachin
set flow(netlist)                build/baldachin/synth/baldachin.v
set flow(sdc)                    constraints/baldachin.sdc
set flow(mode)                   func
set flow(threads)                8
set flow(site)                   CoreSite
# The flow platform's technology LEF: sign-off reads layouts with it, and
# its via rules differ in name from the kit's own copy.
set flow(tech_lef)               $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set flow(cell_lef)               $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set flow(macro_lefs)             [list $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
                                       $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set flow(slow_libs)              [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                       $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                                       $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
# The kit's exclusion lists: dont_use in its Liberty and barred by its
# flow files. The clock gate wrapper instantiates sg13g2_slgcp_1, which
# no stage adds or sizes.
set flow(excluded_cells)         {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2}
set flow(signal_layers)          Metal2-Metal5
set flow(wire_layer_signal)      Metal3
set flow(wire_layer_clock)       Metal4
set flow(power_net)              VDD
set flow(ground_net)             VSS

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Margins are whole sites in x and whole rows in y, so rows and the
# 0.48 x 0.42 um track grid start in step at the core's corner. Every
# net of a two-port pin channel leaves by its east end: at 80 um that
# mouth overflowed a trial global route by 130 tracks, at 88 um by 1.
set floorplan(utilization)       0.62
set floorplan(aspect_ratio)      1.4
set floorplan(core_size)         {2635.68 1882.44}
set floorplan(margin_x)          10.08
set floorplan(margin_y)          11.34
set floorplan(x_pitch)           0.48
set floorplan(y_pitch)           0.42
set floorplan(line_store)        RM_IHPSG13_1P_512x32_c2_bm_bist
set floorplan(two_port)          RM_IHPSG13_2P_256x32_c2_bm_bist
set floorplan(halo_x)            3.84
set floorplan(halo_y)            3.78
set floorplan(row_min_width)     10.0
set floorplan(gap_blockage_max)  60.0
set floorplan(south_window)      100.0
set floorplan(south_window_min)  60.0
set floorplan(pin_clearance)     8.0
set floorplan(channel)           88.0
set floorplan(column_top_gap)    150.0
set floorplan(column_order)      {u_echo_delay_high u_echo_delay_low u_emission_ring}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Release 2.0 is a drop-in replacement: its pins are those of release 1.3,
# from the pin table of that release's LEF. The placement rules below made
# that table and serve a block without one.
set pins(positions)              signoff/baldachin_1.3.pins
set pins(west)                   {fe_valid fe_record*}
set pins(east)                   {pt_valid pt_data* pt_ready}
set pins(clocks)                 {clk_core clk_fe}
set pins(south)                  {rst_* test_mode scan_en scan_in* scan_out* st_*}
set pins(scan_in)                scan_in
set pins(scan_out)               scan_out
set pins(clock_layer)            Metal4
set pins(clock_spacing)          12.0
set pins(hor_layers)             Metal3
set pins(ver_layers)             Metal2
set pins(west_margin)            40.0
set pins(east_span)              600.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan(swap)                   {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                                  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
# A register with Q and Q_N whose Q_N drives nothing takes the Q-only cell
set scan(q_only)                 {sg13g2_dfrbp_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_2 sg13g2_sdfrbpq_2}
set scan(chains)                 16
set scan(chain_clocks)           {clk_fe 4 clk_core 12}
set scan(enable)                 scan_en
set scan(in)                     scan_in
set scan(out)                    scan_out
set scan(synchronizers)          {*.stage_q*}
set scan(clock_cells)            {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_buf_* sg13g2_inv_*}
set scan(band)                   15.12
set scan(tie_cells)              {sg13g2_tielo sg13g2_tiehi}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set grid(rail_layer)             Metal1
set grid(rail_width)             0.44
set grid(strap_layer)            TopMetal1
set grid(strap_width)            2.2
set grid(strap_pitch)            75.6
set grid(strap_offset)           13.6
set grid(macro_layer)            Metal5
set grid(macro_width)            2.0
set grid(macro_pitch)            20.16
set grid(macro_offset)           4.0
set grid(macro_pin_layer)        Metal4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place(density)               0.72
set place(timing_driven)         1
set place(padding_sites)         0
# Cells that join a two-port pin channel when they drive only its wrapper
set flow(wrapper_cells)          {sg13g2_tielo sg13g2_tiehi sg13g2_buf_* sg13g2_inv_*}
set place(free_ports)            {scan_en test_mode}
# Gap between a tie cell and its one load before the global placement,
# in um; after it, ties are shared by place (flow/lib/ties.tcl).
set place(tie_separation)        1.0
set place(tie_cells)             {sg13g2_tielo sg13g2_tiehi}
set place(tie_span_cell)         sg13g2_sdfrbpq_1
# Widest tie group, as a half-perimeter in um. Should a repair ever time
# a tie net as a signal (design review P6), the kit's weakest buffer
# (sg13g2_buf_1) reaches 0.9 ns, the slew limit less the repair margin,
# at 142 fF at the slow corner. Eight reset pins take 39 fF, which leaves
# 567 um of Metal3 at 0.18 fF/um, and a net of eight pins needs at most
# about twice its half-perimeter of wire.
set place(tie_span_max)          280.0
# Fanout trees of this many sinks or more are rebuilt by place
set place(repeater_cells)        {sg13g2_buf_* sg13g2_inv_*}
set place(tree_min_sinks)        2000
set place(tree_cells)            {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set place(tree_inverter)         sg13g2_inv_2

# ----------------------------------------------------------------------
# Corners of the later stages
# ----------------------------------------------------------------------

# Scene, mode of the SDC, role and kit corner. Hold at the fast corner
# is repaired with aged capture clocks, which covers the fresh modes.
set corners(fast_libs)           [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                       $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                                       $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set corners(scenes)              {slow_func       func       slow slow_1p08V_125C
                                  slow_shift      shift      slow slow_1p08V_125C
                                  fast_func_aged  func_aged  fast fast_1p32V_m40C
                                  fast_shift_aged shift_aged fast fast_1p32V_m40C}
set corners(rules)               $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Capacitance by corner role against the rules' nominal model, as
# sign-off times it; stages of one mode time the slow corner.
set corners(capacitance)         {slow 1.12 fast 0.88}
set corners(single_role)         slow

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

set cts(clocks)                  {clk_core clk_fe}
set cts(trunk_rule)              clock_trunk
set cts(trunk_layers)            Metal4-Metal5
set cts(trunk_cell)              sg13g2_buf_16
set cts(tap_cell)                sg13g2_buf_16
set cts(levels)                  2
set cts(gate_level)              1
# Trunk level of the gate taps of small gates by clock. Without a driver
# beside the gate, the entry gates reached their registers 0.6 ns after
# the latest tap's on clk_core (run r13, first clock stage).
set cts(small_gate_level)        {clk_core 2 clk_fe 2}
set cts(gate_driver_cell)        sg13g2_buf_16
# An entry's eight registers of a leaf part can lie some hundred um
# apart; behind sg13g2_buf_4 their clock pins reached 235 ps of slew at
# the typical corner (limit 150 ps, run r13).
set cts(gate_leaf_cell)          sg13g2_buf_16
set cts(quantile)                0.01
set cts(blocked_masters)         RM_IHPSG13_2P_256x32_c2_bm_bist
set cts(gate_cells)              {sg13g2_slgcp_1 sg13g2_lgcp_1}
set cts(leaf_cells)              {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(cluster_size)            8
set cts(max_fanout)              8
set cts(leaf_skew)               0.1
set cts(advance_levels)          3
# The read paths' margin at the clock stage, on placement estimates. The
# routed wires of the first gated layout read the read paths up to
# 0.04 ns worse than the estimates (run r13), and the ECO stage takes
# back on extracted wires what they do not need.
set cts(advance_margin)          0.10
set cts(capture_cells)           {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
# Delay cells at a macro's clock pins that take back the advance beyond
# the margin; the least that keeps the margin is taken. Without the two
# slower delay cells, line-store macros kept up to 0.13 ns of read slack
# beyond the margin at the clock stage, which the skew budget pays
# (run r15).
set cts(trim_cells)              {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 \
                                  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set cts(delay_driver)            sg13g2_buf_8
set cts(delay_cells)             {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# Register leaves within 0.20 ns and the tolerance of the latest, inside
# the 0.25 ns that the skew budget of the specification (section 11.4)
# gives them; at 0.35 ns they spread over 0.379 ns on the routed layout
# (release trial of run r14).
set cts(balance_spread)          0.20
set cts(balance_tolerance)       0.03

# ----------------------------------------------------------------------
# Repair over the trees
# ----------------------------------------------------------------------

set repair(rounds)               2
set repair(setup_margin)         0.0
set repair(hold_margin)          0.03
set repair(slew_margin)          10
set repair(macro_hold_margin)    0.07
# Scan data pins short of hold by more than a buf_1 (0.06 ns at the fast
# corner) take a delay cell: name, least fast delay and most slow delay
# in ns, from the kit's Liberty at 1 fF and 0.1 ns input slew.
set repair(scan_data_pin)        SCD
set repair(scan_hold_floor)      0.06
set repair(scan_hold_cells)      {sg13g2_dlygate4sd2_1 0.14 0.34
                                  sg13g2_dlygate4sd3_1 0.27 0.61}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Global routing capacity kept back by layer, which halves detailed
# routing against one flat share when Metal2 is the crowded layer.
set route(adjustments)           {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route(trunk_layers)          Metal4-Metal5
set route(setup_margin)          0.0
# At 0.05 ns the global route's hold repair filled the two-port pin
# channels with delay cells, which legalization scattered up to 500 um
# from their pins (1.96 ns of slew at an SRAM data pin, release trial of
# run r14); the ECO stage takes hold to its aim on the routed database.
set route(hold_margin)           0.03
set route(macro_hold_margin)     0.07
set route(diode_cell)            sg13g2_antennanp
set route(antenna_margin)        30
set route(balance_spread)        0.20
set route(balance_tolerance)     0.03
set route(end_iteration)         64
set route(time_limit)            7200
set route(seed)                  0

# ----------------------------------------------------------------------
# Changes on the routed database
# ----------------------------------------------------------------------

set eco(rounds)                  3
set eco(setup_margin)            0.045
set eco(hold_margin)             0.06
# Hold aim of the delay cells on the corners' capacitance, the release
# margin of +0.050 ns and some, and the setup slack an end must have for
# a cell (twice its slow delay)
set eco(hold_goal)               0.06
set eco(hold_setup_room)         0.5
# Hold aim added for paths from input ports, which the flow's timer reads
# 0.013 to 0.027 ns better than sign-off (review rows P29 and G4): a scan
# input's hold path read +0.048 ns at sign-off against the 0.06 ns aim
# on the flow's timing (run r15)
set eco(port_hold_guard)         0.03
# Rounds of delay cells at the hold ends under the aim
set eco(hold_rounds)             3
set eco(macro_hold_margin)       0.07
set eco(hold_cell)               sg13g2_dlygate4sd1_1
set eco(balance_spread)          0.20
set eco(balance_tolerance)       0.03
set eco(time_limit)              3600
set eco(trunk_rounds)            3
set eco(trunk_reroutes)          3
set eco(advance_margin)          0.06
set eco(capture_clock)           clk_core
# Setup aim of the rounds on the corners' capacitance, the release margin
# of +0.037 ns and some of the 0.010 ns that the flow's timer may differ
set eco(scaled_rounds)           3
set eco(scaled_setup_margin)     0.045
# Setup slack that the paths into a register must keep when it is clocked
# one stage earlier for the paths that it launches
set eco(launch_input_room)       0.3
set eco(launch_rounds)           4
# Drivers of the nets that may take a launching register's clock pin
set eco(launch_drivers)          {sg13g2_buf_8 sg13g2_buf_16}
set eco(launch_paths_per_end)    32
# Levels that a pin may climb past full nets
set eco(launch_levels)           3
# Window below the latest register of a clock in which every clock pin
# arrives: the skew limit of 0.6 ns less the 0.05 ns of room that the
# specification's budget keeps (section 11.4)
set eco(skew_window)             0.55
# Delay cells that keep an advanced register inside that window, fastest
# first; the scorer's channel selects gained 0.1 ns one stage up and
# would have arrived 0.34 ns before the window two stages up (trial of
# run r16)
set eco(launch_delay_cells)      {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

# Fill without decap cells, whose Metal1 breaks M1.b.
set final(fill_cells)            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final(physical_cells)        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 sg13g2_antennanp}

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

set gds(technology)              $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
set gds(layer_map)               $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set gds(cell_gds)                $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set gds(macro_gds)               [list $kit/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                                       $kit/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds]

# ----------------------------------------------------------------------
# Clock targets
# ----------------------------------------------------------------------

# Insertion delay and skew at the slow corner with the late derate, the
# trunk's layers and width over the layer's minimum, and how far from a
# pin a lower-layer piece of a trunk net still counts as pin access.
set targets(insertion)           {clk_core 3.0 clk_fe 2.7}
set targets(skew)                0.6
set targets(trunk_layers)        {Metal4 Metal5}
set targets(trunk_width)         2.0
set targets(pin_access)          1.0

# ----------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------

set timing(worst_paths)          5
set timing(sram_paths)           5
set timing(acs_paths)            5
set timing(acs_pattern)          u_acs.*
set timing(acs_loop)             u_acs.*metric_q*
# Endpoints that the final report lists for the correlation with sign-off
set timing(correlation_paths)    1000
set timing(correlation_scenes)   {max slow_func min fast_func_aged}

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

set picture(width)               800
set picture(routed)              {final}
