# Baldachin-MPiA

Baldachin-MPiA is the multiple-pulses-in-air zone resolver of an airborne
lidar's point-processing ASIC. Four laser channels fire at jittered
intervals, so each echo could belong to any of several pulses in the air.
The block forms one range hypothesis per candidate zone, scores it against
the resolved points of the two previous scan lines and the channel's
previous echo, runs a per-channel Viterbi search over zones, and sends one
64-bit point per echo. It is one flat level, `baldachin`, on IHP SG13G2 at
130 MHz on a long-life grade, with 15 SRAM macros.

![Routed baldachin without fill, run r17 (release 2.0 at commit a5efe67): SRAM macros in blue, standard cells in grey, the clock trunk from the root to the taps in red and the trunk nets below the taps in amber; the power grid is not drawn](doc/images/baldachin_layout.png)

The picture is made by `make picture` (`scripts/layout_picture.py`) from
the routed DEF of run r17's release run of 2.0 (commit a5efe67), which did
not sign off. The dense amber field at the lower left is the crossing
FIFO, whose 64 entry gates each drive leaf buffers across the whole FIFO.

**Status: release 1.3 (commit 75e3577) is the signed-off release. Release
2.0 is implemented and laid out at HEAD but not signed off.** Its release
run of run r17 (commit a5efe67, clean checkout) puts the clock trunk rule
on every clock net that drives a further clock cell, down to the leaf
buffers, and meets the clock limits on every sink. It misses sign-off's
setup on the scorer's channel selects into the trellis and the setup and
hold goals, and 9 of its 765 trunk nets keep 20 segments off the trunk
rule. The open items stand in `signoff/pending` with their figures. The
pins sit where release 1.3's do.

Release 2.0 is a new implementation of the block, meant as a drop-in
replacement for release 1.3 with the same outline, pins, macro placement
and clock structure. Its RTL is release 1.1's with the crossing FIFO's reset
handshake of release 1.2 folded in, and clock gates on the 64 crossing
FIFO entries, the 15 output FIFO entries, the drop count and the four
scrub queues (specification, section 11.4). The flow, synthesis and
sign-off read the kit's standard-cell Liberty (revision 0.1.4) at every
corner, time the slow and fast corners at sign-off's capacitance (1.12 and
0.88 times nominal) and use no cell of the kit's exclusion lists besides
the clock gate cell and physical cells. At HEAD, `make` builds release
2.0 and `make signoff` runs its sign-off.

## Targets and results

Release 2.0's figures are from run r17's release run, a clean checkout of
commit a5efe67 with an empty build folder
(`runs/r17-trunk-to-leaf-buffers.rst`); the power by group is from run
r13, the first gated layout (`runs/r13-first-gated-layout.rst`). Release
1.3's figures are from run r12.

