.. =====================================================================
.. integration.rst : notes for chip integration of baldachin
.. =====================================================================

=================================
Baldachin-MPiA integration notes
=================================

1 Block
=======

``baldachin`` is a hard block of one flat level on IHP SG13G2, with a die
of 2,655.84 x 1,905.12 um (block specification, section 10.1). Its signals
use Metal1 to Metal5, its supply pins are stripes on TopMetal1, and nothing
of it is on TopMetal2, which belongs to the chip. The ports, formats and
reset behaviour are in the interface specification. Until the block signs
off, its open items and their figures stand in ``signoff/pending``.

2 Hand-off views
================

The views and figures of this section are release 1.3's, the signed-off
release; at its commit (75e3577) ``make handoff`` builds the views below
from the routed
database of the ECO 2 layout (``build/eco2/flow/final.odb``), the DEF
written beside it and the GDS, into ``build/eco2/handoff/``. At later
commits it builds release 2.0's views into ``build/baldachin/handoff/``,
which are not handed off until 2.0 signs off. The make
variables ``HANDOFF_DB``, ``HANDOFF_DEF``, ``HANDOFF_GDS`` and
``HANDOFF_SIGNOFF`` name another layout and its sign-off report,
``HANDOFF_OUT`` another folder, and ``HANDOFF_CELL_LIBRARY`` the
standard-cell Liberty (``kit`` by default, ``platform`` for the views of
releases 1.1 and 1.2). Each view is written in a session of its own, and
``tools/README.rst`` names the tool that runs each step. The views are
made at the corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C,
and in the four modes that sign-off times (func, func_aged, shift and
shift_aged). The figures of this section come from ``make handoff`` on
the ECO 2 layout of run r12 (release 1.3), after a sign-off run of that
layout.

The views are listed below.

========================  ====================================  ================================================
View                      File                                  Content
========================  ====================================  ================================================
GDS                       ``baldachin.gds``                     the routed layout merged with the kit's cell and
                                                                SRAM layouts, with filler cells in every gap of
                                                                the rows and no metal fill
LEF abstract              ``baldachin.lef``                     the outline, 182 signal pins on Metal2 to Metal4,
                                                                VDD and VSS as TopMetal1 stripes, obstructions on
                                                                Metal1 to Metal5 over the whole block, nothing
                                                                else on TopMetal1 and nothing on TopMetal2
logical netlist           ``baldachin.v``                       the routed netlist without filler, tap and end
                                                                cells, with the antenna diodes that the
                                                                parasitics name
physical netlist          ``baldachin_physical.v``              every cell, with its supply connections
Liberty                   ``baldachin_<corner>.lib``            a timing model in mode func at each corner
SPEF                      ``baldachin_<corner>.spef``           the parasitics of each corner, with the
                                                                resistance and capacitance that sign-off times
                                                                at that corner (section 2.2)
SDC                       ``baldachin_<mode>_<corner>.sdc``     the block's constraints in each mode at each
                                                                corner, with the grade's derates of that mode
                                                                and corner (section 2.3)
read-back report          ``readback.rpt``                      the checks and the comparison of section 2.4
========================  ====================================  ================================================

2.1 How the views are built
---------------------------

The abstract and both netlists come from one session on the routed
database. The session first checks that no signal wire, cell or macro
reaches above Metal5 and no supply wire above TopMetal1. The abstract
blocks every layer in use over the whole die, and the obstructions on
TopMetal1 are then taken off, because they would hide the supply stripes
from the chip's via arrays. The GDS is the flow's own, and it is refused
if it is older than the database.

Each corner's timing model has a session with that corner's libraries
alone, because a session that holds several corners gives every model the
slow corner's clock-to-output delays. The SRAMs have no fast view at
-40 C, so the fast session takes their -55 C view. From release 1.3 on,
the standard cells are read from the kit's own copy of their Liberty
(revision 0.1.4), as sign-off of release 1.3 reads them; releases 1.1 and
1.2 were signed off, and their views written, with the flow platform's
copy (revision 0.1.3). The two differ by up to 23% in the tables of the
scan flip-flops and of some gates: the layout of release 1.2, timed with
the kit's copy, reads -0.073 ns of setup in func at the slow corner,
which ECO 2 closes (release 1.3). A chip that times with the kit's
Liberty takes the views of release 1.3. The session reads the corner's SPEF and the
SDC in mode func on the built clock trees, and writes the model. The SDC is
read without the port driving cells, because a model counts its driver
into every arc of a port, and with ``test_mode`` and ``scan_en`` held at 0.
No timing model is written for scan shift. Section 3.3 gives what the
models carry of the grade.

