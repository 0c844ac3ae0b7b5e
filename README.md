# Baldachin-MPiA

Baldachin-MPiA is the multiple-pulses-in-air zone resolver of an airborne
lidar's point-processing ASIC. Four laser channels fire at jittered
intervals, so each echo could belong to any of several pulses in the air.
The block forms one range hypothesis per candidate zone, scores it against
the resolved points of the two previous scan lines and the channel's
previous echo, runs a per-channel Viterbi search over zones, and sends one
64-bit point per echo. It is one flat level, `baldachin`, on IHP SG13G2 at
130 MHz on a long-life grade, with 15 SRAM macros.

![Routed baldachin without fill, run r09: SRAM macros in blue, standard cells in grey, clock trunks in red and tap nets in amber; the power grid is not drawn](doc/images/baldachin_layout.png)

The picture is made by `make picture` (`scripts/layout_picture.py`) from
the routed DEF of run r09.

**Status: signed off, release 1.1.** Run r09, from a clean checkout of
commit ac0abcb, gave `SIGNOFF PASS baldachin` in all four modes, with the
release goals on cell area and power, and `runs/signoff.csv` recorded from
it. The project's clock report, trunk report, cell breakdown, scan shift
through all 16 chains, four-state reset check of the RTL and of the routed
netlist, floorplan check and equivalence of the routed netlist pass on the
same layout. `signoff/pending` holds no open item. Release 1.1 is made from
commit ac0abcb; the record is `runs/r09-area-recovery-release.rst`. The RTL
was frozen at commit 6d0ba85; its one later change (commit a2ab69d, the
scorer's neighbor distances as a packed array) is review row P7.

## Targets and results

The targets are the specification's, with the cell area, instance and
power goals of release 1.1. Every figure is from run r09 at commit ac0abcb
(records in `runs/`).

| Target | Limit | Result |
|---|---|---|
| Clock, setup | 130 MHz (7.692 ns) on clk_core, 100 MHz on clk_fe, slow corner with the grade's derates | +0.037 ns worst setup (func and func_aged) |
| Hold | fast corner, fresh and with aged capture clocks | +0.077 ns fresh, +0.050 ns aged |
| Throughput | at least 1000 echoes per 1000 cycles | 1000 |
| Size | about 105,000 instances, ZONES 8; release 1.1: at most 115,000 instances and 1,950,000 um2 of cells | 98,482 cells synthesized; 114,718 instances in the routed netlist, 1,900,315 um2 of cells |
| Outline | frozen at RTL freeze, die area at most 5,060,000 um2 | die 2,655.84 x 1,905.12 um (5,059,694 um2), core 2,635.68 x 1,882.44 um |
| Insertion delay | 3.0 ns clk_core, 2.7 ns clk_fe, slow corner | 2.057 ns, 1.393 ns |
| Skew | 0.6 ns over every sink, macro clock pins included | clk_core 0.523 ns, clk_fe 0.217 ns |
| Transition | 1.0 ns data, 0.5 ns clock; 150 ps clock at the typical corner | data 0.934 ns worst; clock 80 ps at the typical corner |
| Trunks | Metal4 and Metal5, twice minimum width and spacing | 176 trunk segments on Metal4 and Metal5 at 0.4 um (twice 0.2); least spacing to another net 0.446 um (twice 0.21 is 0.42); pin access pieces only within 1 um of a trunk cell pin |
| Static IR drop | 3% per rail | VDD 0.145%, VSS 0.115% |
| Power | workload of the testbench, typical corner; release 1.1: at most 132.68 mW | 129.4 mW |
| DRC, LVS, antennas | no violation, no waiver | pass, pass, pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of the mutants | pass |

Release 1.0 (run r08, commit aa24a76) for comparison: setup +0.071 ns,
hold +0.098 / +0.081 ns, 125,571 instances, 2,061,741 um2 of cells,
132.7 mW.

Recovered against release 1.0: 10,853 instances and 161,425 um2 of cells.
Tie cells are shared among up to 8 nearby loads (12,069 to 1,547 cells),
the scan flip-flops are the Q-only scan cell (80,438 um2), hold repair
mends only ends under its margin (2,217 to 476 hold cells), and the core
reset and scan enable trees are rebuilt at the fanout limit. The record
gives the breakdown by class and origin before and after
(`make breakdown`, `scripts/cell_breakdown.py`).

## Releases

Release 1.1 is commit ac0abcb and release 1.0 is commit aa24a76. Either
builds from its own commit with the same tools and kit, in a clone of its
own:

    git clone REPOSITORY baldachin-1.0 && cd baldachin-1.0
    git checkout aa24a76
    make signoff SIGNOFF_ARGS=--record

A clean rebuild of release 1.0's flow in this run gave its routed DEF
byte for byte. The sign-off command compares `runs/signoff.csv` of the
commit it runs in, so `--record` is needed at either commit.

## Known limits

These stand beside the signed-off result and are not sign-off misses:

- The logic check proves 14,635 of 14,707 registers' next states equal to
  the RTL; the other 72 (scorer branch costs) rest on 64 random runs of
  20,000 cycles with no difference.
- The crossing FIFO's reset handshake needs `clk_core` running while
  `rst_fe_n` is asserted (integration notes, section on resets). No
  testbench stops `clk_core`.
- The hand-off SPEF files of the three corners hold the same resistance
  and capacitance, because the extraction rules hold one model. The
  read-back of the views is compared with sign-off in
  `runs/r09-area-recovery-release.rst`.
- The instance count of release 1.1 is 282 under its target of 115,000.
  The count moves by about 1,000 between flow variants that differ only
  in the placement of a few tie cells (trials t6 and r09 of the record),
  so a change anywhere in the flow may take it over; `make ci` fails then.
- The slow Liberty model does not carry the long-life grade's derate on
  its arcs; chip timing applies the grade's scripts as the integration
  notes state.

## Use

The project needs the installed `signoff` command, the synthesis,
place-and-route, simulation and equivalence tools bound in `tools/`
(`tools/README.rst` lists them with their versions), OpenROAD, KLayout,
Verilator and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, coverage and mutants; the flow at full size to GDS; equivalence of the routed netlist; scan shift; four-state reset of the RTL and of the routed netlist; early sign-off; floorplan check; slack and route gate; clock and trunk reports; cell breakdown against the release targets |
| `make synth place cts route final gds` | synthesis, floorplan, scan, grid, placement, clock trees, repair, routing, fill and GDS into `build/baldachin/` |
| `make clock_report`, `make trunk_report` | insertion and skew at every sink; every trunk segment's layer and width |
| `make breakdown` | instances and cell area of the routed layout by class and by the stage that added them |
| `make handoff` | the hand-off views into `build/baldachin/handoff/`: GDS with filler cells, LEF abstract, logical and physical netlists, Liberty and SPEF at the slow, typical and fast corners, SDC of modes func and shift, and `readback.rpt`, which times the block from the views and compares it with sign-off |
| `make picture` | the layout picture above, from the routed DEF |
| `make bench` | the testbench through sign-off |
| `make signoff` | the layout if it is missing, then the full sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

The test command is `make ci`. `build/` may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the block specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers and reset behaviour.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/integration.rst`: hand-off views, port budgets, resets and the chip's power feed points.
- `runs/runs.rst`: the run table, and a record of each deciding run.
- `signoff/pending`: what is not met yet, with its figure.