| Figure | Release 1.3 (r12) | Release 2.0 target | Release 2.0 now (run r17, a5efe67) |
|---|---|---|---|
| verdict, four modes | SIGNOFF PASS (ECO 2) | SIGNOFF PASS, kit's Liberty at slow, typical and fast | SIGNOFF FAIL on slack and goals; 27 checks pass, electrical, DRC, LVS, IR, power, mutants, coverage and gate simulation among them |
| power, workload, typical | 131.23 mW | at most 115.0 mW | 110.28 mW; by group on run r13 in `runs/r13-first-gated-layout.rst` |
| setup, every mode | +0.045 ns | at least +0.037 ns | -0.0074 ns (func, slow, the scorer's channel selects into the trellis) |
| hold, fast, fresh and aged | +0.079 / +0.052 ns | at least +0.050 ns | +0.0482 ns (shift_aged, fast) |
| cells outside the kit's allowed set | 56 sg13g2_sdfbbp_1 | none beyond the clock gate cell and physical cells | 100 sg13g2_slgcp_1 (the gates), physical cells; the flow bars the kit's exclusion lists |
| instances, routed netlist | 114,898 | at most 112,000 | 104,468 |
| cell area | 1,902,520 um2 | at most 1,880,000 um2 | 1,865,804 um2 |
| insertion delay, slow | 2.057 / 1.393 ns | at most 3.0 / 2.7 ns | 2.280 / 1.759 ns (project clock report) |
| skew, every sink | 0.522 / 0.217 ns | at most 0.6 ns | 0.579 / 0.189 ns (registers alone 0.545 / 0.189 ns) |
| trunks | every segment on Metal4 or Metal5 at double width, as the report then covered it: the nets from the root to the taps alone | every segment of every clock net that drives a further clock cell | 756 of 765 trunk nets pass; 9 nets keep 20 segments off the rule (pin-access jogs on Metal3 1.04 to 4.8 um from the pin, tapered wrong-way jogs on Metal5 beside supply via stacks, corner spacing 0.416 to 0.418 um); least trunk spacing elsewhere 0.420 um |
| LEF abstract against 1.3 | | same size, pins, layers and shapes | passes (the landing checks on a clean checkout of 5931ebf, whose flow repeats this layout) |
| flow timer against sign-off | worst slacks within 0.0007 ns | 100 worst setup and hold endpoints within 0.010 ns | not run for this run; within 0.0024 ns (setup) and 0.0011 ns (hold) between registers on run r15's attempt 1 |
| hand-off read-back | no difference at 0.001 ns | within 0.010 ns | not made: no layout of 2.0 has signed off |
| throughput, coverage, mutants | 1000; pass; pass | 1000; pass; pass | 1000; pass; pass |
| IR drop, DRC, LVS, antennas | 0.147%; pass | within 3%; pass | pass |

Release 1.3's trunk report took as the trunk the nets that carried the
trunk rule, which its clock stage gave to the nets from the root to the
taps; the buffer stages below the taps were routed without the rule, and
that report did not examine them. The present report traces the trunk
from each clock port through every clock cell (specification, section
11.1). No ECO script or metal change became unused with the new trees.

## Releases

Each signed-off release is built at its own commit, which a clean clone
reaches by hash (the repository carries no tags):

    git clone REPOSITORY baldachin && cd baldachin
    git checkout COMMIT
    make signoff SIGNOFF_ARGS=--record

The sign-off command compares `runs/signoff.csv` of the commit it runs in,
so `--record` is needed at the older commits. At the commits of releases
1.2 and 1.3, `make signoff` builds release 1.1 and applies the ECOs to its
routed database (`make eco`, `make teco`), then signs off each layout with
its own configuration.

| Release | Commit | Run | Layout | Standard-cell Liberty at sign-off |
|---|---|---|---|---|
| 1.3 | 75e3577 (layouts signed off at 97ec1bb) | r12 | release 1.2 with ECO 2, `build/eco2/flow/` | the kit's copy, 0.1.4 |
| 1.2 | 4dc12ff (layout signed off at 1fccf5b) | r10 | release 1.1 with ECO 1, `build/eco1/flow/` | the flow platform's copy, 0.1.3 |
| 1.1 | ac0abcb | r09 | `build/baldachin/flow/` | the flow platform's copy, 0.1.3 |
| 1.0 | aa24a76 | r08 | `build/baldachin/flow/` | the flow platform's copy, 0.1.3 |

Release 1.3's layouts were signed off at commit 97ec1bb; the commits after
it up to 75e3577 change only records and documents.

## Known limits

These stand beside the sign-off result:

- Release 1.3 relies on sg13g2_sdfbbp_1 for 56 SRAM capture registers. The
  kit's standard-cell release notes (revision 0.1.3 changes) declare that
  cell obsolete and not recommended, and the kit's synthesis and
  placement exclusion lists bar it (review rows P27 and G5). Release 2.0
  does not use it.
- The only cell of the kit's exclusion lists in release 2.0 is
  sg13g2_slgcp_1, the integrated clock gate, besides physical cells; it
  is marked dont_use in the kit's Liberty as such gates are, and is
  instantiated by name in the clock gate wrapper (review row V6).
- The flow's repairs before the routed database estimate the nets that
  they change at nominal capacitance; each stage reads the corners'
  scaled parasitics again before it reports or decides, and the routed
  repair extracts at the slow corner's capacitance (review row P26).
- The place-and-route timer differs from sign-off by up to 0.027 ns on
  input-port paths (review rows P29 and G4); `make correlation` names the
  cause for each such endpoint among the 100 worst.
- The per-channel clock gates stay forced on by `test_mode`, so scan
  capture does not observe their enables (review row V8).
- An `rst_fe_n` assertion while the core still takes records clears the
  write pointer bits in no set order, so an entry's enable can pulse at a
  clk_fe edge; release 1.3's hold multiplexers had the same window (review
  row V4).
