.. ===========================================================================
.. interface.rst : ports, links and registers of snowdrop-sbfd
.. ===========================================================================

==========================
snowdrop-sbfd interface
==========================

This document gives every port and register of the block and of its slice,
with the outcome wherever two requests can meet on one address or resource.
Behaviour behind the ports is given in the snowdrop-sbfd specification.
All times are in core clock cycles unless stated.

1 Top-level ports
=================

1.1 Clocks and resets
---------------------

The block has three clocks and one active-low reset for each, as given in
the following table. Resets are asserted asynchronously and released
synchronously inside the block (specification, section 12).

============== ====== ================================================ =========
Port           Dir    Description                                      Edge
============== ====== ================================================ =========
``core_clk``   in     core clock, 1.35 GHz (740.7 ps)                  west, mid
``axi_clk``    in     register clock, 675 MHz, rising edges on
                      ``core_clk`` rising edges                        north
``tod_clk``    in     time-of-day clock, 312.5 MHz, asynchronous       north
``core_rst_n`` in     core reset, at least 16 ``core_clk`` cycles      north
``axi_rst_n``  in     register reset, at least 8 ``axi_clk`` cycles    north
``tod_rst_n``  in     time-of-day reset, at least 16 ``tod_clk``
                      cycles                                           north
============== ====== ================================================ =========

1.2 Header ports
----------------

Each pipe k (0 to 7) has one header input and one header output, clocked by
``core_clk``. The fields are given in the following table, in pin order from
north to south. Inputs are on the west edge beside slice k, outputs on the
east edge beside slice k. A header applied to ``pk_hdr_in_*`` in cycle n
appears on ``pk_hdr_out_*`` in cycle n + 10, for every header, valid or not.

=================== ===== =========================================================
Field (suffix)      Bits  Meaning
=================== ===== =========================================================
``valid``           1     the vector carries a header
``meta``            13    ingress and parse flags; bit 0 is set when the parser
                          found IPv6 and UDP; passed through unchanged
``src_addr``        128   IPv6 source address
``dst_addr``        128   IPv6 destination address
``src_port``        16    UDP source port
``dst_port``        16    UDP destination port
``state``           2     BFD state (3 is Up)
``my_disc``         32    BFD my discriminator
``your_disc``       32    BFD your discriminator
``seq``             16    sequence number of the probe
``stamp``           32    time stamp, low 32 bits of nanoseconds
=================== ===== =========================================================

The full names are ``pk_hdr_in_FIELD`` and ``pk_hdr_out_FIELD``. The vector
is 416 bits on each side.

1.3 Descriptor port
-------------------

Probe descriptors leave on a valid/ready port at the north end of the east
edge, clocked by ``core_clk``. A descriptor is transferred in each cycle in
which ``desc_valid`` and ``desc_ready`` are both 1. ``desc_valid`` and
``desc_data`` come from registers and do not depend on ``desc_ready`` in the
same cycle. Once ``desc_valid`` is 1, the descriptor is held until it is
transferred. The port can transfer one descriptor in every cycle.

================== ===== =============================================
Port               Dir   Description
================== ===== =============================================
``desc_valid``     out   a descriptor is offered
``desc_ready``     in    the packet generator takes it
``desc_data``      out   128-bit descriptor (table below)
================== ===== =============================================

The descriptor layout is given in the following table.

========== ===== ==========================================================
Bits       Width Field
========== ===== ==========================================================
127:125    3     slice
124:115    10    session
114:112    3     flags: bit 112 is set when the session was down at issue,
                 bits 114:113 are 0
