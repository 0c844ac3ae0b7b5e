.. =====================================================================
.. interface.rst : ports, formats and registers of baldachin
.. =====================================================================

=======================================
Baldachin-MPiA interface specification
=======================================

1 Overview
==========

Baldachin-MPiA takes the record stream of the lidar front end on ``clk_fe``
and sends one 64-bit point for each echo on ``clk_core``. Everything seen at
the ports is given here, fully enough to verify the block from. The
algorithm behind the points is given in the block specification, section 4.

The sizing parameter is ``ZONES`` (zones per echo, 8 as built, 4 to 10
accepted). ``CHANNELS`` is 4.

2 Ports
=======

The ports are grouped by the edge of the block on which they are placed.

=================  ===  =====  ==========  =====  ==============================================
Port               Dir  Width  Clock       Edge   Function
=================  ===  =====  ==========  =====  ==============================================
``fe_valid``       in   1      clk_fe      west   a record is offered in this cycle
``fe_record``      in   64     clk_fe      west   the record (section 3)
``pt_valid``       out  1      clk_core    east   a point is offered, driven from a register
``pt_data``        out  64     clk_core    east   the point (section 4), driven from a register
``pt_ready``       in   1      clk_core    east   the formatter takes the point
``clk_core``       in   1                  south  core clock, 130 MHz
``clk_fe``         in   1                  south  front-end clock, 100 MHz, asynchronous
``rst_core_n``     in   1      async       south  core reset, asserted low
``rst_fe_n``       in   1      async       south  front-end reset, asserted low
``test_mode``      in   1      static      south  1 in scan shift and capture, 0 in function
``scan_en``        in   1                  south  scan shift enable
``scan_in``        in   16                 south  scan chain inputs
``scan_out``       out  16                 south  scan chain outputs
``st_ready``       out  1      clk_core    south  the block takes records (section 6)
``st_overflow``    out  1      clk_core    south  at least one record was dropped
``st_drops``       out  8      clk_core    south  records dropped since a reset of either domain, saturating at 255
``st_flush``       out  1      clk_core    south  a marker flush is running (section 5.2)
``st_early``       out  1      clk_core    south  high for one cycle for each early decision; its point is written into the output FIFO at the fourth rising edge after ``st_early`` rises
``st_unresolved``  out  1      clk_core    south  high for the one cycle that follows each rising edge at which an unresolved point is transferred
=================  ===  =====  ==========  =====  ==============================================

The front-end port has no back-pressure. A record is written into the
crossing FIFO at every rising edge of ``clk_fe`` with ``fe_valid`` high,
unless it is ignored or dropped as sections 5.1 and 6 state. The block
takes records from the crossing FIFO in order. The point port is a valid/ready handshake. A point is
transferred at a rising edge of ``clk_core`` with ``pt_valid`` and
``pt_ready`` both high. While ``pt_valid`` is high and ``pt_ready`` low,
``pt_data`` holds its value and ``pt_valid`` stays high.

The scan ports have no function with ``test_mode`` and ``scan_en`` low. In
the RTL ``scan_out`` is tied low, and the chains are stitched after
placement.

3 Record format
===============

A record carries its type in bits 63:62. Bits not listed are ignored.

===========  ====  =========================================================
Type         Code  Fields
===========  ====  =========================================================
emission     00    [61:60] channel, [31:0] TDC time of the emission
echo         01    [61:60] channel, [59:51] bin, [47:40] intensity, [31:0] TDC time of the echo
marker       10    none: the scan line ends
config       11    [59:56] register address, [15:0] value
===========  ====  =========================================================

TDC times are free-running 32-bit counts, and every difference of two times
is taken modulo 2^32.

3.1 Configuration registers
---------------------------

A configuration record writes one register. Bits of the value above the
register's width are ignored, and an address not in the table is ignored.
Configuration takes effect in record order: a record ahead of the
configuration record is processed with the old value, and a record behind it
with the new one. Every register returns to its reset value on
``rst_core_n``, and ``rst_fe_n`` leaves them as they are.

=======  ==========  =====  =====  =============================================
Address  Name        Width  Reset  Function
=======  ==========  =====  =====  =============================================
0        BASE        4      0      base zone, used as min(BASE, 16 - ZONES)
1        W_NEAR      4      4      weight of neighbors in line n-1
2        W_FAR       4      2      weight of neighbors in line n-2
3        W_PREV      4      2      weight of the previous echo's hypotheses
4        PENALTY     8      24     cost of a zone change between two echoes
=======  ==========  =====  =====  =============================================

A change of BASE applies to echoes behind the configuration record. An echo
keeps the base zone in force when it arrived until its point is sent.

4 Point format
==============

