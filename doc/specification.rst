.. ===========================================================================
.. specification.rst : block specification of snowdrop-sbfd
.. ===========================================================================

============================
snowdrop-sbfd specification
============================

1 Design
========

snowdrop-sbfd is the seamless BFD (SBFD) reflector and initiator engine of a
segment-routing router. It runs at 1.35 GHz on ASAP7. Eight identical slices
each sit in line with one of the chip's eight ingress pipes. Each slice takes
one 416-bit header vector per cycle and returns it exactly 10 cycles later,
reflected if it is an SBFD request to one of this engine's reflector
discriminators, and otherwise unchanged. Each slice also acts as initiator for
its sessions. It issues probe descriptors to the packet generator, checks the
replies against the probes, keeps each session's status and reports round-trip
times and state changes. A band of shared logic at the north edge merges the
slices' descriptors and reports, holds the AXI4-Lite register port and brings
the time of day into the core clock domain.

``SESSIONS`` is a parameter of the package, a multiple of 32 from 256 to
1,024. The first synthesis at 1,024 gave 52,458 cells for a slice, of which
the status array took 26,326, about 25.7 cells a session. The value 448 brings
a slice nearest its planned 38,000 cells.

The design is built in two levels, given in the following table. A slice is
hardened once and placed eight times. The slice number reaches each copy on
the tie-off input ``slice_id``.

=========== ================ =========================================== ====== =========================
Level       Module           Contents                                    Copies SRAMs
=========== ================ =========================================== ====== =========================
slice       ``sbfd_slice``   header pipeline, classifier, reflector,     8      8 x ``fakeram_256x64``
                             reply matcher, session status, sweep and
                             transmit, slice registers
top         ``sbfd_top``     band (``sbfd_band``), link stage            1      none of its own
                             (``sbfd_link_stage``), port buffers,
                             channel repeaters, the eight slices
=========== ================ =========================================== ====== =========================

Ports, links, registers and the outcome of requests that meet are given in
the snowdrop-sbfd interface document, which is part of this specification.

1.1 Sizes
---------

The main sizes are given in the following table.

============================== =========================================
Item                           Value
============================== =========================================
sessions per slice             448 (``SESSIONS``), 3,584 in the block
status                         3 bits a session, in flip-flops
session record                 128 bits: context 64, transmit record 64
SRAMs per slice                8 x 256 x 64, 4 banks by 2 columns
check queue                    4 entries for each bank
write buffer                   1 entry for each bank
descriptor FIFO, slice         4 descriptors
report FIFO, slice             8 reports
report FIFO, band              32 reports
link receivers, band           4 items for slices 0 to 3, 5 for 4 to 7
reflector table                16 entries
header latency                 10 cycles
sweep pass                     2 x ``SESSIONS`` cycles (896)
============================== =========================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

``core_clk`` (740.7 ps) clocks the slices and the band's core logic.
``axi_clk`` (1,481.4 ps) is made outside the block from ``core_clk`` by
division by two, with rising edges aligned, and is timed as synchronous to it.
``tod_clk`` (3,200 ps) is asynchronous to both. Only the time-of-day capture
and its crossing run on ``tod_clk``.

2.2 Modes
---------

In the functional mode ``func`` the clocks run as above, and ``scan_en`` and
``test_mode`` are 0. In the shift mode ``shift`` every clock port carries the
200 MHz shift clock (5 ns), and ``scan_en`` and ``test_mode`` are 1. No chain
crosses a clock domain. Clock gates are integrated clock gate cells behind the
wrapper ``sbfd_clock_gate``, with their test enable driven by ``test_mode``.

2.3 Cycle count of a slice
--------------------------

A slice registers ``rst_n`` on arrival. Cycle 0 of a slice is the first cycle
in which that register holds 1, which is the cycle after the first one in
which ``rst_n`` is 1. The slice's cycle count n advances by one each cycle
from there. The bank schedule and the sweep follow n.

3 Header pipeline
=================

A header applied to ``hdr_in_*`` in cycle m appears on ``hdr_out_*`` in cycle
m + 10. Stage 1 is the input register and stage 10 the output register, so
the header is in stage k during cycle m + k. The pipeline never stalls. Only
the ``valid`` bit is reset. If ``rst_n`` is 0 in any cycle from m - 1 to
m + 8, the header leaves with ``valid`` 0. The receive time of a header is the
value of ``time_now`` at the slice's port in cycle m.