- The output FIFO entry at the write pointer is also loaded when the head
  takes a point directly (its enable is the registered push with the
  head full), which run r13 measured as 36% of the cycles for one entry.
- The logic check proves the routed netlist's registers against the RTL
  as the sign-off command reports; the scorer's 72 branch-cost registers
  rest on random simulation, as in release 1.1.
- While `clk_core` is stopped its outputs keep their values, so
  `st_ready` can stay high while the write side waits after `rst_fe_n`
  and ignores records (integration notes, section 4).
- The slow Liberty model carries the long-life grade's derates in its
  timing checks only, not in its clock-to-output arcs; chip timing applies
  the grade's scripts as the integration notes state (section 3.3).
- The kit's extra DRC rules are not run (a design over 10,000 cells).
- Nine trunk nets of release 2.0 keep 20 segments off the trunk rule
  (run r17): the router's pin-access jogs that end beyond the report's
  1.0 um pin reach, and its wrong-way jogs on Metal5, drawn at the default
  width beside the supply via stacks under the TopMetal1 stripes. Seven
  of the nine are in the crossing and output FIFOs' gate trees and two
  are gate-tap nets. Sign-off
  holds nets with a non-default rule to the LEF's spacing only.

## Use

The project needs the installed `signoff` command, the synthesis,
place-and-route, simulation and equivalence tools bound in `tools/`
(`tools/README.rst` lists them with their versions), OpenROAD, KLayout,
Verilator and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the landing checks: lock, design, bench, coverage and mutants; the flow at full size to GDS; equivalence of the routed netlist; scan shift; four-state reset of the RTL and of the routed netlist (control outputs and every clock gate's output); the test-mode FIFO case on the RTL and the routed netlist; early sign-off; floorplan check; slack and route gate; clock and trunk reports; cell breakdown against the release targets; the hand-off LEF against release 1.3's pins |
| `make synth place cts route final gds` | synthesis, floorplan, scan, grid, placement, clock trees, repair, routing, ECO stage, fill and GDS into `build/baldachin/` |
| `make final_timing`, `make correlation` | the final database timed on the hand-off parasitics (the 1000 worst setup and hold endpoints, the clock gate enables), and its comparison with sign-off's 100 worst setup and hold endpoints |
| `make clock_report`, `make trunk_report` | insertion and skew at every sink, gated ones and macro clock pins included; the trunk traced from each clock port through every clock cell, and every segment of each trunk net by layer, width and spacing |
| `make breakdown` | instances and cell area of the routed layout by class and by the stage that added them |
| `make enable_rates` | each clock gate's enable rate and the load rate of the ungated register groups on the testbench's workload |
| `make handoff`, `make lef_check` | the hand-off views of release 2.0 into `build/baldachin/handoff/` (GDS with filler cells, LEF abstract, logical and physical netlists, Liberty and SPEF at the slow, typical and fast corners, SDC of each mode at each corner) with `readback.rpt`, which compares the views' timing with sign-off's and fails past 0.010 ns; the LEF against release 1.3's pin table |
| `make picture` | the layout picture above, from the routed DEF |
| `make bench` | the testbench through sign-off |
| `make signoff` | the layout if it is missing, then the full sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

The test command is `make ci`. `build/` may be a link to a cache folder.
`make ci` writes about 6 GB there, and `.ci/run` stops at once with less
than 10 GB free (`CI_REQUIRED_GB` sets the figure).

## Documents

- `doc/specification.rst`: the block specification, with the floorplan, clocking and clock gating.
- `doc/interface.rst`: ports, formats, registers and reset behaviour.
- `doc/design_review.rst`: the review findings and their fixes.
- `doc/integration.rst`: hand-off views, port budgets, resets and the chip's power feed points.
- `runs/runs.rst`: the run table, and a record of each deciding run.
- `signoff/pending`: what is not met yet, with its figure.