2.2 Parasitics
--------------

One extraction of the DEF beside the database gives the SPEF of every
corner. It is made with the extractor and the commands that sign-off uses,
from the kit's rules (``IHP_rcx_patterns.rules``) and the cut resistances
of the technology LEF. These rules hold one nominal model. Sign-off times
the slow corner with their capacitance times 1.12 and the fast corner with
0.88, and keeps the resistance at every corner, so each file is scaled in
the same way. Every capacitance is multiplied, couplings and net totals
included, and the unit stays 1 PF. Sign-off's own files keep the nominal
numbers and carry the factor in their unit (``*C_UNIT 1.12 PF``), which a
reader that takes the unit as 1 PF would lose.

The scaling of each file and the total capacitance of all nets (the first
ECO 2 layout, run r11; not read again for run r12) are given
below.

================  ============  ============  ==================
Corner            Capacitance   Resistance    Total capacitance
================  ============  ============  ==================
slow_1p08V_125C   times 1.12    nominal       1,065.97 pF
typ_1p20V_25C     nominal       nominal       951.75 pF
fast_1p32V_m40C   times 0.88    nominal       837.54 pF
================  ============  ============  ==================

The typical file equals sign-off's apart from its date. The slow and fast
files hold sign-off's resistance and, to six digits, its capacitance.

The place-and-route tool's own extraction of the same rules is not used,
because its parasitics are not those that sign-off timed. On the layout of
run r09 it gave 2.7% more capacitance over all nets, and on the twelve
double-width clock trunk nets 12 to 19% more capacitance and 17 to 37% less
resistance (1,577 ohm against 2,139 ohm on ``clk_core_trunk_2_net``). With
its files the clock arrivals moved by up to 0.030 ns, and the read-back
missed sign-off's setup slack in scan shift by -0.017 to +0.030 ns, because
the worst paths there are the reset bounds, which count from a register's
clock arrival.

2.3 Constraints by mode and corner
----------------------------------

The constraints are handed over as one SDC for each mode and corner,
twelve files in all. Each is written by reading ``constraints/baldachin.sdc``
with ``SIGNOFF_MODE`` and ``SIGNOFF_CORNER`` set, after the corner's SPEF,
in the timer that sign-off uses. The file holds numbers alone and reads no
other file. Two parts of it depend on the corner. The grade's derates follow
the mode and the corner's role (section 3.3), and each port delay refers to
the register whose clock arrival is nearest the mean arrival of its clock
at that corner (``-reference_pin``), which can differ from corner to
corner. The place-and-route tool's timer chose other registers than
sign-off in both files that were tried (func at the slow corner and shift
at the fast corner), so it does not write these files.

One file for each mode and corner is handed over, rather than mode files
without derates, because each file then gives the analysis that sign-off
made at its mode and corner and needs nothing else. Mode files without
derates would leave the grade to every chip session, which would have to
set the mode and the corner's role before it sources the grade scripts,
and ``corner.tcl`` times a session that holds several corners as slow. A
mode file written at one corner would also carry that corner's reference
registers to the others. Release 1.1 handed over such files, written at the
slow corner, and its read-back of hold in func at the fast corner gave
+0.024 ns against sign-off's +0.077 ns, because the slow corner's late cell
derate lengthened the capture clocks.

The derates in the files are given below, as written.

========================================================  =====  ============  =============  ==========
Files                                                     Early  Late, cells   Late, cells    Late, nets
                                                                 on data       on clocks
========================================================  =====  ============  =============  ==========
every mode at the slow corner                             0.95   1.1235        1.1235         1.05
func and shift at the typical and fast corners            0.95   1.05          1.05           1.05
func_aged and shift_aged at the typical and fast corners  0.95   1.05          1.1235         1.05
========================================================  =====  ============  =============  ==========

At the slow corner the aged files equal those of func and shift, because
the slow role ages every cell in every mode. They are written all the same,
so that every mode that sign-off times has a file at every corner.

2.4 Read-back
-------------

A second tool reads every view again in fresh sessions and checks the
following:

- The abstract holds the block, its obstructions cover exactly Metal1 to
  Metal5, VDD and VSS are on TopMetal1 alone, and every signal pin is on a
  signal layer.
- Each timing model has one cell with exactly the abstract's signal pins,
  marks ``clk_core`` and ``clk_fe`` as clocks and has clock-to-output
  arcs, and every output leaves its clock sooner in the fast model than
  in the slow one.
