# Baldachin-MPiA

Baldachin-MPiA is the multiple-pulses-in-air zone resolver of an airborne
lidar's point-processing ASIC. Four laser channels fire at jittered
intervals, so each echo could belong to any of several pulses in the air.
The block forms one range hypothesis per candidate zone, scores it against
the resolved points of the two previous scan lines and the channel's
previous echo, runs a per-channel Viterbi search over zones, and sends one
64-bit point per echo. It is one flat level, `baldachin`, on IHP SG13G2 at
130 MHz on a long-life grade, with 15 SRAM macros.

![Routed baldachin without fill, run r12 (release 1.3): SRAM macros in blue, standard cells in grey, clock trunks in red and tap nets in amber; the power grid is not drawn](doc/images/baldachin_layout.png)

The picture is made by `make picture` (`scripts/layout_picture.py`) from
the routed DEF of the ECO 2 layout of run r12.

**Status: release 1.3, signed off with the kit's standard-cell
Liberty.** Release 1.3 is release 1.2 with a timing ECO on its routed
database (ECO 2, `eco/eco2`), which moves sign-off from the flow
platform's copy of the standard-cell Liberty (revision 0.1.3) to the
kit's own (revision 0.1.4) at every corner. With the kit's copy, release
1.2 missed setup by 0.073 ns and held +0.024 ns of aged hold. ECO 2 sizes
eight drivers in place, gives the 56 registers that capture SRAM read
paths under the margin a scan cell with a shorter setup time (its set
input tied high), and gives 121 register data pins a delay cell; it moves
no cell and leaves the clock trees as they were. Run r12, from a clean
checkout, rebuilt releases 1.1 and 1.2 and signed them off unchanged
(`SIGNOFF PASS baldachin`, `SIGNOFF PASS baldachin_eco1`), and gave
`SIGNOFF PASS baldachin_eco2` for release 1.3, with setup +0.045 ns and
hold +0.052 ns. The project's checks pass on the ECO 2 layout, the
hand-off views are built with the kit's Liberty and read back equal to
sign-off at the report's 0.001 ns, and the record is `runs/r12-eco2-capture-registers.rst`
(run r11, `runs/r11-eco2-kit-liberty.rst`, is the first ECO 2 layout,
which left setup at +0.028 ns). Release 1.2's ECO (ECO 1, `eco/eco1`)
and the frozen RTL, constraints and flow of release 1.1 are kept as they
are.

## Targets and results

The targets are the specification's, with the release goals on cell area,
instances and power, and the ECO's own. Every figure of release 1.3 is
from run r12 (records in `runs/`), timed with the kit's standard-cell
Liberty; release 1.2's are from run r10, timed with the platform's copy.

| Target | Limit | Release 1.3 (r12, ECO 2 layout) |
|---|---|---|
| Verdicts, configurations of 1.1 and 1.2 | SIGNOFF PASS, unchanged | SIGNOFF PASS, SIGNOFF PASS |
| Verdict, ECO 2 configuration, four modes | SIGNOFF PASS with the same limits | SIGNOFF PASS |
| Standard-cell Liberty at sign-off | the kit's copy (0.1.4) at slow, typical and fast | the kit's copy at all three corners |
| Setup, kit's Liberty, grade's derates | at least +0.037 ns in every mode | +0.045 ns (func and func_aged, slow corner: an SRAM read path of line-store slot 2 bank 3 whose register kept its cell, at +0.047 ns at the start) |
| Hold, fast corner, fresh and aged | at least +0.050 ns in every mode | +0.079 ns fresh, +0.052 ns aged |
| Frozen against the 1.2 layout | cells moved 0; clock tree, ports, logic, pins, pin order, outline unchanged | 0 moved, 64 resized in place (8 sizes, 56 capture registers), 177 added (121 delay cells, 56 tie cells), 0 removed, 526 nets rerouted; the rest unchanged |
| Size | at most 115,000 instances and 1,950,000 um2 of cells | 114,898 instances in the routed netlist, 1,902,520 um2 of cells |
| Power | workload of the testbench, typical corner, kit's Liberty; at most 132.68 mW | 131.23 mW |
| Insertion delay | 3.0 ns clk_core, 2.7 ns clk_fe, slow corner | 2.057 ns, 1.393 ns (clock trees of release 1.1) |
| Skew | 0.6 ns over every sink, macro clock pins included | clk_core 0.522 ns, clk_fe 0.217 ns |
| Transition | 1.0 ns data, 0.5 ns clock; 150 ps clock at the typical corner | data 0.936 ns worst; clock 84 ps at the typical corner |
| ECO timer against sign-off | within 0.010 ns per mode and corner, or the cause named | within 0.0007 ns at every mode and corner whose worst path runs between registers or from an SRAM (every hold, and setup at the slow corner); the other setup figures are input-port paths, 0.013 to 0.027 ns apart, causes named (review row P29) |
| Hand-off read-back | within 0.010 ns per mode and corner, kit's Liberty | no difference at the report's 0.001 ns, at all 12 |
| Outline | frozen at RTL freeze, die area at most 5,060,000 um2 | die 2,655.84 x 1,905.12 um (5,059,694 um2), unchanged |
| Static IR drop | 3% per rail | 0.147% |
| DRC, LVS, antennas | no violation, no waiver | pass, pass, pass |
| Throughput, coverage, mutants | 1000 echoes per 1000 cycles; 90% lines and branches; 85% and 70% of the mutants | 1000; pass; pass |