A header is classified from stage 1, and the result is held in stage 2 and
beyond. A reflected header is changed as stage 3 is loaded. The other stages
only carry the header. Every header, valid or not, is carried, so the data
stages are not clock gated.

4 Classification and reflection
===============================

4.1 Requests
------------

A header is a request to this engine when all of the following hold:
``valid`` is 1, ``meta[0]`` is 1, ``dst_port`` is 7784, CTRL reflect enable
is 1, and ``your_disc`` equals the discriminator of a valid entry of the
slice's reflector table.

A request is reflected. The output header has ``src_addr`` and ``dst_addr``
swapped, ``src_port`` and ``dst_port`` swapped, ``my_disc`` set to the
request's ``your_disc`` and ``your_disc`` set to the request's ``my_disc``,
``state`` set to 3 (Up) and ``stamp`` set to the low 32 bits of the receive
time. ``valid``, ``meta`` and ``seq`` are unchanged. REFLECTED counts it.

4.2 Replies
-----------

A header that is not a request is a reply for this slice when all of the
following hold: ``valid`` is 1, ``meta[0]`` is 1, ``src_port`` is 7784, CTRL
match enable is 1, ``your_disc[31:13]`` equals DISC_PREFIX, ``your_disc[12:10]``
equals ``slice_id`` and ``your_disc[9:0]`` is below ``SESSIONS``. The session
is ``your_disc[9:0]``. A reply passes the pipeline unchanged. REPLIES counts
it. Replies for other slices are neither checked nor counted.

A reply enters its bank's check queue at the end of cycle m + 1, with its
session, ``my_disc``, ``seq`` and the low 48 bits of its receive time. The
bank is ``session[1:0]``. A reply that finds its bank's queue holding four entries
at the start of the cycle, even if one leaves in that cycle, is counted in
UNCHECKED and is not checked. Its probe stays outstanding.

5 Reply matcher
===============

5.1 Issue
---------

The matcher issues at most one check per cycle, from the head of one bank's
queue. In cycle I, bank b is eligible when its queue holds an entry at the
start of I, cycle I + 1 is not bank b's reserved cycle (section 6.2), and no
configuration access takes bank b in cycle I + 1. Of the eligible banks, the
one whose head entered its queue first is chosen, and between heads that
entered in the same cycle, the lower bank.

5.2 Pipeline
------------

A check issued in cycle I reads both macros of its bank in cycle I + 1 (the
access cycle). Cycle I + 2 is the read cycle: the macro access, the 4:1 bank
select and the 32-bit compare of the context's reflector discriminator with
the reply's ``my_disc``. The write buffer's newest record of the session that
was in the buffer at the end of cycle I + 1 is used in place of the macro's
transmit record. In cycle I + 3 the sequence is checked, the round-trip time
is computed and the check's status operation is written.

5.3 Acceptance
--------------

A reply is accepted when, in cycle I + 3, all of the following hold: the
session's status is down or up, the context's reflector discriminator equals
the reply's ``my_disc``, the transmit record's sequence equals the reply's
``seq``, the reply's ``seq`` is not 0, and no *configured* operation on the
session was written in any cycle from I to I + 3. An accepted reply applies
the operation *reply accepted*, is counted in ACCEPTED and gives a report. A
reply that is not accepted is counted in REJECTED and changes nothing else.

The round-trip time is the receive time less the transmit stamp, modulo 2^48,
saturated at 2^32 - 1.

6 Memories
==========

6.1 Session records
-------------------

Each slice holds ``SESSIONS`` records of 128 bits in eight macros, four banks
by two columns, each behind the wrapper ``sbfd_sram_256x64``. The bank is
``session[1:0]`` and the row ``session[9:2]``. The words are given in the
following table.

======== ======== ===== ================================================
Column   Bits     Width Field
======== ======== ===== ================================================
0        63:32    32    reflector discriminator
0        31:16    16    segment list index
0        15:8     8     detect multiplier, 1 to 5
0        7:0      8     flags, bit 0 enable
1        63:48    16    sequence number of the last probe
1        47:0     48    transmit stamp of the last probe
======== ======== ===== ================================================

A transmit record with sequence 0 is invalid, since no probe carries sequence
0. The macro's read data is valid only in the cycle after a read, and a
write replaces the whole word.

