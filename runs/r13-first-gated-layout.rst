.. =====================================================================
.. r13-first-gated-layout.rst : first layout with the FIFO entry gates
.. =====================================================================

========================================================
r13 First gated layout of release 2.0
========================================================

Run r13 is the first full layout of release 2.0: the RTL with the 79
FIFO entry gates (commit 62fc24f), the flow that times every corner at
sign-off's capacitance and builds the small gates' trees (commit
dc48c21), laid out in the working tree at commit 841c638 and signed off
there. It gives the power table by register group, and it found the
faults that the later commits fix. Release 1.3's figures are from run
r12.

1 Clock stage
=============

Each entry gate hangs on a gate tap beside the trunk's taps and drives
its registers through leaf buffers. In the first trial the gate drove
its eight leaf buffers itself. An entry's registers lie in the bit
slices of the FIFO's read multiplexers, spread over the whole FIFO, so
the gate's one weak drive took 0.9 to 1.0 ns from ``CLK`` to ``GCLK``
(output FIFO gates: 1.28 ns at the clock pin, 2.15 to 2.35 ns at the
output). The gated registers then arrived up to 2.84 ns and the balance
padded every tap with 5 to 8 buffers. A strong buffer beside each gate,
ahead of the leaf stage, brought the latest register to 2.35 ns and the
balance to 69 buffers.

The clock report on the clock stage's database (placement estimates,
nominal capacitance) read:

=========  =======  ======  =========  ========  ==========  =======
Clock      Sinks    Macros  Insertion  Earliest  Spread      Verdict
=========  =======  ======  =========  ========  ==========  =======
clk_core   11,216   18      2.072 ns   1.412 ns  0.661 ns    miss
clk_fe     3,509    0       1.603 ns   1.335 ns  0.268 ns    pass
=========  =======  ======  =========  ========  ==========  =======

On clk_core the registers spread over 0.358 ns and the line-store macros
ran up to 0.579 ns ahead of the mean. The clock stage gave 41 groups of
capture registers a delay stage (read slack -0.23 to -0.10 ns before,
-0.05 to +0.07 ns after) and then advanced the macros by the least
stages that met its margin of +0.05 ns. Slot 2 bank 2 could move up one
stage only, on a shallow leaf tree, and stayed at -0.080 ns.

2 Routed layout
===============

The ECO stage read slot 2 bank 2's read path at -0.052 ns on extracted
wires and had no stage to take back. Its routed repair extracted at
nominal capacitance, at which the scorer's paths into the trellis read
met; at 1.12 times it they were short. The final database read:

==============================  ==========  ==========  =====================
Timing                          Setup       Hold aged   Worst setup path
==============================  ==========  ==========  =====================
flow, own extraction            -0.174 ns   +0.022 ns   scorer SC1 to SC2
flow, hand-off parasitics       -0.119 ns   +0.014 ns   scorer SC1 to SC2
sign-off                        -0.1188 ns  +0.0045 ns  scorer SC1 to SC2
==============================  ==========  ==========  =====================

Sign-off (``signoff run signoff/baldachin.toml -j 8`` in the working
tree, with the GDS merged while it ran) ended:

    SIGNOFF FAIL baldachin (not signed off): 25 passed; failed: rtl, slack, clocks, goals, record; not applicable: frozen, rebuilt, levels, faults

- ``slack`` and ``goals``: setup -0.119 ns (func, slow) and aged hold
  +0.0045 ns (goal +0.050).
- ``rtl``: the output FIFO's unpacked entry array, now written under
  fifteen gated clocks, was read as one memory (``$mem_v2``) that its
  reader could not map, and the check stopped.
- ``clocks``: 120 of 14,707 register clock pins over 150 ps of slew at
  the typical corner, the worst 234.6 ps at an output FIFO entry, behind
  an ``sg13g2_buf_4`` leaf buffer whose eight registers lie in different
  bit slices.
- ``record``: figures against release 1.1's rows of ``runs/signoff.csv``
  (the run was not recorded).