Release 1.2 (run r10, tag v1.2), timed with the platform's copy: setup
+0.037 ns, hold +0.077 / +0.050 ns, 114,721 instances, 1,900,335 um2,
129.4 mW; with the kit's copy the same layout reads setup -0.073 ns and
hold +0.024 ns aged (run r11). Release 1.1 (run r09, commit ac0abcb):
setup +0.037 ns, hold +0.077 / +0.050 ns, 114,718 instances, 129.4 mW,
with the condition that `clk_core` runs while `rst_fe_n` is asserted.

## Releases

| Release | Commit | Run | Layout | Standard-cell Liberty at sign-off |
|---|---|---|---|---|
| 1.3 | tag v1.3 (layouts signed off at 97ec1bb) | r12 | release 1.2 with ECO 2, `build/eco2/flow/` | the kit's copy, 0.1.4 |
| 1.2 | tag v1.2 (layout signed off at 1fccf5b) | r10 | release 1.1 with ECO 1, `build/eco1/flow/` | the flow platform's copy, 0.1.3 |
| 1.1 | ac0abcb | r09 | `build/baldachin/flow/` | the flow platform's copy, 0.1.3 |
| 1.0 | aa24a76 | r08 | `build/baldachin/flow/` | the flow platform's copy, 0.1.3 |

Release 1.3's layouts were signed off at commit d4636e2; the commits
after it up to tag v1.3 change the documents and the run records, and no
file that the layouts are built from. At release 1.3, `make` builds release 1.1 (its RTL, constraints and flow
are kept as they are, and its routed DEF is the same byte for byte),
`make eco` applies ECO 1 to that database (release 1.2) and `make teco`
applies ECO 2 to ECO 1's (release 1.3). `make signoff` signs off all
three with their own configurations: `signoff/baldachin.toml` and
`signoff/baldachin_eco1.toml` with the platform's copy, as releases 1.1
and 1.2 were signed off, and `signoff/baldachin_eco2.toml` with the
kit's. The older releases are also built at their own commits:

    git clone REPOSITORY baldachin && cd baldachin
    git checkout v1.3        # or v1.2, ac0abcb for 1.1, aa24a76 for 1.0
    make signoff SIGNOFF_ARGS=--record

The sign-off command compares `runs/signoff.csv` of the commit it runs in,
so `--record` is needed at the older commits.

## ECOs

A change after release is made as an ECO on the released routed database,
and the frozen design's RTL, testbench, constraints and flow stay as they
are. A functional ECO (ECO 1) changes the logic; a timing ECO (ECO 2)
only sizes and adds delay cells. An ECO named NAME holds, in `eco/NAME`, its RTL and testbench patches
(`*.patch`), `edit.tcl` with the netlist edits as plain commands that find
their objects by query and name the new cells after the change, `tests`
with the testbench cases to run on its netlist, and `design.json` for its
sign-off configuration `signoff/baldachin_NAME.toml`, which has a
[frozen] table against the release's routed DEF.

| Command | Does |
|---|---|
| `make eco ECO=NAME` | patched copy of the RTL and testbench in `build/NAME/src`, its synthesis (the equivalence reference), and the edit stage on the release's routed database, which places the new cells in the fill nearest their pins, routes the touched nets, times every path through the new cells and writes the database, DEF, GDS and netlists |
| `make eco_checks ECO=NAME` | equivalence with the patched RTL, scan shift, four-state reset of the patched RTL and of the netlist, the ECO's cases on its netlist and, failing, on the release RTL, clock and trunk reports, breakdown |
| `make teco` | ECO 2: extraction of ECO 1's layout as sign-off extracts, the capture stage (the registers that capture SRAM read paths under the setup margin plus guard, from the timer's path list), the edit stage (those registers on the scan cell with the shorter setup time, their set pins tied high; timing with the kit's Liberty at every corner; sizes and delay cells decided from the path list, placed in the fill, touched nets routed), a new extraction, the timing stage that writes the final database only with no negative slack and hold at +0.050 ns, and the GDS; `eco/eco2/edit.tcl` holds its margins and cells, and its stage report lists every edit as a command |
| `make teco_measure`, `make teco_correlation` | the sign-off measurement of ECO 1's layout with the kit's Liberty, and the comparison of the ECO timer with sign-off at every mode and corner, on the start and on the routed ECO, failing past 0.010 ns where `eco/eco2/timer_causes` names no cause |
| `make teco_whatif` | what-if timings of the ECO 2 layout with one net's parasitics scaled (the cases of `eco/eco2/whatif`), each into `build/eco2/whatif/CASE.rpt`; run r12 used it on the first ECO 2 layout to bound what a wire on an SRAM's clock tap net could give |

## Known limits

These stand beside the sign-off result:

- Release 1.3's setup margin on the SRAM read paths comes from the
  capture registers' cell: 56 read registers use sg13g2_sdfbbp_1, which
  the kit's Liberty marks dont_use (as it does the clock gates that the
  flow instantiates), so synthesis and repair never pick it; it is placed
  by name, with SET_B tied high (review row P27).
