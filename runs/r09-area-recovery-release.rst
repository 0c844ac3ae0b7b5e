.. =====================================================================
.. r09-area-recovery-release.rst : area recovery, release 1.1
.. =====================================================================

=================================
r09 Area recovery, release 1.1
=================================

Release 1.0 (run r08, commit aa24a76) signed off with 2,061,741 um2 of
standard cells and 125,571 instances in the routed netlist, against about
1.9 mm2 and 105,000 in the specification. This run recovers 161,425 um2
and 10,853 instances with the RTL, the outline and every signed-off check
unchanged, and is release 1.1.

1 Breakdown of release 1.0
==========================

``scripts/cell_breakdown.py`` reads the routed DEF and the DEF of each
earlier stage in the same folder. An instance belongs to the first stage
whose DEF holds its name, and the name that stage gave it tells what it
serves. It was run on a clean rebuild of commit 90476a0, whose flow is that
of aa24a76 and whose routed DEF equals the release layout byte for byte.
The totals equal the routed netlist's count and sign-off's cell area.

The classes of release 1.0 are listed below.

==============  =========  ==========
Class           Instances  Area (um2)
==============  =========  ==========
scan flip-flop     14,707   1,015,320
logic              65,008     662,987
buffer             14,882     172,129
inverter           18,523     117,619
tie                12,069      87,592
delay cell            349       5,590
clock gate             16         494
antenna diode           2          11
SRAM macro             15  (excluded)
total             125,571   2,061,741
==============  =========  ==========

The rows by origin that the recovery acts on are these (release 1.0).

=================  ==================  ==================  =========  ==========
Class              Stage               Purpose             Instances  Area (um2)
=================  ==================  ==================  =========  ==========
tie                global placement    one per load           11,791      85,574
tie                clock trees to ECO  split by repairs          278       2,018
scan flip-flop     scan swap           sg13g2_sdfrbp_1/_2     14,707   1,015,320
buffer             global placement    timing buffering        7,268      61,361
inverter           global placement    timing buffering        5,453      36,792
buffer             global route        hold repair             1,366       9,914
buffer             routed ECO          hold repair               357       2,591
buffer, delay      repair over trees   hold repair               455       6,091
logic              repair over trees   rebuilt for timing      4,262      43,384
buffer             clock trees         clock leaf              2,368      64,979
buffer             placement repair    fanout, port, slew      1,057       9,148
=================  ==================  ==================  =========  ==========

Of the 9,172 sg13g2_buf_1, 5,267 are the placer's timing buffering, 1,366
the hold repair on the global route and 646 the placement repair's fanout
buffers. The 349 delay cells are hold repair apart from two port delay
cells and one macro clock advance.

2 Causes and fixes
==================

Tie cells. Each constant input had a tie cell of its own (review row
P14), because one die-wide tie net had been buffered into chains by the
timing-driven placement (P6). The global placement still starts that way.
Once the loads are placed, they are grouped by place: at most 8 loads to a
tie (the kit's fanout limit, which sign-off enforces), within a box that
holds 8 loads of their kind at their mean density, and at most 280 um,
which even the weakest buffer would drive within the slew limit less the
repair margin. Macro pins keep a 53 um box, and their shared nets are held
by dont_touch because the placement repair would split them again. The
widest group spans 209 um. 11,826 tied inputs share 1,547 tie cells.

Scan cells. Synthesis maps every register to the Q-only sg13g2_dfrbpq, and
the scan swap turned each into sg13g2_sdfrbp, whose Q_N drives nothing
(P15). The swap now keeps the Q-only scan cell. Its clock-to-Q is up to
40 ps slower at light loads, so the repair after the clock trees met 4,567
failing setup ends where release 1.0 met 3,531.

Hold repair. The tool's hold repair also pads ends that already meet the
margin. On one trial global route it added 2,020 buffers where 29 ends
missed 0.03 ns (P16). It now repairs only ends under the margin, and scan
data pins short by more than a buf_1 take one delay cell. The hold cells
fell from 2,217 to 476.

Fanout trees. The placer's timing repair built the core reset and scan
enable trees from weak buffers in long chains, 25 levels of sg13g2_buf_1
behind the reset's bypass mux (P17). Trees of 2,000 sinks or more are now
rebuilt at the fanout limit by place ahead of the placement repair. With
the reset path short again, the repair after the clock trees rebuilt less
logic (2,171 cells against 4,262), and the repair stage ended 2,272 cells
smaller than in trial t4, 350 of them tie cells.

Portability. The flow scripts used 37 commands and options that OpenROAD
does not accept (P18). They are now procedures of the tool bindings, and a
run through them gave the same routed DEF, byte for byte.

3 Buffers by class
==================

Each buffer class of the breakdown was traced to what it serves, as the
table below states.

=========================  ============================================  ==========================
Class                      Serves                                        Action
=========================  ============================================  ==========================
timing buffering           the placer's timing-driven repair, which      kept; the two largest
(global placement)         drops synthesis's buffers and buffers again   trees rebuilt (trial t2
                                                                         without it: -1.05 ns)