6.2 Bank schedule
-----------------

Each macro makes at most one access per cycle. Bank b is reserved in every
cycle n with n mod 8 = 2b. In its reserved cycle bank b serves the sweep's
context read on column 0 and the write buffer's drain on column 1, and
nothing else. In every other cycle a configuration access goes first and the
matcher takes what is left. The sweep therefore never waits, and the write
buffer drains one record a bank every 8 cycles, which is the highest rate at
which the sweep writes records into it.

Under a stream in which every header is a reply to one bank, that bank is
lost to the matcher one cycle in eight, so at most one reply in eight is
counted in UNCHECKED. Replies spread over the banks are not lost.

6.3 Write buffer
----------------

A probe's transmit record enters the write buffer of its bank at the end of
cycle A + 1 (section 8.2), and is written to column 1 in the bank's next
reserved cycle, A + 8. The sweep's next record for that bank comes at the end
of A + 9, so one entry a bank is enough. A configuration of a session discards that session's records
from the write buffer.

7 Session status
================

7.1 Codes
---------

Each session has 3 bits of status, given in the following table, and a due
bit. Both are in flip-flops and reset to 0.

========= ======================================================
Code      Meaning
========= ======================================================
0         not configured
1         down
2 + m     up, with m probes sent since the last accepted reply
          (m = 0 to 5)
========= ======================================================

7.2 Operations
--------------

Every change of status is one of the operations in the following table,
applied to the current value in the cycle in which the operation is written.
An operation written in one cycle is seen by every operation written in a
later cycle.

=================== ================== ========================================
Operation           Written by         New value
=================== ================== ========================================
reply accepted      matcher, I + 3     up, m = 0; an up event if it was down
aged                sweep, A + 1       from up with m equal to the detect
                                       multiplier: down, with a down event;
                                       from up with m below it: up, m + 1;
                                       from down: down
configured          configuration      enable: down; disable: not configured
=================== ================== ========================================

When operations on one session are written in the same cycle, they apply in
the order reply accepted, aged, configured. So a session whose probe is
issued in the cycle in which a reply is accepted is left up with m = 1. A
round that starts in the cycle of a configuration marks the sessions as that
configuration leaves them. A round never starts in the cycle of an aged
operation (section 8.1).

With a detect multiplier of d, a session that gets no replies is declared
down at the sweep visit after its d-th unanswered probe, and that visit also
issues a probe.

8 Sweep and transmit
====================

8.1 Rounds
----------

INTERVAL sets the cycles between probe rounds. While INTERVAL is not 0, a
timer counts from 0 to INTERVAL - 1. In the cycle in which it stands at
INTERVAL - 1 it marks a round pending and returns to 0, so a round is marked
every INTERVAL cycles. A write of INTERVAL returns the timer to 0. A round
marked pending in cycle t can start from cycle t + 1, and a mark made in the
cycle in which a round starts stays pending.

The sweep counts the visits decided since the last round start, one in each
decision cycle A - 1 (section 8.2). A visit that finds a configured session
due and issues no probe, because CTRL sweep enable is 0 or the descriptor
FIFO has no room, returns the count to 0. A probe that a configuration
cancels does not. The count stops at ``SESSIONS`` and is 0 after reset.

A pending round starts in the first cycle in which no due bit of the slice is
set, or in which the count stands at ``SESSIONS`` and neither of the two
cycles before it issued a probe, cancelled later or not. The *aged*
operation of such a probe would otherwise clear the new mark of its
session. At the end of that cycle the due bit of every configured session is set, the
count returns to 0 and the round is no longer pending. A decision taken in
the cycle of a round start is not counted, since it saw the due bits as they
stood before the round's marks.

A count at ``SESSIONS`` means that every session has been visited since the
last round start, and that each one found due was probed. A round therefore
starts only after every session that the previous round marked has been
probed or configured again, so no session can be passed over for ever while
others are probed again.

A configuration sets or clears its session's due bit (interface,
section 3.4) but holds back no round. A session enabled after a round start
is due because of its configuration, not because of the round, and
configuration writes at any rate cannot stop the rounds.

8.2 Visits
----------

The sweep visits session s in every cycle A with A mod (2 x ``SESSIONS``) =
2s, which is bank ``s[1:0]``'s reserved cycle. The decision is taken in cycle
A - 1 from the status and due bit as they stand in that cycle:

