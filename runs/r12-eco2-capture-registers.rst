.. =====================================================================
.. r12-eco2-capture-registers.rst : ECO 2 with capture registers, release 1.3
.. =====================================================================

================================================================
r12 ECO 2 with capture registers, release 1.3 signed off
================================================================

Run r11 built ECO 2 on release 1.2 and moved sign-off to the kit's
standard-cell Liberty (revision 0.1.4); it left the setup goal of
+0.037 ns open at +0.028 ns on the SRAM read paths of line-store slot 2
(review row P27). Its landing run then failed: the machine's disk was
full, the release flow's global route could not write its database, and
every later step failed on missing files (review row P30). This run
finds out what the read paths can still gain, closes them by giving
their capture registers a scan cell with a shorter setup time, and signs
off release 1.3 from a clean checkout.

1 The landing run
=================

The landing run failed after 385 s, in the first layout stage that
writes a large database (``ODB-0172 ... No space left on device``); the
machine's build caches had filled the disk. With them removed, ``.ci/run``
on a clean clone of commit 5a52d22 (release 1.3 of run r11) passed 32 of
32 steps in 25 min 29 s and left 5.1 GB in its build folder. ``.ci/run``
now checks the free space under ``build/`` before ``make ci`` and stops
with the figures below 10 GB (``CI_REQUIRED_GB`` sets the figure); with
``CI_REQUIRED_GB=100000`` it stopped as it should (``ci: 86 GB free under
build/, the landing checks need 100000 GB``, exit 1).

2 What a wire could give (what-if)
==================================

The worst read path, ``A_DOUT[6]`` of slot 2 bank 0 at +0.028 ns, takes
the SRAM's clock from a tap net that also feeds the leaf buffers of its
read registers. Sign-off's parasitics give the SRAM clock pin 303 ohm of
path resistance and the capture leaf 214 ohm, and the net's wire
delay to the SRAM pin is 0.042 ns. ``make teco_whatif`` (new in this
run) timed the ECO 2 layout of run r11 with that net's parasitics scaled
in a copy of the routed extraction, at every mode and corner with the
ECO's timer (``eco/eco2/whatif`` holds the cases). Worst setup at the
slow corner, func and func_aged alike; hold did not change:

===========  ====================================  ============  ===================
Case         Tap net                               Worst setup   Endpoints under
                                                                 +0.037 ns
===========  ====================================  ============  ===================
as_routed    as extracted                          +0.0279       14
wide         resistance x 0.5, wire C x 1.25       +0.0343       4
ideal        resistance x 0.01, wire C x 1         +0.0338       3
===========  ====================================  ============  ===================

Even a wire without resistance leaves bank 0 bit 30 at +0.034 ns (its
capture leaf hangs on the same net and gains too) and bank 3 bit 11 at
+0.036 ns (another tap net). A wire change therefore cannot reach the
margin. The capacitance factor of the wide case is an estimate for twice
the width and twice the spacing; the ideal case bounds any wire.

3 Capture registers
===================

With no cell between SRAM and register and the clock trees frozen, the
capture register's setup time is the part of the path that an edit can
change. The read registers are sg13g2_sdfrbpq_1 or _2 with RESET_B tied
high. The kit's slow Liberty gives these cells 0.32 to 0.34 ns of setup
at D for the smallest slews; sg13g2_sdfbbp_1, the scan cell with set and
reset, needs 0.21 to 0.26 ns at the same width (16.80 um against 16.80
and 17.28 um). With SET_B held high its function is theirs; its Q_N stays
open. At the fast corner its scan data pin needs 0.017 ns more hold than
sg13g2_sdfrbpq_1's, which the ECO's hold repair covers. The kit's
Liberty marks the cell dont_use, as it marks sg13g2_slgcp_1, the clock
gate that the flow instantiates: synthesis and repair never pick it, and
the ECO places it by name.

