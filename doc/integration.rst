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
table of runs names it. The top's figures are those of release 1.1, run
t53 (the clean-checkout build of commit 05155f7) and its sign-off runs x18
(whole), x19 (recorded) and x20 (release bars), where no other run is
named; the slice's are those of its release runs w7 and w8, which w12 to
w15 repeat on the same layout. Run t53 has the floorplan, grid and pins of
the first cut of release 1.1 (run t48); only its clock tree and repair
differ. Release 1.1 moves slices 0 to 3, the band,
the north pins and the header pins of pipes 0 to 3 up by 3.888 um and the
north edge by 6.21 um against release 1.0 (run t37), and replaces the top's
M9 supply pins (sections 2 and 3). Figures of the stage's cells and of the
hand-off views that name run t32 are release 1.0's.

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
link stage                     1,293       1,287, 635 of them scan flops t32
top's own, band and link stage 21,253      59,620                        t32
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
``sbfd_top``   247.104 x 855.900 3.46:1 R0    t53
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
0     (6.048, 716.208) t53
1     (6.048, 614.448) t53
2     (6.048, 512.688) t53
3     (6.048, 410.928) t53
4     (6.048, 305.280) t53
5     (6.048, 203.520) t53
6     (6.048, 101.760) t53
7     (6.048, 0.000)   t53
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
top   VDD M9    23     0.96      x 4.597, 10.88, vertical       t53
top   VDD M9    22     1.6       x 10.885, 10.88, vertical      t53
top   VSS M9    23     0.96      x 3.093, 10.88, vertical       t53
top   VSS M9    22     1.6       x 7.685, 10.88, vertical       t53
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
budget. The measured drops are given in the following table. The slice's is
the router's analysis with 3 mW for each SRAM and the flow's default
activity, and its sign-off read 0.26% on each rail (run w7). The top's are
sign-off's drop check, which takes each slice's 82.53 mW in at one node at
the middle of its M6 supply pins, and the project's grid solution, which
spreads it over the slice's supply pins, both with the top's own cells at
sign-off's power report, on the layout of run t53.

===== === ============ ====== ===== ============================== ========
Level Net Check        Drop   Limit Worst place                    Run
===== === ============ ====== ===== ============================== ========
top   VDD sign-off     1.238% 2.4%  slice 7's terminal, 8.66 mV    t53, x18
top   VSS sign-off     1.240% 2.4%  slice 1's terminal, 8.68 mV    t53, x18
top   VDD own solution 0.348% 2.4%  M5 at (0.71, 581.85) um        t53
top   VSS own solution 0.382% 2.4%  M5 at (103.12, 852.12) um      t53
slice VDD router       0.376% 0.6%  M1 at (128.52, 49.41) um       w7
slice VSS router       0.407% 0.6%  M1 at (124.85, 51.30) um       w7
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
``core_clk`` west  M4    740.7 ps   (0.042, 403.020)   t53
``axi_clk``  north M5    1,481.4 ps (4.044, 855.858)   t53
``tod_clk``  north M5    3,200 ps   (166.476, 855.858) t53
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
``core_clk``, top's registers   590.0 455.3 379.6 353.3 to 666.2 t32
``axi_clk``, top's registers    596.0 465.7 390.9 555.8 to 637.9 t32
``tod_clk``, top's registers    95.8  72.8  59.5  88.3 to 103.5  t32
``core_clk``, slice pin to regs 197.9 144.5 114.1 122.4 to 223.1 w7
=============================== ===== ===== ===== ============== ===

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
``pk_hdr_in_*``  in        300 ps   +11.9    +11.1 t32
``pk_hdr_out_*`` out       300 ps   +61.4    +11.5 t32
``desc_*``       in        370 ps   +21.1    +33.7 t32
``desc_*``       out       370 ps   +13.6    +73.2 t32
``s_axi_*``      in        800 ps   +0.2     +17.4 t32
``s_axi_*``      out       800 ps   +192.6   +77.3 t32
``tod_time*``    in        1,400 ps +1,598.6 +7.5  t32
================ ========= ======== ======== ===== ===

The register port's inputs have no margin left. The flow's final report of
run t32 read their worst path, ``s_axi_awvalid`` to the register slave's
state, at -0.2 ps, while sign-off found setup met on the whole top with
at least 1.7 ps (run y2).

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
0     slices 0 to 7, then 57 of the link stage and 2,845 of the band core  26,806 27,668     t32
1     slices 0 to 7, then 232 of the link stage and 2,670 of the band core 26,806 27,324     t32
2     slices 0 to 7, then 183 of the link stage and 2,719 of the band core 26,806 27,364     t32
3     slices 0 to 7, then 163 of the link stage and 2,739 of the band core 26,790 27,682     t32
4     register domain                                                      128    144        t32
5     time-of-day domain                                                   69     73         t32
===== ==================================================================== ====== ========== ===

Each slice holds four chains of 2,988, 2,988, 2,988 and 2,986 flops (run
w7). Six flops, the first stages of the synchronizers, are on no chain. The
shift of a pattern through all six chains at once passed on the final
netlists of runs t32 and t37.

7 Keep-outs and routing blockages
=================================

The top's abstract blocks M1 to M9 over its whole outline, so the chip
routes nothing across the block and reaches its signal pins at the die
edge only. M8 and M9 carry the block's own grid, and the chip joins the M9
straps from above. The slice's abstract blocks M1 to M6 over its outline,
which leaves M7 for the top's wires across the slices. The top's abstract
is that of run t32 and the slice's that of run w7.

8 Views
=======

``make views`` writes the views and reports of both levels from their final
databases to ``build/handoff/LEVEL/``, as given in the following table. The
Liberty views are written one corner to a session, from the mode's
constraints without ``set_driving_cell``, so that each view holds only its
own corner's delays and no port driver. The timing reports time each mode
at SS and FF, one corner a session. The views of release 1.1 were written
by ``make views`` from run t53 in its clean checkout: the top's timing
report reads setup +6.9 ps and hold +32.0 ps in the functional mode at SS,
the worst slew 305.5 ps against 320 ps, and its drop report 0.348% on VDD
and 0.382% on VSS (Release 1.1 runs, section 8). The views of run t32 and their sizes
are recorded in Hand-off views of runs t32, t35 and t37.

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

Both levels are signed off in release 1.1 (the slice's release run w15 and
the top's x20, SIGNOFF PASS). The items that remain below the
specification's aims are given in the following table.

================================ =================================================== ==========
Item                             Figure                                              Run
================================ =================================================== ==========
margin of the link stage         the specification's aim of 100 ps of setup slack    t53
                                 on each half of the reach is met from the slices
                                 into the stage (+164.3 ps) and from the stage
                                 into the slices (+124.4 ps); band to stage
                                 +43.0 ps, stage to band +69.3 ps, at SS, flat
                                 across both levels
routing room                     global routing reads 31 tracks over capacity, 1     t53
                                 to 2 at each of 28 gcell edges, in the band's top
                                 row and at the channel ends beside the strips;
                                 detailed routing clears them
================================ =================================================== ==========
