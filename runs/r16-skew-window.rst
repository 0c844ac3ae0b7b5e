.. =====================================================================
.. r16-skew-window.rst : the ECO stage's skew window, trials and landing checks
.. =====================================================================

=====================================================
r16 Skew window in the ECO stage, trials of release 2.0
=====================================================

Run r16 follows the landing checks of commit 0b41de1, whose clock report
stopped on a clock net without parasitics, and bounds the ECO stage's
clock changes by the skew limit. Its trials ran the ECO stage alone on
the routed database of release attempt 2 of run r15 (commit 09d641a,
whose stages before the ECO stage are those of the commits below) in
scratch folders at 8 and 6 threads. No release run with sign-off was made
in this run: the session's time did not leave room for the flow and
sign-off (about two hours) after the trials.

1 The landing checks of 0b41de1
===============================

The clock report read a clk_core leaf net that drove nothing:
``clknet_leaf_34__000605_``, whose registers the launch advance had all
moved one stage up. Without a load the router gave it no wire and the
extraction no parasitics, and the report stops on such a net, as it is
written to. On the same layout (ECO stage at 0b41de1, trial of run r15),
the arrivals at the slow corner with extracted wires (clock report's
timing, every sink dumped in a scratch copy of the report) were:

==========================  ===========  ============  ==========================================
Layout                      Spread       Registers     Earliest sink
==========================  ===========  ============  ==========================================
attempt 1 of r15 (ceafdd0)  0.800 ns     0.328 ns      line-store macro g_slot[0].g_bank[1], 1.447 ns
ECO stage at 0b41de1        1.026 ns     1.026 ns      ``u_scorer.scored_channel[0]``, 1.358 ns
==========================  ===========  ============  ==========================================

At 0b41de1 the launch advance had moved the scorer's channel selects two
stages up, 0.9 ns before the latest register, and the moved pins loaded
the tree nets above them, which put 743 registers 0.1 to 0.14 ns later
(latest 2.385 ns against 2.247 ns). On attempt 1 the line-store macros
ran up to 0.47 ns before the earliest register while their capture
registers sat up to 0.3 ns before the latest one.

2 Changes (commit 99ca03e)
==========================

- Window: every clock pin of a clock within 0.55 ns of its latest
  register (the 0.6 ns limit less the 0.05 ns of room of the
  specification's budget, section 11.4), the floor taken at the start of
  the ECO stage.
- Line-store macros before the floor: their capture registers are
  clocked later by the read slack that the trim to the floor costs
  (bounded by the latest register and the margin of the paths that they
  launch), then the trim; the read paths keep the 0.06 ns margin first.
- Launch advance: a move must leave the register at or after the floor
  and the latest register below the new net within the balance tolerance
  (0.03 ns) of the clock's latest; where the plain move is too early, a
  delay cell beside the register is tried.
- A clock buffer left without loads by the advance is removed with its net.
- The decisions are timed on the tool's extraction at the slow corner's
  capacitance, which follows the nets that they add.

3 Trials of the ECO stage
=========================

==================================  ==========  ==========  ===========  ===========  ===============================
ECO stage                           Setup (ns)  Hold (ns)   clk_core     Registers    Earliest sink
                                                            spread (ns)  (ns)
==================================  ==========  ==========  ===========  ===========  ===============================
window, capture aim by the          -0.071      +0.060      0.658        0.527        g_slot[1].g_bank[2], 1.616 ns
distance to the floor, no launch
delay cells (before 99ca03e)
99ca03e: capture aim by the trim's  stopped     stopped     not read     not read     not read
cost, launch delay cells
2bcb8a7: delay cells legalized      -0.088      +0.060      0.637        0.542        g_slot[0].g_bank[3], 1.636 ns
==================================  ==========  ==========  ===========  ===========  ===============================

Setup and hold are the flow's, on its own extraction at the corners'
capacitance; the spread is the clock report's timing on the ECO stage's
DEF. In the first trial three line-store macros stayed before the floor:
aimed at the distance to the floor, their read paths kept 0.155 to
0.160 ns of slack, and the least delay cell at their clock pins cost more
than that, so no trim was taken. The second trial (99ca03e) aims at the
trim's cost and took nine trims and seven capture stages; it stopped in
the launch advance's routing: a delay cell inserted beside an advanced
register was not legalized and had no pin access (DRT-0073). Commit
2bcb8a7 legalizes the launch round's cells before routing. In the
trials the scorer's channel selects stop at one stage up (paths -0.07 ns):
two stages up they would arrive 0.34 ns before the floor, and no delay
cell beside them kept the latest register under the tree net above
within the tolerance. Setup stays open on those two registers' paths
into the trellis. The third trial (2bcb8a7) ran to its end: nine trims,
seven capture stages, 51 launch advances in four rounds, 157 hold cells;
g_slot[0].g_bank[3] stayed before the floor (1.636 ns against 1.706 ns at
the stage's start), since no capture stage met its aim.

Landing checks of 2bcb8a7 in a clean clone (``.ci/run``) were started at
the end of the session and had not reached the ECO stage when it closed;
their result is not known here.

4 Not done
==========

- A release run of 2.0 from a clean checkout with sign-off; the
  sign-off figures of run r15 stand.
- A fix for the scorer's channel selects within the window: the paths
  from ``u_scorer.scored_channel[*]`` to the trellis survivors need about
  0.07 ns more than one clock stage gives.
- Three line-store macros could not be moved to the floor without their
  read paths going under the margin in the first trial.