A capture stage (``flow/stages/timing_eco_capture.tcl``) times ECO 1's
layout as the ECO stage does and lists the registers that capture a
macro read path under the setup margin plus guard (+0.047 ns): 56, in
slot 2 bank 0 (28), slot 2 bank 3 (27) and slot 1 bank 2 (1), six of
them sg13g2_sdfrbpq_2, from +0.0279 to +0.0467 ns. The ECO stage gives
each the new cell in place (same name, origin, orientation and
connections; a _2 leaves 0.48 um on its right to fill) before its timer
reads the parasitics, whose pin names are unchanged; the sizes and the
delay cells are then decided as in run r11. Once the router has started,
each register's pins are connected again so that its nets are routed to
the new pins, and SET_B gets a tie-high cell of its own (``eco2_tie_*``),
placed in the fill nearest the pin: the reset's tie cells already serve
up to eight pins each.

``make teco`` on 8 threads: the capture stage, the edit stage and the
check stage on a new extraction. Stage report: 56 capture registers, 8
sizes (as in run r11, each grown on the right), 121 delay cells (as in
run r11), 56 tie cells, 526 nets routed again, no start cell moved,
router violations 0, DRC markers 0, antenna violations 0. The check
stage reads setup +0.0454 ns and hold +0.0520 ns aged, with no setup
endpoint under +0.037 ns.

4 Sign-off
==========

Sign-off of the new ECO 2 layout in the working tree (``signoff run
signoff/baldachin_eco2.toml -j 10``, 16 min 45 s) passed every check; its
one failure was the goals check asking for the pending setup row to be
removed, since nothing failed under it any more. The row was removed and
the goals ``cells_added`` and ``cells_resized`` were set to what the
stage does (177 and 64).

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran on a clean
clone of commit 97ec1bb with an empty build folder. It rebuilt release
1.1, applied ECO 1 and ECO 2 and ran the three sign-off configurations
in 1 h 21 min (beside a landing run). The verdicts:

.. code-block:: text

   SIGNOFF PASS baldachin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS baldachin_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS baldachin_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of the three runs. The routed DEFs:
release 1.1 fbedaceac6c293862b98714a205806f5 and ECO 1
2bef8f374f289c9b69477e84b31929bf (both as in runs r10 and r11), ECO 2
68f7609763173751bbed82b229170f87, equal in the working tree, the release
clone and the landing clone.

The [frozen] table of ``signoff/baldachin_eco2.toml`` holds ports,
logic, placement, clock tree, pins, pin order and outline against the
routed DEF of ECO 1; nothing is excepted.

===============  ==========  ===============
Figure           Value       Goal
===============  ==========  ===============
cells_added      177         at most 177
cells_removed    0           at most 0
cells_resized    64          at most 64
cells_moved      0           at most 0
nets_rerouted    526
===============  ==========  ===============

Worst slack in ns of the ECO 2 layout, sign-off with the kit's Liberty,
against the ECO stage's timer on the same layout (``make
teco_correlation``; the setup differences over 0.010 ns are the
input-port paths that ``eco/eco2/timer_causes`` names, review row P29):

============  ================  =========  =========  =========  =========
Mode          Corner            Setup      Stage      Hold       Stage
============  ================  =========  =========  =========  =========
func          slow_1p08V_125C   +0.0455    +0.0454    +0.1602    +0.1602
func          typ_1p20V_25C     +1.6644    +1.6859    +0.1359    +0.1365
func          fast_1p32V_m40C   +2.3468    +2.3618    +0.0786    +0.0785
func_aged     slow_1p08V_125C   +0.0455    +0.0454    +0.1602    +0.1602
func_aged     typ_1p20V_25C     +1.6062    +1.6210    +0.0938    +0.0944
func_aged     fast_1p32V_m40C   +2.3072    +2.3201    +0.0519    +0.0521
shift         slow_1p08V_125C   +2.0445    +2.0649    +0.1602    +0.1602
shift         typ_1p20V_25C     +3.9984    +4.0198    +0.1359    +0.1365
shift         fast_1p32V_m40C   +4.9350    +4.9502    +0.0786    +0.0786
shift_aged    slow_1p08V_125C   +2.0445    +2.0649    +0.1602    +0.1602
shift_aged    typ_1p20V_25C     +3.9402    +3.9549    +0.0938    +0.0944
shift_aged    fast_1p32V_m40C   +4.8954    +4.9085    +0.0518    +0.0520
============  ================  =========  =========  =========  =========

