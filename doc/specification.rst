.. =====================================================================
.. specification.rst : block specification of baldachin
.. =====================================================================

===================================
Baldachin-MPiA block specification
===================================

1 Design
========

Baldachin-MPiA resolves the range ambiguity of a lidar that has several
pulses in the air. Four laser channels fire at jittered intervals. Every
echo is timed against the recent emissions of its channel, which gives one
range hypothesis per candidate zone. The block scores each hypothesis
against the resolved points of the two previous scan lines and against the
hypotheses of the channel's previous echo, runs a Viterbi search over zones
for each channel, and sends one 64-bit point for each echo.

The block is one flat level, ``baldachin``, on IHP SG13G2 with the kit's
standard cells and SRAM macros. ``clk_core`` runs at 130 MHz and ``clk_fe``
at 100 MHz on the long-life grade. The ports, formats and registers are in
the interface specification. This document gives the algorithm, the units,
the memories, the timing, the floorplan and the clocks.

2 Parameters
============

The parameters are fixed in the RTL, and the block is built with the
values given.

==========  =====  ===========================================================
Name        Value  Meaning
==========  =====  ===========================================================
ZONES       8      zones per echo, 4 to 10 accepted
CHANNELS    4      laser channels
HISTORY     16     emissions per channel kept in flip-flops
DEPTH       16     survivor depth, echoes of a channel before a decision
RING        64     emission times per channel in the emission ring
EARLY       24     emissions after an echo at which it is decided early
==========  =====  ===========================================================

The base zone plus ZONES never exceeds HISTORY.

3 Units
=======

The RTL has one module per file. SRAM macros, clock gates and synchronizers
sit behind wrappers. The units are listed below in data-flow order.

=================  ===============================================================
Unit               Function
=================  ===============================================================
mpia_cdc_fifo      clk_fe to clk_core crossing, 64 x 54 flip-flops, Gray pointers, drops
mpia_input         pop and decode, BASE, emission history, ring and delayed-record writes,
                   neighbor reads, hypotheses
mpia_line_store    12 single-port macros, slot rotation, neighbor read, write, scrub, clear
mpia_scorer        neighbor and transition costs, weights, previous-echo hypotheses
mpia_acs           metrics, survivors, pending echoes, decisions (normal, early, flush)
mpia_output        delayed-record and ring reads, range rebuild, line write, output FIFO
mpia_sram_sp       wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist with a DOUT register
mpia_sram_tp       wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist with a DOUT register
mpia_clock_gate    wrapper of sg13g2_slgcp_1
mpia_sync          two-stage (or deeper) synchronizer
mpia_reset_sync    reset synchronizer with a test-mode bypass
baldachin          top: units, pipeline control, status
=================  ===============================================================

4 Algorithm
===========

The reference model in the testbench follows this section record by record.
Every quantity is an unsigned integer, and a subtraction marked "mod" wraps.

4.1 State
---------

For each channel c the block keeps:

- the emission count P[c] (mod 64), the number of emissions received since
  ``rst_core_n``, which addresses the emission ring;
- the valid count V[c], 0 to 16, the number of emissions received since the
  last gap or reset, saturating at 16;
- the history h[c][k], k = 0 to 15, the time of the k-th most recent
  emission (k = 0 the latest);
- the echo sequence E[c] (mod 64), the number of echoes received, which
  addresses the echo delay memory;
- the metrics m[c][j] (12 bits) and survivors s[c][j][k] (zone indices,
  k = 0 to 15, k = 0 the previous echo) for zones j = 0 to ZONES-1;
- the pending echoes, a queue of at most 16, oldest first;
- the previous echo of the current line, if any, with its coarse hypotheses
  and their validity.

The block also keeps the line number n (mod 4 as the line tag) and the
configuration registers.

4.2 Emission record
-------------------

For an emission of channel c at time t: the ring entry (c, P[c]) is written
with t, P[c] is incremented, V[c] becomes min(V[c] + 1, 16), and t is
shifted into h[c] as h[c][0]. Then the early-decision rule of section 4.7
is applied to channel c.

4.3 Hypotheses
--------------

For an echo of channel c at bin b and time T, with base zone
B = min(BASE, 16 - ZONES), zone index z from 0 to ZONES-1 names the
emission B + z places back (B + z = 0 is the latest):

- valid(z) = (B + z < V[c]);
- H(z) = (T - h[c][B + z]) mod 2^32;
- coarse(x) = x[23:4] if x < 2^24, else 2^20 - 1 (20 bits).

The echo is written into the echo delay memory at (c, E[c]) with its time,
bin, intensity, the base zone B, the emission pointer P[c] and the valid
count V[c], and E[c] is incremented.