fanout tree by place       scan_en and the core reset at fanout 8        new, 2,273 cells
fanout repair              the kit's fanout limit of 8                   kept
port buffer                a buffer at every data port (sign-off)        kept, 158
slew repair                slew limit less the 10 % margin               kept
clock leaf, tap, trunk,    clock trees, skew and the macros' advance     kept
balance, advance, trim
hold repair                ends under the hold margin                    padding of met ends gone
timing buffering, logic    setup repair after the clock trees            kept
rebuilt (repair)
=========================  ============================================  ==========================

The 10 % slew margin of P13 stays in every design repair after the clock
trees and in the repair on the routed database, where routes or their
estimates decide the load. That is where the extraction gap was seen:
sign-off's extraction read up to 4 % above the flow's estimates on scan
data pins in trial t3 of run r08. The placement repair, ahead of any
route, runs without it.

Sizing on the routed database (step 5 of the plan of this run) was not
done: the area goal is met with 50,000 um2 in hand, and a trial that
priced area higher in every repair (t7) gave no smaller layout.

4 Trials
========

Each trial ran the flow to GDS on 8 threads. The slacks are the flow's own
on extracted wires (setup at the slow corner, hold at the fast corner with
aged capture clocks).

=====  ============================================  =========  =========  ========  ========
Trial  Change                                        Instances  Area um2   Setup ns  Hold ns
=====  ============================================  =========  =========  ========  ========
r08    release 1.0                                     125,571  2,061,741  +0.056    +0.072
t1     ties by place (53 um), Q-only scan cells        117,807  1,918,908  +0.034    +0.043
t2     placement without its netlist repair            110,735  1,826,604  -1.05     n/a
       (placed only)                                   (placed)  (placed)  (placed)
t3     delay cells on scan data pins                   117,852  1,916,389  +0.034    +0.080
t4     hold repair of missed ends only                 115,856  1,907,301  +0.035    +0.021
t5     t4 through the tool bindings                    115,856  1,907,301  +0.035    +0.021
t6     fanout trees by place, ties by density          113,739  1,886,889  +0.035    +0.021
t7     t6 with area priced higher in every repair      114,375  1,886,809  +0.026    +0.013
t8     fanout trees of 500 sinks or more               114,632  1,899,577  n/a       n/a
       (detail route)
r09    t6 with tie groups at most 280 um               114,718  1,900,316  +0.029    +0.024
=====  ============================================  =========  =========  ========  ========

Trial t2 placed 1,389 more instances and 42,000 um2 more than t1 and
missed setup by 1.05 ns on placement, so the placer's repair stays. Trial
t3 showed the hold padding: the general repair added 1,998 buffers on the
global route where the scan pass found 22 ends under the margin. Trials t7
and t8 gave nothing and were dropped. In t6 one tie group of a small kind
spanned 1,696 um, so r09 caps the groups at 280 um.

5 Breakdown of release 1.1
==========================

The classes of the release 1.1 layout are listed below beside those of
release 1.0.