Lock, design, size, bench, coverage, placement, structure, mutants,
grid, antenna, crossings, equivalence, macros, electrical, parasitics,
corners, routing, exceptions, constrained, sdc, DRC, power, gate
simulation, LVS and IR passed.

The flow's timer on the hand-off parasitics against sign-off, endpoint
by endpoint (``make correlation``): the 100 worst setup endpoints (func,
slow) agree within 0.0070 ns and the 100 worst hold endpoints (func_aged,
fast) within 0.0005 ns between registers; three hold paths from
``scan_in`` ports differ by up to 0.0122 ns, the known input-port cause
(review rows P29 and G4). The check failed as it should on a copy of the
flow's list with one slack moved by 0.02 ns, with one endpoint removed,
and with a line that does not parse.

3 Power by group
================

Sign-off's power check on the workload at the typical corner gave
109.435 mW over the instance table, grouped by ``scripts/power_groups.py``
with the enable rates of ``make enable_rates`` on the RTL. Release 1.3's
groups are those of its sign-off power table as grouped by instance name.

==================================  ==============  ==============  ===============
Group                               Release 1.3     Run r13         Enable rate
==================================  ==============  ==============  ===============
crossing FIFO entries (3,456 regs)  12.39 mW        4.84 mW         1/64 (0.0156)
their gates, drivers and leaves     (ungated tree)  0.26 mW
output FIFO entries (960 regs)      5.39 mW         0.95 mW         0.024 (0 to
                                                                    0.357)
their gates, drivers and leaves     (ungated tree)  0.11 mW
other registers                     33.3 mW         33.2 mW
clock tree buffers and the          25.9 mW         18.9 mW
per-channel gates
SRAMs                               24.0 mW         24.0 mW
other cells                         30.2 mW         27.2 mW
total                               131.23 mW       109.44 mW
==================================  ==============  ==============  ===============

The crossing FIFO entries keep 4.84 mW because every ``fe_record`` bit
that changes switches 64 register inputs whether or not they are
clocked. The output FIFO's entry 11 loads on 36% of the cycles: with the
FIFO empty and ``pt_ready`` high the head takes each point, the write
pointer stays at 11, and the entry is written without being read (its
enable is the registered push with the head full, as specified). The
per-channel gates run at 3.5 to 16.9%.

The enable rates put two more groups of 16 or more registers with a load
condition under one half: the drop count with its Gray copy (16
registers, no load in the window) and each bank's scrub queue addresses
(18 registers, 1.0 to 1.5% by the monitor's condition). They get gates in
commit c5bc9a3. The decision registers (28, 60%) and the output FIFO head
(64, 60%) load in more than half the cycles and stay ungated.

4 Size
======

103,881 instances and 1,825,952 um2 of cells in the routed netlist (cell
breakdown), against 114,898 and 1,902,520 um2 in release 1.3.

5 Changes that followed
=======================

- The output FIFO entries are registers of their own generate blocks, so
  the RTL reader finds no memory (commit b978c1f).
- A macro that runs out of stages gets a second capture stage; the clock
  stage aims at +0.10 ns; the ECO stage gives capture registers still
  under its margin a delay stage on extracted wires (commits 37e4895 and
  4d74f55).
- The routed repair extracts with rules whose capacitance is 1.12 times
  the kit's (net capacitance 1.1200 times nominal on this layout) and
  aims at +0.045 ns setup and +0.06 ns hold; ends left under +0.06 ns of
  hold on the corners' capacitance get a delay cell (commit 2c61c0c). The
  ECO stage of that commit on this run's routed database, as a trial in
  a scratch folder, read +0.066 ns setup and +0.060 ns hold on the flow's
  own extraction at the corners' capacitance (25 hold cells, 6 capture
  stages).
- A trunk buffer left without taps goes with its net; the clock report
  found one such net on clk_fe without parasitics (commit 3fef41b).
- The leaf buffers behind the small gates take ``sg13g2_buf_16``
  (commit 729ea59).

Not run on this layout: the hand-off views.