The worst setup path is now the read path of slot 2 bank 3 bit 2
(+0.0455 ns), whose register kept its cell: it read +0.047 ns or more at
the start and lost a little when its bank's nets were routed again.

==========================================  =================  =================
Figure                                      Run r11            Run r12
==========================================  =================  =================
setup, worst                                +0.028 ns          +0.045 ns
hold, worst (fast, aged)                    +0.052 ns          +0.052 ns
data slew, worst                            0.936 ns           0.936 ns
power, workload, typical                    131.18 mW          131.23 mW
cell area                                   1,902,124 um2      1,902,520 um2
instances, routed netlist                   114,842            114,898
IR drop                                     0.147%             0.147%
==========================================  =================  =================

5 Project checks on the ECO 2 layout
====================================

ECO 1's checks ran on the new ECO 2 layout with ECO 1's patched RTL,
through the landing steps ``eco2_*`` in the working tree:

=============================  ========================================================
Check                          Result
=============================  ========================================================
equivalence                    equivalent to ECO 1's patched RTL (equivalence checker exit 0, 50 s)
scan shift                     16 chains of 877 to 934 registers, every bit intact
four-state reset, netlist      67 records, 32 points, 0 faults
ECO 1's cases, netlist         reset_fe_core_stopped, reset_core_fe_stopped, reset_fe
                               and reset_core pass on the ECO 2 netlist
clock report                   pass: 2.057 / 1.393 ns insertion, 0.522 / 0.217 ns skew
trunk report                   pass
floorplan check                pass, after the check learned the capture registers' cell
                               (below)
breakdown                      114,898 instances, 1,902,520 um2 (121 delay cells, 56 tie
                               cells and ECO 1's three cells under eco1_eco2)
=============================  ========================================================

The floorplan check first failed on the new layout: its chain trace
knew only the scan swap's register cells and broke at the capture
registers (10 of 16 chains, 3,691 registers missing). It now takes
``--registers`` for cells that a later stage puts in, and the landing
step names sg13g2_sdfbbp_1: 16 of 16 chains and all 14,707 registers
pass. Without the option the same layout still fails.

6 Correlation, hand-off and landing checks
==========================================

``make teco_correlation`` in the working tree compared the ECO timer
with sign-off on the start (the capture stage's table against run r11's
measurement of the unchanged ECO 1 layout) and on the routed ECO: 12
modes and corners each, 0 failures; slow-corner setup and every hold
agree within 0.0007 ns, and the setup differences over 0.010 ns are the
input-port paths that ``eco/eco2/timer_causes`` names.

``make handoff`` ran in the release clone after the sign-off run and
built the views from the ECO 2 layout with the kit's Liberty (114,898
instances in the netlist). Its read-back equals sign-off to the printed
0.001 ns in every mode at every corner (integration notes, section 2.4):
setup +0.045 ns in func at slow, hold +0.052 ns in func_aged at fast.

``.ci/run`` on a clean clone of commit 97ec1bb with an empty home and
build folder, run beside the release run, passed 32 of 32 steps in
29 min 45 s (``ci: 83 GB free under build/``); its ECO 2 DEF equals the
release run's.

7 Not run, and weaknesses
=========================

- The kit's extra DRC rules, left out as in every release
  (``[decks] extra_rules = false``).
- sg13g2_sdfbbp_1 is dont_use in the kit's Liberty, which states no
  reason; no other source was read on it. Its views (Liberty at three corners, LEF, GDS, netlist and
  simulation model) are complete, and sign-off's DRC, LVS, gate-level
  simulation and equivalence pass with it.
- The what-if cases scale parasitics in a copy of the extraction; no
  wider wire was routed. The capacitance factor of the wide case is an
  estimate, and the ideal case bounds it.
- The instance count is 102 under its target of 115,000.
- The ECO stage's timer was compared with sign-off on the worst slack of
  each mode and corner, not path by path.