4.4 Neighbor cost
-----------------

The neighbors of an echo at bin b are the words of bins b-1, b, b+1 and b+2
of channel c in line n-1 (near) and in line n-2 (far). A bin outside 0 to
511 and a word whose confidence field is 0 are empty. For a neighbor word w
with coarse range r:

- e(z, w) = 0 if w is empty, else min(abs(coarse(H(z)) - r), 63);
- near(z) and far(z) are the sums of e(z, w) over the four near and the four
  far words;
- b(z) = min((near(z) x W_NEAR + far(z) x W_FAR) >> 2, 511) if valid(z),
  else 511.

4.5 Transition cost
-------------------

Let Q(i) and q(i) be the coarse hypotheses and their validity of the
previous echo of channel c in the current line. For i, j from 0 to ZONES-1:

- t(i, j) = (min(abs(coarse(H(j)) - Q(i)), 63) x W_PREV) >> 2 if there is a
  previous echo and q(i) and valid(j), else 0;
- p(i, j) = PENALTY if i differs from j, else 0;
- c(i, j) = min(b(j) + t(i, j) + p(i, j), 1023).

After the costs are formed, the echo's own coarse hypotheses and validity
become the channel's previous echo.

4.6 Add-compare-select
----------------------

For every destination zone j the candidates are
S(i, j) = (m[c][i] + c(i, j)) mod 4096. A candidate S(a, j) is less than
S(b, j) when (S(a, j) - S(b, j)) mod 4096 is 2048 or more. The winner w(j)
is the least candidate, and of equal candidates the one with the lower i.
Then m[c][j] = S(w(j), j), s[c][j][0] = w(j), and s[c][j][k] =
s[c][w(j)][k-1] for k = 1 to 15, all from the values before the update.

The best state β is the least of the updated metrics by the same compare,
and of equal metrics the lower zone. The compare modulo 4096 is exact
because the spread of one channel's metrics stays below 1024 (every state
is reachable from the best in one step at a cost of at most 1023), so two
candidates differ by at most 2046.

4.7 Decisions
-------------

An echo is decided by reading the survivor of the best state at the echo's
depth q (0 for the latest scored echo of the channel). The zone index is
β for q = 0, else s[c][β][q-1]. The confidence is the number of zones j
whose entry at that depth (j itself for q = 0, else s[c][j][q-1]) equals
the chosen zone index. Decisions happen in three ways:

- Normal. When an echo is scored and 16 echoes of its channel were already
  pending, the oldest (depth 16, entry s[c][β][15] after the update) is
  decided in the same slot, so the queue stays at 16. Otherwise the echo
  joins the queue.
- Early. After an emission of channel c (section 4.2), if the oldest
  pending echo of c arrived with emission pointer p and
  (P[c] - p) mod 64 is 24 or more, that echo is decided in the emission's
  slot. One emission decides at most one echo. The metrics stay as they
  are.
- Flush. A marker decides every pending echo of channel 0, then 1, 2 and 3,
  oldest first. Then every metric and survivor of every channel returns to
  0, the previous echoes are forgotten, and the line number n is
  incremented.

4.8 Gaps
--------

The first record written into the crossing FIFO after the release of
either reset, and after a dropped record, carries a gap. Before such a
record is processed, V[c] is set to 0 for every channel. Zones that name
emissions from before the gap are then invalid, so an echo of an emission
that was lost gives an unresolved point rather than a wrong range.

4.9 Points and the line store
-----------------------------

For a decided echo with zone index d, read back from the echo delay memory
with time T, bin b, intensity, base zone B, emission pointer p and valid
count v, the absolute zone is a = B + d. The point is resolved if a < v.
Its range is then (T - t) mod 2^32, with t the ring entry
(c, (p - 1 - a) mod 64), and the point fields are as the interface
specification gives. An unresolved point has range 0 and confidence 0.

A resolved point is written into the line store as the word below, at slot
n mod 3, bank b mod 4, address {c, b[8:2]}. An unresolved point is not
written.

=========  ============  ====================================================
Bits       Field         Value
=========  ============  ====================================================
[31:30]    tag           n mod 4
[29:24]    confidence    1 to ZONES (0 marks an empty word)
[23:20]    zone          absolute zone a
[19:0]     range         coarse(range)
=========  ============  ====================================================

5 Memories
==========

The 15 macros are the kit's, with A_DLY and B_DLY tied to 1 and the BIST
ports tied off. Every DOUT is registered by a flip-flop inside the wrapper
with nothing between, placed at the macro's pins.

