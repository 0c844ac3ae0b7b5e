.. =====================================================================
.. r11-eco2-kit-liberty.rst : ECO 2 on release 1.2, release 1.3
.. =====================================================================

==========================================================
r11 ECO 2, sign-off on the kit's Liberty, release 1.3
==========================================================

Note: this run's ECO 2 layout left the setup goal open and did not land;
run r12 (``runs/r12-eco2-capture-registers.rst``) adds the capture
registers to ECO 2, and its layout is release 1.3.

Releases 1.1 and 1.2 were signed off with the flow platform's copy of the
standard-cell Liberty (revision 0.1.3), while the kit carries revision
0.1.4, which synthesis and the flow read (review row P25). This run moves
sign-off to the kit's copy at the slow, typical and fast corners, closes
the difference by a timing ECO on the routed database of release 1.2
(ECO 2, ``make teco`` with the files of ``eco/eco2``) and is release 1.3.
ECO 2 changes no logic: its reference is ECO 1's patched RTL.

1 Release 1.2 with the kit's Liberty
====================================

``make teco_measure`` ran sign-off's timing and power groups on the
routed layout of release 1.2 with ``signoff/baldachin_eco2.toml``, whose
corners name the kit's Liberty (``-D layout=build/eco1/flow``). Worst
slack in ns, beside release 1.2's sign-off with the platform's copy
(run r10):

============  ================  ==============  ==============  ==============  ==============
Mode          Corner            Setup, r10      Setup, kit      Hold, r10       Hold, kit
============  ================  ==============  ==============  ==============  ==============
func          slow_1p08V_125C   +0.037          **-0.073**      +0.184          +0.152
func          typ_1p20V_25C     +1.773          +1.667          +0.145          +0.123
func          fast_1p32V_m40C   +2.434          +2.347          +0.077          +0.058
func_aged     slow_1p08V_125C   +0.037          **-0.073**      +0.184          +0.152
func_aged     typ_1p20V_25C     +1.708          +1.601          +0.104          +0.077
func_aged     fast_1p32V_m40C   +2.392          +2.304          +0.050          **+0.024**
shift         slow_1p08V_125C   +2.091          +2.038          +0.184          +0.152
shift         typ_1p20V_25C     +4.041          +4.001          +0.145          +0.123
shift         fast_1p32V_m40C   +4.968          +4.935          +0.077          +0.058
shift_aged    slow_1p08V_125C   +2.091          +2.038          +0.184          +0.152
shift_aged    typ_1p20V_25C     +3.976          +3.935          +0.104          +0.077
shift_aged    fast_1p32V_m40C   +4.926          +4.892          +0.050          **+0.024**
============  ================  ==============  ==============  ==============  ==============

Setup TNS was -0.528 ns in func and func_aged at the slow corner, over 10
of 30,075 endpoints. The ECO stage's timer, which equals sign-off on
these paths (section 2), grouped the endpoints under the margins by start
and end:

=====  ========  =========  ==========================================================================
Ends   Negative  Worst ns   Start to end
=====  ========  =========  ==========================================================================
**Setup under +0.037 ns, slow corner (29 ends)**
9      9         -0.073     ``u_scorer.weight_far[2]`` to ``u_scorer.sc2_branch_cost[0][*]``
6      1         -0.014     ``u_scorer.sc1_neighbor_distance[*]`` to ``u_scorer.sc2_branch_cost[*][*]``
14     0         +0.028     line-store SRAMs of slot 2 (``A_DOUT``) to their ``read_data_q``
**Hold under +0.050 ns, fast corner (97 ends)**
89     0         +0.024     scan data pins (SCD), 33 start-to-end groups, the largest
                            ``u_input.in2_zone_time_q`` to ``u_input.g_history[*].entry_q`` (15)
8      0         +0.043     functional data pins: ``u_acs.decision_base[0..3]``,
                            ``u_acs.decision_sequence[4]``, ``u_input.g_history[2].entry_q[17]``,
                            ``u_scorer.g_channel[0].hypothesis_q[67]`` and ``[84]``
=====  ========  =========  ==========================================================================