- The netlist's ports are the abstract's signal pins, and each SPEF
  annotates every driver that has a load.
- Each SDC defines its clocks and sets derates, which the report lists.

The read-back then times the block in each mode at each corner from the
netlist, the corner's SPEF and the SDC of that mode and corner, one session
each, and compares the worst setup and hold slack with sign-off's figures
of the same mode and corner (``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns`` in ``build/signoff/baldachin/report.json``).
Setup counts recovery and hold counts removal, as in sign-off. That report
must have judged the same layout and the same constraints, which their
digests show, so ``make handoff`` follows a sign-off run of the layout. The
step fails if the report is missing or can't be read, if it lacks the
figure of a mode and corner, if a view can't be built or read, if the timer
or the database gives any warning or error, or if a read-back slack
differs from sign-off's by more than 0.010 ns.

The read-back of the ECO 2 layout of run r12 (release 1.3, the kit's
Liberty) is given below in ns, with sign-off's figures. No difference
shows at the report's 0.001 ns; the first ECO 2 layout (run r11) read
back within 0.0005 ns. The views of releases 1.1 and 1.2 (runs r09 and r10,
the platform's Liberty) read back within 0.0005 ns as well.

============  ================  ==============  =========  =============  =========
Mode          Corner            Setup sign-off  Read-back  Hold sign-off  Read-back
============  ================  ==============  =========  =============  =========
func          slow_1p08V_125C           +0.045     +0.045         +0.160     +0.160
func          typ_1p20V_25C             +1.664     +1.664         +0.136     +0.136
func          fast_1p32V_m40C           +2.347     +2.347         +0.079     +0.079
func_aged     slow_1p08V_125C           +0.045     +0.045         +0.160     +0.160
func_aged     typ_1p20V_25C             +1.606     +1.606         +0.094     +0.094
func_aged     fast_1p32V_m40C           +2.307     +2.307         +0.052     +0.052
shift         slow_1p08V_125C           +2.044     +2.044         +0.160     +0.160
shift         typ_1p20V_25C             +3.998     +3.998         +0.136     +0.136
shift         fast_1p32V_m40C           +4.935     +4.935         +0.079     +0.079
shift_aged    slow_1p08V_125C           +2.044     +2.044         +0.160     +0.160
shift_aged    typ_1p20V_25C             +3.940     +3.940         +0.094     +0.094
shift_aged    fast_1p32V_m40C           +4.895     +4.895         +0.052     +0.052
============  ================  ==============  =========  =============  =========

3 Timing
========

3.1 Clocks
----------

``clk_core`` runs at 130 MHz (7.692 ns) and ``clk_fe`` at 100 MHz
(10.0 ns), asynchronous to each other. In scan shift both run at 25 MHz.
Each enters at the south pin window on Metal4 and drives a tree of its
own. Insertion delay and skew are measured on the routed layout at the
slow corner with the grade's late derate, from the propagated arrival at
every sink, the SRAM clock pins included. Insertion is the latest arrival
and skew the spread. The SRAM clock pins are clocked ahead of the
registers that take their read data, so the spread over every sink is
wider than over registers alone. The figures of run r09 are given below.

========================================================  ==================  =========
Figure                                                    Run r09             Limit
========================================================  ==================  =========
``clk_core`` sinks                                        11,216
``clk_core`` SRAM clock pins among the sinks              18
``clk_core`` insertion delay                              2.057 ns            3.0 ns
``clk_core`` earliest arrival                             1.535 ns
``clk_core`` skew over every sink                         0.523 ns            0.6 ns
``clk_core`` skew over registers alone                    0.360 ns
``clk_fe`` sinks                                          3,509
``clk_fe`` insertion delay                                1.393 ns            2.7 ns
``clk_fe`` earliest arrival                               1.176 ns
``clk_fe`` skew over every sink                           0.217 ns            0.6 ns
trunk segments on Metal4 and Metal5 at double width       176 of 176          all
least trunk spacing to another net                        0.446 um            0.42 um
========================================================  ==================  =========

The trunk figures of run r09 cover the nets from the root to the taps,
which alone carried the trunk rule in releases 1.1 to 1.3. The buffer
stages below the taps were routed without it, so those releases do not
meet the trunk requirement below the taps.

The clock report times with the kit's standard-cell Liberty, and the
trees are those of release 1.1 in releases 1.2 and 1.3. On the ECO 2 layout
of runs r11 and r12 it gives the same figures but the ``clk_core`` skew
over every sink, 0.522 ns.

The timing models carry the clock tree delays of the kit's corners
without the grade's derate (section 3.3), so a chip that balances its
trees against the block must take the insertion delay from this table.

3.2 Port budgets
----------------

Each budget counts from the mean clock arrival at the block's registers of
the port's clock. A chip register clocked in balance with those registers
therefore has the whole budget for its side of the path. The budgets below
are those of ``constraints/baldachin.sdc`` and ``signoff/baldachin.toml``,
in every mode (func, func_aged, shift and shift_aged) unless the table says
otherwise. An input delay is the latest (and earliest) arrival after the
clock edge, and an output delay is the time that the chip's side needs
before the next edge.

======================================  ========  =======  ============================  =========
Ports                                   Clock     Kind     Maximum                       Minimum
======================================  ========  =======  ============================  =========
``fe_valid``, ``fe_record``             clk_fe    input    4.0 ns                        0.0 ns
``pt_ready``                            clk_core  input    3.8 ns                        0.0 ns
``pt_valid``, ``pt_data``               clk_core  output   3.5 ns                        0.0 ns
``st_*``                                clk_core  output   3.5 ns                        0.0 ns
``scan_in[3:0]``, ``scan_out[3:0]``     clk_fe    in, out  25% of the period (10.0 ns    0.0 ns
                                                           in shift, 2.5 ns in func)
``scan_in[15:4]``, ``scan_out[15:4]``   clk_core  in, out  25% of the period (10.0 ns    0.0 ns
                                                           in shift, 1.923 ns in func)
``rst_core_n``, ``rst_fe_n``            none      input    7.0 ns from the port to       no hold
                                                           every synchronizer            check
``test_mode``, ``scan_en``              none      static   0 in func, 1 in shift
======================================  ========  =======  ============================  =========

Sign-off timed every input with a driver of ``sg13g2_buf_2`` strength and
every port with a load of 15 fF. The bound on the resets replaces their
clock checks, because they are asserted asynchronously and released
through synchronizers. In test mode it also covers the path to every
register.

3.3 Long-life grade
-------------------

The timing models and the SPEF files carry the kit's corners. The
long-life grade tightens them with four set-up scripts in
``constraints/grade/``, which the block's SDC and flow source and which
chip timing sources in the same way, and the hand-off SDC files hold the
derates that these scripts set at their mode and corner (section 2.3).
Each script only tightens the kit, as the table shows. ``limits.tcl`` and
``clock_trunk_rule.tcl`` read the kit's files under ``$PDK_ROOT``.

========================  ===============================================  ===============================
Script                    Sets                                             Against the kit
========================  ===============================================  ===============================
``corner.tcl``            the mode (func, func_aged, shift or shift_aged)
                          and the corner role (slow, typical or fast) of
                          the session, from the globals or environment
                          variables SIGNOFF_MODE, SIGNOFF_ROLE and
                          SIGNOFF_CORNER. A session with several corners
                          is timed as slow.
``derate.tcl``            0.95 early and 1.05 late on every cell and net   the kit has no derate
                          delay, a further 7% late on every cell delay at
                          the slow role in every mode (1.05 x 1.07 =
                          1.1235), and at the typical and fast roles in
                          func_aged and shift_aged 1.1235 late on clock
                          cells, which lengthens the capture clock of
                          every hold check
``limits.tcl``            maximum transition of 1.0 ns on data and 0.5 ns  default maximum transition of
                          on clock paths, maximum fanout of the kit        2.5074 ns, fanout 8
``clock_trunk_rule.tcl``  the non-default rule ``clock_trunk``, with       0.20 um width and 0.21 um
                          0.40 um width and 0.42 um spacing on Metal4 and  spacing in the technology LEF
                          Metal5 and the minimum on other layers, for the
                          clock stage of a layout
========================  ===============================================  ===============================

Hold at the fast corner is thus checked fresh in func and shift, and with
the capture clocks aged 7% in func_aged and shift_aged.

The block's slow model does not carry the grade's derate in full. Its
session reads the SDC at the slow role, so the derates are set when the
model is written, but the model writer applies them only to the timing
checks (setup and hold at the inputs, and the clock pulse width). The
clock-to-output arcs and the clock tree paths are written as the slow
corner without any derate, and their early and late tables are alike.
This was read from the models of the layout of run r09 (section 2). Each
was written a second time in the same session with every derate at 1.0,
and one arc was timed in the block with and without the derates. The slow
model's figures are given below, at zero input transition and the least
load of each table.

=============================================  =========  ===============  ===============  ============
Arc of the slow model                          Hand-off   Written with     Timed with       Timed with
                                               model      derates at 1.0   derates at 1.0   the derates
=============================================  =========  ===============  ===============  ============
``clk_core`` to ``pt_valid`` falling, late     2.974 ns   2.974 ns         2.979 ns         3.330 ns
``clk_core`` to ``pt_valid`` falling, early    2.973 ns   2.973 ns         2.961 ns         2.813 ns
``clk_core`` latest clock tree path            1.731 ns   1.731 ns
``fe_valid`` rising, setup to ``clk_fe``       0.442 ns   0.263 ns
``fe_valid`` rising, hold to ``clk_fe``        0.403 ns   0.243 ns
=============================================  =========  ===============  ===============  ============

The fast model was compared in the same way. Its clock-to-output arcs and
clock tree paths equal those written with derates at 1.0, and its checks
carry the fast role's derates of mode func (``fe_valid`` rising setup
0.118 ns against 0.069 ns). The typical model was not compared.