==============  =========  ==========  =========  ==========
Class           1.0 inst.  1.0 um2     1.1 inst.  1.1 um2
==============  =========  ==========  =========  ==========
scan flip-flop     14,707   1,015,320     14,707     934,882
logic              65,008     662,987     65,021     663,421
buffer             14,882     172,129     13,427     161,380
inverter           18,523     117,619     19,671     123,934
tie                12,069      87,592      1,547      11,228
delay cell            349       5,590        310       4,955
clock gate             16         494         16         494
antenna diode           2          11          4          22
SRAM macro             15  (excluded)         15  (excluded)
total             125,571   2,061,741    114,718   1,900,315
==============  =========  ==========  =========  ==========

The rows by purpose that moved by 20 instances or more are these.

=============  ========================  =========  =========  ==========
Class          Purpose                   1.0 inst.  1.1 inst.  Area (um2)
=============  ========================  =========  =========  ==========
tie            one per load, then shared    12,069      1,547     -76,364
buffer         hold repair                   1,871        172     -12,276
delay cell     hold repair                     346        304        -678
buffer         timing buffering              8,569      6,332     -19,349
buffer         fanout tree by place              0      2,273     +20,848
buffer         fanout repair                 1,458      1,568        +766
buffer         slew repair                     327        404      +1,054
buffer         clock leaf                    2,368      2,395      -1,698
inverter       timing buffering              8,037      9,123      +7,136
inverter       synthesis                     9,851     10,213      +1,564
inverter       logic rebuilt for timing        635        335      -2,384
logic          synthesis                    60,746     62,850     +21,998
logic          logic rebuilt for timing      4,262      2,171     -21,564
=============  ========================  =========  =========  ==========

The scan flip-flops are the same 14,707 registers: 14,195 sg13g2_sdfrbpq_1
and 512 sg13g2_sdfrbpq_2 against 14,345 sg13g2_sdfrbp_1 and 362
sg13g2_sdfrbp_2, 80,438 um2 less.

6 Release run
=============

The release run started from a fresh clone of commit ac0abcb with an
empty build folder: ``make signoff THREADS=10 SIGNOFF_ARGS=--record``
built the layout (8 threads) and ran the whole sign-off in 27 minutes 14
seconds. Its routed DEF equals that of the candidate built in the working
tree before it, byte for byte.

::

    SIGNOFF PASS baldachin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=98482 die_area_um2=5.0597e+06 core_area_um2=4.9615e+06
             cell_area_um2=1.9003e+06 wire_length_um=6.6114e+06 power_mw=129.41
             setup_slack_ns=0.036625 hold_slack_ns=0.050136

The sign-off report gave the figures below, each with its check, mode and
corner.

=================================  ========================================================
Check, mode, corner                Result
=================================  ========================================================
setup, func, slow                  +0.037 ns, line-store read path (A_DOUT to read_data_q)
setup, func, typical / fast        +1.773 ns / +2.434 ns
setup, shift, slow                 +3.282 ns register to register; +2.091 ns recovery of
                                   rst_core_n at RESET_B, which is the shift setup figure
hold, func and shift, fast         +0.077 ns fresh, +0.050 ns with aged capture clocks,
                                   a scan hop (stage_zone_q[7] to stage_zone_q[9] SCD)
data slew, slow                    0.934 ns worst (limit 1.0), 0 pins over
clock slew, typical                80.4 ps worst (limit 150), 0 of 14,707 pins over
capacitance, fanout                39.3 fF worst (limit 64), fanout 8 (limit 8)
goals                              cell area 1,900,315 um2 (at most 1,950,000), power
                                   129.4 mW (at most 132.68), die 5,059,694 um2
IR drop                            VDD 0.145 %, VSS 0.115 % (limit 3 %)
DRC                                590 rules of the kit's deck, no marker
LVS                                no open, no short, no fault at the macros' edges
logic                              14,707 registers' clocks and resets proved; 14,635
                                   next states proved, 72 on 64 random runs of 20,000 cycles
=================================  ========================================================

The chain hold and the SRAM input paths were timed again after the change
of scan cell, in the flow's timer on the extracted routes of the same
layout, against release 1.0's layout in the same script.