The worst setup path runs from ``weight_far[2]`` through a fanout tree
of inv_1, nor2_1 and buf_1 cells that each drive 5 to 8 loads at 0.24 to
0.51 ns of slew, into a scan flip-flop with 0.348 ns of setup time. The
other figures of the measurement, with the kit's Liberty:

==========================================  ==================  ==================
Figure                                      Release 1.2, r10    Release 1.2, kit
==========================================  ==================  ==================
data slew, worst (limit 1.0 ns)             0.934 ns            0.936 ns
capacitance, worst (limit 64 fF)            within              39.4 fF
clock latency, sign-off                     not recorded        1.761 ns
clock skew, sign-off                        not recorded        0.331 ns
clock slew, typical                         80 ps               84 ps
power, workload, typical                    129.41 mW           131.15 mW
==========================================  ==================  ==================

The project's clock report times with the kit's Liberty already, as the
flow does, so its figures stand for both: insertion 2.057 ns (clk_core)
and 1.393 ns (clk_fe), skew 0.523 and 0.217 ns over every sink.

2 The ECO timer against sign-off
================================

The ECO stages time the layout as sign-off does: the kit's Liberty at
each corner, the grade's derates, propagated clocks, and parasitics
extracted from the DEF with sign-off's extractor and the kit's rules,
scaled by corner (capacitance times 1.12 at slow and 0.88 at fast, the
resistance kept), one scene for each mode at each corner.
``make teco_correlation`` compares the stage's table of worst slacks
with sign-off's report and fails on a difference over 0.010 ns that
``eco/eco2/timer_causes`` does not name. On the start layout:

============  ================  =========  =========  =========  =========  =========  =========
Mode          Corner            Setup ECO  Sign-off   Diff.      Hold ECO   Sign-off   Diff.
============  ================  =========  =========  =========  =========  =========  =========
func          slow_1p08V_125C   -0.0729    -0.0726    -0.0003    +0.1523    +0.1522    +0.0001
func          typ_1p20V_25C     +1.6859    +1.6674    +0.0185    +0.1230    +0.1229    +0.0001
func          fast_1p32V_m40C   +2.3618    +2.3468    +0.0150    +0.0580    +0.0580    +0.0000
func_aged     slow_1p08V_125C   -0.0729    -0.0726    -0.0003    +0.1523    +0.1522    +0.0001
func_aged     typ_1p20V_25C     +1.6210    +1.6013    +0.0197    +0.0769    +0.0771    -0.0002
func_aged     fast_1p32V_m40C   +2.3201    +2.3042    +0.0159    +0.0237    +0.0238    -0.0001
shift         slow_1p08V_125C   +2.0649    +2.0382    +0.0267    +0.1523    +0.1523    +0.0000
shift         typ_1p20V_25C     +4.0198    +4.0014    +0.0184    +0.1229    +0.1229    +0.0000
shift         fast_1p32V_m40C   +4.9501    +4.9349    +0.0152    +0.0579    +0.0580    -0.0001
shift_aged    slow_1p08V_125C   +2.0649    +2.0382    +0.0267    +0.1523    +0.1523    +0.0000
shift_aged    typ_1p20V_25C     +3.9548    +3.9353    +0.0195    +0.0769    +0.0770    -0.0001
shift_aged    fast_1p32V_m40C   +4.9084    +4.8924    +0.0160    +0.0237    +0.0237    -0.0000
============  ================  =========  =========  =========  =========  =========  =========

Every hold and the slow corner's func setup agree within 0.0003 ns. The
ten setup differences over 0.010 ns are input-port paths, read off both
timers' worst path of each mode and corner (review row P29):

- func and func_aged at typical and fast: ``pt_ready`` to
  ``decision_room_q``. The input delay counts from the clock arrival at
  the register nearest the mean arrival, which the constraints pick from
  the timer's own arrivals: sign-off takes
  ``u_acs.g_trellis[2].survivor_q[446]`` (1.185 ns at typical), the
  place-and-route timer ``u_acs.g_trellis[0].survivor_q[145]``
  (1.167 ns). The data path and the capture clock are the same to 0.002 ns.
- shift and shift_aged at every corner: ``rst_core_n`` to a register's
  reset pin (set_max_delay 7 ns, recovery). The reference arrival is
  0.038 ns later in the place-and-route timer at the slow corner, and it
  gives the port's driving cell no delay on this path, where sign-off
  gives it 0.065 ns.

