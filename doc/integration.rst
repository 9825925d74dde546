.. ===========================================================================
.. integration.rst : notes for chip integration of snowdrop-sbfd
.. ===========================================================================

==========================
snowdrop-sbfd integration
==========================

1 Design
========

Chip integration takes the block as one hard macro, ``sbfd_top``, which holds
the band and eight placed copies of the hardened slice ``sbfd_slice``. The
slice's own views are handed off as well, for timing across both levels.
Every figure below names the run that gave it, as the table of runs names
it. The top's figures are those of run t21. A register stage is being
added to the links in the channel on the north edge of slice 4 (plan
revision 2), so the top's outline, pins and power pins stay as given, but
its timing, insertion delay, drop and chain lengths will be taken again on
that layout and replace the t21 columns.

2 Outline and placement
=======================

Both levels are rectangles with their origin at the lower left corner, and
the LEF's ``FOREIGN`` origin is (0, 0). The outlines are given in the
following table.

=============== ====================== ========== ====== =====
Level           Size, um               Aspect     Place  Run
=============== ====================== ========== ====== =====
``sbfd_top``    247.104 x 846.720      3.43:1     R0     t21
``sbfd_slice``  235.000 x 93.690       2.51:1     R0     t21
=============== ====================== ========== ====== =====

The block must be placed in R0, with north up, since its header pins face
the pipes on the west and east sides. The slices stand inside the top at
the origins given in the following table, all in R0, at a pitch of 101.76 um.
The band lies above slice 0, up to the north edge.

======= =============== =======
Slice   Origin, um      Run
======= =============== =======
0       (6.048, 712.32) t21
1       (6.048, 610.56) t21
2       (6.048, 508.80) t21
3       (6.048, 407.04) t21
4       (6.048, 305.28) t21
5       (6.048, 203.52) t21
6       (6.048, 101.76) t21
7       (6.048, 0.00)   t21
======= =============== =======

3 Pins
======

3.1 Signal pins
---------------

Every signal pin lies on the die edge, as given in the following table.
Each edge is counted in the pin-order file ``LEVEL_pins.txt`` from north to
south on the west and east edges and from west to east on the north edge.
Each line gives the edge, the order on that edge, the pin, its layer and the
centre of its shape in um.

=========== ====== ===== ===== ======================================================
Level       Edge   Layer Pins  Contents
=========== ====== ===== ===== ======================================================
top         west   M4    3,329 ``pk_hdr_in_*`` of pipe k beside slice k, and ``core_clk``
top         east   M4    3,458 ``pk_hdr_out_*`` beside slice k, and ``desc_*`` at the
                                north end (130 pins, every fourth track)
top         north  M5    207   ``s_axi_*``, ``tod_*``, resets, clocks and test ports
slice       west   M4    416   ``hdr_in_*``
slice       east   M4    416   ``hdr_out_*``
slice       north  M5    247   links, configuration, time, scan and ``core_clk``
=========== ====== ===== ===== ======================================================

The header pins of each pipe follow the field order of the header, from
``valid`` in the north to ``stamp`` in the south, each field from its top bit
down. A top header pin stands on the same M4 track as the slice pin behind
it, so pipe k's 416 pins on each side span slice k's height. The upstream
pipe stage must abut the west edge and the downstream stage the east edge,
since each side leaves only 300 ps of the cycle outside the block (section
4.3). ``core_clk`` enters on the west edge at y = 403.020 um, in the channel
between slices 3 and 4.

3.2 Supply pins
---------------

The supply pins are given in the following table. The top's pins are its
M9 straps over the full height. The slice's are its M6 straps over the full
width, which the top joins with M7 straps.

=========== ===== ====== ============= ============ ========================
Level       Net   Layer  Straps        Width, um    Pitch, um
=========== ===== ====== ============= ============ ========================
top         VDD   M9     22            1.6          10.88, vertical
top         VSS   M9     23            1.6          10.88, vertical
slice       VDD   M6     17            0.288        5.4, horizontal
slice       VSS   M6     17            0.288        5.4, horizontal
=========== ===== ====== ============= ============ ========================

The chip's grid must join every M9 strap of each net from above, along its
length, and hold it at the rail. The block's drop figures take each M9
strap as a source at the rail, so a strap fed at one end only will drop
more than they show.

3.3 Drop
--------

