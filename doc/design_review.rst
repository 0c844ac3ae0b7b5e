.. =====================================================================
.. design_review.rst : review findings of the plan and their fixes
.. =====================================================================

=============================
Baldachin-MPiA design review
=============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through the requirements and the plan. A second
set of cases (S1 to S6) was read from the plan later, and the project added
its own (P1 to P19) while writing the specification, closing the layout and
recovering its area, P20 to P25 with the first ECO after release
(release 1.2), and P26 to P30 with the second (release 1.3). Release 2.0's
clock gating plan was reviewed by one reviewer with no part in it (G1 to
G4, with G5 found on reading release 1.3), and its specification section
by another who read only the requirements and the specification (V1 to
V8).
Each row gives the failing case, its severity, the fix and the test or run
that covers it. Test names are runs of the top-level testbench.

===  ========  ============================================  ============================================  ===========================
ID   Severity  Failing case                                  Fix                                           Covered by
===  ========  ============================================  ============================================  ===========================
R1   critical  a 32-entry crossing FIFO drops about 23       64 entries; the least marker spacing is       test=markers
               records at every marker flush                 derived (specification 5.3)
R2   critical  a second marker popped during a flush         every record behind a marker waits at IN0     test=markers
               rotates the write slot mid-flush              until the flush is complete
R3   critical  an output credit that counts pending echoes   the credit counts records in the pipeline     test=stall
               deadlocks, one that ignores them overwrites   only; flush decisions wait for a free entry
R4   critical  the 2-bit line tag repeats after 12 lines,    scrubber rewrites stale words of the write    test=scrub
               so a silent bin reads as a valid neighbor     slot; the clear writes empty words
R5   critical  rst_fe_n alone leaves the read pointer at 17  both pointers clear; writes wait for the      test=reset_fe,
               and the core pops stale records               core's acknowledgement (specification 7)      test=reset_core
R6   major     an early decision reads an overwritten ring   early decision 24 emissions after the echo;   test=early
               entry; an echo with no emission reads X       valid count in the delayed record
R7   major     a throughput figure over a draining backlog   figure over 128 points after a full backlog   test=workload
               cannot reach 1000
R8   major     an SRAM clock advance of 0.3 to 0.5 ns uses   least advance that closes the read path;      clock report on the routed
               most of the skew target                       skew over every sink, macro pins included     layout
R9   major     hard-blocked pin channels give 700 um DOUT    pin channels are placement regions for the    placement run, electrical
               nets over the 64 fF limit                     wrapper registers                             check
R10  major     scan shift hold was timed fresh only          mode shift_aged                               sign-off timing in
                                                                                                           shift_aged
R11  minor     a die-centred H-tree puts Metal4 bars over    the tree is fitted to the sinks               trunk report on the routed
               the two-port column                                                                         layout
S1   major     rst_fe_n alone cleared core-side pointers     the core clears its side synchronously after  test=reset_fe; crossing
               asynchronously while the core read the FIFO   a synchronized indication; the write pointer  check
                                                             has one synchronizer stage more
S2   major     a scrub rewrite erased a point written        the rewrite is cancelled by an output write   test=scrub
               between the scrub read and the rewrite        to the same word since the read
S3   major     rst_fe_n alone withdrew pt_valid mid-         only rst_core_n forces pt_valid low           test=reset_fe
               handshake
S4   major     emissions lost in a reset or a drop gave      a gap clears every valid count; such echoes   test=reset_fe, test=markers
               wrong ranges marked resolved                  give unresolved points
S5   major     markers 400 records apart are shorter than    least spacing derived as 3,500 records        test=markers
               the scrub that each flush waits for           (specification 5.3)
S6   minor     a weight change acted on echoes ahead of it   each register is written when its record      test=config
                                                             reaches the stage that reads it
P1   major     with a base-zone increase, a later pending    early trigger counts emissions since the      test=early
               echo names an older emission than the oldest  oldest echo's arrival, which bounds every
               one, so a trigger on the named emission       zone of every pending echo
               fails
P2   minor     reads of the two-port macros through input    the ring read starts at OUT0 from the         test=early
               registers take one cycle more                 pending queue's pointer and base
P3   minor     interface: behaviour of a record in the       it is ignored, without a drop or a gap        test=reset_fe,
               first cycle after a release was not stated                                                  test=reset_core
P4   major     the first RTL held IN0 for 78 cycles at a     the line advances with the last flush write,  test=workload, test=markers
               flush with 64 pending, and a full-rate        and the next record pops in that cycle (77
               marker dropped one record                     cycles, 59 records)
P5   minor     the interface first said test mode keeps the  the specification states that test mode is    test=reset_core
               function, but the forced clock gates load     for scan only; the testbench checks the
               the per-channel state in every cycle          reset bypass and an unresolved echo