==============  ================================  =====  =================================================
Group           Macro                             Count  Contents and address
==============  ================================  =====  =================================================
line store      RM_IHPSG13_1P_512x32_c2_bm_bist   12     3 slots x 4 bin banks, word {channel, bin[8:2]}
echo delay      RM_IHPSG13_2P_256x32_c2_bm_bist   2      delayed echo record, (channel, E mod 64)
emission ring   RM_IHPSG13_2P_256x32_c2_bm_bist   1      emission times, (channel, P mod 64)
==============  ================================  =====  =================================================

The delayed echo record is 64 bits. The low macro holds the echo time. The
high macro holds bin [8:0], intensity [16:9], emission pointer [22:17], base
zone [26:23] and valid count [31:27].

5.1 Line store
--------------

Line n is written into slot n mod 3, and lines n-1 and n-2 are read from
the two other slots. In every cycle with an echo at IN1, the four banks of
each read slot are read, one word each, and the output stage writes at
most one word of the write slot. A marker flush finishes every write of
line n before slot n is read as line n-1, so no macro is read and written
in one cycle. After ``rst_core_n`` all 12 macros are written with empty
words (all zero) at once, 512 cycles, because the macros power up unknown.

5.2 Scrubber
------------

A word of the write slot can still hold a point of line n-3 or older. While
line n is written, the scrubber reads every word of each bank of slot n in
cycles that the output stage leaves free, and rewrites as empty every word
that is not empty and whose tag is not n mod 4. An output write has
priority over the scrubber. A rewrite is cancelled if the output stage has
written the same word since the scrub read, including in the cycle right
after it. A bin that line n did not write therefore reads as empty in lines
n+1 and n+2, however long it stays without a return. Without the scrubber a
2-bit tag would repeat after 12 lines.

5.3 Scrub time and the least marker spacing
-------------------------------------------

A bank of the write slot needs 512 reads and at most 512 rewrites, and it
loses a cycle to every output write into it. A line of M records holds at
most M echoes, so in the worst case, with every echo in one bank, the scrub
of that bank takes 1,024 + M cycles. The marker flush waits for it. At the
full front-end rate M records take 1.3 M core cycles, so the scrub ends
within the line when M is at least 3,414. The flush itself takes at most 64
decisions plus the pipeline, about 72 cycles, in which 55 records arrive,
within the 64 of the crossing FIFO (section 6.1 gives the measured 77
cycles and 59 records). The guaranteed spacing is therefore 3,500 records
from one marker to the next. With echoes spread evenly over the banks the
scrub takes 1,024 + M/4 cycles and 1,000 records from one marker to the
next are enough. Markers closer
than this can drop records, which are counted.

6 Pipeline
==========

The pipeline takes one record per ``clk_core`` cycle. The stages for
ZONES = 8 are listed below. The two-port macros are driven from registers
in their pin channels, so a read through them takes three cycles, and the
output stage has five. The neighbor words come from macros at the north
and south edges, and the scorer lies in the middle, so the BUS stage
registers both buses at the scorer before any logic acts on them.

======  ===================================================================
Stage   Work
======  ===================================================================
IN0     pop the crossing FIFO (with credit, no marker hold, clear done),
        decode, gap flag
IN1     gap applied, P, V, E and BASE, emission history, ring and
        delayed-record writes presented, neighbor reads presented
IN2     ZONES subtractions and coarse hypotheses, two-port macros write,
        line-store macros read
BUS     neighbor words and hypotheses registered at the scorer
SC0     absolute differences
SC1     near and far sums, weighting, branch costs
SC2     transition costs, combined cost c(i, j)
ACS     add-compare-select, one cycle for all zones of one channel
DEC     best state, decided zone and confidence
OUT0    delayed-record and emission-ring read addresses presented
OUT1    wrapper pin registers drive the two-port macros, which read
OUT2    read data registered at the macros' pins
OUT3    range rebuild, point and line word
OUT4    line-store write at the macro, output FIFO push
======  ===================================================================

Configuration records travel with the stream, and each register is written
when its record reaches the stage that reads it: BASE at IN1, W_NEAR and
W_FAR at SC1, W_PREV and PENALTY at SC2.

6.1 Marker flush
----------------

A marker passes IN0 like any record, and every record behind it, a second
marker too, waits at IN0 until the flush is complete. When the marker
reaches DEC, the decision sequencer issues the pending decisions one per
cycle, each only when the output FIFO has room. The flush is complete when
the last flush write reaches the line store at OUT4 and the scrubber has
finished the write slot. The line number is then incremented, and the first
record behind the marker pops in the same cycle. With 64 echoes pending
and ``pt_ready`` high, ``st_flush`` is high for 77 cycles, in which about 59
records arrive at the full front-end rate. That leaves 5 entries of the crossing
FIFO in hand, so the flush length is checked by the testbench, which prints
the longest flush of every run. ``st_flush`` is high from the marker's pop
until the line advances.