111:80     32    your discriminator (the context's reflector discriminator)
79:64      16    segment list index
63:48      16    sequence number
47:0       48    transmit stamp, nanoseconds
========== ===== ==========================================================

The packet generator builds the probe with my discriminator
``{DISC_PREFIX[18:0], slice[2:0], session[9:0]}``, UDP destination port 7784,
the sequence number in ``seq`` and the low 32 bits of the transmit stamp in
``stamp``.

1.4 Register port
-----------------

The AXI4-Lite slave port is clocked by ``axi_clk``, with 18-bit byte
addresses and 32-bit data. ``s_axi_awprot`` and ``s_axi_arprot`` are ignored.

=================== ===== =====================================
Port                Dir   Width
=================== ===== =====================================
``s_axi_awvalid``   in    1
``s_axi_awready``   out   1
``s_axi_awaddr``    in    18
``s_axi_awprot``    in    3
``s_axi_wvalid``    in    1
``s_axi_wready``    out   1
``s_axi_wdata``     in    32
``s_axi_wstrb``     in    4
``s_axi_bvalid``    out   1
``s_axi_bready``    in    1
``s_axi_bresp``     out   2
``s_axi_arvalid``   in    1
``s_axi_arready``   out   1
``s_axi_araddr``    in    18
``s_axi_arprot``    in    3
``s_axi_rvalid``    out   1
``s_axi_rready``    in    1
``s_axi_rdata``     out   32
``s_axi_rresp``     out   2
=================== ===== =====================================

The slave serves one transaction at a time. A write needs both its address
and its data; the two may arrive in either order or together. When a read and
a write are both waiting while the slave is idle, the write is served first.
A write is waiting once its address or its data is valid. A read that starts
after a write's response has been given returns the value written. Responses
are OKAY (0) or SLVERR (2). SLVERR is given for an address that is not
mapped, a write with any ``s_axi_wstrb`` bit 0 (the write changes nothing), a
session configuration that is rejected, and any access that needs the core
domain while the core domain is in reset. The read data of an SLVERR response
is 0.

1.5 Time of day
---------------

``tod_time[63:0]`` is sampled on ``tod_clk``. It is a count of nanoseconds
that the chip's time-of-day unit advances by 3 or 4 each ``tod_clk`` cycle,
and it must be stable around each rising edge of ``tod_clk``.

1.6 Test ports
--------------

================= ===== ========================================================
Port              Dir   Description
================= ===== ========================================================
``scan_en``       in    1 shifts every scan chain
``test_mode``     in    1 in every test mode; bypasses the reset synchronizers
                        and enables every clock gate
``scan_in[5:0]``  in    chain inputs: 0 to 3 core, 4 register, 5 time of day
``scan_out[5:0]`` out   chain outputs, in the same order
================= ===== ========================================================

In functional use ``scan_en`` and ``test_mode`` are 0. Core chains 0 to 3 run
through the band's core registers and then through slices 0 to 7 in turn.

With ``test_mode`` at 1 and ``scan_en`` at 0 the clocks run as in functional
use, but every clock gate is enabled, so every register behind a gate loads
in every cycle. The band's link receivers hold each item in such registers,
which then all take the last beat of their link. Once ``test_mode`` has been
1 for three cycles with ``desc_ready`` at 1, every descriptor offered on
``desc_*`` therefore carries the same beat in both halves. The port's other
rules hold in functional use only.

2 Slice ports
=============

The slice ``sbfd_slice`` has the header ports without the ``pk_`` prefix on
its west and east edges, and the ports in the following table on its north
edge. Every port is clocked by ``core_clk``. Every input is registered at the
slice's edge before any logic, and every output comes from a register.
Slices 0 to 3 face the band directly. Slices 4 to 7 face the link stage
(section 2.3), which the band drives.

=================== ===== ===== ==================================================
Port                Dir   Bits  Description
=================== ===== ===== ==================================================
``core_clk``        in    1     core clock
``rst_n``           in    1     synchronous reset, active low, from the band
                                or the link stage
``slice_id``        in    3     slice number, tied off at the top
``time_now``        in    48    core copy of the time of day, low bits, two
                                cycles late
``cfg_req_valid``   in    1     a configuration request is on the bus (one cycle)
``cfg_req_write``   in    1     1 for a write
``cfg_req_all``     in    1     a write to every slice
``cfg_req_slice``   in    3     target slice when ``cfg_req_all`` is 0
``cfg_req_addr``    in    12    word address in the slice's window
``cfg_req_wdata``   in    32    write data
``cfg_rsp_valid``   out   1     response, one cycle
``cfg_rsp_error``   out   1     the request was rejected
``cfg_rsp_data``    out   32    read data, 0 for a write or an error
``desc_valid``      out   1     descriptor link, a beat this cycle
``desc_ready``      in    1     descriptor link, the band can take more
``desc_data``       out   64    descriptor link data
``rpt_valid``       out   1     report link, a beat this cycle
``rpt_ready``       in    1     report link, the band can take more
``rpt_data``        out   32    report link data
``scan_en``         in    1     scan shift
``test_mode``       in    1     test mode
``scan_in``         in    4     chain inputs
``scan_out``        out   4     chain outputs
=================== ===== ===== ==================================================

2.1 Configuration request and response
--------------------------------------

The band drives one request at a time on the shared request bus, with
``cfg_req_valid`` high for exactly one cycle. A slice takes the request when
``cfg_req_all`` is 1 (writes only) or ``cfg_req_slice`` equals its
``slice_id``. Every slice that takes a request answers it with exactly one
response, a cycle with ``cfg_rsp_valid`` high, between 2 and 12 cycles after
the request. The slice as built answers 3 to 7 cycles after the request
reaches its pins. The band starts no new request until every slice that took
the last one has answered, and it waits for the answers without a time
limit. A request that reaches a slice while its ``rst_n`` is low gets no
response.

The register bridge in the band drives the request from its own register.
Slices 0 to 3 take the bus through one more register in the band, and slices
4 to 7 through the link stage's register, so the request reaches every
slice's pins in the same cycle. The responses of slices 4 to 7 pass the link
stage on their way back. The cycles are given in the following table,
counted from the cycle in which the bridge drives ``cfg_req_valid``.

=================================== ============= =============
Event                               Slices 0 to 3 Slices 4 to 7
=================================== ============= =============
request at the slice's pins         1             1
response at the slice's pins        4 to 8        4 to 8
response at the band's inputs       4 to 8        5 to 9
=================================== ============= =============

Both ranges at the band lie inside the window of 2 to 12 cycles. A broadcast
write collects the answers of the two groups one cycle apart.

A write through the register port reaches every slice in the same cycle.
Let h be the rising edge of ``axi_clk`` at which the slave takes the later of
the write address and the write data. The steps are given in the following
table in edges of ``core_clk`` after h.

============ ================================================================
Edge         Event
============ ================================================================
h + 2        the register slave passes the access to the core domain
h + 3        the bridge drives ``cfg_req_valid``
h + 4        ``cfg_req_valid`` is at the pins of every slice, 0 to 7
h + 5        the slice's own request register holds it
h + 7        a slice register (CTRL, DISC_PREFIX, INTERVAL, the reflector
             table) holds the written value
============ ================================================================

The count is one number, not a range, because ``axi_clk`` is made from
``core_clk`` with aligned rising edges and is timed as synchronous to it, so
the access crosses without a synchronizer. It holds whenever the bridge is
idle and the slices have left reset as described next. The same count holds
for a read, with h the edge at which the slave takes the read address.

A configuration request never starts before every slice's own reset register
has been released. With the edges of the specification's section 12 (e1 is
the first rising edge of ``core_clk`` at which ``core_rst_n`` is 1), the
band's core logic leaves reset at e4, the slices' ``rst_n`` ports rise at e6,
and each slice's own register of ``rst_n`` holds 1 from e7. The bridge takes
no access from the register slave until e7, so the slave passes its first
access on at the first ``axi_clk`` edge after e7, which is e8 or e9. The
bridge then drives ``cfg_req_valid`` at e9 or e10, and the request reaches
the slices' pins at e10 or e11. An access that needs the core domain and
that the slave takes at e2 or earlier gets SLVERR (section 1.4). One taken at
e3 or later waits in the slave and completes, and this holds for the band's
own registers as well.