P6   major     the reset inputs of registers without a       each load gets its own tie cell before        sign-off electrical
               functional reset, tied high through one       placement, and each data port a buffer        check, runs r06 and r07
               die-wide tie net, reached 1.67 ns of slew
               behind buffer chains built by placement
P7   major     a sign-off exception listed 640 scorer        the array is packed, so synthesis and the     sign-off rtl check without
               registers as moved: a two-dimensional         RTL reader name each bit alike (RTL change    the exception, run r08
               unpacked array was named differently by       after freeze); the exception is removed
               synthesis and the RTL reader
P8   major     the landing checks of the clock and trunk     a report names each miss on its last line;    make ci-clocks and
               reports passed on a crash or a time-out       CI passes a completed report whose misses     ci-trunks on an empty
               whenever the pending list named the report    are all listed, and nothing else              database (both fail)
P9   minor     the layout picture showed filler cells over   a committed script draws the routed block     make picture
               the whole core                                without fill, with macros and trunks
P10  major     leaf buffers clustered across a two-port      each pin channel's sinks get a leaf buffer    sign-off clocks check,
               macro clocked registers in two pin channels   of their own, which joins the channel         run r08
               over the macro (168 ps at the typical
               corner, limit 150 ps)
P11  major     line-store macros clocked up to 0.514 ns      trim cells down to a 16x buffer set each      clock report, run r08
               ahead of the latest register gave 0.615 ns    macro's advance to the least that closes its
               of skew (limit 0.6)                           read path; registers balanced within 0.35 ns
P12  minor     the router tapered trunk pieces to the        the ECO stage writes those pieces anew at     trunk report, run r08
               default width where a trunk changes track     the rule's width and lets the router mend
               or meets a supply via stack                   any spacing fault
P13  major     later repairs saw scan_en as a constant, so   every design repair frees scan_en and         sign-off electrical
               its tree from placement reached 1.15 ns       test_mode, then reads the constraints again   check, run r08
P14  minor     one tie cell per constant input gives 11,826  ties are shared by place after the global     cell breakdown, sign-off
               of about 130,000 placed cells                 placement, at most 8 loads within a box from  electrical check, scan shift
                                                             the loads' density (at most 280 um); macro    and equivalence of the routed
                                                             pin groups within 53 um and dont_touch        netlist, run r09
P15  major     the scan swap turned every Q-only register    the Q-only scan cell where Q_N drives         cell breakdown, sign-off
               into the scan cell with Q and Q_N, whose Q_N  nothing (sg13g2_sdfrbpq); chain hold and      slack, scan shift, run r09
               no net used (14,707 cells, about 0.08 mm2)    SRAM input paths timed again
P16  major     hold repair also padded ends that met the     only ends under the margin are repaired;      cell breakdown, sign-off
               margin, 1,366 buffers on the global route of  scan data pins short by more than a buffer    hold, run r09
               release 1.0 (2,020 for 29 missed ends in a    take one delay cell
               trial)
P17  major     the placer's timing repair built the core     trees of 2,000 sinks or more are rebuilt at   cell breakdown, sign-off
               reset and scan_en trees from weak buffers in  the fanout limit by place ahead of the        slack and electrical
               long chains (25 levels of sg13g2_buf_1 on     placement repair                              checks, run r09
               the reset; 2,415 cells where 2,101 serve
               scan_en)
P18  major     the flow scripts used 37 commands and         they live in the tool bindings as flow_*      same routed DEF with and
               options of the place-and-route tool that      procedures, which the flow calls              without the hooks (run r09,
               OpenROAD lacks, outside the tool bindings                                                   trial t5)
P19  minor     the release 1.0 record gave shift setup       the record names each figure's check, mode    run record r08
               +3.539 ns in its sign-off table and +1.887    and corner: the first is register setup,
               ns as sign-off's shift setup in its           the second the recovery check, which the
               read-back table                               mode's setup figure includes
P20  critical  rst_fe_n pulsed while clk_core is stopped:    a four-phase handshake: the request stays     test=reset_fe (its
               the write side restarts on the hold level     high until the hold is seen high, and the     clk_core-stopped cases),
               from before the reset, and the core later     hold's synchronizer resets low (ECO 1,        gate-level run of the ECO
               reads stale entries (release 1.1)             release 1.2)                                  netlist, run r10
P21  minor     the interface specification had st_ready      the rise is counted from the clk_fe edge at   test=reset_fe,
               rise three clk_core edges after "the write    which the write side starts, one before the   test=reset_core, run r10
               side runs", which a bench read as the edge    first record written
               of the first record written, one edge late