6.2 Early decisions
-------------------

An early decision uses the output slot of the emission record that
triggered it. The oldest emission that a pending echo can name is 16
places before its emission pointer, and it is overwritten 64 emissions
later. Deciding at 24 emissions leaves 24 emissions of margin: 15 for the
other pending echoes of the channel, decided one per emission, and the
emission records between the ring write and the ring read. A ring entry is
written at the end of IN2 and a decision reads the ring at the end of OUT1,
so at most 8 later emission records can write the ring before the read,
against the 9 that the margin allows.
The ring read can start at OUT0 because the pending queue keeps each echo's
emission pointer and base zone beside its sequence number.

6.3 Output FIFO credit
----------------------

The output FIFO holds 16 points: the port register and 15 entries behind
it. Every slot from IN1 to OUT4 (13 positions) holds a claim on one entry,
and a flush decision adds a claim at OUT0. The credit is 16 less the points
held and the claims, and IN0 pops a record only while it is at least 1.
Pending echoes are not counted, because the flush sequencer issues a
decision only in a cycle with a free entry while the input is held. The 13
claims are fewer than the 16 entries, so with ``pt_ready`` high the FIFO
never runs dry and a point leaves in every cycle.

7 Crossing FIFO
===============

The crossing FIFO holds 64 records in 64 registers of 54 bits: the 53
record bits that some record type uses and the gap flag. Bits 50:48 and
39:32 are ignored by every record type and not stored. The entry at the write pointer is loaded in every
cycle in which the write side runs and the FIFO is not full, and
``fe_valid`` steers only the pointer, gap and drop logic. Each entry has a
clock gate of its own, which passes the ``clk_fe`` edge only for that load
(section 11.4). The write side runs on ``clk_fe`` and the read side on
``clk_core``. The pointers cross as Gray codes.

================================  ===========  ======  ==============================================
Crossing                          From         Stages  Scheme
================================  ===========  ======  ==============================================
write pointer (Gray, 7 bits)      clk_fe       3       synchronizer
read pointer (Gray, 7 bits)       clk_core     2       synchronizer
FIFO words                        clk_fe       none    read under the synchronized write pointer
write-side reset indication       clk_fe       2       synchronizer
core hold indication              clk_core     2       synchronizer
write-side running indication     clk_fe       2       synchronizer (feeds st_ready)
drop count (Gray, 8 bits)         clk_fe       3       synchronizer
================================  ===========  ======  ==============================================

The write pointer and the drop count have one stage more than the reset
indication. When ``rst_fe_n`` clears the write side, the core therefore
stops popping no later than the cycle in which the cleared write pointer
reaches it, and it never reads a stale record. The core's synchronizer of
the reset indication resets high, and the core's hold is the hold register
ORed with the synchronized indication. During the hold the drop count is
forced to 0, so ``st_drops`` never shows a partial value.

The write side is reset by ``rst_fe_n`` and by ``rst_core_n``, the latter
through a ``clk_fe`` synchronizer of its own whose output is ANDed with
``rst_fe_n`` ahead of the write side's reset synchronizer, so the release
after ``rst_core_n`` comes two ``clk_fe`` cycles later. The write side
and the core then complete a four-phase handshake before the write side
takes records. The reset indication is the request: the reset sets it,
and it stays high until the write side has seen the core's hold
indication high, through a synchronizer of its own whose stages reset
low. The write side runs once it has then seen the hold indication low.
The core raises its hold indication while it is in reset and while it
sees the request high, and lowers it one cycle after it sees the request
low. During the hold it pops nothing and clears its read pointer
synchronously.

Because the hold's synchronizer resets low, a hold level that the write
side saw before its reset never counts as the acknowledgement. With
``clk_core`` stopped the write side therefore waits, and the handshake
completes when ``clk_core`` runs again. If the core was already holding
at the reset, its read side was clear throughout, so its later release
finds both pointers at 0. A short reset pulse is stretched by the write
side's reset synchronizer to at least one ``clk_fe`` cycle, and the
request stays high until the core has answered it. The interface
specification, sections 6.2 and 6.3, gives the outcome at the ports.

Release 1.2 made this handshake a change of two registers of release 1.1:
the hold's synchronizer resets low instead of high, and the request
register holds its value until the acknowledgement instead of falling one
cycle after the release. No register was added.

8 Timing
========

The long-life grade tightens the kit in every mode.

