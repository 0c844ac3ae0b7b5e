.. =====================================================================
.. r17-trunk-to-leaf-buffers.rst : clock trunk rule down to the leaf buffers
.. =====================================================================

=================================================
r17 Clock trunk rule down to the leaf buffers
=================================================

The requirements put every clock net from the root to the last stage
before the leaves on Metal4 and Metal5 at twice the minimum width and
spacing. Up to run r16 the clock stage gave the trunk rule only to the
port, root, H-tree and tap nets (14 nets), and the trunk report examined
only the nets that carried the rule, so it passed by construction. Run
r17 traces the trunk in the report, gives the rule to every net that it
finds, and makes three attempts at the remaining segments. All runs are
at 8 threads; the trials share placement with the release runs.

1 The trunk report on the present layout
========================================

The report now traces each clock from its port through every buffer,
delay cell and clock gate. A net that drives a further clock cell is a
trunk net, whether or not it also drives sinks, and each of its routed
segments is judged by layer, width and spacing, with the pin-access and
patch exceptions that the report already made (commit e54dc3c). On the
routed database of the flow at b9450dd (clean clone, stage
10_detail_route) it fails:

::

    trunk_report: 10_detail_route.odb, 2712 clock nets traced, 731 trunk nets (14 with rule clock_trunk), 1981 leaf nets, 14725 sinks
    trunk_report: 17968 segments, 9223 vias, 478 trunk nets with a segment off the rule
      717 trunk nets without any trunk-width segment on Metal4 or Metal5
      trunk Metal2 FAIL          4468 segments
      trunk Metal3 FAIL          4963 segments
      trunk Metal4 FAIL          1187 segments
      trunk Metal5 FAIL           232 segments
    trunk_report: 10850 faults

2 Attempts
==========

==========================================  =======  ======  =======  ==========  =========  ========  ========
Layout                                      Commit   Trunk   With     Nets off    Segments   Setup     Hold
                                                     nets    rule     the rule    off        (ns)      (ns)
==========================================  =======  ======  =======  ==========  =========  ========  ========
present flow, routed stage                  b9450dd  731     14       478         10,850     n/a       n/a
1: rule on every traced trunk net           819b2fc  765     765      20          34         -0.095    +0.060
2: 1 with keep-outs at supply via stacks    f1f1237  766     766      21          27         -0.114    +0.052
3: 1 with trunk nets off the rule rerouted  trial    765     765      9           20         -0.095    +0.044
   after the hold ends
3: the same, ahead of the hold ends         a5efe67  765     765      9           20         -0.095    +0.060
==========================================  =======  ======  =======  ==========  =========  ========  ========