P22  major     the hand-off SDC carried the slow corner's    one SDC for each of the four modes at each    make handoff read-back,
               derates at every corner, so hold read back    corner, with that corner's derates            12 modes and corners within
               at the fast corner as +0.024 ns against                                                     0.010 ns, run r10
               sign-off's +0.077 (func) and +0.050 (aged)
P23  major     the three hand-off SPEF files held the        one extraction as sign-off makes it, each     make handoff read-back,
               nominal RC, where sign-off times the slow     corner's capacitance scaled as sign-off       run r10
               and fast corners at 1.12 and 0.88 times its   scales it
               capacitance
P24  minor     the integration notes said the block's own    they state what the slow model carries, as    integration notes 3.3,
               models had not been built, which make         read from it: the grade's derates in the      run r10
               handoff builds                                timing checks only
P25  major     sign-off times the cells with the flow        release 1.3: sign-off, the hand-off views     signoff/baldachin_eco2.toml;
               platform's Liberty (revision 0.1.3), the      and their read-back use the kit's copy at     make handoff read-back;
               kit's own copy (0.1.4) gives -0.073 ns func   every corner, and ECO 2 closes the            runs r11 and r12 (release
               setup at slow on the same layout and          difference on ECO 1's routed database (8      1.2 kept the platform copy,
               parasitics                                    cells sized, 56 capture registers on a cell   run r10)
                                                             with a shorter setup time, 121 delay cells)
P26  major     the flow's own timer accepted the 1.2 layout  the timing ECO extracts as sign-off does      run r11 (stage report, timer
               with the kit's Liberty (+0.029 ns, the        and times each corner with that corner's      correlation); the frozen
               scorer path at +0.042), where sign-off with   scaled parasitics; a next full flow should    flow of release 1.1 is not
               the same Liberty reads -0.073: the flow       do the same at every stage that times the     changed
               times the slow corner at the extraction       routed database
               rules' nominal capacitance, sign-off at 1.12
               times it (the scorer path: +0.144 ns at
               nominal, -0.073 at 1.12)
P27  major     with the kit's Liberty the SRAM read paths    the paths have no cell to size and the clock  sign-off setup goal, frozen
               of line-store slot 2 (banks 0 and 3) read     trees are frozen, so ECO 2 shortens the       logic and placement,
               +0.028 ns, under the +0.037 ns margin of      capture register's setup time: each register  equivalence, scan shift,
               release 1.2; the kit's pin capacitances move  that captures an SRAM read path under +0.047  floorplan check, run r12;
               the SRAM's clock 0.019 ns later and the       ns (56) takes sg13g2_sdfbbp_1 in place,       make teco_whatif
               capture leaf 0.024 ns earlier                 whose setup at D is 0.21 to 0.26 ns against
                                                             0.32 to 0.34, with SET_B on a tie-high cell
                                                             of its own; setup +0.045 ns. Three attempts
                                                             that missed (run r11): a stronger capture
                                                             register (+0.0002 ns), a buffer (costs 0.11
                                                             ns), registers moved onto the SRAM pins (at
                                                             most 0.012 ns, moves clock sinks); a wire
                                                             without resistance on the SRAM's clock tap
                                                             net reached only +0.034 ns (what-if, run
                                                             r12). The kit's standard-cell release
                                                             notes (revision 0.1.3 changes) declare
                                                             sg13g2_sdfbbp_1 obsolete and not
                                                             recommended, and the kit's synthesis and
                                                             placement exclusion lists bar it; release
                                                             1.3 relies on it, and 2.0 does not use it
                                                             (row G5)
