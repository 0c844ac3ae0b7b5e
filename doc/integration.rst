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

``make handoff`` builds the views below from the flow's routed database
(``build/baldachin/flow/final.odb``) and its GDS, into
``build/baldachin/handoff/``. Each view is written in a session of its own,
and ``tools/README.rst`` names the tool that runs each step. Run r09 built
them from its signed-off layout.

========================  ===============================  ==================================================
View                      File                             Content
========================  ===============================  ==================================================
GDS                       ``baldachin.gds``                the routed layout merged with the kit's cell and
                                                           SRAM layouts, with filler cells in every gap of
                                                           the rows and no metal fill
LEF abstract              ``baldachin.lef``                the outline, 182 signal pins on Metal2 to Metal4,
                                                           VDD and VSS as TopMetal1 stripes, obstructions on
                                                           Metal1 to Metal5 over the whole block, nothing
                                                           else on TopMetal1 and nothing on TopMetal2
logical netlist           ``baldachin.v``                  the routed netlist without filler, tap and end
                                                           cells, with the antenna diodes that the
                                                           parasitics name
physical netlist          ``baldachin_physical.v``         every cell, with its supply connections
Liberty                   ``baldachin_<corner>.lib``       a timing model in mode func at slow_1p08V_125C,
                                                           typ_1p20V_25C and fast_1p32V_m40C
SPEF                      ``baldachin_<corner>.spef``      the extracted parasitics of each corner
SDC                       ``baldachin_func.sdc``,          the block's constraints in modes func and shift,
                          ``baldachin_shift.sdc``          as timed at the slow corner
read-back report          ``readback.rpt``                 the checks of section 2.2
========================  ===============================  ==================================================

2.1 How the views are built
---------------------------

The abstract and both netlists come from one session on the routed
database. The session first checks that no signal wire, cell or macro
reaches above Metal5 and no supply wire above TopMetal1. The abstract
blocks every layer in use over the whole die, and the obstructions on
TopMetal1 are then taken off, because they would hide the supply stripes
from the chip's via arrays. The GDS is the flow's own, and it is refused
if it is older than the database.

Each corner has a session with that corner's libraries alone, because a
session that holds several corners gives every model the slow corner's
clock-to-output delays. The SRAMs have no fast view at -40 C, so the fast
session takes their -55 C view. The session extracts the parasitics,
writes the SPEF, reads the SDC in mode func on the built clock trees and
writes the timing model. The SDC is read without the port driving cells,
because a model counts its driver into every arc of a port, and with
``test_mode`` and ``scan_en`` held at 0. The extraction rules hold one
model, so the three SPEF files have the same resistance and capacitance,
and the corners differ only in their cell libraries. No timing model is
written for scan shift.

The SDC of each mode is written at the slow corner after its SPEF is read.
Its port delays refer to the register whose clock arrival is nearest the
mean arrival of its clock (``-reference_pin``), and its derates are those of
the slow corner. The file holds numbers alone and reads no other file. It
serves to time the block alone from the netlist and SPEF.

2.2 Read-back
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
- Each SDC defines its clocks.

The read-back then times the block from the netlist, the SPEF of each
corner and the SDC of each mode, and compares the worst setup and hold
slack of each mode over the corners with the figures of the sign-off
report (``build/signoff/baldachin/report.json``). That report must have
judged the same layout and the same constraints, which their digests
show, or the step stops, so ``make handoff`` follows a sign-off run of the
layout. ``readback.rpt`` lists both slacks and their difference for each
mode, and a difference alone does not fail the step. The mode files carry
the slow corner's derates at every corner, so the report also lists
sign-off's worst hold in the aged modes, which is the closer match at the
fast corner. Any warning or error of the timer or the database fails the
step.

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

The views carry the kit's corners. The long-life grade tightens them with
four set-up scripts in ``constraints/grade/``, which the block's SDC and
flow source and which chip timing sources in the same way. Each only
tightens the kit, as the table shows. ``limits.tcl`` and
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

The slow model does not carry the grade's derate in full. Its session
reads the SDC at the slow role, so the derates are set when the model is
written, but the model writer applies them only to the timing checks
(setup and hold at the inputs, and the clock pulse width). The
clock-to-output arcs and the clock tree delays are written as the kit's
slow corner without any derate. The typical and fast models are written
in the same way, with the derates of their own roles in the checks alone.
A model written from a two-register test netlist under the grade's
derates showed this. The block's own models have not been built yet.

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
  block is in no view. The block's sign-off covers it against the minimum
  input delay of 0 ns, so every path into the block must keep that
  minimum (section 3.2).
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

The clocks must meet the following conditions:

- ``clk_core`` must run while ``rst_fe_n`` is asserted and until
  ``st_ready`` rises again. The write side restarts only after the core
  has acknowledged the reset on ``clk_core``. With ``clk_core`` stopped,
  it restarts on the acknowledgement from before the reset, and the core
  later reads stale entries. This was seen in a simulation of the crossing
  FIFO with ``clk_core`` stopped.
- ``clk_fe`` may stop while either reset is asserted. The write side then
  stays in reset until ``clk_fe`` runs, and ``st_ready`` stays low.
- Records can flow again only when both clocks run. ``st_ready`` is a
  ``clk_core`` output, so the front end must synchronize it before it
  waits for it.

``test_mode`` is static, 0 in operation and 1 for scan. It makes every
reset synchronizer pass its port straight through and forces the clock
gates on, so the tester must hold both resets released while the chains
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