The same comparison on the routed ECO 2 layout and its sign-off run is
in section 5.

Why the flow's own timer accepted the layout
--------------------------------------------

The release 1.1 flow's final stage timed this layout with the kit's
Liberty at +0.029 ns (an SRAM read path) and held the scorer path at
+0.042 ns. The same path was timed three ways in one session of the
place-and-route tool on the 1.2 layout, with the kit's Liberty and the
flow's own scenes:

=====================================================================  ===========
Parasitics                                                             Scorer path
=====================================================================  ===========
the flow's extraction (the place-and-route tool's), nominal            +0.042 ns
sign-off's extraction, nominal capacitance                             +0.144 ns
sign-off's extraction, capacitance times 1.12 (sign-off's slow corner) -0.073 ns
=====================================================================  ===========

The flow extracts with the kit's rules, which hold one nominal model, and
times the slow corner at that capacitance; sign-off times it at 1.12
times. The scorer path's fanout trees are wire-heavy, so the 12% cost it
0.217 ns. The two extractions differ as well (the place-and-route tool's
gives 0.10 ns more on this path, and the double-width clock trunks less
resistance). The cause lies in the frozen flow of release 1.1
(``flow_extract`` and the scenes of the later stages), which stays as it
is; a next full implementation should time each corner with that
corner's scaled parasitics, as the ECO 2 stages do (review row P26).

3 Edits
=======

``make teco`` extracts the start layout, runs the edit stage
(``flow/stages/timing_eco.tcl`` with ``eco/eco2/edit.tcl``), extracts the
routed result again and runs the timing stage
(``flow/stages/timing_eco_check.tcl``), which writes the final database
only when no slack is negative and hold keeps +0.050 ns in every mode at
every corner. The edits are decided against the margins plus guards
(setup +0.047 ns, hold +0.052 ns) and applied as plain commands, which
the stage report lists (``build/eco2/flow/reports/eco.rpt``).

3.1 Setup: sizes
----------------

Each step takes the worst setup path under the margin, tries the next
size of its six slowest stages that can grow into the fill on their right
(so that no start cell moves), and keeps the one that gains most at the
path's end without losing setup elsewhere, taking any hold path through
the cell under its margin, or the worst hold lower. Eight sizes were
kept, all on the branch-cost paths of the scorer and one on a survivor
path of the Viterbi search:

=================  ================  ================  ==========  =====================================
Cell               From              To                Gain (ns)   Path end
=================  ================  ================  ==========  =====================================
``_160747_``       sg13g2_a21oi_1    sg13g2_a21oi_2    +0.060      ``sc2_branch_cost[0][2]``
``_160767_``       sg13g2_a21oi_1    sg13g2_a21oi_2    +0.096      ``sc2_branch_cost[6][1]``
``_155202_``       sg13g2_nor2_1     sg13g2_nor2_2     +0.062      ``sc2_branch_cost[0][2]``
``_129338_``       sg13g2_a21oi_1    sg13g2_a21oi_2    +0.033      ``sc2_branch_cost[2][6]``
``_160775_``       sg13g2_a21oi_1    sg13g2_a21oi_2    +0.076      ``sc2_branch_cost[0][1]``
``_154935_``       sg13g2_inv_1      sg13g2_inv_2      +0.031      ``sc2_branch_cost[2][6]``
``remap49816``     sg13g2_nor2_1     sg13g2_nor2_2     +0.038      ``sc2_branch_cost[7][0]``
``_147126_``       sg13g2_inv_1      sg13g2_inv_2      +0.059      ``u_acs.g_trellis[0].survivor_q[470]``
=================  ================  ================  ==========  =====================================

Each grew into the fill on its right; no buffer was needed. 56 endpoints
under +0.047 ns had no stage that a size improves: the SRAM read paths of
line-store slots 1 and 2, whose data path is one wire from the SRAM's
output to its read register (section 4). A first version of the stage,
which also let cells grow to the left or move to other fill, sized eight
cells as well (among them the weight register's tree cell ``_101222_``,
nor2_1 to nor2_2) but moved five; it was discarded for the rule above.

3.2 Hold: delay cells
---------------------