2.2 Descriptor and report links
-------------------------------

Both links carry each item in two beats, upper half first, in two
consecutive cycles. For a report the upper half is word 1. The descriptor
link's beats are 64 bits wide and carry one 128-bit descriptor. The report
link's beats are 32 bits wide and carry one 64-bit report. The sender drives
valid and data from registers, and every beat with valid high is taken by the
receiver. The receiver drives ready from a register. The sender registers
ready on arrival and starts an item only in a cycle in which its registered
copy of ready is 1, so a slice sends at most one item every two cycles.

The receiver counts an item from its first beat and keeps ready high while it
holds at most one item, so a link that is drained as fast as it fills never
sees ready fall. Once ready falls, the items that the slice started while its
copy of ready was still 1 keep arriving. The link stage registers valid, data
and ready of slices 4 to 7 once more, which lengthens their round trip by two
cycles. The receivers are sized so that no beat is lost while the band takes
nothing, as given in the following table.

============= ======================================== ============ ==========
Slices        Registers on the round trip              Most items   Receiver
                                                       held, band   size
                                                       stalled      (items)
============= ======================================== ============ ==========
0 to 3        4: ready and valid at each end           4            4
4 to 7        6: the same, and ready and valid in the  5            5
              link stage
============= ======================================== ============ ==========

2.3 Link stage
--------------

The link stage (``sbfd_link_stage``, instance ``u_stage``) lies in the channel
between slices 3 and 4. It registers every wire between the band and slices
4 to 7 once, in both directions. The band registers the shared buses to
slices 0 to 3 once more, so every slice sees ``time_now`` and the request bus
at the same latency. The latencies are given in the following table in
``core_clk`` cycles.

=========================== ================================ ======== ========
Signal                      Counted from                     Slices   Slices
                                                             0 to 3   4 to 7