- A session that is not configured has no due bit set, since rounds mark
  only configured sessions and a disable clears the bit.
- A configured session whose due bit is set, with CTRL sweep enable 1, issues
  a probe if the descriptor FIFO has room for it, and otherwise is counted in
  DEFERRED. Room means fewer than four descriptors held or committed at the
  start of cycle A - 1. A descriptor leaving the FIFO in that cycle frees
  nothing yet, and a probe cancelled in that cycle still counts. A deferred
  session keeps its due bit and is visited again on the next pass. A
  deferral neither ages the session nor counts a miss. DEFERRED counts it in
  cycle A - 1, even when a configuration in A - 1 to A + 1 meets the visit.
- Otherwise nothing happens.

A probe reads the session's context in cycle A. At the end of cycle A + 1 the
descriptor enters the descriptor FIFO, the transmit record enters the write
buffer, the operation *aged* is written with the context's detect multiplier,
the due bit is cleared and PROBES counts it. A *configured* operation on the
session written in any cycle from A - 1 to A + 1 cancels the probe, which
then does none of these.

Each probe takes the next value of the slice's sequence counter, which starts
at 1 after reset, advances by one for each probe issued and skips 0. A
cancelled or deferred probe takes no number. The transmit
stamp is the value of ``time_now`` at the slice's port in cycle A. The
descriptor's flag bit 0 is 1 when the session was down just before the probe
was aged, after any reply accepted in the same cycle.

9 Reports
=========

An accepted reply gives a round-trip report or an up event, and a down event
comes from the sweep. Both are written into the slice's report FIFO at the end
of the cycle after the one that writes their status operation, the matcher's
first. A report
that finds the FIFO full is counted in REPORT_LOSS. The slice sends reports to
the band over its report link, and the band merges the eight links round-robin
into the band's report FIFO. A report that finds the band's FIFO full is
counted in REPORT_DROPS. Fullness is judged before a removal in the same
cycle, so a report that arrives as REPORT_HI removes the head of a full FIFO
is dropped. Software reads the FIFO through REPORT_LO and
REPORT_HI.

10 Shared logic
===============

The band holds the units in the following table.

=================== ============ =================================================
Unit                Clock        Work
=================== ============ =================================================
descriptor merge    core         eight link receivers, round-robin over complete
                                 descriptors, output register on ``desc_*``
report merge        core         eight link receivers, round-robin, report FIFO
register slave      axi          AXI4-Lite slave, ID and SCRATCH
register bridge     axi, core    band registers, configuration bus to the slices
time of day         tod, core    capture, crossing and broadcast of the time
resets              all          synchronizers and the slice reset pipeline
link stage          core         registers between the band and slices 4 to 7,
                                 in the channel between slices 3 and 4
=================== ============ =================================================

The register slave passes every access other than ID and SCRATCH to the core
domain by a request and acknowledge pair of registers. The two clocks are
timed together, so the pair needs no synchronizer. Each level of the pair is
held until the other side has answered, which works for either clock ratio.

Each link receiver keeps ready high while it holds at most one item. It
holds four items on the links of slices 0 to 3 and five on the links of
slices 4 to 7, whose round trip through the link stage is two cycles longer
(interface, section 2.2). The descriptor merge offers one descriptor per
cycle on ``desc_*``, which is below the slices' combined rate of four a
cycle. When
the port is oversubscribed, the slices' descriptor FIFOs fill and the sweeps
defer probes, and section 8.1 keeps every session's turn.

After a core reset the register bridge holds every configuration request
back until each slice's own reset register has been released (interface,
section 2.1). A slice clears a request that reaches its pins before then,
and the register port would wait for its answer for ever.

10.1 Link stage
---------------

The reach from slice 7 to the band is about 720 um of M7, too far for one
cycle with balanced clocks. The link stage cuts it into about 410 um from the
band and 310 um to slice 7. It sits in the channel between slices 3 and 4,
where ``core_clk`` enters, and registers every wire between the band and
slices 4 to 7 once in both directions: ``time_now`` and the request bus once
for the four slices, and each slice's configuration response, descriptor
link, report link and ready. The band registers ``time_now`` and the request
bus once more for slices 0 to 3, so every broadcast reaches every slice with
the same latency. The slices are unchanged.