Every register data pin under +0.052 ns at any corner takes one
``sg13g2_dlygate4sd2_1``, the delay cell that the release's hold repair
gives scan data pins (0.14 ns at the fast corner), where its setup slack
covers twice the cell's slow delay beyond the setup margin. 121 pins:
113 scan data pins and the eight functional pins of section 1. Each cell
went into the fill nearest its pins. A guard of 0.010 ns would have taken
287 pins, which the instance target does not hold; 0.002 ns was enough,
because a pin without a cell keeps its wires.

3.3 Result of the stage
-----------------------

.. code-block:: text

   Sized 8 (grown on the right 8, on the left 0, relocated 0), new cells 121, touched nets 267
   Fill removed 131, fill added 8
   Start cells moved: 0
   Start cells resized 8, removed 131 (fill 131)
   Router violations 0, DRC markers 0, wiring faults 0, antenna violations 0, routed 1

The timing stage on the new extraction gave no negative slack and hold
+0.052 ns; its 14 setup endpoints under +0.037 ns are the slot 2 SRAM read
paths. ``make teco`` took 3 min on 8 threads, its two extractions
included.

4 The open target: SRAM read paths
==================================

The 14 endpoints under +0.037 ns read from the SRAMs of line-store slot 2
(banks 0 and 3) straight into their read registers; the worst is
``A_DOUT[6]`` of bank 0 at +0.028 ns. With the platform's copy the same
path read +0.036 ns: with the kit's copy the SRAM's clock arrives
0.019 ns later and the capture leaf 0.024 ns earlier, which the larger
clock reconvergence credit (0.288 against 0.251 ns) does not make up.
Three attempts within the ECO's rules miss it:

1. A stronger capture register (sg13g2_sdfrbpq_2 for the six registers
   of the leaf): +0.0002 ns, because the two sizes' setup tables agree.
2. A buffer between SRAM and register: there is no cell to size, and the
   least buffer adds a buf_1's 0.11 ns at this corner.
3. Registers moved onto the SRAM's pins: the SRAM's Liberty gives
   2.9 ns/pF on its output load, so removing all 4 fF of wire gains about
   0.012 ns at most, but it moves sinks of the clock trees, which the
   ECO freezes.

The target stays open in ``signoff/pending`` with +0.028 ns (review row
P27), and the release goes on from this layout.

5 Sign-off
==========

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit d4636e2 with an empty build folder. It rebuilt release 1.1,
applied ECO 1 and ECO 2 and ran the three sign-off configurations in
66 min 44 s. The verdicts:

.. code-block:: text

   SIGNOFF PASS baldachin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS baldachin_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN baldachin_eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The one open item is the setup goal of section 4, which sign-off prints
as ``fail setup_slack_ns: 0.028154 (at least 0.037)`` with the row of
``signoff/pending``; every check and every other goal passes.
``runs/signoff.csv`` holds the figures of the three runs. The three routed
DEFs equal those of the working tree: release 1.1
fbedaceac6c293862b98714a205806f5, ECO 1 2bef8f374f289c9b69477e84b31929bf
(both as in run r10) and ECO 2 a26c1c7fbd2615bd83df0051f5df0d19.

The [frozen] table of ``signoff/baldachin_eco2.toml`` holds ports,
logic, placement, clock tree, pins, pin order and outline against the
routed DEF of ECO 1; nothing is excepted.

===============  ==========  ===============
Figure           Value       Goal
===============  ==========  ===============
cells_added      121         at most 121
cells_removed    0           at most 0
cells_resized    8           at most 8
cells_moved      0           at most 0
nets_rerouted    305
===============  ==========  ===============

Worst slack in ns of the ECO 2 layout, sign-off with the kit's Liberty,
against the ECO stage's timer on the same layout (``make
teco_correlation``; the setup differences over 0.010 ns have the causes
of section 2):