=========================== ================================ ======== ========
``time_now``                the band's core copy (TIME_LO)   2        2
                            to the slice's pins
``cfg_req_*``               the bridge's register to the     1        1
                            slice's pins
``cfg_rsp_*``               the slice's pins to the band     0        1
``desc_valid``,             the slice's pins to the band's   0        1
``desc_data``, ``rpt_*``    receiver
``desc_ready``,             the band's receiver to the       0        1
``rpt_ready``               slice's pins
=========================== ================================ ======== ========

The value of ``time_now`` at a slice's pins in cycle n is the low 48 bits of
the core copy in cycle n - 2, so stamps taken in one cycle are equal across
pipes. The slices' ``rst_n`` keeps the edges of the specification's section
12 in every slice, because the link stage's reset register takes the place of
the band's second reset stage for slices 4 to 7.

3 Register map
==============

3.1 Address map
---------------

The address map is given in the following table.

===================== ========================= ===============================
Byte address          Region                    Storage
===================== ========================= ===============================
0x00000 to 0x0001F    band registers            register or core domain
0x0C000 to 0x0FFFF    every slice, writes only  core domain
0x10000 + k x 0x4000  slice k window (16 KB)    core domain
===================== ========================= ===============================

A read of the broadcast window returns slice 0's value. Addresses outside
these regions give SLVERR. Byte address bits 1:0 are ignored. A write to a
read-only register with every strobe set gets OKAY and changes nothing.

3.2 Band registers
------------------

The band's registers are given in the following table.

========= ============== ===== ==========================================================
Offset    Name           Type  Description
========= ============== ===== ==========================================================
0x00      ID             RO    0x5BFD0100
0x04      SCRATCH        RW    32 bits, reset 0, in the register domain
0x08      REPORT_COUNT   RO    [6:0] entries in the band's report FIFO
0x0C      REPORT_DROPS   RO    reports lost because the band's FIFO was full
0x10      REPORT_LO      RO    head report, word 0; 0 when the FIFO is empty
0x14      REPORT_HI      RO    head report, word 1; the read removes the head
0x18      TIME_LO        RO    core copy of the time, low word; the read holds
                               the high word for TIME_HI
0x1C      TIME_HI        RO    high word held by the last TIME_LO read; 0 until
                               the first TIME_LO read after a core reset
========= ============== ===== ==========================================================

A read of REPORT_HI with an empty FIFO returns 0 and removes nothing. Counters
are 32 bits, wrap, and are cleared only by the core reset.

3.3 Slice registers
-------------------

Each slice's window holds the registers in the following table. Offsets are
byte offsets in the window; ``cfg_req_addr`` is the offset divided by 4.

=============== ================ ===== ===============================================
Offset          Name             Type  Description
=============== ================ ===== ===============================================
0x000           CTRL             RW    [0] reflect enable, [1] match enable,
                                       [2] sweep enable; reset 0
0x004           DISC_PREFIX      RW    [18:0] prefix of this engine's discriminators
0x008           INTERVAL         RW    cycles between probe rounds; 0 stops rounds
0x00C           SLICE_INFO       RO    [2:0] slice_id, [31:16] sessions per slice
0x040           HEADERS          RO    headers received with valid set; one applied
                                       in cycle m is counted when ``rst_n`` was 1
                                       in m - 1 and m
0x044           REFLECTED        RO    requests reflected
0x048           REPLIES          RO    replies classified for this slice
0x04C           ACCEPTED         RO    replies accepted
0x050           REJECTED         RO    replies checked and rejected
0x054           UNCHECKED        RO    replies lost at a full check queue
0x058           PROBES           RO    probes issued
0x05C           DEFERRED         RO    probes deferred at a full descriptor FIFO
0x060           REPORT_LOSS      RO    reports lost at the slice's full report FIFO
0x100 + 8i      REFLECTOR_DISC   RW    entry i (0 to 15): discriminator
0x104 + 8i      REFLECTOR_VALID  RW    entry i: [0] entry valid; reset 0
0x1000 + 4s     STATUS           RO    session s: [2:0] status code,
                                       s below ``SESSIONS`` (448)
0x2000 + 8s     CONTEXT_DISC     RW    session s: reflector discriminator,
                                       s below ``SESSIONS``
0x2004 + 8s     CONTEXT_CONFIG   RW    session s: [31:16] segment list index,
                                       [15:8] detect multiplier, [7:0] flags,
                                       s below ``SESSIONS``
=============== ================ ===== ===============================================