==============  ====================  ========================================
Mode            Clocks                Purpose
==============  ====================  ========================================
func            clk_core 7.692 ns,    setup at slow, fresh hold at fast
                clk_fe 10.0 ns
func_aged       as func               hold at fast with aged capture clocks
shift           both 40 ns            scan shift, fresh hold at fast
shift_aged      as shift              shift hold with aged capture clocks
==============  ====================  ========================================

Cell delays are derated 0.95 early and 1.05 x 1.07 = 1.1235 late at the
slow corner, net delays 0.95 and 1.05. After the 0.23 ns of setup
uncertainty and the late derate, a ``clk_core`` stage holds about
(7.692 - 0.23) / 1.1235 = 6.64 ns of nominal slow-corner delay.

The 512x32 macro reads in 6.38 to 6.69 ns at the slow corner, 7.17 to 7.51
ns with the derate, so every DOUT is registered at the macro's pins and
the macro's clock pin is clocked ahead of that register by the least
advance that closes the path (about 0.2 ns).

This is one level, so there is no flat timing across a hierarchy to run.

9 Unit interfaces
=================

The units pass one slot per cycle. A slot carries one record, or a bubble
when ``slot_valid`` is low. The tables give the signals at each boundary,
all registered by the unit that drives them.

9.1 mpia_input to mpia_scorer (end of IN2)
------------------------------------------

The signals below leave mpia_input at the end of IN2. The neighbor words
leave mpia_line_store in the same cycle, from the DOUT registers of the
read slots.

====================  ============  ==================================================
Signal                Width         Meaning
====================  ============  ==================================================
slot_valid            1             the slot holds a record
slot_type             2             record type (00 emission, 01 echo, 10 marker, 11 config)
slot_channel          2             channel of an emission or echo
slot_config_address   4             config address
slot_config_value     16            config value
slot_pointer          6             echo: P[c] at arrival; emission: P[c] after the write
slot_sequence         6             echo: E[c] of this echo
slot_base             4             echo: base zone B in force
hyp_coarse            ZONES x 20    coarse(H(z)), zone 0 in the low bits
hyp_valid             ZONES         valid(z)
neighbor_word         8 x 32        words of lines n-1 (0 to 3) and n-2 (4 to 7), bins b-1 to b+2
neighbor_present      8             the bin lies in 0 to 511 (line store)
====================  ============  ==================================================

9.2 mpia_scorer to mpia_acs (end of SC2)
----------------------------------------

The scorer passes the slot fields (valid, type, channel, pointer, sequence,
base) unchanged and adds the cost matrix ``cost`` (ZONES x ZONES x 10 bits,
c(i, j) at index i x ZONES + j). It owns W_NEAR, W_FAR, W_PREV and PENALTY
and the previous-echo hypotheses of each channel, and forgets them at a
marker slot.

9.3 mpia_acs to mpia_output (end of DEC)
----------------------------------------

====================  ======  ========================================================
Signal                Width   Meaning
====================  ======  ========================================================
decision_valid        1       a decision leaves in this cycle
decision_kind         2       00 normal, 01 early, 10 flush
decision_channel      2       channel
decision_sequence     6       E of the decided echo (echo delay address)
decision_pointer      6       P at the echo's arrival
decision_base         4       base zone of the echo
decision_zone         4       zone index d, 0 to ZONES-1
decision_confidence   4       agreeing zones, 1 to ZONES
flush_done            1       one cycle, when the last flush decision has left
flush_active          1       a marker has reached DEC and its flush is running
====================  ======  ========================================================

The sequencer issues a flush decision only in a cycle in which the input
``decision_room`` is high (the output FIFO has a free entry beyond those
counted for the pipeline). The line advance (the end of a flush) comes back
to mpia_acs, mpia_scorer and mpia_line_store as ``line_advance``, one cycle,
when the flush writes and the scrub are done.

10 Floorplan
============

10.1 Outline
------------

The core is sized from the synthesized netlist at 62% starting
utilization and an aspect ratio of 1.4 to 1. Release 2.0 keeps this
outline, because it is a drop-in replacement for release 1.3, and its
smaller netlist then starts at a lower utilization. The flip-flops are counted at
the size of their scan cells, because the scan swap follows the floorplan
at once and placement starts from those cells. The figures below are from
run r03.

=============================  =======================
Quantity                       Value
=============================  =======================
standard cells, synthesized    1.525 mm2
standard cells, scan swapped   1.819 mm2
macros                         1.245 mm2
core                           2,635.68 x 1,882.44 um (4.962 mm2)
die                            2,655.84 x 1,905.12 um (5.060 mm2)
starting utilization           61.8%
=============================  =======================

