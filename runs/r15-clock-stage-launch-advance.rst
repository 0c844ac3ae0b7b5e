.. =====================================================================
.. r15-clock-stage-launch-advance.rst : clock stage faults, launch advance, release attempts
.. =====================================================================

========================================================
r15 Clock stage, launch advance and two release attempts
========================================================

Run r15 places release 2.0's pins from release 1.3's pin table, mends
four faults of the clock stage, adds a launch advance to the ECO stage,
and ran two release attempts from clean checkouts with an empty build
folder (``make signoff THREADS=8 SIGNOFF_ARGS=--record``). Trials of the
ECO stage ran on a routed database of the same netlist and clock stage
in a scratch folder; their routed slack equalled the release attempt's
to the picosecond (-0.278 ns, TNS -205.829 ns before the ECO stage), so
their figures are those of the stage's code.

1 Pins
======

Commit c88563e places every signal pin from ``signoff/baldachin_1.3.pins``.
An abstract of the grid stage compared equal (184 pins, 252 shapes), and
the hand-off LEF of attempt 1 passes ``make lef_check``.

2 Clock stage (commit c322036)
==============================

The capture-delay and advance trials timed parasitics read from a file,
which give a new net none (capture registers ended 0.47 to 0.6 ns past
the latest register); the balance ran after the SRAM advance; macro pins
climbed onto weak balance-chain cells. Clock report on the clock stage's
database (placement estimates): clk_core spread over every sink 0.819 ns
and registers 0.680 ns before, 0.677 and 0.283 ns after. On the routed
layout of attempt 1: 2.247 ns insertion, 0.800 ns over every sink,
registers 0.328 ns (clk_fe 1.747 / 0.141 ns). The skew target stays open:
the line-store pins run 0.45 to 0.62 ns ahead of their readers' mean.

3 Launch advance (ECO stage)
============================

=========================  ===========================  ==================
ECO stage code             Flow setup / hold (ns)       Sign-off
=========================  ===========================  ==================
before (trial)             -0.146 after setup rounds     not run
87bd80a (attempt 1 at      -0.062 / +0.058               setup -0.0145,
ceafdd0)                                                 hold +0.048,
                                                         fanout 10
09d641a (attempt 2)        -0.027 / +0.058               slack passes,
                                                         setup +0.0335,
                                                         hold +0.048,
                                                         fanout 11
climb past full nets       -0.011 (trial)                not run
HEAD (trial)               +0.045 / +0.060               not run
=========================  ===========================  ==================

The flow's timing read 0.05 to 0.06 ns worse than sign-off's on the
attempts' worst paths; the correlation script on attempt 1's endpoints
passed (between registers within 0.0024 ns setup and 0.0011 ns hold, port
paths 0.0136 ns), so the difference lies in paths past the 100 compared.
Not measured yet: the cause of that difference.

4 Release attempts
==================

Attempt 1, commit ceafdd0, 103 min: SIGNOFF FAIL on slack (4 endpoints),
electrical (fanout) and goals; lock, design, size, bench, coverage,
placement, structure, antenna, grid, crossings, equivalence, parasitics,
corners, macros, rtl, routing, lvs, power, drc, gatesim, exceptions,
constrained, clocks, sdc, mutants and ir passed. Power 110.16 mW, cell
area 1,860,457 um2, 104,004 instances (cell breakdown passes), wire
6.385 m. Its hand-off views were built; the LEF comparison, the trunk
report and the path-by-path correlation pass, the clock report fails on
skew. Attempt 2, commit 09d641a, 119 min: SIGNOFF FAIL on electrical
(fanout 11) and goals (setup +0.0335, hold +0.048); slack passes.

The ECO stage at HEAD mends both faults in the trial; a clean release
run at HEAD has not been made.