Other offsets in the window, those of a session s at or above ``SESSIONS``
among them, give SLVERR. Reset values are 0 except where the table says
otherwise; the reflector table and CTRL are reset, the context words are in
SRAM and are not. Bits outside a register's fields read 0, and writes to them
are ignored.

3.4 Session configuration
-------------------------

A write of CONTEXT_DISC goes to a staging register of the slice, whatever the
session in its address. The staging register is reset to 0. A write of
CONTEXT_CONFIG for session s writes the staging register and the written word
into session s's context, and applies the operation *configured* to session s
(specification, section 7):

- With flags bit 0 set (enable), the detect multiplier must be 1 to 5. The
  session's transmit record is made invalid, its status becomes down (1) and
  its due bit is set, which holds back no round (specification,
  section 8.1). Any probe record of session s still in the write buffer is
  discarded, and any check or probe of session s in flight is cancelled.
- With flags bit 0 clear, the status becomes not configured (0) and the due
  bit is cleared. The context is written, and a check or probe in flight is
  cancelled in the same way.
- With flags bit 0 set and a multiplier of 0 or above 5, the write gets SLVERR
  and changes nothing.

A read of CONTEXT_DISC or CONTEXT_CONFIG returns the context word from the
SRAM when the session is configured, and 0 when it is not.

Let R be the cycle in which a request is on the slice's pins (section 2.1). A
write of CONTEXT_CONFIG takes the session's bank and writes its *configured*
operation in cycle R + 4, or in R + 5 when R + 4 is the reserved cycle of the
session's bank (specification, section 6.2). A read of CONTEXT_DISC or
CONTEXT_CONFIG takes the bank in the same cycle, R + 4 or R + 5, whether or
not the session is configured. A write of any other register acts in cycle
R + 2, and the register holds the new value from R + 3.

3.5 Reports
-----------

A report is 64 bits, given in the following table. Word 0 is read as
REPORT_LO and word 1 as REPORT_HI.

====== ======== ===== ===========================================================
Word   Bits     Width Field
====== ======== ===== ===========================================================
0      31:30    2     kind: 1 round trip, 2 up event, 3 down event
0      29:27    3     slice
0      26       1     reserved, 0
0      25:16    10    session
0      15:0     16    sequence number of the reply (0 for a down event)
1      31:0     32    round-trip time in nanoseconds, saturated at 0xFFFFFFFF;
                      0 for a down event
====== ======== ===== ===========================================================

A reply accepted while the session is up gives a round-trip report; one
accepted while the session is down gives an up event with its round-trip
time. A session that reaches its detect multiplier gives a down event.

4 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given
in the following table.

======================================== ============================================================
Case                                     Outcome
======================================== ============================================================
AXI read and write waiting together      the write is served first
AXI read after a write's response, one   the read returns the written value
address
Two status operations on one session,    applied in the order reply accepted, then aged, then
one cycle                                configured
Status operations in consecutive cycles  each applies to the value that the earlier ones left (no
                                         operation is lost)
Configuration of a session with a check  the check is rejected and the probe is not issued; an
or probe of it in flight                 enable leaves its due bit set and a disable clears it
Matcher and configuration on one bank    configuration goes first
Matcher, sweep and write buffer on one   in the bank's reserved cycle the sweep and the write buffer;
bank                                     the matcher waits
Report from the matcher and the sweep in the matcher's report is written first; a report that finds
one cycle                                the FIFO full is counted and lost
Check of a reply whose probe record is   the record is forwarded from the write buffer
still in the write buffer
Broadcast write                          every slice applies it; the response is SLVERR if any slice
                                         rejects it
Access needing the core domain during a  SLVERR at once; the core domain is not reached
core reset
Access to the core domain in the first    held in the register slave until every slice's own
cycles after a core reset                reset register is released, then served (section 2.1)
AXI reset with a core access in flight   the core access completes, its response is dropped
Time-of-day reset alone                  ``time_now`` holds its last value and resumes within 16
                                         ``tod_clk`` cycles of the release
Core reset alone                         headers, descriptors and reports in the core domain are
                                         lost; ``time_now`` and TIME_LO read 0 until the first
                                         sample after the release (specification, section 11)
======================================== ============================================================

A write of INTERVAL meets the round timer when it acts (section 3.4) in the
cycle in which the timer stands at INTERVAL - 1 and marks a round
(specification, section 8.1). The write wins. The timer returns to 0 and no
round is marked pending in that cycle, so the next round is marked when the
timer next stands at the new INTERVAL - 1. A round that was already pending
stays pending. A write that acts one cycle later finds the round already
marked, and one that acts a cycle earlier restarts the timer before it marks
the round.