The macros are 12 of 0.0797 mm2 and 3 of 0.0963 mm2. The die adds 10.08 um in x and 11.34 um in y around the core for the pins
and the grid's edge. A row of six 512x32 macros is 2,500 um wide, so the
core must be at least that wide with room for the gaps. A smaller ZONES
would give too narrow a core (run r01).

10.2 Regions
------------

The regions follow the data flow from the west edge to the east edge.

==========  ========================================================  ==============
Region      Contents                                                  Orientation
==========  ========================================================  ==============
north row   6 line-store macros, banks 0 and 1 of slots 0, 1 and 2    R0, pins south
south row   6 line-store macros, banks 2 and 3 of slots 0, 1 and 2,   MX, pins north
            3 each side of a 100 um pin window
west band   3 two-port macros in a column, each facing an 88 um pin   MX, pins north
            channel that holds its wrapper's registers alone
middle      input stage and crossing FIFO (west), scorer, ACS,
            output stage (east)
==========  ========================================================  ==============

Each slot's four banks are read in one cycle as the four bins around one
position, so a slot is a 2 x 2 group, banks 0 and 1 above banks 2 and 3.
The macros' signal pins are on Metal2 along one long edge, which faces the
logic. Nothing is rotated, so the macros' Metal4 supply pins cross the
Metal5 stripes. The narrow gaps between macros in a row carry hard
placement blockages. The pin channels of the two-port column are exclusive
placement regions for the wrapper registers, because a DOUT net across the
column would exceed the macro's 64 fF output limit. They are 88 um wide
rather than the planned 80 um, because every net of a channel leaves at its
east end, and a trial global route overflowed at 80 um.

10.3 Pins
---------

The ``fe_`` pins are on the west edge below the two-port column, beside
the crossing FIFO. The ``pt_`` pins are on the east edge beside the output
stage. Clocks, resets, scan, test mode and status pins are in the south
window, with the clock pins on Metal4. Signals use Metal1 to Metal5, and
nothing is routed above Metal5.

11 Clocks, power and test
=========================

11.1 Clock trees
----------------

``clk_core`` enters in the south window on Metal4 and is distributed by a
designed H-tree fitted to the area where its sinks lie, not to the die,
because the two-port column blocks Metal4 in the west band. The trunk, from
the root to the last stage before the leaves, is routed on Metal4 and
Metal5 with a non-default rule of twice the minimum width and spacing,
which the grade's script reads from the technology LEF (0.40 um width and
0.42 um spacing). ``clk_fe`` gets a tree of the same kind over the write
side of the crossing FIFO.

The trunk is every clock net that drives a further clock cell, traced from
the clock port through each buffer, delay cell and clock gate: the H-tree
down to the taps and gate taps, the buffer stages that the leaf trees add
below them, and the nets of the gates and their drivers, down to the nets
into the leaf buffers. A net that drives a clock cell and sinks as well is
a trunk net. A net that drives sinks alone is a leaf net and takes the
default rule. The trunk report traces each clock in the same way on the
routed database and lists every segment of every trunk net by layer, width
and spacing. A lower-layer piece within 1 um of a pin of its net counts as
pin access.

The 18 macro clock pins are clocked ahead of the DOUT registers by the
least advance that closes the SRAM read path. Placement showed the read
paths short by up to 0.225 ns with ideal clocks (run r03). The clock stage
moves each macro clock pin up its leaf tree one stage at a time until the
paths into the registers that take its read data meet setup, and no
further. The advance counts in the 0.6 ns skew target.

Insertion delay and skew are taken from the propagated clock arrival at
every sink, flip-flops and macro clock pins, at the slow corner with the
grade's late derate. Insertion is the largest arrival and skew the spread.
The limits are 3.0 ns on ``clk_core``, 2.7 ns on ``clk_fe`` and a skew of
0.6 ns. The per-channel state is clock-gated by channel with
``sg13g2_slgcp_1``, whose test enable is driven high by ``scan_en`` or
``test_mode``. The FIFO entries have gates of their own (section 11.4).

11.2 Power grid
---------------

The grid has Metal1 rails, Metal5 stripes over the macros across their
Metal4 supply pins (2.0 um at 20.16 um pitch), and TopMetal1 stripes
(2.2 um at 75.6 um pitch) that carry the block's supply pins. TopMetal2
belongs to the chip. The static IR drop limit is 3% on VDD and on VSS, fed
at the crossings of the chip's TopMetal2 straps with the block's TopMetal1
stripes, as the integration notes state.

11.3 Scan
---------

The flip-flops are swapped for ``sg13g2_sdfrbp_1`` after the floorplan and
before the grid, and stitched by location after global placement into 16
chains: 4 on ``clk_fe`` and 12 on ``clk_core``, so that no chain mixes
clock domains and no lockup latch is needed. Synchronizer stages are kept
in order, so no chain ends on a synchronizer's first stage. ``scan_en``
gets a buffer tree.