===============================================  ============  ============
Path (worst, flow's timer)                       Release 1.0   Release 1.1
===============================================  ============  ============
hold into scan data pins, fast, aged capture     +0.072 ns     +0.024 ns
setup into scan data pins, func, slow            +3.647 ns     +3.418 ns
hold into SRAM inputs, fast, aged capture        +0.146 ns     +0.093 ns
setup into SRAM inputs, func, slow               +1.358 ns     +1.066 ns
===============================================  ============  ============

The scan hops lost the hold padding of release 1.0 and now sit near the
repair's 0.02 to 0.03 ns margin in the flow's timer; sign-off reads them
at +0.050 ns. The SRAM inputs keep more than their 0.07 ns hold margin.

7 Project checks
================

The project's checks ran on the same layout in the working tree.

======================================  ===========================================================
Check                                   Result
======================================  ===========================================================
equivalence of the routed netlist       equivalent (41 s)
scan shift                              16 chains, 14,707 scan flip-flops, every bit intact
four-state reset, RTL and netlist       0 faults in both (67 records, 32 points)
floorplan check                         pass (frozen outline, starting utilization 60.1 %)
clock report                            pass, clk_core 2.057 ns and 0.523 ns (registers 0.360 ns),
                                        clk_fe 1.393 ns and 0.217 ns
trunk report                            pass, 176 trunk segments (Metal4 105, Metal5 71), least
                                        spacing 0.494 um (Metal4) and 0.446 um (Metal5)
cell breakdown                          pass, 114,718 instances and 1,900,315 um2
======================================  ===========================================================

Each new or changed check was seen to fail on a bad input. Three planted
faults in copies of a routed netlist of trial t4 (``scripts/plant_tie_fault.py``):
one shared tie-high turned tie-low failed equivalence, scan shift and the
netlist reset run; an open register RESET_B failed equivalence and scan
shift; an open SRAM BIST pin failed equivalence and the netlist reset run.
The cell breakdown gate failed on trial t1 (117,807 instances) and on a
missing layout. The floorplan check failed on a scan-swap DEF with a die
44 um wider than the frozen outline.

8 Hand-off views
================

``make handoff`` ran in the release clone after the sign-off (4 minutes 12
seconds). The views read back with these differences to sign-off:

::

    mode   check   sign-off ns  corner           read-back ns  corner           difference ns
    func   setup         0.037  slow_1p08V_125C         0.029  slow_1p08V_125C         -0.007
    func   hold          0.077  fast_1p32V_m40C         0.024  fast_1p32V_m40C         -0.053
    shift  setup         2.091  slow_1p08V_125C         2.146  slow_1p08V_125C         +0.055
    shift  hold          0.077  fast_1p32V_m40C         0.024  fast_1p32V_m40C         -0.053
    sign-off worst hold in func_aged 0.050 ns
    sign-off worst hold in shift_aged 0.050 ns

The read-back SDC carries the slow corner's derates, so its fast-corner
hold is nearer sign-off's aged figure (0.050 ns), and it reads 0.026 ns
below that, on the same scan hops. The read-back setup of shift includes
the recovery check, as sign-off's does. The three SPEF files hold one RC
model (a known limit of release 1.0).

9 Not done or unchecked
=======================

Sizing down on the routed database was not run (section 3). The instance
count is 282 under its target, and the trials show that it moves by about
1,000 with small changes to placement, so the margin is thin. The hold
figures of the scan hops fell from +0.081 to +0.050 ns at sign-off (aged),
because the padding of met ends is gone; they are positive with the
grade's derates. 72 scorer registers still rest on random simulation in
the logic check, as in release 1.0. The planted tie faults ran on a trial
netlist (t4), not on the release netlist.

The landing checks (``.ci/run``, which calls ``make ci``) then ran on a
fresh clone of commit 0b04ed4 with an empty home and build folder: all 12
steps passed in 841 seconds, the netlist reset run and the cell breakdown
among them, on a routed DEF equal to the release layout byte for byte.

Release 1.1 is made from commit ac0abcb (tag ``v1.1``); release 1.0 stays
at commit aa24a76 (tag ``v1.0``).