The stage's reset register takes the place of the band's second slice reset
stage for slices 4 to 7, so the slices' reset keeps its depth and edges. The
stage's valid and ready registers are cleared by that reset, and its data
registers have no reset. Every register of the stage is an ordinary
flip-flop, which the layout swaps for a scan flip-flop and stitches into a
core chain. The latencies at the slices' pins are given in the interface
document, section 2.3.

11 Time of day
==============

``tod_time`` is captured in a holding register on ``tod_clk`` and crossed to
the core domain by a toggle and its two-stage synchronizer. The core side
loads the holding register's value into its copy when the synchronized toggle
changes, and returns the toggle through a second synchronizer. The holding
register is loaded again only after the return toggle matches, so it is
stable whenever the core side loads it. The handshake refreshes the core copy
every 3 to 4 ``tod_clk`` cycles (9.6 to 12.8 ns), which is its resolution.
With ``tod_clk`` at 312.5 MHz and ``core_clk`` at 1.35 GHz it is every 3
cycles.

The core copy is broadcast to every slice as ``time_now`` through two
registers, the band's broadcast register and a second one in the band for
slices 0 to 3 or in the link stage for slices 4 to 7. Every slice sees the
core copy two cycles late, so stamps taken in one cycle are equal across
pipes.

The synchronizer flip-flops and the holding register have no reset, so a
reset of one side alone never shows the other side a false change. A
time-of-day reset clears only the capture side's toggle, and the core copy
keeps its value through it. A core reset clears the core copy, while the core
side keeps following the handshake without loading. The core copy (read as
TIME_LO) and ``time_now`` are therefore 0 from a core reset until the first
sample after the release. The core copy loads that sample within 4
``tod_clk`` cycles (12.8 ns) of e1 (section 12), and the sample was captured
at most one handshake before.

12 Resets
=========

Each reset is asserted asynchronously at its synchronizer and released after
two stages of its own clock. Two plain flip-flops follow each synchronizer,
so that every synchronous reset is asserted and released on a clock edge.
The band's core reset reaches the slices through two plain registers, given
in the following table, so all slices leave reset in the same cycle. In
``test_mode`` each reset port drives its domain directly.

=============== ================================= =================================
Slices          First stage                       Second stage, drives ``rst_n``
=============== ================================= =================================
0 to 3          ``u_band.slice_reset_first``      ``u_band.slice_reset_second``
4 to 7          ``u_band.slice_reset_first``      ``u_stage.slice_reset_second``
=============== ================================= =================================

The release is exact. Let e1 be the first rising edge of ``core_clk`` at which
``core_rst_n`` is 1, and e2, e3 and so on the edges after it. The band's core
logic leaves reset at e4, the slices' ``rst_n`` ports rise at e6, and cycle 0
of every slice (section 2.3) begins at e7. Assertion clears the synchronizer
at once, so the slices' ``rst_n`` falls at the fourth edge after
``core_rst_n`` falls, and ``desc_valid`` falls at the third.

``axi_rst_n`` clears the register slave at the third ``axi_clk`` edge after
it falls, and the slave's ready and valid outputs are 0 from the second. The
slave leaves reset at the fourth ``axi_clk`` edge at which ``axi_rst_n`` is 1.

The minimum length of each reset, and the effect of each reset alone, are
given in the following table.

=============== =============== ==============================================
Reset           Minimum length  Effect of that reset alone
=============== =============== ==============================================
``core_rst_n``  16 core cycles  Clears the slices and the band's core logic,
                                status, due bits, queues, FIFOs, counters and
                                configuration. Headers in flight leave with
                                ``valid`` 0. SRAM contents are kept but are
                                unused until sessions are configured again.
                                AXI accesses that need the core domain get
                                SLVERR while it lasts.
``axi_rst_n``   8 axi cycles    Clears the register slave and SCRATCH. An
                                access in flight is abandoned. A core access
                                already passed on completes.
``tod_rst_n``   16 tod cycles   Clears the capture side. ``time_now`` holds its
                                last value and resumes after the release.
=============== =============== ==============================================

No port accepts a transfer while the logic behind it is in reset: the header
outputs' ``valid`` bits and ``desc_valid`` are 0 during a core reset, from
the edges given above, and the register port's ready outputs are 0 during a
register reset.

13 Floorplan
============

13.1 Outline
------------

