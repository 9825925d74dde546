.. ===========================================================================
.. integration.rst : notes for chip integration of snowdrop-sbfd
.. ===========================================================================

==========================
snowdrop-sbfd integration
==========================

1 Design
========

Chip integration takes the block as one hard macro, ``sbfd_top``, which holds
the band, the link stage and eight placed copies of the hardened slice
``sbfd_slice``. The slice's own views are handed off as well, for timing
across both levels. Every figure below names the run that gave it, as the
table of runs names it. The block handed off is release 1.2, run t57 (both
levels built from RTL in a clean checkout of commit e1144ec), with the
slice's sign-off w17 and the top's x22. Run t57 has the outline, slice
origins, pins and M9 grid of release 1.1 (run t53), read from its DEF; its
RTL, clock tree, repair and routing differ. Release 1.1 moved slices 0 to
3, the band, the north pins and the header pins of pipes 0 to 3 up by
3.888 um and the north edge by 6.21 um against release 1.0 (run t37), and
replaced the top's M9 supply pins (sections 2 and 3). Figures that name
run t32 or w7 are release 1.0's.

1.1 Link stage
--------------

The link stage (``sbfd_link_stage``, instance ``u_stage``) registers every
wire between the band and slices 4 to 7 once, in both directions. It lies
in the channel between slices 3 and 4, where ``core_clk`` enters. The stage
changes no port of the top, and no signal or supply pin has moved on its
account. Its cells are the top's own, like the band's, so they are in the
top's netlist, views, chains and drop. The cells are given in the following
table.

============================== =========== ============================= ===
Cells                          Synthesized Routed                        Run
============================== =========== ============================= ===
link stage                     1,293       1,290, 635 of them scan flops t57
top's own, band and link stage 21,189      51,875                        t57
============================== =========== ============================= ===

The routed count leaves out fill and tap cells and the slices. The stage
adds one cycle on the links of slices 4 to 7 inside the block, as the
snowdrop-sbfd interface gives in its section 2.3, and the header ports keep
their latency of exactly 10 cycles.

2 Outline and placement
=======================

Both levels are rectangles with their origin at the lower left corner, and
the LEF's ``FOREIGN`` origin is (0, 0). The outlines are given in the
following table.

============== ================= ====== ===== ===
Level          Size, um          Aspect Place Run
============== ================= ====== ===== ===
``sbfd_top``   247.104 x 855.900 3.46:1 R0    t57
``sbfd_slice`` 235.000 x 93.690  2.51:1 R0    w7
============== ================= ====== ===== ===

The block must be placed in R0, with north up, since its header pins face
the pipes on the west and east sides. The slices stand inside the top at
the origins given in the following table, all in R0, at a pitch of 101.76 um
but across the link stage's channel, which is 11.958 um tall (release 1.0:
8.064 um), so that slices 0 to 3 stand 3.888 um higher than in release 1.0.
The band lies above slice 0, from y = 809.898 um up to the north edge. The
link stage lies in the channel between slices 3 and 4, from y = 398.970 um to
410.928 um.

===== ================ ===
Slice Origin, um       Run
===== ================ ===
0     (6.048, 716.208) t57
1     (6.048, 614.448) t57
2     (6.048, 512.688) t57
3     (6.048, 410.928) t57
4     (6.048, 305.280) t57
5     (6.048, 203.520) t57
6     (6.048, 101.760) t57
7     (6.048, 0.000)   t57
===== ================ ===

3 Pins
======

3.1 Signal pins
---------------

Every signal pin lies on the die edge, as given in the following table.
Each edge is counted in the pin-order file ``LEVEL_pins.txt`` from north to
south on the west and east edges and from west to east on the north edge.
Each line gives the edge, the order on that edge, the pin, its layer and the
centre of its shape in um.

=========== ====== ===== ===== ====================================================== =====
Level       Edge   Layer Pins  Contents                                               Run
=========== ====== ===== ===== ====================================================== =====
top         west   M4    3,329 ``pk_hdr_in_*`` of pipe k beside slice k, and          t32
                                ``core_clk``
top         east   M4    3,458 ``pk_hdr_out_*`` beside slice k, and ``desc_*`` at the t32
                                north end (130 pins, every fourth track)
