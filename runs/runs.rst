.. =====================================================================
.. runs.rst : table of the flow runs of baldachin
.. =====================================================================

==============
Flow run table
==============

Every run that decided something is listed below, with the stage it
reached and its figures at that stage. Slack is setup at the slow corner
with the grade's derates, ideal clocks before the clock tree. Area is the
standard-cell area of the placed design. A record of each run is in this
folder under the run's name. The commit identifiers of r01 to r05 belong
to an earlier history of this repository that is not kept here; from r06
on they name commits of this history. For r06 to r08 the slack columns
are sign-off's. Runs r08 and r09, from clean checkouts, are releases 1.0
and 1.1. Run r10 is release 1.1 rebuilt with its first functional ECO
(ECO 1) on the routed database, release 1.2; its area is the ECO
layout's. Run r11 adds the timing ECO (ECO 2) that moves sign-off to the
kit's standard-cell Liberty and left its setup goal open; run r12 gives
the SRAM read paths' capture registers a cell with a shorter setup time
and is release 1.3. The slacks of r11 and r12 are timed with the kit's
copy, those of r08 to r10 with the flow platform's. Run r13 is the
first layout of release 2.0, a new implementation with clock-gated FIFO
entries; its TNS is the flow's on the hand-off parasitics. The trials of the area recovery (t1 to t8), the rejected ones
among them, are tabled in the record of r09.

====  =======  ============  ========  =========  ========  ========  =====  ===========  ==================================
Run   Commit   Stage         WNS (ns)  TNS (ns)   Hold      Overflow  DRC    Area (mm2)   Decided
====  =======  ============  ========  =========  ========  ========  =====  ===========  ==================================
r01   1bc5a4c  synthesis     -1.26     n/a        n/a       n/a       n/a    1.512        ZONES stays at 8 (r01)
r02   1bc5a4c  placement     -0.335    -37.33     n/a       n/a       n/a    1.862        BUS stage on the neighbor buses
r03   113d4e1  placement     -0.225    -44.56     n/a       n/a       n/a    1.882        only SRAM read paths fail
r04   4cbc47a  sign-off      -0.207    -0.441     +0.015    74        0      2.012        trunk names, trunk layers
r05   1bf0650  sign-off      +0.028    0          +0.062    0         0      2.041        the open items of the pending list
r06   c29c02c  sign-off      +0.039    0          +0.092    0         0      2.022        tie cells and port buffers
r07   6fb21a3  sign-off      +0.040    0          +0.092    0         0      2.094        test_mode repair, clock pin slew
r08   aa24a76  sign-off      +0.071    0          +0.081    0         0      2.062        SIGNOFF PASS, release 1.0
r09   ac0abcb  sign-off      +0.037    0          +0.050    0         0      1.900        SIGNOFF PASS, release 1.1
r10   1fccf5b  sign-off      +0.037    0          +0.050    0         0      1.900        SIGNOFF PASS of ECO 1, release 1.2
r11   d4636e2  sign-off      +0.028    0          +0.052    0         0      1.902        ECO 2 on the kit's Liberty, release 1.3
r12   97ec1bb  sign-off      +0.045    0          +0.052    0         0      1.903        SIGNOFF PASS of ECO 2, release 1.3
r13   841c638  sign-off      -0.119    -12.316    +0.004    0         0      1.826        first gated layout, 109.4 mW
r14   55800f4  sign-off      -0.119    n/a        n/a       0         0      n/a          release trials of 2.0, open items
r15   09d641a  sign-off      +0.034    0          +0.048    0         0      1.860        pins from 1.3, clock stage, launch advance
r16   2bcb8a7  ECO trial     -0.088    -3.306     +0.060    0         n/a    n/a          skew window in the ECO stage
r17   a5efe67  sign-off      -0.007    -0.043     +0.048    0         0      1.866        trunk rule down to the leaf buffers
====  =======  ============  ========  =========  ========  ========  =====  ===========  ==================================