Chip timing therefore applies the grade itself, with the models as
follows:

- Setup uses the slow model. The session sets ``::SIGNOFF_MODE`` (func or
  shift) and ``::SIGNOFF_CORNER`` (slow_1p08V_125C), and sources
  ``derate.tcl`` and ``limits.tcl`` after its clocks are defined. The
  late cell derate of 1.1235 then reaches the block's delay arcs as it
  reaches every chip cell. The block's own wires inside those arcs get
  1.1235 rather than 1.05, which is pessimistic. No derate is added to
  timing checks, because the model's checks already carry it.
- Hold uses the fast model, with the scripts sourced at the fast role in
  func, func_aged, shift and shift_aged. The model's hold checks at the
  block's inputs are fresh, so hold with aged capture clocks inside the
  block is in no timing model. The netlist, the fast SPEF and the
  func_aged and shift_aged files of the fast corner time it, and the
  block's sign-off covers it against the minimum input delay of 0 ns, so
  every path into the block must keep that minimum (section 3.2).
- For its own clock trunks, the chip's clock stage creates the rule with
  ``create_clock_trunk_rule`` once the chip's database is loaded, and
  assigns it to every trunk net up to the block's clock pins.

4 Resets and test
=================

``rst_core_n`` and ``rst_fe_n`` are asserted low and act at once, without a
clock. Each is released through a two-stage synchronizer in its own
domain, so the chip needs no reset sequencing between them. The effect of
each reset alone is given below. The interface specification, section 6,
gives the cycle counts at the ports.

