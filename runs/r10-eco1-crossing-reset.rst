.. =====================================================================
.. r10-eco1-crossing-reset.rst : ECO 1 on release 1.1, release 1.2
.. =====================================================================

=====================================================
r10 ECO 1, crossing FIFO reset handshake, release 1.2
=====================================================

Release 1.1 (run r09, commit ac0abcb) let the write side of the crossing
FIFO restart after ``rst_fe_n`` on the core's hold level from before the
reset when ``clk_core`` was stopped, and the core then read stale entries
(review row P20). This run removes the fault by a functional ECO on the
routed database of release 1.1, the first change after release, and is
release 1.2. The ECO flow is ``make eco`` with the files of ``eco/eco1``.

1 Failing test first
====================

The directed cases were written from the interface specification,
section 6.3, and added to the testbench as ``eco/eco1/tb.patch``. The
clock-stopped cases run at the end of ``test=reset_fe`` and
``test=reset_core``, and alone as ``test=reset_fe_core_stopped`` and
``test=reset_core_fe_stopped``. Records of channel 0 carry their number
in bin and intensity, so the points tell exactly which records the core
took. ``make eco_bench_release`` runs the cases on the release 1.1 RTL,
where they must fail. Its output on commit 1fccf5b:

.. code-block:: text

   eco_bench_release: reset_fe_core_stopped on the release RTL, 40 errors, BENCH FAIL: more than 40 errors
   eco_bench_release: reset_core_fe_stopped on the release RTL, 2 errors, BENCH FAIL: 2 errors
   eco_bench_release: reset_fe on the release RTL, 40 errors, BENCH FAIL: more than 40 errors
   eco_bench_release: reset_core on the release RTL, 2 errors, BENCH FAIL: 2 errors

The first case on the release RTL (a 2.5 ns pulse on ``rst_fe_n`` with
``clk_core`` stopped and the crossing FIFO full) gave these lines, and the
release's routed netlist gave the same in a gate-level run:

.. code-block:: text

   short pulse: 51 records from before the assertion gave points (13 to 19 allowed), the first record written after the release was offered at clk_fe edge 1 (9 to 11 allowed)
   short pulse: 100 points of channel 0, 0 of no window record, 25 of records the core must not take, 0 repeated, 0 out of order, 0 records written after the release without a point
   short pulse: 57 wrong points of channel 0 in all, 32 of them from records before the assertion that the core could not take

So 32 points came from entries that the core read a second time after the
write side had restarted at entry 0, and 25 from records that were
offered while the write side should still have waited. ``st_ready``,
``st_drops`` and ``st_overflow`` missed their edges too. The cases with
``clk_fe`` stopped over ``rst_core_n`` fail on release 1.1 only in the
first record written (11th ``clk_fe`` edge against the 12th or 13th),
which the new handshake moves. Release 1.1 handled that reset correctly.

The specification stated that ``st_ready`` rises "three clk_core edges
after the write side runs", which the testbench first read as three
edges after the first record written, one edge later than both releases
(review row P21). The specification now counts from the ``clk_fe`` edge at
which the write side starts.

2 Change
========

The RTL patch changes two registers' functions and adds none:

============================  ===================  =========================================
Register                      Release 1.1          Release 1.2
============================  ===================  =========================================
``u_hold_sync`` stages        reset to 1           reset to 0
``write_reset_q`` (request)   0 one cycle after    ``write_reset_q && !hold_fe``: held until
                              the release          the core's hold is seen high
============================  ===================  =========================================

The start condition of ``running_q`` (request low and hold low) is
unchanged, so the write side runs only after it has seen the hold high and
then low, both after its own reset. The patched RTL, synthesized with the
release's script (``make eco_synth``), maps the changed cone to four cells
(an inverter, two OR gates and a NOR with an inverted input) where release
1.1 had one AND-OR, three cells more.

3 Edits on the routed database
==============================