The outline is a tall rectangle, about 3.5:1. The band lies along the north
edge, and slices 0 to 7 are stacked below it from north to south, each across
the full width, all in R0, with channels of 8 um between them, but the one
above slice 4, which holds the link stage and is 11.958 um tall. Strips about
6 um wide at the west and east edges hold a buffer for each header port, in
line with its slice pin, and each hold buffer of a header net in line with
that net's pin. Header inputs of pipe k are on the west edge beside
slice k and outputs on the east edge, in field order from north to south.
``core_clk`` enters on the west edge at mid-height, between slices 3 and 4.
The link stage lies in the channel between slices 3 and 4 (section 13.4).
The other ports are on the north edge, except the descriptor port at the
north end of the east edge.

The main sizes are derived in the following table. Lengths are rounded to the
M4 and M5 track pitch of 0.048 um, so that slice pins fall on the top's
tracks.

============================== ============================================ ==============
Item                           Derivation                                   Value
============================== ============================================ ==============
slice cells, with scan         synthesis, flops counted as scan flops       about 7,100 um2
slice SRAMs                    8 x 16.72 x 42.00 um                         5,618 um2
slice core                     cells x 1.075 growth x 1.01 taps, plus       230.6 x 89.4 um
                               SRAMs, at 62%, 230.6 um wide
slice die                      core and a 2.16 um margin                    235.0 x 93.7 um
top width                      slice and two 6.048 um strips                247.1 um
slice pitch                    slice height and an 8.06 um channel          101.8 um
stage step                     slice height and an 11.958 um channel        105.648 um
band                           every row that the die-area goal leaves      37.8 um, 140 rows
                               above the stack, at least 5,124 um2 with
                               scan x 1.05 / 62%
die                            seven pitches, the stage step and the band   247.1 x 855.9 um, 3.46:1,
                                                                            211,496 um2
M7 tracks over slice 0         247.1 um / 0.064 um, less power straps       about 3,470
wires over slice 0             links of slices 1 to 7, two copies of the    about 1,200
                               shared buses
============================== ============================================ ==============

The width of 235 um replaces the plan's 220 um. The slice's cells came out
about 10% above the plan's estimate, and at 220 um the die would have been
3.97:1. The strips, the stage's channel and the band's rows are those of
release 1.1 (section 13.4); release 1.0 had 8.064 um channels throughout
and a die of 247.1 x 849.7 um.

13.2 Inside a slice
-------------------

The SRAMs form one row along the south edge. Each bank's two macros face each
other (MY and R0) across a pin channel of 14 um, and the four pairs are
centred under the matcher. The status array lies in the middle, the sweep,
configuration and link logic near the north edge, and the header pipeline
runs from west to east across the slice. A slice routes on M1 to M6 and the
top on M1 to M7, crossing the slices on M7 only. M8 and M9 carry the top's
power.

The slice's grid has M1 and M2 rails, M5 straps at a 2.7 um pitch and M6
straps at 5.4 um, which are its supply pins. The M5 straps cross the SRAMs'
M4 supply stripes with vias.

13.3 Top grid over the slices
-----------------------------

The top's grid runs from the M1 and M2 rails up to M9, whose straps are the
supply pins that the chip joins. Sign-off's drop analysis takes each slice's
whole current (82.53 mW, 117.9 mA) in at one terminal a net, at the middle of
the slice's M6 supply pins (x = slice origin + 117.477 um). A slice has 17
supply pins of each net on M6, 0.288 um wide, each VSS pin 0.096 um below a
VDD pin, the pairs 5.4 um apart.