P28  minor     a first timing of the 1.2 layout with the     ECO 2 gives each register data pin under      run r11 (stage report)
               kit's Liberty counted 96 hold endpoints       the margin a delay cell where its setup
               under +0.050 ns, all scan data pins; there    slack takes one (the stage checks twice the
               are 97, eight of them functional data pins    cell's slow delay beyond the setup margin)
               (decision registers of the Viterbi search,
               a history entry and two scorer hypotheses)
P29  minor     the place-and-route timer differs from        the causes are named per mode and corner,     make teco_correlation,
               sign-off by 0.013 to 0.027 ns on input-port   and the correlation fails on any other        run r11
               paths: the input delay's reference register   difference over 0.010 ns; the worst slacks
               is picked from its own clock arrivals, and    between registers and from SRAMs agree
               it gives the port driver no delay on the      within 0.0007 ns
               rst_core_n release path
P30  minor     the landing run of release 1.3 ran out of     .ci/run checks the free space under build/    seen to fail with
               disk in the release flow's global route, and  first and stops with the figures below 10 GB  CI_REQUIRED_GB=100000;
               the later steps then failed on missing        (a run writes about 6 GB); the README gives   landing run, run r12
               files, which hid the cause                    the space that make ci and make signoff need
G1   major     new entry gates with scan_en or test_mode as  the entry gates take scan_en alone; the per-  locked testbench test-mode
               test enable: with test_mode high and scan_en  channel gates keep scan_en or test_mode;      case on the RTL and the
               low every crossing FIFO entry loads           interface 6.5 states which gates test_mode    routed netlist; make
               fe_record at every clk_fe edge, the core      forces on                                     fifo_test_mode (fails with
               reads B twice and never A, and capture                                                      the old test enable); scan
               cannot observe the 79 enable decoders                                                       shift
G2   major     closing the line-store read paths by more     capture registers clocked later within the    clock report at the clock
               SRAM advance spends the last 0.078 ns of      arrival window first, then the least further  stage and on the routed
               clk_core skew room in coarse leaf stages,     advance; gates take the place of a buffer     layout; sign-off setup on
               and gates add a stage                         stage; skew read at the clock stage           the read paths
G3   minor     sg13g2_slgcp_1 is dont_use in the kit and     one rule: the only excluded cell is the gate  cell breakdown of the
               has one drive strength, so it cannot drive    cell; each gate drives its entry through one  routed netlist; clock
               54 or 64 clock pins                           leaf buffer stage                             report
G4   minor     scaling capacitance as sign-off does leaves   agreement within 0.010 ns between registers;  path-by-path correlation of
               the place-and-route timer 0.013 to 0.027 ns   input-port paths carry the known difference   the 100 worst setup and
               apart on input-port paths, so a blanket       as a guard with its cause named               hold endpoints on the
               0.010 ns agreement cannot hold there                                                        routed 2.0 layout
G5   major     release 1.3 closes 56 capture registers with  2.0 does not use the cell (the flow bars the  cell breakdown of the
               sg13g2_sdfbbp_1, which the kit declares       kit's exclusion lists); release 1.3's limit   routed 2.0 netlist; sign-
               obsolete and its flow lists exclude; its      and row P27 state the kit's statement         off setup on the read paths
               documents said the kit gave no reason
V1   major     read as registers for leaves, the trunk rule  changed: every clock net that drives a        trunk report on the routed
               would also cover the gate tap's net and the   further clock cell is a trunk net and takes   layout, which traces each
               gate's net to its leaf buffers, which 11.4    the rule and Metal4 and Metal5, the tree      clock through every clock
               routes without the rule                       builder's stages, gates and drivers           cell from its port
                                                             included (specification 11.1 and 11.4)
V2   major     section 12 demanded that every change after   section 12 names a new release as built       make signoff from a clean
               a release be an ECO on the released           through the whole flow; 10.1 states that 2.0  checkout; floorplan check
               database, and section 10.1 sized the core     keeps the outline at a lower utilization
               for the 1.x netlist
V3   minor     sections 3 and 7 gave 64 x 65 crossing FIFO   sections 3 and 7 give 64 x 54 and the         scan shift (chain lengths
               flip-flops where 54 bits are stored           unstored bits                                 against the netlist)
V4   minor     rst_fe_n asserted while the core still takes  not changed in 2.0 (RTL freeze); listed as a  none; listed in the
               records clears the pointer bits in no set     known limit                                   README's known limits
               order, so a decode glitch across a clk_fe
               edge can load an unread entry; release 1.3's
               hold multiplexers had the same window
V5   minor     section 12's timing-ECO rule still named the  the rule names the supported cells and        document
               scan cell with set and reset                  useful skew
V6   minor     the gate cell is on the kit's exclusion list  11.4 gives the reason and the arcs; the       final report of the flow;
               with no reason written, and its enable        flow's final report lists the worst enable    sign-off slack
               timing depends on its gating arcs             setup and hold
V7   minor     the 115.0 mW target was not derived, and      11.4 derives about 113.9 mW and the margin    sign-off power by group,
               what the 1.3 group figures contain was not                                                  run records
               said
V8   minor     the per-channel gates stay forced on in       not changed: the interface's test-mode        none; listed in the
               capture, so a stuck enable there is not       behaviour of the per-channel state is the     README's known limits
               observed by scan                              released one; the loss of capture coverage
                                                             is listed
===  ========  ============================================  ============================================  ===========================

The crossing FIFO's reset handshake of releases 1.0 and 1.1 assumed that
``clk_core`` runs while ``rst_fe_n`` is asserted (row P20). Release 1.2
removes the condition by an ECO on the routed database of release 1.1.

2 Cases worked without a fault
==============================

The modulo-4096 metric compare (candidate spread at most 2046 against 2048)
at 4 and 10 zones, the base zone plus ZONES against the 16-entry emission
history, the line-store addressing with eight reads and one write on
disjoint macros, the echo-delay addresses against 16 pending echoes, TDC
wrap with modulo subtraction, the port budgets and the core of about
2688 x 1920 um were worked through with no fault.