- The release 1.1 flow times the slow corner at the extraction rules'
  nominal capacitance, where sign-off scales it by 1.12 (review row
  P26). Its scripts are frozen; a next full implementation should time
  each corner with that corner's scaled parasitics, as ECO 2 does.
- The place-and-route timer differs from sign-off by up to 0.022 ns on
  input-port paths (review row P29); the worst setup paths that ECO 2 sized
  run between registers, where the worst slacks agree within 0.0003 ns.
- The logic check proves 14,635 of 14,707 registers' next states equal to
  the RTL; the other 72 (scorer branch costs) rest on 64 random runs of
  20,000 cycles with no difference.
- While `clk_core` is stopped its outputs keep their values, so
  `st_ready` can stay high while the write side waits after `rst_fe_n`
  and ignores records (integration notes, section 4).
- ECO 1's testbench cases run at the nominal clock periods, one seed and
  five restart phases of `clk_core`; a stop one edge after the assertion
  is checked against bounds only.
- The instance count of release 1.3 is 102 under its target of 115,000.
  The count moves by about 1,000 between flow variants that differ only
  in the placement of a few tie cells (trials t6 and r09 of the r09
  record), so a change of the release flow may take it over; `make ci`
  fails then.
- The slow Liberty model carries the long-life grade's derates in its
  timing checks only, not in its clock-to-output arcs; chip timing applies
  the grade's scripts as the integration notes state (section 3.3).
- The ECO stages have no automatic repair: a path or pin under its margin
  after routing stops the stage, and a new round means new settings in
  `eco/NAME/edit.tcl`.

## Use

The project needs the installed `signoff` command, the synthesis,
place-and-route, simulation and equivalence tools bound in `tools/`
(`tools/README.rst` lists them with their versions), OpenROAD, KLayout,
Verilator and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, coverage and mutants; the flow at full size to GDS; equivalence of the routed netlist; scan shift; four-state reset of the RTL and of the routed netlist; early sign-off; floorplan check; slack and route gate; clock and trunk reports; cell breakdown against the release targets; then the same for ECO 1: its bench, coverage and mutants on the patched RTL, the ECO stage, equivalence, scan shift, four-state resets, its cases on the routed netlist, floorplan check, clock and trunk reports and breakdown; then for ECO 2: its stages, equivalence with ECO 1's patched RTL, scan shift, four-state reset of the netlist, ECO 1's cases on its netlist, floorplan check, clock and trunk reports and breakdown |
| `make synth place cts route final gds` | synthesis, floorplan, scan, grid, placement, clock trees, repair, routing, fill and GDS into `build/baldachin/` |
| `make clock_report`, `make trunk_report` | insertion and skew at every sink; every trunk segment's layer and width |
| `make breakdown` | instances and cell area of the routed layout by class and by the stage that added them |
| `make handoff` | the hand-off views of release 1.3 (the ECO 2 layout, the kit's standard-cell Liberty) into `build/eco2/handoff/`: GDS with filler cells, LEF abstract, logical and physical netlists, Liberty and SPEF at the slow, typical and fast corners (SPEF with sign-off's corner capacitance), SDC of each of the four modes at each corner with that corner's derates, and `readback.rpt`, which times the block from the views and compares each mode and corner with sign-off's, failing past 0.010 ns |
| `make picture` | the layout picture above, from the routed DEF |
| `make bench` | the testbench through sign-off |
| `make signoff` | the layouts of release 1.1, ECO 1 and ECO 2 if they are missing, then the full sign-off run of each (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

The test command is `make ci`. `build/` may be a link to a cache folder.
`make ci` writes about 6 GB there, and `.ci/run` stops at once with less
than 10 GB free (`CI_REQUIRED_GB` sets the figure); `make signoff` with
all three layouts takes about 16 GB.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers and reset behaviour.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/integration.rst`: hand-off views, port budgets, resets and the chip's power feed points.
- `runs/runs.rst`: the run table, and a record of each deciding run.
- `signoff/pending`: what is not met yet, with its figure.