============  ================  =========  =========  =========  =========
Mode          Corner            Setup      Stage      Hold       Stage
============  ================  =========  =========  =========  =========
func          slow_1p08V_125C   +0.0282    +0.0279    +0.1601    +0.1600
func          typ_1p20V_25C     +1.6644    +1.6859    +0.1359    +0.1365
func          fast_1p32V_m40C   +2.3468    +2.3618    +0.0785    +0.0785
func_aged     slow_1p08V_125C   +0.0282    +0.0279    +0.1601    +0.1600
func_aged     typ_1p20V_25C     +1.6013    +1.6210    +0.0937    +0.0944
func_aged     fast_1p32V_m40C   +2.3072    +2.3201    +0.0518    +0.0521
shift         slow_1p08V_125C   +2.0445    +2.0649    +0.1601    +0.1601
shift         typ_1p20V_25C     +3.9984    +4.0198    +0.1358    +0.1364
shift         fast_1p32V_m40C   +4.9350    +4.9502    +0.0786    +0.0785
shift_aged    slow_1p08V_125C   +2.0445    +2.0649    +0.1601    +0.1601
shift_aged    typ_1p20V_25C     +3.9353    +3.9549    +0.0937    +0.0943
shift_aged    fast_1p32V_m40C   +4.8954    +4.9085    +0.0518    +0.0520
============  ================  =========  =========  =========  =========

==========================================  =================  =================
Figure                                      Release 1.2, kit   Release 1.3
==========================================  =================  =================
setup, worst                                -0.073 ns          +0.028 ns
hold, worst (fast, aged)                    +0.024 ns          +0.052 ns
data slew, worst                            0.936 ns           0.936 ns
power, workload, typical                    131.15 mW          131.18 mW
cell area                                   1,900,335 um2      1,902,124 um2
instances, routed netlist                   114,721            114,842
IR drop                                     not run            0.147%
==========================================  =================  =================

6 Project checks on the ECO 2 layout
====================================

ECO 1's checks ran on the ECO 2 layout with ECO 1's patched RTL, through
the landing steps ``eco2_*``:

=============================  ========================================================
Check                          Result
=============================  ========================================================
equivalence                    equivalent to ECO 1's patched RTL (equivalence checker exit 0, 69 s)
scan shift                     16 chains, 14,707 registers, every bit intact
four-state reset, netlist      67 records, 32 points, 0 faults
ECO 1's cases, netlist         reset_fe_core_stopped, reset_core_fe_stopped, reset_fe
                               and reset_core pass on the ECO 2 netlist
clock report                   pass: 2.057 / 1.393 ns insertion, 0.522 / 0.217 ns skew
trunk report                   14 trunk nets, 309 segments, pass
floorplan check                pass (routed DEF, release placed DEF for origins)
breakdown                      114,842 instances, 1,902,124 um2 (124 cells of ECO 1 and ECO 2,
                               8 resized, +32.7 um2)
=============================  ========================================================

In the same clone, ``make teco_measure`` and ``make teco_correlation``
compared the ECO timer with sign-off on the start and on the routed
layout: 12 modes and corners each, 0 failures, the differences over
0.010 ns those that ``eco/eco2/timer_causes`` names. Given ECO 1's
sign-off report (the platform's Liberty) in place of the measurement,
the comparison fails, as it must (14 failures, exit 1).

7 Hand-off views of release 1.3
===============================

``make handoff`` ran in the same clone after the sign-off run (4 min
59 s with the views in 4 parallel jobs) and built the views from the
ECO 2 layout with the kit's Liberty (``HANDOFF_CELL_LIBRARY=kit``). Its
read-back equals sign-off within 0.0005 ns in every mode at every corner
(integration notes, section 2.4): setup +0.028 ns in func at slow, hold
+0.052 ns in func_aged at fast.

8 Landing checks
================

``.ci/run`` on a clean clone of commit c17635b with an empty home and
build folder passed 32 of 32 steps in 24 min 42 s: the 12 steps of
release 1.1, the 11 of ECO 1 and the 9 of ECO 2 (its two stages and GDS,
equivalence, scan shift, four-state reset of the netlist, ECO 1's cases
on its netlist, floorplan check, clock and trunk reports, breakdown).

9 Not run
=========

- The kit's extra DRC rules, left out as in every release
  (``[decks] extra_rules = false``).
- No other seed or clock period for ECO 1's cases; ECO 2 changes no
  logic, and its netlist is proved equal to ECO 1's patched RTL.
- The ECO stage's timer was compared with sign-off on the worst slack of
  each mode and corner, not path by path.