The static drop limit of 3% a rail is shared out between the levels, 0.6% in
each slice and 2.4% in the top, so the block takes the whole 3% below its M9
pins, and the chip's drop down to them must be carried in the chip's own
budget. The measured drops are given in the following table. The slice's is
the router's analysis with 3 mW for each SRAM and the flow's default
activity, and its sign-off read 0.26% (run w5). The top's is the
project's grid solution with each slice's 82.5 mW spread over its supply
pins.

=========== ===== ========= ======= ================================ =====
Level       Net   Drop      Limit   Worst place                      Run
=========== ===== ========= ======= ================================ =====
top         VDD   0.401%    2.4%    M5 at (146.51, 842.67) um        t21
top         VSS   0.390%    2.4%    M5 at (5.92, 711.18) um          t21
slice       VDD   0.376%    0.6%    M1 at (128.52, 49.41) um         t21
slice       VSS   0.407%    0.6%    M1 at (124.85, 51.30) um         t21
=========== ===== ========= ======= ================================ =====

4 Clocks
========

4.1 Clock ports
---------------

The block has three clock ports. ``axi_clk`` must be made from ``core_clk``
by division by two, with rising edges aligned at the block's pins, since
paths between the two are timed as synchronous. ``tod_clk`` is
asynchronous to both.

============ ====== ===== ============== =============================
Port         Edge   Layer Period         Place, um
============ ====== ===== ============== =============================
``core_clk`` west   M4    740.7 ps       (0.042, 403.020)
``axi_clk``  north  M5    1,481.4 ps     (4.044, 846.678)
``tod_clk``  north  M5    3,200 ps       (166.476, 846.678)
============ ====== ===== ============== =============================

4.2 Insertion delay
-------------------

The insertion delay from each clock port to the registers is given in the
following table, in ps. It is the mean over the top's own registers, with
the range over every clock sink, the slices' clock pins included. A slice's
registers stand a further slice insertion behind its clock pin, as the
table's last row gives, and the band's registers are balanced to them.
The timing views carry these delays in their arcs.

================================ ====== ====== ====== ================= =====
Clock, to                        SS     TT     FF     Range at SS       Run
================================ ====== ====== ====== ================= =====
``core_clk``, band registers     491.0  375.4  310.4  270.2 to 545.8    t21
``axi_clk``, band registers      495.4  394.8  336.6  461.6 to 529.2    t21
``tod_clk``, band registers      85.0   63.9   52.0   78.3 to 92.1      t21
``core_clk``, slice pin to regs  197.9  144.5  114.1  122.4 to 223.1    t21
================================ ====== ====== ====== ================= =====

4.3 Port budgets
----------------

The budgets outside the block are those of the specification's limits, and
the block is timed with exactly those outside delays. They count from the
clock's mean arrival at the block's registers, so the chip's register on
the other side of a port must be clocked at that arrival, the insertion
delay above behind the block's clock pin. The slack that the block leaves
inside each budget is given in the following table, in ps, setup at SS and
hold at FF.

================= ========= ============ ========== ========= =====
Ports             Direction Limit        Setup      Hold      Run
================= ========= ============ ========== ========= =====
``pk_hdr_in_*``   in        300 ps       +30.8      +20.3     t21
``pk_hdr_out_*``  out       300 ps       +136.7     +18.2     t21
``desc_*``        in        370 ps       +25.6      +16.8     t21
``desc_*``        out       370 ps       -2.8       +77.8     t21
``s_axi_*``       in        800 ps       +101.5     +20.5     t21
``s_axi_*``       out       800 ps       +236.1     +69.4     t21
``tod_time*``     in        1,400 ps     +1,581.0   +7.0      t21
================= ========= ============ ========== ========= =====

5 Resets
========

Each reset is asserted asynchronously and released through two stages of
its own clock inside the block, so the chip may assert it at any time and
must hold it for at least the length given in the following table.

=============== =============== ==============================================
Reset           Minimum length  Effect
=============== =============== ==============================================
``core_rst_n``  16 core cycles  clears the slices and the band's core logic;
                                headers in flight leave with ``valid`` 0
``axi_rst_n``   8 axi cycles    clears the register slave; an access in flight
                                is abandoned
``tod_rst_n``   16 tod cycles   clears the time-of-day capture; ``time_now``
                                holds its last value
=============== =============== ==============================================

The release of ``core_rst_n`` is exact. With e1 the first rising edge of
``core_clk`` at which it is 1, the band leaves reset at e4 and the slices
begin their cycle 0 at e7, all slices together. The header outputs and
``desc_valid`` are 0 during a core reset, and the register port's ready
outputs are 0 during a register reset.

