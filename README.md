# Baldachin-MPiA

Baldachin-MPiA is the multiple-pulses-in-air zone resolver of an airborne
lidar's point-processing ASIC. Four laser channels fire at jittered
intervals, so each echo could belong to any of several pulses in the air.
The block forms one range hypothesis per candidate zone, scores it against
the resolved points of the two previous scan lines and the channel's
previous echo, runs a per-channel Viterbi search over zones, and sends one
64-bit point per echo. It is one flat level, `baldachin`, on IHP SG13G2 at
130 MHz on a long-life grade, with 15 SRAM macros.

![Routed baldachin without fill, run r10 (release 1.2): SRAM macros in blue, standard cells in grey, clock trunks in red and tap nets in amber; the power grid is not drawn](doc/images/baldachin_layout.png)

The picture is made by `make picture` (`scripts/layout_picture.py`) from
the routed DEF of the ECO layout of run r10.

**Status: signed off, release 1.2.** Release 1.2 is release 1.1 with one
functional ECO on its routed database (ECO 1, `eco/eco1`): the crossing
FIFO's reset handshake becomes a full request and acknowledgement, so a
reset of the front end with `clk_core` stopped no longer lets the core
read stale entries (review row P20). Run r10, from a clean checkout of
commit 1fccf5b, gave `SIGNOFF PASS baldachin` for release 1.1 and
`SIGNOFF PASS baldachin_eco1` for the ECO layout in all four modes, with
the release goals and the ECO's own ([frozen] against the 1.1 layout:
3 cells added, none moved), and `runs/signoff.csv` recorded from both.
The project's clock report, trunk report, cell breakdown, scan shift
through all 16 chains, four-state reset check of the RTL and of the
routed netlist, floorplan check, equivalence with the patched RTL and the
ECO's testbench cases on the routed netlist pass on the ECO layout.
`signoff/pending` holds no open item. The record is
`runs/r10-eco1-crossing-reset.rst`. The RTL of release 1.1 (frozen at
commit 6d0ba85, with review row P7's one change) is kept as it is, and
the ECO's RTL and testbench changes are patches in `eco/eco1`.

## Targets and results

The targets are the specification's, with the release goals on cell area,
instances and power, and the ECO's own. Every figure is from run r10 at
commit 1fccf5b (records in `runs/`).

| Target | Limit | Release 1.2 (r10, ECO layout) |
|---|---|---|
| Verdict, release 1.1 configuration | SIGNOFF PASS | SIGNOFF PASS, unchanged |
| Verdict, ECO configuration, four modes | SIGNOFF PASS with the same limits | SIGNOFF PASS |
| Frozen against the 1.1 layout | cells moved 0; clock tree, ports, pins, pin order, outline unchanged; cells added at most 3 (the synthesized difference) | 0 moved, 3 added, 0 removed or resized, 10 nets rerouted; the rest unchanged |
| Clock, setup | 130 MHz (7.692 ns) on clk_core, 100 MHz on clk_fe, slow corner with the grade's derates | +0.037 ns worst setup (func and func_aged); the ECO's own paths +6.057 ns |
| Hold | fast corner, fresh and with aged capture clocks; the ECO's own paths at least +0.050 ns | +0.077 ns fresh, +0.050 ns aged; the ECO's own paths +0.262 ns |
| Reset with a stopped clock | the interface specification, section 6.3 | the ECO's cases pass on the patched RTL and on the routed netlist, and fail on release 1.1 |
| Throughput | at least 1000 echoes per 1000 cycles | 1000 |
| Size | about 105,000 instances, ZONES 8; at most 115,000 instances and 1,950,000 um2 of cells | 114,721 instances in the routed netlist, 1,900,335 um2 of cells |
| Outline | frozen at RTL freeze, die area at most 5,060,000 um2 | die 2,655.84 x 1,905.12 um (5,059,694 um2), core 2,635.68 x 1,882.44 um |
| Insertion delay | 3.0 ns clk_core, 2.7 ns clk_fe, slow corner | 2.057 ns, 1.393 ns (clock trees of release 1.1) |
| Skew | 0.6 ns over every sink, macro clock pins included | clk_core 0.523 ns, clk_fe 0.217 ns |
| Transition | 1.0 ns data, 0.5 ns clock; 150 ps clock at the typical corner | data 0.934 ns worst; clock 80 ps at the typical corner |
| Trunks | Metal4 and Metal5, twice minimum width and spacing | trunks of release 1.1, untouched; trunk report passes |
| Static IR drop | 3% per rail | VDD 0.145%, VSS 0.115% |
| Power | workload of the testbench, typical corner; at most 132.68 mW | 129.4 mW |
| DRC, LVS, antennas | no violation, no waiver | pass, pass, pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of the mutants | pass |

Release 1.1 (run r09, commit ac0abcb) for comparison: setup +0.037 ns,
hold +0.077 / +0.050 ns, 114,718 instances, 1,900,315 um2 of cells,
129.4 mW, and the condition that `clk_core` runs while `rst_fe_n` is
asserted. Release 1.0 (run r08, commit aa24a76): setup +0.071 ns, hold
+0.098 / +0.081 ns, 125,571 instances, 2,061,741 um2, 132.7 mW.

## Releases

| Release | Commit | Run | Layout |
|---|---|---|---|
| 1.2 | tag v1.2 (layout signed off at 1fccf5b) | r10 | release 1.1 with ECO 1, `build/eco1/flow/` |
| 1.1 | ac0abcb | r09 | `build/baldachin/flow/` |
| 1.0 | aa24a76 | r08 | `build/baldachin/flow/` |

Release 1.2's layout was signed off at commit 1fccf5b. The commits after
it up to tag v1.2 change the hand-off scripts, the documents and the run
records, and no file that the layouts are built from. Each release builds
from its own commit with the same tools and kit, in a clone of its own. At
release 1.2, `make` builds release 1.1 (its
RTL, constraints and flow are kept as they are, and its routed DEF is the
same byte for byte), and `make eco` applies ECO 1 to that database. So
`make signoff` there signs off both. Releases 1.1 and 1.0 are built at
their own commits:

    git clone REPOSITORY baldachin-1.2 && cd baldachin-1.2
    git checkout v1.2        # or ac0abcb for 1.1, aa24a76 for 1.0
    make signoff SIGNOFF_ARGS=--record

The sign-off command compares `runs/signoff.csv` of the commit it runs in,
so `--record` is needed at the older commits.

## Functional ECOs

A change after release is made as an ECO on the released routed database,
and the frozen design's RTL, testbench, constraints and flow stay as they
are. An ECO named NAME holds, in `eco/NAME`, its RTL and testbench patches
(`*.patch`), `edit.tcl` with the netlist edits as plain commands that find
their objects by query and name the new cells after the change, `tests`
with the testbench cases to run on its netlist, and `design.json` for its
sign-off configuration `signoff/baldachin_NAME.toml`, which has a
[frozen] table against the release's routed DEF.

| Command | Does |
|---|---|
| `make eco ECO=NAME` | patched copy of the RTL and testbench in `build/NAME/src`, its synthesis (the equivalence reference), and the edit stage on the release's routed database, which places the new cells in the fill nearest their pins, routes the touched nets, times every path through the new cells and writes the database, DEF, GDS and netlists |
| `make eco_checks ECO=NAME` | equivalence with the patched RTL, scan shift, four-state reset of the patched RTL and of the netlist, the ECO's cases on its netlist and, failing, on the release RTL, clock and trunk reports, breakdown |

## Known limits

These stand beside the signed-off result and are not sign-off misses:

- The logic check proves 14,635 of 14,707 registers' next states equal to
  the RTL; the other 72 (scorer branch costs) rest on 64 random runs of
  20,000 cycles with no difference.
- While `clk_core` is stopped its outputs keep their values, so
  `st_ready` can stay high while the write side waits after `rst_fe_n`
  and ignores records (integration notes, section 4).
- The ECO's testbench cases run at the nominal clock periods, one seed
  and five restart phases of `clk_core`; a stop one edge after the
  assertion is checked against bounds only.
- The instance count of release 1.2 is 279 under its target of 115,000.
  The count moves by about 1,000 between flow variants that differ only
  in the placement of a few tie cells (trials t6 and r09 of the r09
  record), so a change of the release flow may take it over; `make ci`
  fails then.
- The slow Liberty model carries the long-life grade's derates in its
  timing checks only, not in its clock-to-output arcs; chip timing applies
  the grade's scripts as the integration notes state (section 3.3).
- Sign-off times the standard cells with the flow platform's copy of
  their Liberty (revision 0.1.3), and so do the hand-off views. The kit's
  own copy (revision 0.1.4) reads the same layout and parasitics at
  -0.073 ns func setup at the slow corner (review row P25), so flat chip
  timing must use the platform copy or the block's own models.

## Use

The project needs the installed `signoff` command, the synthesis,
place-and-route, simulation and equivalence tools bound in `tools/`
(`tools/README.rst` lists them with their versions), OpenROAD, KLayout,
Verilator and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, coverage and mutants; the flow at full size to GDS; equivalence of the routed netlist; scan shift; four-state reset of the RTL and of the routed netlist; early sign-off; floorplan check; slack and route gate; clock and trunk reports; cell breakdown against the release targets; then the same for ECO 1: its bench, coverage and mutants on the patched RTL, the ECO stage, equivalence, scan shift, four-state resets, its cases on the routed netlist, floorplan check, clock and trunk reports and breakdown |
| `make synth place cts route final gds` | synthesis, floorplan, scan, grid, placement, clock trees, repair, routing, fill and GDS into `build/baldachin/` |
| `make clock_report`, `make trunk_report` | insertion and skew at every sink; every trunk segment's layer and width |
| `make breakdown` | instances and cell area of the routed layout by class and by the stage that added them |
| `make handoff` | the hand-off views of release 1.2 (the ECO layout) into `build/eco1/handoff/`: GDS with filler cells, LEF abstract, logical and physical netlists, Liberty and SPEF at the slow, typical and fast corners (SPEF with sign-off's corner capacitance), SDC of each of the four modes at each corner with that corner's derates, and `readback.rpt`, which times the block from the views and compares each mode and corner with sign-off's, failing past 0.010 ns |
| `make picture` | the layout picture above, from the routed DEF |
| `make bench` | the testbench through sign-off |
| `make signoff` | the layouts of release 1.1 and of ECO 1 if they are missing, then the full sign-off run of each (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

The test command is `make ci`. `build/` may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers and reset behaviour.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/integration.rst`: hand-off views, port budgets, resets and the chip's power feed points.
- `runs/runs.rst`: the run table, and a record of each deciding run.
- `signoff/pending`: what is not met yet, with its figure.