Every echo that is written into the crossing FIFO gives exactly one point,
unless a reset is asserted before the point is sent. Section 6 states which
echoes a reset loses.

=========  ============  =======================================================
Bits       Field         Meaning
=========  ============  =======================================================
[63:62]    channel       channel of the echo
[61:53]    bin           bin of the echo
[52]       unresolved    1 when the chosen zone names no recorded emission
[51:48]    zone          chosen absolute zone (base zone of the echo plus zone index), also when unresolved
[47:40]    intensity     intensity of the echo
[39:32]    confidence    number of zones whose survivor agrees, 1 to ZONES; 0 if unresolved
[31:0]     range         echo time minus the chosen emission's time, modulo 2^32; 0 if unresolved
=========  ============  =======================================================

4.1 Order of points
-------------------

Points of one channel leave in the order in which their echoes arrived.
Points of different channels leave in the order of their decisions, which
the block specification fixes in record order (section 4.7). A testbench
may compare each channel's points in order and leave the interleaving of
channels free.

5 Throughput and back-pressure
==============================

The block can take one record in every ``clk_core`` cycle and send one
point in every cycle while ``pt_ready`` is high, except during a marker
flush and the clear after ``rst_core_n``. Back-pressure never stalls the
pipeline registers. The input stage takes a record only while the output
FIFO (16 points) has room for every point that records already in the
pipeline can still give.

The throughput figure is measured as follows. ``pt_ready`` is held low
until the crossing FIFO is full of echo records, every channel having 16
echoes pending. ``pt_ready`` is then raised and echoes go on at one per
``clk_fe`` cycle. With C the ``clk_core`` cycles from the first point to
the 128th, both included, the figure is N = 1000 x 128 / C, and it must be
at least 1000.

The block absorbs records at the full ``clk_fe`` rate without a drop as
long as ``pt_ready`` stays high and scan-line markers are at least 3,500
records apart, counted from one marker to the next (3,499 records between
them). With bins spread evenly over the four bin banks, markers 1,000
records apart, counted in the same way (999 records between them), are
enough. The derivation is in section 5.3 of the block
specification.

5.1 Drops
---------

The crossing FIFO holds 64 records. A record offered while it is full is
dropped. The drop is counted in ``st_drops`` (saturating at 255),
``st_overflow`` goes high and stays high until a reset of either domain,
and the next record that is written carries a gap (section 4.8 of the
block specification). The write side judges the FIFO full against the read
pointer as synchronized into ``clk_fe`` (two stages). When the core frees
an entry of a full FIFO, a record offered at the first or second rising
``clk_fe`` edge after that pop is still dropped, and one offered at the
third is written. A drop shows in ``st_drops`` at the fourth rising
``clk_core`` edge after the ``clk_fe`` edge that dropped it, and in
``st_overflow`` one edge later.

5.2 Marker flush
----------------

A marker is taken like any record. From the next ``clk_core`` cycle on,
``st_flush`` is high and no further record is taken. The records behind
the marker, a second marker included, wait in the crossing FIFO, and are
dropped once it is full. When the marker reaches the decision stage, the
pending echoes of channel 0, 1, 2 and 3 are decided one per cycle, oldest
first, each only in a cycle in which the output FIFO has a free entry.
The line advances in the cycle in which the last of those points is
written into the line store, or later if the scrubber has not yet finished
the line's slot. In that cycle ``st_flush`` is still high and the first
record behind the marker is taken. ``st_flush`` is low from the next
cycle, unless that record is a marker.

A second marker directly behind the first has no echo to decide, but its
flush still waits for the scrub of the new line's slot, which starts at the
line advance and takes at least 512 cycles. Two markers that close
together therefore drop records when records arrive at the full ``clk_fe``
rate.

5.3 Output FIFO full
--------------------

While ``pt_ready`` is low, the output FIFO fills and the input stage stops
taking records once every free entry is claimed by a record in the
pipeline. No point is lost, repeated or reordered. A flush decision waits
for a free entry, while normal and early decisions use the entry that their
record claimed. ``pt_valid`` stays high and ``pt_data`` holds its value
until the point is transferred. The crossing FIFO then fills, and records
are dropped as section 5.1 states. After ``pt_ready``
rises, a point leaves in every cycle until the output FIFO is empty.
``pt_ready`` has no effect while ``pt_valid`` is low.

6 Resets
========

Both resets are asynchronous in assertion and synchronized in release, each
in the domain that it resets. No port accepts a transfer while the logic
behind it is in reset. The cycle counts below hold at the nominal clock
frequencies with every synchronizer resolving in its first cycle. A
synchronizer that resolves late adds one cycle of its own clock.

6.1 rst_core_n
--------------