``eco/eco1/edit.tcl`` finds the four registers by name and adds three
cells. The core's hold register and the request register keep their
complement in the netlist, because they reset high and the kit's
flip-flops have a reset pin alone.

=====================  ==============  ==============================================  ===================
Cell                   Master          Function                                        Placed at (um)
=====================  ==============  ==============================================  ===================
``eco1_hold_in_inv``   sg13g2_inv_1    hold register output, inverted, into the        1304.64, 215.46
                                       first stage of ``u_hold_sync``
``eco1_hold_fe_inv``   sg13g2_inv_1    ``hold_fe`` inverted, into the start condition  1288.32, 196.56
                                       of ``running_q`` (the AND-OR ``_093846_``)
``eco1_request_or``    sg13g2_or2_1    request output ORed with ``hold_fe``, into the  1287.84, 223.02
                                       request register in place of a tie cell
=====================  ==============  ==============================================  ===================

The scan inputs that share those nets stay where they were, so the 16
chains are unchanged. Each cell went into the run of fill nearest the
centre of its pins (1.1 to 12.9 um away). Six fill cells under them were
removed and five put back beside them, no start cell moved, and the seven
touched nets were routed again by an incremental global route and the
detailed router. The stage checks every path through the new cells
against release 1.1's worst slack at sign-off (setup 0.037 ns, hold
0.050 ns) with the flow's timer on extracted wires:

=====================  ==================  ==================  ======================================
Cell                   Worst setup (ns)    Worst hold (ns)     Worst hold path
=====================  ==================  ==================  ======================================
``eco1_hold_in_inv``   +6.057 (slow_func)  crossing, untimed   core hold register to the first stage
``eco1_hold_fe_inv``   +8.546 (slow_func)  +0.317 (fast aged)  last stage to ``running_q``
``eco1_request_or``    +8.643 (slow_func)  +0.262 (fast aged)  request register to itself
=====================  ==================  ==================  ======================================

The stage report ``build/eco1/flow/reports/eco.rpt`` ends with these lines:

.. code-block:: text

   New cells 3, touched nets 7, fill removed 6, fill added 5
   Start cells moved or changed 0, removed 6 (fill 6)
   Router violations 0, DRC markers 0, wiring faults 0, antenna violations 0, routed 1
   Paths through new cells below their margins: 0

No repair was needed, so no buffer was added.

4 Sign-off
==========

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 1fccf5b with an empty build folder. It rebuilt release 1.1, applied
ECO 1 and ran both sign-off configurations in 54 min 46 s. The verdicts:

.. code-block:: text

   SIGNOFF PASS baldachin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS baldachin_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of both runs. An earlier clean clone
of the same commit, in a folder where the lock could not be compared
(lock not applicable), gave the same two verdicts otherwise and the same
two routed DEFs (release 1.1 fbedaceac6c293862b98714a205806f5, ECO
2bef8f374f289c9b69477e84b31929bf), in 52 min 36 s.

The [frozen] table of ``signoff/baldachin_eco1.toml`` holds ports, logic,
placement, clock tree, pins, pin order and outline against the routed DEF
of release 1.1, which the same run rebuilt byte for byte
(fbedaceac6c293862b98714a205806f5). The logic check names the three
registers whose next state the ECO changes, and they are listed under
``except`` with the cell behind each. Fill is not counted as placement.

===============  ==========  ====
Figure           Value       Goal
===============  ==========  ====
cells_added      3           at most 3
cells_removed    0
cells_resized    0
cells_moved      0           at most 0
nets_rerouted    10
===============  ==========  ====

The worst paths are those of release 1.1, unchanged:

=================================  ===================  ===================  ==============================================
Check                              Release 1.1 (r09)    Release 1.2 (r10)    Path
=================================  ===================  ===================  ==============================================
setup, func and func_aged, slow    +0.037 ns            +0.037 ns            line-store macro A_DOUT[6] to its read register
hold, func, fast                   +0.077 ns            +0.077 ns            u_output.stage_zone_q[7] to [9] (scan data)
hold, func_aged, fast              +0.050 ns            +0.050 ns            the same
cell area                          1,900,315 um2        1,900,335 um2
power, workload                    129.41 mW            129.41 mW
=================================  ===================  ===================  ==============================================

5 Project checks on the ECO layout
==================================

The release's checks ran on the ECO layout through ``tools/eco.mk``:

=============================  ========================================================
Check                          Result
=============================  ========================================================
equivalence                    equivalent to the patched RTL (equivalence checker exit 0, 72 s)
scan shift                     16 chains, 14,707 registers, every bit intact
four-state reset, RTL          67 records, 32 points, 0 faults (patched RTL)
four-state reset, netlist      the same on the ECO netlist
ECO cases, netlist             reset_fe_core_stopped, reset_core_fe_stopped, reset_fe
                               and reset_core pass on the routed netlist
ECO cases, release RTL         fail, as section 1 shows
clock report                   pass
trunk report                   14 trunk nets, 309 segments, pass
floorplan check                0 failed (routed DEF, release placed DEF for origins)
breakdown                      114,721 instances, 1,900,335 um2 (3 cells of origin eco1)
=============================  ========================================================

6 Hand-off views of release 1.2
===============================

``make handoff`` ran in the same clone at commit 5143667 (the hand-off
scripts corrected by review rows P22 to P25, the layout files those of
1fccf5b) on the ECO layout and its sign-off report, in 18 min 1 s. Its
read-back compares each mode and corner with sign-off's:

.. code-block:: text

   sign-off  build/signoff/baldachin_eco1/report.json, verdict PASS, judged build/eco1/flow/final.def, constraints/baldachin.sdc
   mode        corner            setup sign-off  read-back difference   hold sign-off  read-back difference
   func        slow_1p08V_125C            0.037      0.037     +0.000           0.184      0.184     +0.000
   func        fast_1p32V_m40C            2.434      2.434     +0.000           0.077      0.077     +0.000
   func_aged   fast_1p32V_m40C            2.392      2.392     +0.000           0.050      0.050     +0.000
   shift       slow_1p08V_125C            2.091      2.091     +0.000           0.184      0.184     +0.000
   shift_aged  fast_1p32V_m40C            4.926      4.926     +0.000           0.050      0.050     +0.000
   every difference is within 0.010 ns

Five of the twelve rows are shown. The read-back of release 1.1 gave func
hold at the fast corner as +0.024 ns against sign-off's +0.077, because
the mode files carried the slow corner's derates, and its SPEF files held
the nominal capacitance at every corner.

7 Landing checks
================

``.ci/run`` on a clean clone of commit 1ad4642 (the ECO of commit 1fccf5b
with the corrected hand-off rules), with an empty home folder, passed all
23 steps in 24 min 38 s: the 12 steps of release 1.1 and the 11 of ECO 1
(bench, coverage and mutants of the patched RTL, the ECO stage,
equivalence, scan shift, four-state resets of the RTL and the netlist, the
ECO's cases on the routed netlist, floorplan check, clock and trunk
reports, breakdown). The same run on a clean clone of commit adabca9, one
commit after release 1.2, passed all 23 steps in 20 min 29 s.

8 Not run
=========

The ECO's cases run with the nominal clock periods and one seed, at five
restart phases of ``clk_core`` and one of ``clk_fe``. A stop of
``clk_core`` one edge after the assertion is checked against bounds
only, because the specification gives no edge numbers for it. The gap
flag after ``rst_core_n`` cannot be seen at the ports, since the core's
emission history is clear then. The paths through the new cells were
timed by the flow's timer in the ECO stage; sign-off timed the whole
layout and named no path through them among its worst. The stage has no
automatic repair: a path under its margin stops it, and its fix would be
another named edit of ``edit.tcl``.