=====================================  ===================================  ===================================
Part                                   ``rst_fe_n`` alone                   ``rst_core_n`` alone
=====================================  ===================================  ===================================
write side of the crossing FIFO        reset at the assertion               reset at the assertion, through a
                                                                            ``clk_fe`` synchronizer of its own
records in the crossing FIFO           those that the core takes before     lost
                                       it holds are processed, the rest
                                       are lost
metrics, pending echoes, line store,   kept                                 reset, and the line store is
configuration                                                               written empty in the 512
                                                                            ``clk_core`` cycles after the
                                                                            release
points in the pipeline and output      sent under the normal handshake      lost, and ``pt_valid`` falls at
FIFO                                                                        the assertion
``st_ready``                           low until the write side runs        low until the clear is done and
                                       again                                the write side runs
``st_drops``, ``st_overflow``          cleared                              cleared
first record written after the         carries a gap                        carries a gap
release
=====================================  ===================================  ===================================

Either clock may be stopped while a reset of the other domain is
asserted or released, from release 1.2 on. The write side of the crossing
FIFO runs again only after a full request and acknowledgement with the
core, so it waits, ignoring records, for as long as ``clk_core`` is
stopped, and no acknowledgement from before the reset can start it. The
interface specification, section 6.3, gives the outcome at the ports. Two
conditions remain:

- Records can flow again only when both clocks run. While ``clk_core`` is
  stopped its outputs keep their values, so ``st_ready`` can stay high
  while the write side waits and ignores records. The front end must
  therefore know that ``clk_core`` runs, or wait for ``st_ready`` to fall
  and rise again, before it relies on records being taken after
  ``rst_fe_n``.
- ``st_ready`` is a ``clk_core`` output, so the front end must synchronize
  it before it waits for it.