``rst_core_n`` resets the whole core and the whole crossing FIFO, both
sides. The write side is reset through a ``clk_fe`` synchronizer of its
own, so both sides enter reset at the assertion. Metrics, survivors,
pending echoes, emission histories, configuration registers, line counter
and output FIFO are cleared. Records in the crossing FIFO and in the
pipeline and pending echoes give no point. ``pt_valid`` falls at the
assertion, so a point that is offered then is not transferred.

After the release the core clears all 12 line-store macros to empty words
(512 cycles). The write side runs again from the 12th or 13th rising edge
of ``clk_fe`` after the release, depending on the phase of the two clocks,
and the record offered at that edge is the first that is written. Records
written before the clear is done wait in the crossing FIFO, and records
beyond its 64 entries are dropped and counted. ``st_ready`` rises at the
515th rising edge of ``clk_core`` after the release (2 edges of the reset
synchronizer, the 512-cycle clear and the status register). It falls only
for a reset and the clear that follows it, not for a full FIFO or a flush.
The front end is expected to wait for ``st_ready``. ``pt_valid`` stays low
until the first point of a record taken after the release is ready, so
``pt_ready`` has no effect in the first cycle after the release.

6.2 rst_fe_n
------------

``rst_fe_n`` alone resets the write side of the crossing FIFO and empties
it. Records offered while it is asserted are ignored, not counted as drops.
The core finishes the records that it has already taken, and takes its last
record at or before the third rising edge of ``clk_core`` after the
assertion. It then holds, clearing its read side and forcing ``st_drops``
and ``st_overflow`` to 0, and ``st_ready`` falls. From the third rising
edge of ``clk_core`` after the assertion ``st_ready`` is low and
``st_drops`` reads 0, and from the fourth ``st_overflow`` is low. At the
first two edges ``st_drops`` can still take drops counted before the
assertion. Of the
records in the crossing FIFO at the assertion, those taken before the hold
are processed and the rest are lost, without a point and without being
counted as drops. Which of the last records are taken depends on the
phase of the two clocks and is not specified. The core's metrics, line
store, emission histories and configuration stay as they are, and the
output FIFO goes on sending points under the normal handshake, so
``pt_valid`` is not forced low and the point port is unaffected in the
first cycle after the release.

The write side runs again only after a full request and acknowledgement
with the core. Its reset indication is raised by the reset and stays high
until the write side has seen the core's hold high, and the write side
runs once it has then seen the hold low. The core holds while it sees the
indication high and leaves the hold one cycle after it sees it low. The
first record written is the one offered at the 10th or 11th rising edge of
``clk_fe`` after the release, depending on the phase of the two clocks,
and it carries a gap. The write side starts to run at the ``clk_fe`` edge
before that one, and ``st_ready`` rises at the third rising ``clk_core``
edge after that start, which is the first or second rising ``clk_core``
edge after the edge at which the first record is written.

6.3 A clock stopped during a reset
----------------------------------

Either reset may be asserted and released while the other domain's clock
is stopped. The block then behaves as in sections 6.1 and 6.2, with the
steps that need the stopped clock taken when it runs again. Outputs on
``clk_core`` keep their values while ``clk_core`` is stopped.

After ``rst_fe_n`` with ``clk_core`` stopped, the write side leaves reset
on ``clk_fe`` and waits for the core with its reset indication high. It
ignores every record offered while it waits, as during the reset, and
counts none as a drop. It waits for as long as ``clk_core`` is stopped.
When ``clk_core`` runs again, the outcome is the following:

- The core can take records at the first and second rising edges of
  ``clk_core``, because its synchronizers still show the crossing FIFO as
  it was before the reset. These are records written before the
  assertion, and they give their points.
- After the second edge the core holds. The records still in the
  crossing FIFO give no point and are not counted as drops, and no record
  is taken twice.
- From the third rising edge ``st_ready`` is low and ``st_drops`` reads
  0, and from the fourth ``st_overflow`` is low. At the first two edges
  ``st_drops`` can still take the drops that were counted before the
  reset and had not yet crossed.
- The first record written is the one offered at the 9th to 11th rising
  edge of ``clk_fe`` after the first rising edge of ``clk_core``, and it
  carries a gap. ``st_ready`` rises as section 6.2 states.

A full crossing FIFO at the assertion changes nothing of this, because the
write side writes no entry while it waits.

After ``rst_core_n`` with ``clk_fe`` stopped, the write side enters reset
at the assertion, because its reset synchronizer is asserted
asynchronously, and the records in the crossing FIFO are lost. The core
leaves reset and clears the line store on ``clk_core`` alone, and then
holds with ``st_ready`` low until the write side has run the handshake of
section 6.2. When ``clk_fe`` runs again, the first record written is the
one offered at the 12th or 13th rising edge of ``clk_fe`` from the first
one, as after a release in section 6.1.