6 Test
======

In the shift mode every clock port carries the 200 MHz shift clock, and
``scan_en`` and ``test_mode`` are 1. ``test_mode`` also bypasses the reset
synchronizers and enables every clock gate, so it must be tied or driven to
0 in functional use. The chains are given in the following table, as traced
in the final netlists. The kit's scan flop has only an inverted output, so
the chains hold inverters. A chain whose count of inversions from
``scan_in`` to ``scan_out`` is odd (chain 5) returns its data inverted.

======= ===================================== ======== ========== =====
Chain   Registers                             Length   Inversions Run
======= ===================================== ======== ========== =====
0       band core, then slices 0 to 7         26,426   27,288     t21
1       band core, then slices 0 to 7         26,426   26,956     t21
2       band core, then slices 0 to 7         26,426   26,956     t21
3       band core, then slices 0 to 7         26,410   27,300     t21
4       register domain                       128      134        t21
5       time-of-day domain                    69       69         t21
======= ===================================== ======== ========== =====

Each slice holds four chains of 2,988, 2,988, 2,988 and 2,986 flops (run
t21). Six flops, the first stages of the synchronizers, are on no chain.

7 Keep-outs and routing blockages
=================================

The top's abstract blocks M1 to M9 over its whole outline, so the chip
routes nothing across the block and reaches its signal pins at the die
edge only. M8 and M9 carry the block's own grid, and the chip joins the M9
straps from above. The slice's abstract blocks M1 to M6 over its outline,
which leaves M7 for the top's wires across the slices.

8 Views
=======

``make views`` writes the views and reports of both levels from their final
databases to ``build/handoff/LEVEL/``, as given in the following table. The
Liberty views are written one corner to a session, from the mode's
constraints without ``set_driving_cell``, so that each view holds only its
own corner's delays and no port driver. The timing reports time each mode
at SS and FF, one corner a session.

======================== ===========================================================
File                     Contents
======================== ===========================================================
``LEVEL.gds``            merged layout; the top's holds the slice's
``LEVEL.lef``            abstract with pins and blockages
``LEVEL_slow.lib``       timing view at SS, 0.63 V, 100 C
``LEVEL_typical.lib``    timing view at TT, 0.7 V, 25 C
``LEVEL_fast.lib``       timing view at FF, 0.77 V, 0 C
``LEVEL.v``              final netlist with scan
``LEVEL_CORNER.spef``    parasitics of each corner; ASAP7's extraction has one
                         corner, so the three are the same
``LEVEL_func.sdc``       functional constraints, as written on the final layout
``LEVEL_shift.sdc``      shift constraints, as written on the final layout
``LEVEL_pins.txt``       pin order by edge (section 3.1)
``LEVEL_timing.rpt``     worst paths and check summary of each mode at SS and FF
``LEVEL_ir.rpt``         drop on each rail and where it is worst
======================== ===========================================================

The make targets that build them are given in the following table. Each
runs the flow stages that it needs first.

====================== ===================================================
Target                 Builds
====================== ===================================================
``make views``         both levels' views and reports
``make handoff-slice`` the slice's views and reports
``make handoff-top``   the top's views and reports
``make slice-views``   the slice's LEF and Liberty files, which the top's
                       flow reads
``make top-views``     the top's LEF and Liberty files
====================== ===================================================

9 Open items
============

The block is not signed off. The items open in sign-off and in the
hand-off reports are given in the following table.

================================ =================================================== =========
Item                             Figure                                              Run
================================ =================================================== =========
setup, links into slices 6, 7    -33.0 ps at SS on 15 endpoints, -238 ps in all      x4
slew at trunk buffer inputs      7 pins over 320 ps, worst 342 ps, at SS             x3, x4
descriptor outputs               -2.8 ps at SS against the 370 ps budget (the flow   t21
                                 read +0.3 ps)
top drop in sign-off             sign-off draws each slice's current at one node;    x2, x6
                                 the project's grid solution reads 0.401% and
                                 0.390%
flat timing across the levels    hold -70.8 ps at SS and -44.1 ps at FF, on hop      t19
                                 wires without parasitics; sign-off's hold is met
link stage on slice 4's north    plan revision 2; the top's figures above are to     t21
edge                             be taken again on its layout
================================ =================================================== =========
