.. =====================================================================
.. r14-release-trials.rst : release runs of 2.0 from clean checkouts
.. =====================================================================

========================================================
r14 Release runs of 2.0 from clean checkouts
========================================================

Run r14 takes the changes that run r13 led to into clean checkouts with
an empty build folder (``make signoff THREADS=8 SIGNOFF_ARGS=--record``).
Its first attempts were stopped as faults turned up, and each stop names
the commit that followed. The trials on routed databases ran the ECO
stage or one repair on a copy of a routed database in a scratch folder.

1 Attempts
==========

=========  ==================================  ================================================
Commit     Reached                             Why it stopped
=========  ==================================  ================================================
2c61c0c    clock stage                         run r13's clock report found a trunk buffer
                                               without taps (fixed in 3fef41b)
3fef41b    global route                        run r13's sign-off found 235 ps of clock pin slew
                                               behind the gates' sg13g2_buf_4 leaves (fixed in
                                               729ea59)
729ea59    sign-off, timing and electrical     setup -0.561 ns (func, slow) on a long net of the
           checks                              output stage, 1.964 ns of slew at an SRAM data pin
                                               behind scattered delay cells
55800f4    ECO stage                           setup -0.182 ns on the scorer's paths into the
                                               trellis after three setup rounds
=========  ==================================  ================================================

2 What the attempts showed
==========================

From commit 729ea59 on, the repair after the clock trees left a path of
the output stage (an SRAM read register of the echo delay or emission
ring to ``out4_word_q``) at -1.18 ns, where run r13 had the scorer's
paths at -0.26 ns; the RTL and the clock settings had changed since.
The global route's repair then took it to -3.5 ns, and the routed
database read -2.48 ns. Its first net is driven over about 200 fF by
the read register itself, the next by an ``sg13g2_nor2b_2`` over 243 fF
(1.56 ns of slew). The routed repair on the slow corner's capacitance
left the slack where it was: its rounds were undone (``RCX-0970``).

The ECO stage's setup rounds of commit 2c61c0c repaired setup on
parasitics read from a file, and reached -0.608 ns. With the tool's own
extraction at the slow corner's capacitance and a design repair ahead
of the setup repair (commit 55800f4), the rounds took the same routed
database from -2.505 to -0.260 and -0.210 ns (trial), and in the attempt
at 55800f4 from -2.482 to -0.183 and -0.182 ns: the output stage's path
closed, and the scorer's paths into the trellis stayed short.

On run r13's routed database, where no output-stage path was short, the
routed repair on the slow corner's capacitance had taken the scorer's
paths to +0.066 ns (trial on commit 2c61c0c).

Aged hold in the attempt at 55800f4 ended at +0.056 ns on the flow's
timing, the worst at ``fe_record`` inputs of the crossing FIFO entries.

3 The attempt at 55800f4
========================

Its layout went through the landing checks in the clone (``.ci/run``):
function, flow, equivalence, scan shift, both four-state resets (100
gate outputs known), the test-mode FIFO case on the RTL and the routed
netlist, early sign-off, floorplan, trunks and breakdown passed; slack,
clocks and the LEF comparison failed:

- flow slack: setup -0.182 ns on the flow's own extraction at the
  corners' capacitance, hold +0.060 ns;
- clock report (slow corner, extraction at 1.12 times the capacitance):
  clk_core 2.250 ns insertion and 0.762 ns over every sink (registers
  alone 0.379 ns), clk_fe 1.684 and 0.302 ns;
- LEF comparison with release 1.3: size, layers and pin names equal, 179
  pin shapes moved, because the floorplan places the pins with the placer
  from the netlist.

Sign-off of that layout in the clone (``signoff run signoff/baldachin.toml
-j 6``, stopped at the end of the session after its timing checks) passed
lock, design, size, bench, coverage, structure, placement, antenna, grid,
equivalence, crossings, parasitics, electrical and corners, and failed
slack: setup -0.119 ns in func and func_aged at the slow corner, 887 of
30,159 endpoints, on the scorer's paths into the trellis.

These misses stand in ``signoff/pending``. With the pending rows, the
three failing landing steps pass as open and fail without them (the LEF
step was seen to fail with its row removed).

Not done in this run: the hand-off views of 2.0 and their read-back, the
path-by-path correlation on a 2.0 layout that passes, the sign-off run
to its end with ``--record``.