When the two resets overlap, or one is asserted before the write side runs
again after the other, the ``clk_fe`` edge of the first written record is
not specified. That record carries a gap, and ``st_ready`` rises as
sections 6.1 and 6.2 state.

6.4 A record in the first cycle after a release
-----------------------------------------------

A record offered in the first ``clk_fe`` cycle after either reset is
released is ignored, because the write side is still leaving reset. It
gives no point, no drop and no gap of its own.

6.5 Test mode
-------------

With ``test_mode`` high, every reset synchronizer passes its reset input
straight through, so the core and the write side of the crossing FIFO leave
reset at the release of the port itself rather than two edges of their
clock later. The per-channel clock gates are forced on, so the
per-channel state (emission history, previous-echo hypotheses, metrics,
survivors and pending queues) is loaded in every cycle, and the block does
not keep its function. The gates of the crossing FIFO and output FIFO
entries, of the drop count and of the scrub queues are forced on only by
``scan_en``, so in test mode outside shift
each entry still loads only when it is written, and records and points
leave the FIFOs intact and in order. Registers without a reset hold unknown values
until they are loaded, and in test mode the per-channel state takes them
in every cycle, so a test-mode run starts from a scan load or from
traffic in function mode. In test mode the ``clk_fe`` edge of the first
record written after a release is not specified.
``test_mode`` is therefore for scan only, and ``scan_en`` high shifts the
chains. An echo of a channel with no emission, whose zones are all invalid,
still gives an unresolved point in test mode, which the testbench uses to
see the reset release.

7 Outcomes where requests meet
==============================

Several requests can meet on one address or resource. The outcome of each
is given below, grouped by resource. Where a case cannot occur, the reason
is given instead.

==============================================  =============================================================
Case                                            Outcome
==============================================  =============================================================
**Line store**
neighbor read and output write, same macro      Cannot meet. Reads go to the slots of lines n-1 and n-2, and
                                                writes and the scrubber to the slot of line n. The slots
                                                rotate only at a line advance, which waits for the last
                                                write of the line.
neighbor read and scrubber, same macro          Cannot meet, for the same reason.
output write and scrub read, same bank          The output write takes the port. The scrub read waits for
                                                the next cycle without an output write to that bank.
output write and scrub rewrite, same bank       The output write takes the port. The rewrite waits in a
                                                queue of two per bank.
output write to a word between its scrub read   The rewrite is cancelled, so the written point stays. This
and the rewrite                                 holds for a write in the cycle after the read, in the cycle
                                                of the rewrite and while the rewrite waits in the queue.
two echoes of one channel and bin in a line     Both give points. The later decision is left in the line
                                                store.
clear after ``rst_core_n`` and any access       Cannot meet, because no record is taken until the clear is
                                                done.
**Two-port macros**
emission-ring write and read, same entry        Cannot meet. An entry is overwritten by the 64th later
                                                emission of its channel, and the early-decision rule reads
                                                every entry before that (block specification, section 6.2).
echo-delay write and read, same entry           Cannot meet. An entry is read when its echo is decided,
                                                before 16 later echoes of its channel and those in the
                                                pipeline have been written, and it is overwritten only by
                                                the 64th later echo of the channel.
**Crossing FIFO**
record offered while full                       Dropped and counted (section 5.1).
pop that frees an entry of a full FIFO and a    Dropped at the first two rising ``clk_fe`` edges after the
record offered soon after                       pop, written from the third on (section 5.1).
reset and records that the core has not taken   Lost without a point or a drop (sections 6.1 and 6.2).
record in the first cycle after a release       Ignored (section 6.4).
**Output FIFO**
output FIFO full and ``pt_ready`` low           The input stops and flush decisions wait. No point is lost
                                                (section 5.3).
point push and point transfer, same cycle       Both happen, and the order of points is kept.
``rst_core_n`` asserted while ``pt_valid`` is   No transfer, because ``pt_valid`` falls at the assertion.
high
**Pipeline**
marker flush and records behind the marker      The records wait in the crossing FIFO until the line
                                                advances (section 5.2).
marker directly behind a marker                 It waits as any record, and its flush waits for the scrub
                                                of the new line's slot (section 5.2).
configuration record and echoes in flight       Takes effect in record order (section 3.1).
two configuration records to one register       The later one is in force, in record order.
normal, early and flush decisions, one channel  Cannot meet. A normal decision uses an echo's slot, an early
                                                decision an emission's slot, and a flush runs with no record
                                                in the pipeline.
echo of a channel with no emission yet          Every zone is invalid and the point is unresolved.
==============================================  =============================================================