top         north  M5    207   ``s_axi_*``, ``tod_*``, resets, clocks and test ports  t32
slice       west   M4    416   ``hdr_in_*``                                           w7
slice       east   M4    416   ``hdr_out_*``                                          w7
slice       north  M5    247   links, configuration, time, scan and ``core_clk``      w7
=========== ====== ===== ===== ====================================================== =====

The header pins of each pipe follow the field order of the header, from
``valid`` in the north to ``stamp`` in the south, each field from its top bit
down. A top header pin stands on the same M4 track as the slice pin behind
it, so pipe k's 416 pins on each side span slice k's height; those of pipes 0 to
3 stand 3.888 um higher than in release 1.0. The upstream
pipe stage must abut the west edge and the downstream stage the east edge,
since each side leaves only 300 ps of the cycle outside the block (section
4.3). ``core_clk`` enters on the west edge at y = 403.020 um, in the channel
between slices 3 and 4 (run t32).

3.2 Supply pins
---------------

The supply pins are given in the following table. The top's pins are its
M9 straps over the full height, two pairs every 10.88 um: a pair of 0.96 um
straps 0.544 um apart, each over the M7 strap of its net, and midway a pair
of 1.6 um straps 1.6 um apart for the chip's bumps. The slice's are its M6
straps over the full width, which the top joins with M7 straps and covers
with M8 straps of 0.48 um.

===== === ===== ====== ========= ============================== ===
Level Net Layer Straps Width, um Place of the first, pitch, um  Run
===== === ===== ====== ========= ============================== ===
top   VDD M9    23     0.96      x 4.597, 10.88, vertical       t57
top   VDD M9    22     1.6       x 10.885, 10.88, vertical      t57
top   VSS M9    23     0.96      x 3.093, 10.88, vertical       t57
top   VSS M9    22     1.6       x 7.685, 10.88, vertical       t57
slice VDD M6    17     0.288     5.4, horizontal                w7
slice VSS M6    17     0.288     5.4, horizontal                w7
===== === ===== ====== ========= ============================== ===

Release 1.0 had 22 VDD and 23 VSS straps of 1.6 um at 10.88 um.

The chip's grid must join every M9 strap of each net from above, along its
length, and hold it at the rail. The block's drop figures take each M9
strap as a source at the rail, so a strap fed at one end only will drop
more than they show.

3.3 Drop
--------

The static drop limit of 3% a rail is shared out between the levels, 0.6% in
each slice and 2.4% in the top, so the block takes the whole 3% below its M9
pins, and the chip's drop down to them must be carried in the chip's own
budget. The measured drops are given in the following table. The slice's
are its sign-off's drop check and the router's analysis at SS, with 3 mW
for each SRAM and the flow's default activity. The top's are sign-off's
drop check, which takes each slice's 83.05 mW in at one node at the middle
of its M6 supply pins, and the project's grid solution, which spreads it
over the slice's supply pins, both with the top's own cells at sign-off's
power report, on the layout of run t57.

===== === ============ ====== ===== ============================== ========
Level Net Check        Drop   Limit Worst place                    Run
===== === ============ ====== ===== ============================== ========
top   VDD sign-off     1.246% 2.4%  slice 7's terminal, 8.72 mV    t57, x22
top   VSS sign-off     1.248% 2.4%  slice 1's terminal, 8.73 mV    t57, x22
top   VDD own solution 0.275% 2.4%  M5 at (238.31, 830.79) um      t57
top   VSS own solution 0.330% 2.4%  M5 at (119.32, 850.50) um      t57
slice VDD sign-off     0.310% 0.6%  2.17 mV at (214.35, 40.23) um  t57, w17
slice VSS sign-off     0.302% 0.6%  2.12 mV at (141.80, 43.74) um  t57, w17
slice VDD router       0.45%  0.6%  not reported                   t57
slice VSS router       0.44%  0.6%  not reported                   t57
===== === ============ ====== ===== ============================== ========

The top's grid stacks V6, V7 and V8 at every crossing of an M7 strap and a
slice's supply pin, so the slices' current rises straight to M9; the split
of sign-off's figure by layer is in the records of release 1.1.

4 Clocks
========

4.1 Clock ports
---------------

The block has three clock ports. ``axi_clk`` must be made from ``core_clk``
by division by two, with rising edges aligned at the block's pins, since
paths between the two are timed as synchronous. ``tod_clk`` is
asynchronous to both.

