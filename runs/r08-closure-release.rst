.. =====================================================================
.. r08-closure-release.rst : closure of the open items, release 1.0
.. =====================================================================

==========================================
r08 Closure of the open items, release 1.0
==========================================

Run r07 left electrical and clocks open in sign-off, and the project's
clock report (skew 0.615 ns) and trunk report (four tapered pieces) short
of their targets. Five trial layouts (t1 to t5 below, each from synthesis
to GDS in 6 to 15 minutes on 8 threads) found the causes, and the release
run took the last of them from a clean checkout.

1 Causes and fixes
==================

The clock pins over 150 ps at the typical corner were registers in the
echo-delay macro's pin channel whose leaf buffer the tree builder had
clustered with a register of the next channel down. That buffer served no
one wrapper, so it was legalized outside both channels, and its wire
crossed the macro. The clock stage now gives each channel's sinks a leaf
buffer of their own, which joins the channel (15 buffers added).

The skew came from the line-store macros' advance, set at the clock stage
on placement estimates, which read the read paths about 0.1 ns worse than
the extracted wires. The advance now passes a full net on its way up, and
the ECO stage trims each macro's advance on extracted wires with a delay
cell at its clock pin, keeping 0.06 ns on its read paths. The registers
are balanced within 0.35 ns.

The router tapered trunk pieces to the default width where a trunk
changes track next to a supply via stack. The ECO stage writes those
pieces anew at the rule's width, and lets the router mend the one spacing
fault that this gives against the via stack (two rounds).

The repairs after placement saw scan_en and test_mode as constants, so
their trees grew without buffering (1.154 ns on scan_en in t1). Every
design repair now frees both ports, and keeps 10% of each slew limit in
hand, because the sign-off extraction read up to 4% above the flow's
estimates (three scan-data pins at 1.04 ns in t3).

The scorer's neighbor distances are a packed array (RTL change after the
freeze, for review row P7), so the register check pairs every register and
the [[retimed]] entry is gone. The outline is held at the frozen
2,655.84 x 1,905.12 um, which the new netlist would otherwise have moved.

2 Trials
========

The table gives each trial's figures. Setup is sign-off's where a
partial sign-off (slack, electrical, clocks) ran, else the flow's.

=====  ==========================================  =========  ===========  ============  ===========
Trial  Change                                      Setup ns   Skew ns      Electrical    Trunks
=====  ==========================================  =========  ===========  ============  ===========
r07    (before)                                    +0.040     0.615        6 pins        4 pieces
t1     channel leaf buffers, finer trims, packed   +0.033     0.570        7 pins        2 pieces
       array
t2     test ports free in repair, trunk widening   -0.013     0.566        pass          pass
t3     advance past full nets                      +0.008     0.557        3 pins        pass
t4     10% slew margin in repair                   +0.145     0.585        pass          pass
t5     advance trimmed on extracted wires          +0.056     0.442        n/a           n/a
                                                   (flow)
=====  ==========================================  =========  ===========  ============  ===========

3 Release run
=============

The release run started from a fresh clone of commit aa24a76 with an
empty build folder: ``make signoff THREADS=10 SIGNOFF_ARGS=--record``
built the layout (8 threads) and ran the whole sign-off (10 jobs) in
26 minutes 19 seconds, and ``make handoff`` followed in 4 minutes 28
seconds. The layout is the one of trial t5, to the byte of its picture.

::

    SIGNOFF PASS baldachin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=98482 die_area_um2=5.0597e+06 core_area_um2=4.9615e+06
             cell_area_um2=2.0617e+06 wire_length_um=6.7098e+06 power_mw=132.68
             setup_slack_ns=0.07113 hold_slack_ns=0.080562

The sign-off reports gave the figures below.

==============================  ========================================================
Check                           Result
==============================  ========================================================
setup, func, slow               +0.071 ns, line-store read path (A_DOUT to read_data_q)
setup, func, typical / fast     +1.747 ns / +2.435 ns
setup, shift, slow              +3.539 ns register to register (``setup/shift`` item);
                                +1.887 ns recovery, rst_core_n to RESET_B
                                (``recovery/shift`` item); shift_aged the same
hold, func, fast                +0.098 ns fresh, +0.081 ns with aged capture clocks
hold, shift, fast               +0.098 ns fresh, +0.081 ns with aged capture clocks
data slew, slow                 0.950 ns worst (limit 1.0), 0 pins over
clock slew, typical             83.2 ps worst (limit 150), 0 of 14,707 pins over
capacitance, fanout             39.5 fF worst (limit 64), fanout 8 (limit 8)
IR drop                         VDD 0.134 %, VSS 0.136 % (limit 3 %)
power                           132.7 mW, workload test, typical corner
DRC                             590 rules of the kit's deck, no marker
LVS                             288,056 instances, 140,927 nets, 184 ports, no fault
logic                           14,707 registers' clocks and resets proved; 14,635 next
                                states proved, 72 on 64 random runs of 20,000 cycles