Setup and hold are the flow's final figures at the slow and fast corners
on its own extraction; the trunk figures are the report's on the final
database. Attempt 1 gives the rule and the Metal4-Metal5 range to every
net that the trace finds, at the end of the clock stage and wherever a
later stage adds clock cells (the balance on the global routes, the ECO
stage's capture, trim, balance and launch cells). Global route overflow
and slack stayed as before (-0.207 ns after repair, against -0.212 ns).
What was left were two kinds of piece: pin-access jogs on Metal2 to
Metal4 that end 1.04 to 4.8 um from the pin, and wrong-way jogs on Metal5
that the router draws at the default width. Those lie beside the Metal4
and Metal5 pads of the supply via stacks from the rails to TopMetal1,
one at each rail under each TopMetal1 stripe; widened to the rule they
came within 0.12 um of the pad, and the router tapered them again.

Attempt 2 kept routing 0.31 um further from those pads on both layers.
The trunk spacing then held everywhere and the Metal5 faults fell from 23
to 6, but pin-access jogs beside the stack columns rose from 11 to 21, so
it was taken back. Attempt 3 routes the trunk nets that are still off the
rule anew, first and giving way last, and widens them again. The first
reroute took 20 nets to 9; the two further rounds left the same 9. Run
after the hold ends it cost 0.016 ns of hold, so the trunks are now
finished ahead of them and checked once more after.

3 Sign-off of attempt 1
=======================

A clean checkout of 819b2fc ran the flow and sign-off (``make signoff
THREADS=8 SIGNOFF_ARGS=--record``). SIGNOFF FAIL on slack and goals, 27
checks passed, electrical among them:

::

    fail setup/func/slow_1p08V_125C: -0.007408 ns (at least 0), u_scorer.scored_channel[1]$_DFF_PP0_/Q to u_acs.g_trellis[1].survivor_q[309]$_DFF_PP0_/D; 12 of 30159 endpoints miss, by 0.04325 ns in all
    fail setup_slack_ns: -0.007408 (at least 0.037)
    fail hold_slack_ns: 0.048212 (at least 0.05)
    power_mw=110.28

Its clock report passed on every sink: ``clk_core`` 2.279 ns insertion
and 0.578 ns spread (0.545 ns over registers), ``clk_fe`` 1.767 ns and
0.197 ns, against a ``clk_core`` spread of 0.637 ns in run r16's trial
of the same ECO stage without the rule below the taps. Its trunk report gave the 20 nets of attempt 1, the same
figures as the trial, so the flow repeats at the fixed thread count.

4 Release run
=============

A clean checkout of a5efe67 ran the flow and sign-off (``make signoff
THREADS=8 SIGNOFF_ARGS=--record``); ``runs/signoff.csv`` is recorded from
it. The flow's figures equal the trial of attempt 3, and sign-off's equal
those of attempt 1:

::

    SIGNOFF FAIL baldachin (not signed off): 27 passed; failed: slack, goals
    fail setup/func/slow_1p08V_125C: -0.007408 ns (at least 0), u_scorer.scored_channel[1]$_DFF_PP0_/Q to u_acs.g_trellis[1].survivor_q[309]$_DFF_PP0_/D; 12 of 30159 endpoints miss, by 0.04325 ns in all
    fail setup_slack_ns: -0.007408 (at least 0.037)
    fail hold_slack_ns: 0.048212 (at least 0.05)
    figures: cell_area_um2=1.8658e+06 wire_length_um=6.4122e+06 power_mw=110.28

The hold goal misses at the fast corner in shift_aged, from
``u_input.slot_valid`` to ``u_scorer.bus_valid``. On the same database:

==============================  ==============================  ======================
Report                          Figure                          Verdict
==============================  ==============================  ======================
clock report, ``clk_core``      2.280 ns insertion, 0.579 ns    pass
                                spread (registers 0.545 ns)
clock report, ``clk_fe``        1.759 ns insertion, 0.189 ns    pass
                                spread
trunk report                    765 trunk nets, 9 with 20       fails, the 9 nets
                                segments off the rule           listed as open items
cell breakdown                  104,468 instances,              pass
                                1,865,804 um2
flow timing, final              setup -0.095 ns, hold +0.060    setup open
==============================  ==============================  ======================

The trunk report's faults on this database:

::

    clk_core_gate_tap_0_net   Metal3  0.32 um long, 1.04 um from the pin
    clk_core_gate_tap_3_net   Metal3  0.32 um long, 1.09 um from the pin
    u_cdc_fifo_g_entry_19 driver   Metal5  5 tapered pieces, 4 pieces 0.416 to 0.418 um from another net
    u_cdc_fifo_g_entry_29 driver   Metal3  0.52 um long, 4.78 um from the pin
    u_cdc_fifo_g_entry_32 driver   Metal5  1 tapered piece, 1.50 um
    u_cdc_fifo_g_entry_57 driver   Metal5  2 pieces 0.417 and 0.418 um from another net
    u_cdc_fifo_g_entry_60 driver   Metal5  2 tapered pieces, 1 piece 0.416 um from another net
    u_output_g_entry_1 delay 0     Metal3  0.52 um long, 1.82 um from the pin
    u_output_g_entry_11 delay 0    Metal3  0.80 um long, 1.06 um from the pin

5 Left open
===========

After three attempts the 9 nets above stay off the rule; they are rows
of ``signoff/pending`` with their figures, and the trunk report fails on
them. Sign-off's setup and hold goals stay open as in run r15, on the
scorer's channel selects and on one shift path. The hand-off views,
their read-back and the path-by-path correlation were not run on this
layout. The landing checks (``.ci/run``) on a clean checkout of commit
5931ebf passed 15 of 15 in 39 minutes; their flow gave the same trunk
misses, and their LEF comparison against release 1.3's pins passed. The layout picture of the README is made from this run's DEF.