Release 1.1 required ``clk_core`` to run while ``rst_fe_n`` was asserted.
Its write side could restart on the acknowledgement from before the
reset, and the core then read stale entries (design review, row P20).

``test_mode`` is static, 0 in operation and 1 for scan. It makes every
reset synchronizer pass its port straight through and forces the
per-channel clock gates on (the other gates follow ``scan_en``, interface
specification, section 6.5), so the tester must hold both resets released while the chains
shift. ``scan_en`` high shifts the 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 3 hold the ``clk_fe`` registers and chains 4
to 15 the ``clk_core`` registers, so no chain mixes domains and none needs
a lockup latch.

5 Power
=======

5.1 Supply pins and feed points
-------------------------------

The block's supply pins are its TopMetal1 stripes. The chip feeds them from
TopMetal2 straps that run east to west across the block. Each crossing of a
chip strap with a block stripe of the same net is a feed point, where the
chip places a via array. The geometry is given below, with positions
measured from the die's lower left corner.

=====================  =========  ============  ======  =============  ======================================
Shape                  Layer      Direction     Width   Pitch per net  Centres
=====================  =========  ============  ======  =============  ======================================
block stripes, VDD     TopMetal1  north-south   2.2 um  75.6 um        x = 61.48 + 75.6k um, k = 0 to 34
block stripes, VSS     TopMetal1  north-south   2.2 um  75.6 um        x = 23.68 + 75.6k um, k = 0 to 34
chip straps, VDD       TopMetal2  east-west     10 um   200 um         y = 50 + 200k um, k = 0 to 9
chip straps, VSS       TopMetal2  east-west     10 um   200 um         y = 150 + 200k um, k = 0 to 8
=====================  =========  ============  ======  =============  ======================================

VDD and VSS stripes alternate 37.8 um apart, and VDD and VSS straps 100 um
apart. This gives 350 feed points on VDD and 315 on VSS, which
``signoff/power_sources.toml`` lists. That file is generated from the
placed layout by ``scripts/power_sources.py``.

5.2 IR-drop share
-----------------

The block's static IR drop is judged from these feed points alone, against
3% of the supply on each rail, which is the specification's limit. The
chip's own drop down to its TopMetal2 straps adds to it, so the chip's
IR-drop budget must leave 3% on each rail to the block. If the chip moves
its straps, narrows them or leaves some out, the feed points change and the
block's IR drop must be judged again. The figures of run r09 are given below.

==========================================  ==============================  ===============
Figure                                      Run r09                         Limit
==========================================  ==============================  ===============
static IR drop, VDD                         0.145 %                         3%
static IR drop, VSS                         0.115 %                         3%
power in the testbench workload             129.4 mW
==========================================  ==============================  ===============

5.3 TopMetal1 and TopMetal2 over the block
------------------------------------------

Nothing of the block is on TopMetal2. The chip may use TopMetal2 over the
block, but its straps of section 5.1 must be in place, and other
TopMetal2 wires must keep off their tracks, because the block's IR drop
holds only with a feed point at every crossing. TopMetal1 inside the
outline holds the block's supply stripes alone. The abstract leaves it
unobstructed so that the via arrays can land, so the chip must place a
routing blockage on TopMetal1 over the block to keep its own wires off
it. Metal fill is not drawn in the block, and fill that the chip adds over
it is not in the block's parasitics.

6 Pins and layers
=================

The 182 signal pins are placed by the floorplan script on three edges, as
the table shows. The abstract gives their exact shapes.

====================================  ======  =========  ==========================================================
Ports                                 Edge    Layer      Placement
====================================  ======  =========  ==========================================================
``fe_valid``, ``fe_record``           west    Metal3     between the south line-store row and the two-port column,
                                                         40 um clear of each, beside the crossing FIFO
``pt_valid``, ``pt_data``,            east    Metal3     within 600 um centred between the two macro rows, beside
``pt_ready``                                             the output stage
``clk_core``, ``clk_fe``              south   Metal4     12 um apart, either side of the centre of the pin window
``rst_*``, ``test_mode``,             south   Metal2     in the pin window of about 100 um between the third and
``scan_en``, ``scan_in``,                                fourth macros of the south row, 8 um clear of them, with
``scan_out``, ``st_*``                                   ``scan_in[i]`` beside ``scan_out[i]`` in chain order
VDD, VSS                              area    TopMetal1  the stripes of section 5.1
====================================  ======  =========  ==========================================================

The block routes its signals on Metal1 to Metal5 and nothing above Metal5.