==============================  ========================================================

The project's checks ran on the same layout with ``make ci`` in the
release clone. Function, flow, equivalence of the routed netlist, scan
shift through all 16 chains, the four-state reset check, the early
sign-off, the slack gate and the clock and trunk reports passed. The
floorplan check failed on chain 8, whose last register also drives
``st_overflow``: the check took that port as the chain's end. The check
was corrected in a later commit and passes on this layout, and the scan
shift simulation had passed the chain.

::

    clk_core    11216      18    2.049 ns    1.606 ns  0.442 ns   0.355 ns  3.0/0.6  pass
    clk_fe       3509       0    1.306 ns    1.212 ns  0.094 ns   0.094 ns  2.7/0.6  pass

The trunk report below was taken from the routed database of this run
after the report gained its spacing measure (a later commit; the layout
is unchanged).

::

    trunk_report: final.odb, rule clock_trunk, 14 trunk nets, 299 segments, 271 vias
      Metal4  minimum width 0.200 um, trunk width at least 0.400 um; minimum spacing 0.210 um, trunk spacing at least 0.420 um, least found 0.495 um
      Metal5  minimum width 0.200 um, trunk width at least 0.400 um; minimum spacing 0.210 um, trunk spacing at least 0.420 um, least found 0.540 um
      clk_core                 trunk segments Metal4   2, Metal5   0
      clk_core_root_net        trunk segments Metal4   1, Metal5   1
      clk_core_trunk_2_net     trunk segments Metal4  15, Metal5   8
      clk_core_trunk_3_net     trunk segments Metal4   7, Metal5   4
      clk_core_trunk_4_net     trunk segments Metal4   8, Metal5   4
      clk_core_trunk_5_net     trunk segments Metal4  10, Metal5   7
      clk_core_trunk_6_net     trunk segments Metal4  13, Metal5   4
      clk_fe                   trunk segments Metal4   2, Metal5   1
      clk_fe_root_net          trunk segments Metal4   7, Metal5   4
      clk_fe_trunk_2_net       trunk segments Metal4   8, Metal5   8
      clk_fe_trunk_3_net       trunk segments Metal4   6, Metal5   5
      clk_fe_trunk_4_net       trunk segments Metal4   6, Metal5   4
      clk_fe_trunk_5_net       trunk segments Metal4   7, Metal5   5
      clk_fe_trunk_6_net       trunk segments Metal4   7, Metal5   6
      access Metal3 pass           74 segments
      access Metal2 pass           60 segments
      trunk Metal4 pass            99 segments
      access Metal4 pass            5 segments
      trunk Metal5 pass            61 segments
    trunk_report: pass

The hand-off views read back with these differences to sign-off:

::

    mode   check   sign-off ns  corner           read-back ns  corner           difference ns
    func   setup         0.071  slow_1p08V_125C         0.056  slow_1p08V_125C         -0.015
    func   hold          0.098  fast_1p32V_m40C         0.072  fast_1p32V_m40C         -0.027
    shift  setup         1.887  slow_1p08V_125C         1.981  slow_1p08V_125C         +0.095
    shift  hold          0.098  fast_1p32V_m40C         0.072  fast_1p32V_m40C         -0.027

Sign-off's shift setup figure (``setup_slack_shift_slow_1p08V_125C_ns``)
is the worst of the setup and recovery checks of mode shift at the slow
corner, so it is the recovery check's +1.887 ns, and the +3.539 ns of the
table above is the register-to-register setup check of the same mode and
corner. Both come from the sign-off report of this run.

The read-back SDC of each mode carries the slow corner's derates, so its
fast-corner hold is nearer sign-off's aged figure (0.081 ns). The three
SPEF files hold the same parasitics, because the extraction rules hold one
model, which is the likely cause of the shift setup difference; it was not
traced further.

The landing checks (``.ci/run``, which calls ``make ci``) then ran on a
fresh clone of commit 2006af5 with an empty home and build folder: all 10
steps passed in 934 seconds, the floorplan check among them, with the same
clock report (skew 0.442 ns) and trunk spacing (0.495 um) as above.

Release 1.0 is made from commit aa24a76 (tag ``v1.0``). The commits after
it change checks and documents only, not the design or the flow.