============ ===== ===== ========== ================== ===
Port         Edge  Layer Period     Place, um          Run
============ ===== ===== ========== ================== ===
``core_clk`` west  M4    740.7 ps   (0.042, 403.020)   t57
``axi_clk``  north M5    1,481.4 ps (4.044, 855.858)   t57
``tod_clk``  north M5    3,200 ps   (166.476, 855.858) t57
============ ===== ===== ========== ================== ===

4.2 Insertion delay
-------------------

The insertion delay from each clock port to the registers is given in the
following table, in ps. It is the mean over the top's own registers, those
of the band and the link stage, with the range over every clock sink, the
slices' clock pins included. A slice's registers stand a further slice
insertion behind its clock pin, as the table's last row gives, and the
band's registers are balanced to them. The timing views carry these delays
in their arcs.

=============================== ===== ===== ===== ============== ===
Clock, to                       SS    TT    FF    Range at SS    Run
=============================== ===== ===== ===== ============== ===
``core_clk``, top's registers   525.0 405.8 338.2 286.9 to 584.1 t57
``axi_clk``, top's registers    525.9 409.7 342.7 491.3 to 562.3 t57
``tod_clk``, top's registers    122.1 90.6  72.7  113.3 to 131.5 t57
``core_clk``, slice pin to regs 217.5 160.0 127.3 137.5 to 248.6 t57
=============================== ===== ===== ===== ============== ===

The figures are those of the hand-off timing report of run t57, each
corner in a session of its own. The lowest ``core_clk`` arrival is a
slice's clock pin, and the slice's lowest is an SRAM's clock pin, since
the SRAMs are clocked ahead of the slice's registers (specification,
section 14).

4.3 Port budgets
----------------

The budgets outside the block are those of the specification's limits, and
the block is timed with exactly those outside delays. They count from the
clock's mean arrival at the block's registers, so the chip's register on
the other side of a port must be clocked at that arrival, the insertion
delay above behind the block's clock pin. The slack that the block leaves
inside each budget is given in the following table, in ps, setup at SS and
hold at FF.

================ ========= ======== ======== ===== ===
Ports            Direction Limit    Setup    Hold  Run
================ ========= ======== ======== ===== ===
``pk_hdr_in_*``  in        300 ps   +46.5    +19.8 t57
``pk_hdr_out_*`` out       300 ps   +62.7    +11.1 t57
``desc_*``       in        370 ps   +51.0    +24.9 t57
``desc_*``       out       370 ps   +68.5    +68.0 t57
``s_axi_*``      in        800 ps   +88.7    +14.8 t57
``s_axi_*``      out       800 ps   +217.8   +69.9 t57
``tod_time*``    in        1,400 ps +1,593.7 +7.1  t57
================ ========= ======== ======== ===== ===

The figures are those of the hand-off timing report of run t57, on the
flow's extraction. The least margin is hold on ``tod_time`` (+7.1 ps at FF)
and on the header outputs (+11.1 ps). Sign-off's own extraction of the same
layout is given with the top's figures in the README (run x22).

5 Resets
========

Each reset is asserted asynchronously and released through two stages of
its own clock inside the block, so the chip may assert it at any time and
must hold it for at least the length given in the following table.

=============== =============== ==============================================
Reset           Minimum length  Effect
=============== =============== ==============================================
``core_rst_n``  16 core cycles  clears the slices and the band's core logic,
                                and headers in flight leave with ``valid`` 0
``axi_rst_n``   8 axi cycles    clears the register slave and abandons an
                                access in flight
``tod_rst_n``   16 tod cycles   clears the time-of-day capture, and
                                ``time_now`` holds its last value
=============== =============== ==============================================

The release of ``core_rst_n`` is exact. With e1 the first rising edge of
``core_clk`` at which it is 1, the band leaves reset at e4 and the slices
begin their cycle 0 at e7, all slices together. The link stage's reset
register takes the place of the band's second slice reset stage for slices
4 to 7, so these edges hold for every slice. The header outputs' ``valid``
bits and ``desc_valid`` are 0 during a core reset, and the register port's
ready outputs are 0 during a register reset.

6 Test
======

In the shift mode every clock port carries the 200 MHz shift clock, and
``scan_en`` and ``test_mode`` are 1. ``test_mode`` also bypasses the reset
synchronizers and enables every clock gate, so it must be tied or driven to
0 in functional use. The chains are given in the following table, as traced
in the final netlists, from ``scan_in`` to ``scan_out``. The kit's scan flop
has only an inverted output, so the chains hold inverters. A chain whose
count of inversions from ``scan_in`` to ``scan_out`` is odd (chain 5)
returns its data inverted.