Release 1.0's grid carried that current along the M6 pin to the nearest M7
strap, along M7 to the nearest M8 strap (1.6 um, every 10.8 um) and along M8
to the nearest M9 strap. Its drop split as in the following table (run t40,
whose layout is release 1.0's to the byte, sign-off run x12), along the
path of largest current from the worst slice's terminal to the M9 supply
pins; the analysis's own current and voltage files give the currents, and
the sheet and cut resistances are the platform's (``scripts/drop_split.py``).

============================= ============== ==============
Part                          VDD, slice 6   VSS, slice 3
============================= ============== ==============
M6 pin to the nearest M7      4.15 mV        11.46 mV
V6                            1.45 mV        1.35 mV
M7 to the nearest M8          7.14 mV        6.61 mV
V7                            0.53 mV        0.51 mV
M8 to the nearest M9          5.70 mV        4.24 mV
V8                            0.22 mV        0.25 mV
M9                            0.00 mV        0.00 mV
sum along the path            19.20 mV       24.43 mV
the analysis at the terminal  18.66 mV       23.38 mV
============================= ============== ==============

Two thirds of VDD's drop, 12.8 mV, runs sideways on M7 and M8 to vias that
stand up to 5.4 um away; of VSS's, the M6 pin between its nearest M7 strap,
1.63 um from the terminal, and the terminal. The grid is therefore built so
that no current runs sideways above M6:

- M8 straps of 0.48 um stand over each M6 supply pin of the slices, same net
  and row, every 5.4 um, 0.04 um from the other net's strap: 0.48 um is the
  widest strap for which the rules allow that spacing (0.5 um and wider
  want 0.5 um), and it covers its 0.288 um pin whole.
- M7 keeps its pairs of 0.544 um straps, 0.544 um apart (1.088 um centre to
  centre) every 10.88 um, 10% of M7, since the links route on M7.
- M9 straps stand over each M7 strap, same net: 0.96 um wide, the widest for
  which the rules want 0.5 um to the other net, 0.544 um apart as the M7
  straps are. A second pair of 1.6 um straps, 1.6 um apart, stands midway,
  1.808 um clear of the first, for the chip's bumps. M9 carries 47% metal.
- V6, V7 and V8 therefore stack at every crossing of an M7 strap and a
  slice pin: V6 4 x 7 cuts (0.544 x 0.288 um), V7 6 x 7 (0.544 x 0.48 um),
  V8 4 x 9 (0.48 x 0.96 um), at the cut pitches that the deck allows.
- The M7 pairs' offset is chosen so that each pair straddles the slices'
  centre line, each strap 0.544 um from it. This removes the analysis's
  pessimism on VSS, whose nearest strap stood 1.63 um from the terminal; it
  is no strengthening of the grid, and changes the drop of the slice as
  built, which draws its current over its whole area and every M7
  crossing, by under 1 mV. The margin is judged on VDD, whose nearest
  strap stood 0.541 um from the terminal before and 0.544 um after.

Sized from that split, VDD keeps its M6 part (about 4.2 mV) and its V6
part (1.5 mV), loses the M7 and M8 parts, and gains V7 and V8 parts from
arrays of 42 and 36 cuts in place of 147 and 196: an estimate of 8 to
10 mV (1.1 to 1.4%) against the aim of 14.0 mV (2.0%) and the limit of
16.8 mV (2.4%). On the layout of release 1.1 sign-off's drop check reads
8.66 mV (1.238%) on VDD and 8.68 mV (1.240%) on VSS, and the project's grid
solution 0.348% and 0.382% (run t53; Release 1.1 runs, sections 2 and 8).

Elsewhere the core grid is as before: M5 straps of 0.12 um every 5.4 um, M6
pairs of 0.288 um every 5.088 um in the channels, strips and band, and M8
straps of 1.6 um every 10.8 um outside the slices.

13.4 Routing room
-----------------

Global routing of release 1.0's layout read 12,301 tracks over capacity. The
global router's report, mapped by region, put them in three places, each
with its own cause:

- 9,390 in the link stage's channel on the north edge of slice 4, on M2, M4
  and M6, in every gcell row of the channel from x 21.7 to 205.8 um: the
  wires in and out of the stage's 1,293 cells need about 11% more
  horizontal tracks than the 8.064 um channel has. The channel grows to
  11.958 um, the most on the 0.048 um grid within 12 um, which gives 48%
  more.
- 2,670 in the west strip and 164 over slice 0's west edge, on M3, M5 and
  M7, at the ends of slice 0's header pins (y 712 to 730 and 795 to 806 um):
  the header nets' hold buffers joined the strips' group after their repair
  but stayed where the legalizer first found room, about 130 of slice 0's
  within 8 um above its north edge and about 130 of slice 1's in the channel
  between them, each wired back down to its pin. The strips held only 12 to
  13% of cells. Each such buffer is now put in line with its slice pin, in
  the middle of its strip, before legalizing; the strips keep their width.
- The band rose from 56 to 19,724 on M2, M4 and M6 once the stage's channel
  took 3.9 um of height and the band lost 1.9 rows (run t42). The band now
  takes every row that the die-area goal of 211,500 um2 leaves above the
  stack: 140 rows (37.8 um), 57% full.

With these, global routing read 451 tracks over capacity (run t48), 444
of them in the band's north half, 1 to 3 tracks on each gcell edge. Two
more causes lay there:

- The tree builder gives the upper half of each clock tree's levels a
  non-default rule at double spacing, and the band's 177 gated trees hang
  below its root. Their gates stand together beside the decoder of their
  enables, so the gated trees' upper nets run up to 80 um across the band:
  510 of the 529 ruled nets lay in the band, and at 308 of the 347 gcell
  edges over capacity as many ruled nets crossed as tracks were missing.
  The gated trees' nets take the default rule; the trunk and the band
  tap's, the link stage's and the AXI and time-of-day trees keep theirs.
- The AXI clock's pitch-long hops, which bring the AXI registers to the
  band's core latency, ran to and fro along the north edge beside the AXI
  and descriptor port nets. They run along the band's southern rows, 3 um
  above the band's clock tap.

On the layout of release 1.1 (run t53) global routing reads 31 tracks
over capacity, 1 to 2 at each of 28 gcell edges: 10 in the band's top row,
where the north port nets leave their buffers, and 21 at the channel ends
beside the strips, where the links between the band and the link stage
drop from M7 into the channels. Detailed routing clears them; the aim of
none is not met.

Each channel's M6 pairs are placed from that channel's own pin edge, the
north edge of the slice below it: the first pair 3.0 um above it, then every
5.088 um while a pair stays at least 1 um below the slice above; the same
pattern runs down the edge strips beside each slice to 1 um above its south
edge, and on through the band above slice 0. The top's floorplan check holds
each pair at least 1 um clear of both slices' edges.

14 Timing
=========

Setup closes at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF, with
22 ps setup and 8 ps hold uncertainty. The SRAMs are clocked about 80 ps ahead
of the slice's registers, which lengthens the read cycle to about 820 ps
against the 218 ps access, 4:1 select and 32-bit compare.

The SRAM's view has the typical corner only. It is timed at SS and FF with
its typical delays and twice the cells' derate (0.90 and 1.10), which is no
corner model, so every slack of a path that launches from or is captured by
an SRAM, and with it the slice's worst setup and hold, is an estimate. Scaled
as the kit's flops' clock-to-output is from TT (up to 1.58 at SS, down to
0.67 at FF), the access would leave the slice's SRAM read paths short at SS
(Release 1.2 runs, section 2). No port of the slice has a path through an
SRAM, so the top's timing, which reads the slice's views, does not rest on
the SRAM's view. The port budgets
outside the block are given in the following table.

==================== =========================== =================
Ports                Budget outside              Edge
==================== =========================== =================
``pk_hdr_in_*``      300 ps input delay          west
``pk_hdr_out_*``     300 ps output delay         east
``desc_*``           370 ps, both directions     east, north end
``s_axi_*``          800 ps, both directions     north
``tod_time``         1.4 ns input delay          north
==================== =========================== =================

The clock latency budget of each level is given in the following table. The
top's trunk brings ``core_clk`` from its pin at mid-height on the west edge to
the eight slice clock pins with equal latency, and the band's registers are
balanced to the slices' registers, which sit a slice's insertion delay behind
the slice pins. The AXI tree is built to the core tree's latency in the band,
since the two clocks are timed together.

================================== =====================================
Part of the core clock path        Budget
================================== =====================================
top trunk, pin to slice clock pins about 550 ps, within 12 ps of each other
slice insertion, pin to registers  about 200 to 225 ps
SRAM clock, ahead of the registers 71 to 76 ps
band registers                     trunk plus slice insertion, within
                                   10 ps
port registers, all levels         within 30 ps of their mean
================================== =====================================

The reach from the band to the link stage and from the stage to slice 7
each closes in one cycle, register to register, with at least 100 ps of
margin at sign-off.

Vt mix is limited to 35% SLVT cells. Static IR drop is at most 3% per rail,
counting 3 mW for each SRAM, shared as 0.6% in a slice and 2.4% at the top.

15 Verification
===============

The top-level testbench checks every slice against the reference model in
model/. Its sustained workload drives all eight pipes at one header per cycle
while the sweeps run and probes are issued and answered, and prints the
figures ``headers_per_kcycle`` (at least 1,000), ``sweep_pass_cycles`` (at
most 2,048, and 896 by design) and ``latency_min_cycles`` and ``latency_max_cycles`` (exactly
10).
