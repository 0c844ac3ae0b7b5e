# Baldachin-MPiA

Baldachin-MPiA is the multiple-pulses-in-air zone resolver of an airborne
lidar's point-processing ASIC. Four laser channels fire at jittered
intervals, so each echo could belong to any of several pulses in the air.
The block forms one range hypothesis per candidate zone, scores it against
the resolved points of the two previous scan lines and the channel's
previous echo, runs a per-channel Viterbi search over zones, and sends one
64-bit point per echo. It is one flat level, `baldachin`, on IHP SG13G2 at
130 MHz on a long-life grade, with 15 SRAM macros.

![Routed baldachin without fill, run r08: SRAM macros in blue, standard cells in grey, clock trunks in red and tap nets in amber; the power grid is not drawn](doc/images/baldachin_layout.png)

The picture is made by `make picture` (`scripts/layout_picture.py`) from
the routed DEF of run r08.

**Status: signed off, release 1.0.** Run r08, from a clean checkout of
commit aa24a76, gave `SIGNOFF PASS baldachin: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record` in all four modes, with
`runs/signoff.csv` recorded from it. The project's clock report, trunk
report, scan shift through all 16 chains, four-state reset check,
floorplan check and equivalence of the routed netlist pass on the same
layout. `signoff/pending` holds no open item. Release 1.0 is made from
commit aa24a76 (tag `v1.0`); the record is `runs/r08-closure-release.rst`.
The RTL was frozen at commit 6d0ba85; its one later change (commit
a2ab69d, the scorer's neighbor distances as a packed array) is review row
P7.

## Targets and results

The targets are the specification's. Every figure is from run r08 at
commit aa24a76 (records in `runs/`).

| Target | Limit | Result |
|---|---|---|
| Clock, setup | 130 MHz (7.692 ns) on clk_core, 100 MHz on clk_fe, slow corner with the grade's derates | +0.071 ns worst setup (func and func_aged) |
| Hold | fast corner, fresh and with aged capture clocks | +0.098 ns fresh, +0.081 ns aged |
| Throughput | at least 1000 echoes per 1000 cycles | 1000 |
| Size | about 105,000 instances, ZONES 8 | 98,482 cells synthesized; 125,571 instances in the routed netlist (12,069 tie cells among them) |
| Outline | frozen at RTL freeze, die area at most 5,060,000 um2 | die 2,655.84 x 1,905.12 um (5,059,694 um2), core 2,635.68 x 1,882.44 um |
| Insertion delay | 3.0 ns clk_core, 2.7 ns clk_fe, slow corner | 2.049 ns, 1.306 ns |
| Skew | 0.6 ns over every sink, macro clock pins included | clk_core 0.442 ns, clk_fe 0.094 ns |
| Transition | 1.0 ns data, 0.5 ns clock; 150 ps clock at the typical corner | data 0.950 ns worst; clock 83 ps at the typical corner |
| Trunks | Metal4 and Metal5, twice minimum width and spacing | 160 trunk segments on Metal4 and Metal5 at 0.4 um (twice 0.2); least spacing to another net 0.495 um (twice 0.21 is 0.42); pin access pieces only within 1 um of a trunk cell pin |
| Static IR drop | 3% per rail | VDD 0.134%, VSS 0.136% |
| Power | workload of the testbench, typical corner | 132.7 mW |
| DRC, LVS, antennas | no violation, no waiver | pass, pass, pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% of the mutants | pass |

Area to recover later: one tie cell per constant input gives 12,069 tie
cells, kept so that no tie net spans the die (review row P14).

## Known limits

These stand beside the signed-off result and are not sign-off misses:

- The logic check proves 14,635 of 14,707 registers' next states equal to
  the RTL; the other 72 (scorer branch costs) rest on 64 random runs of
  20,000 cycles with no difference.
- The crossing FIFO's reset handshake needs `clk_core` running while
  `rst_fe_n` is asserted (integration notes, section on resets). No
  testbench stops `clk_core`.
- The hand-off SPEF files of the three corners hold the same resistance
  and capacitance, because the extraction rules hold one model. The read-back
  of the views differs from sign-off by -0.015 ns (func setup), -0.027 ns
  (hold) and +0.095 ns (shift setup); see `runs/r08-closure-release.rst`.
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
| `make ci` | the landing checks: lock, design, bench, coverage and mutants; the flow at full size to GDS; equivalence of the routed netlist; scan shift; four-state reset; early sign-off; floorplan check; slack and route gate; clock and trunk reports |
| `make synth place cts route final gds` | synthesis, floorplan, scan, grid, placement, clock trees, repair, routing, fill and GDS into `build/baldachin/` |
| `make clock_report`, `make trunk_report` | insertion and skew at every sink; every trunk segment's layer and width |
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