===== ==================================================================== ====== ========== ===
Chain Registers                                                            Length Inversions Run
===== ==================================================================== ====== ========== ===
0     slices 0 to 7, then 2,902 of the link stage and the band core        26,830 27,464     t57
1     slices 0 to 7, then 2,902 of the link stage and the band core        26,830 28,118     t57
2     slices 0 to 7, then 2,902 of the link stage and the band core        26,830 27,420     t57
3     slices 0 to 7, then 2,902 of the link stage and the band core        26,806 27,914     t57
4     register domain                                                      128    130        t57
5     time-of-day domain                                                   69     69         t57
===== ==================================================================== ====== ========== ===

Each slice holds four chains of 2,991, 2,991, 2,991 and 2,988 flops (run
t57), 11,961 in all. Six flops, the first stages of the synchronizers, are
on no chain. The shift of a pattern through all six chains at once passed
on the final netlists of run t57 (the project's own checks after sign-off
x22).

7 Keep-outs and routing blockages
=================================

The top's abstract blocks M1 to M9 over its whole outline, so the chip
routes nothing across the block and reaches its signal pins at the die
edge only. M8 and M9 carry the block's own grid, and the chip joins the M9
straps from above. The slice's abstract blocks M1 to M6 over its outline,
which leaves M7 for the top's wires across the slices. The top's abstract
and the slice's are those of run t57.

8 Views
=======

``make views`` writes the views and reports of both levels from their final
databases to ``build/handoff/LEVEL/``, as given in the following table. The
Liberty views are written one corner to a session, from the mode's
constraints without ``set_driving_cell``, so that each view holds only its
own corner's delays and no port driver. The timing reports time each mode
at SS and FF, one corner a session. The views of release 1.2 were written
by ``make views`` from run t57 in its clean checkout (run v3): the top's
timing report reads setup +46.5 ps and hold +24.4 ps in the functional
mode at SS, hold +7.1 ps at FF, and the worst slew 307.3 ps against
320 ps; the top's drop report reads 0.275% on VDD and 0.330% on VSS, and
the slice's 0.453% and 0.438% (Release 1.2 runs, section 4). The views of
run t32 and their sizes are recorded in Hand-off views of runs t32, t35 and
t37.

======================== ===========================================================
File                     Contents
======================== ===========================================================
``LEVEL.gds``            merged layout, the top's with the slice's inside
``LEVEL.lef``            abstract with pins and blockages
``LEVEL_slow.lib``       timing view at SS, 0.63 V, 100 C
``LEVEL_typical.lib``    timing view at TT, 0.7 V, 25 C
``LEVEL_fast.lib``       timing view at FF, 0.77 V, 0 C
``LEVEL.v``              final netlist with scan
``LEVEL_CORNER.spef``    parasitics of each corner, the same three times since
                         ASAP7's extraction has one corner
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

Both levels are signed off in release 1.2 (the slice's whole sign-off
w17 and release run w18, the top's x22 and x23, SIGNOFF PASS). The items that remain below the specification's aims, or
rest on an estimate, are given in the following table.

================================ =================================================== ==========
Item                             Figure                                              Run
================================ =================================================== ==========
margin of the link stage         the specification's aim of 100 ps of setup slack    t57
                                 on each half of the reach is met from the slices
                                 into the stage (+207.2 ps) and from the stage
                                 into the slices (+154.5 ps); band to stage
                                 +91.0 ps and stage to band +68.0 ps fall short,
                                 at SS, flat across both levels
routing room                     global routing reads 15 tracks over capacity on     t57
                                 14 gcell edges (M4 4, M5 3, M6 6, M7 2), 10 of
                                 them in the channel between slices 0 and 1 and
                                 the west strip beside it; detailed routing
                                 clears them
SRAM timing                      the SRAM's view is typical only, timed at SS and    t57
                                 FF with a derate of 0.90 and 1.10; with the
                                 access scaled by the kit's TT-to-SS ratio of the
                                 flops (1.58), the slice's SRAM read paths would
                                 miss by up to 68.9 ps, so the slice's setup and
                                 hold are estimates
================================ =================================================== ==========