11.4 Clock gating of the FIFO entries
-------------------------------------

Release 2.0 clocks each FIFO entry through a gate of its own, because an
entry loads in few cycles and held its word through a multiplexer in
every other one, and gates two further groups that load in few cycles.
The gates and their enables are listed below. Each enable
is a decode of registers in the gate's own domain.

==================  ========  =====  =====  ===================================  ===========  =================
Group               Clock     Gates  Bits   Enable of entry e                    Test enable  Enable rate
==================  ========  =====  =====  ===================================  ===========  =================
crossing FIFO       clk_fe    64     54     write side running, FIFO not full,   ``scan_en``  1/64 of the cycles
entries                                     write pointer at e                                on average
output FIFO         clk_core  15     64     point pushed with the head full,     ``scan_en``  1/15 of the pushes
entries                                     write pointer at e                                with the head full
drop count and its  clk_fe    1      16     drop below saturation                ``scan_en``  0 on the workload
Gray copy
scrub queue         clk_core  4      18     an address enqueued, or the second   ``scan_en``  0.5 to 0.9% on
addresses of each                           moved to the head                                 the workload
bank
==================  ========  =====  =====  ===================================  ===========  =================

The first two groups are the FIFO entries. The last two are the groups of
16 or more registers with a load condition whose rate on the workload was
under one half, measured on the RTL over the testbench's power window
(``make enable_rates``). The groups with a load condition left without a
gate are listed below with the reason.

==============================  ========  =====  ===========  ====================================
Group                           Clock     Bits   Load rate    Reason
==============================  ========  =====  ===========  ====================================
decision registers of the ACS   clk_core  28     60%          loads in more than half the cycles
output FIFO head                clk_core  64     60%          loads in more than half the cycles
write and read pointers         both      14     by record    under 16 registers each
per-channel pointers and        clk_core  6      by echo      under 16 registers each
sequence numbers
scrub scan addresses            clk_core  10     by bank      under 16 registers each
==============================  ========  =====  ===========  ====================================

The registers without a load condition (pipeline stages and the SRAM pin
registers) load in every cycle and have nothing to gate.

An entry has no hold multiplexer, so its register takes the port word (or
the point) at every edge that the gate passes.

The new gates take ``scan_en`` alone as test enable. With ``test_mode``
high and ``scan_en`` low they follow their enables, so the FIFOs keep
their order in test mode outside shift, and scan capture observes the 84
enables. The per-channel gates keep ``scan_en`` or ``test_mode``.
In shift every gate is on and every chain shifts through the gated
registers, which the scan swap and stitch take like any other.

Each enable is launched by registers with asynchronous reset on leaves of
the same clock, and the gate's latch is transparent while its clock is
low. The latch therefore holds a known value from the first low phase of
the clock after reset. The enable is timed against the gate's clock pin,
which arrives ahead of the leaves, at the slow corner with the grade's
derates. It has several nanoseconds of setup slack, and its hold gains
from the later launch.

The gate cell, ``sg13g2_slgcp_1``, is the kit's integrated clock gate with
a test enable, and it is marked dont_use in the kit's Liberty as an
integrated clock gate is. Its Liberty gives setup and hold arcs from
``GATE`` to ``CLK`` at every corner, so each enable is timed as a register
input, and the flow's final report lists the worst of them. It has one
drive strength, and its fanout, like every cell's, is at most 8. An
entry's registers lie in the bit slices of the FIFO's read multiplexers,
spread over the whole FIFO, so each gate drives a strong buffer beside it,
which drives one stage of leaf buffers (gate, driver, at most 8 leaf
buffers at the centroids of their registers, at most 8 registers each).
The gate is placed at the centroid of its registers and is driven from a
gate tap beside the taps of ungated registers, at most 8 gates to a gate
tap, so that the gate, its driver and its leaf stage take the place of
the buffer stages of a tap's leaf tree. The trunk
goes on through the gate taps, the gates and their drivers down to the
leaf buffers (section 11.1), so only the nets from the leaf buffers to
their registers take the default rule. No gate tap drives more than 8
gates.

The clock limits hold at every sink, behind the gates and at the 18 macro
clock pins too: insertion delay at most 3.0 ns on ``clk_core`` and 2.7 ns
on ``clk_fe``, and a spread of at most 0.6 ns. On ``clk_core`` the spread
is a budget shared by three parts, and it is read at the clock stage before
routing and on the routed layout.

==================================  ==========  =======================================
Part                                Budget      Set by
==================================  ==========  =======================================
spread of the register leaves,      0.25 ns     the leaf trees and the balance, gated
gated ones included                             subtrees inside the ungated window
SRAM clock advance below the        0.30 ns     the least advance that closes the
earliest register leaf                          SRAM read paths
room left                           0.05 ns     estimate against routed arrivals
==================================  ==========  =======================================

The line-store read paths close first by clocking their capture registers
later, never past the latest register leaf of the clock, and only then by
a further SRAM advance, the least that closes them.

On the routed database the flow holds every clock pin of a clock inside a
window below its latest register: the skew limit less the 0.05 ns of room
(0.55 ns). A line-store macro clocked before the window gets its capture
registers clocked later by what its trim to the window costs in read
slack, and then the trim; the read paths keep their setup margin first,
and a macro that cannot reach the window with it stays where the margin
leaves it. A launching register that is clocked one stage earlier for the
paths that it launches (useful skew for setup) stays inside the same
window, behind a delay cell beside it where the stage above would clock
it before the window, and the stage above must not move the latest
register under it past the clock's latest by more than the balance
tolerance. The capture registers
are the supported scan cells with reset (``sg13g2_sdfrbpq_1`` and
``_2``). ``sg13g2_sdfbbp_1``, which release 1.3 used for 56 of them, is not
used, because the kit's standard-cell release notes declare it obsolete
and not recommended. The only cell of the kit's exclusion lists in the
block is ``sg13g2_slgcp_1``, besides the physical cells.

Power is measured by the sign-off power check on the testbench's workload
at the typical corner with the kit's Liberty. Release 1.3 drew 131.23 mW,
of which the registers of the crossing FIFO entries took 12.39 mW and
those of the output FIFO entries 5.39 mW, their hold multiplexers and leaf
buffers not included. The target of release 2.0 is at most 115.0 mW. If
the entries' registers kept only the share of their clock edges that load
(1/64 and about 1/15), they would draw about 0.2 and 0.4 mW. The 79 gates
clocked in every cycle cost about one register each (0.3 mW together),
which leaves about 113.9 mW before the savings in leaf buffers and hold
logic, and 1.1 mW of margin. If the measurement misses, the next groups
are those that the power report ranks, gated as the table below states.

12 Changes after release
========================

A change after a release is made as a functional ECO on the released
routed database. The released RTL, testbench, constraints and flow stay as
they are, so that the flow rebuilds the released database byte for byte.
The ECO's RTL and testbench changes are patches that the build applies to
a copy, and the copy is synthesized as the release was, which gives the
reference of the ECO's equivalence. The ECO itself is a script of netlist
edits on the routed database. Its new cells go into the fill nearest their
pins, no released cell moves, only the touched nets are routed again, and
every path through a new cell must keep at least the worst setup and hold
slack of the release at sign-off. It is signed off with the release's
limits and modes, against a frozen table of the released layout. A new
release, such as 2.0, is built instead from its RTL through the whole
flow and signed off on its own, and the rule applies to changes after it.

A timing ECO changes no logic: it sizes cells in place, adds delay cells
and clocks registers later within the arrival window on the released
routed database, with the supported cells alone, decided from a timer
that times the layout as sign-off does, and it is signed off against a frozen table
of the layout it starts from, with the release's clock trees unchanged.

The ECOs of the block are listed below.

=====  ========  ==========================================  =========  ==============================
ECO    Release   Change                                      New cells  Registers
=====  ========  ==========================================  =========  ==============================
1      1.2       reset handshake of the crossing FIFO        3          none added; the hold
                 (section 7)                                            synchronizer and the request
                                                                        register changed
2      1.3       timing with the kit's standard-cell         177        none added; 8 cells sized in
                 Liberty (revision 0.1.4) at every corner               place; the 56 read registers of
                                                                        SRAM read paths under the
                                                                        margin on sg13g2_sdfbbp_1
=====  ========  ==========================================  =========  ==============================

ECO 1 adds no register, so the 16 scan chains of section 11.3 are those of
release 1.1. Its three cells sit between registers of the chains and
leave every scan connection where it was. ECO 2 adds no register either;
113 of its delay cells sit in scan connections (between a register and
the scan data pin of the next), which keeps the chains' order, and its 56
read registers keep their place in the chains with their new cell.

Release 2.0 is built from its own RTL, in which ECO 1's handshake is part
of section 7, and its chains are stitched from its own netlist. ECO 2's
capture cell, ``sg13g2_sdfbbp_1``, is declared obsolete and not
recommended by the kit's standard-cell release notes (revision 0.1.3
changes), and release 2.0 does not use it (section 11.4).
