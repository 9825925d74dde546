.. ===========================================================================
.. handoff_views.rst : hand-off views of runs t32, t35 and t37
.. ===========================================================================

=========================================
Hand-off views of runs t32, t35 and t37
=========================================

The hand-off views and reports of both levels were written with ``make
views`` from the worktree on commit 0302798, on the final layout of run
t32. The slice's database is that of its release runs w7 and w8, which has
not changed since run w6. The top's drop report takes the top's cells'
power from the power report of sign-off run y2 on run t32.

1 How it ran
============

The sum of each stage's inputs was computed again and compared with the
stage's stamp before the run. Every sum matched, so make ran no layout
stage of either level. The command was the following.

.. code-block:: text

   make views TOOL_THREADS=2 TOP_CELL_POWER=build/signoff/y2/power/instances.tsv

It took 1 min 39 s, wall clock, with two threads. The slice's LEF and
Liberty files were not written again. They are those that the top's
floorplan stamp of run t32 records (LEF f64c5eab, slow fb33f3a0, fast
3fa38dcf). The slice's timing and drop reports came out byte for byte the
same as in the views of run t21.

``make scan-shift-top`` traced the chains of the top's final netlist, with
the slice's under each slice instance, and shifted a pattern through all
of them in the shift mode. It passed in 47 s, wall clock.

2 Views
=======

The views written to ``build/handoff/LEVEL/`` are given in the following
table, with their sizes in bytes. Every corner's SPEF is the same
extraction, since ASAP7's extraction rules hold one corner.

========================== ============= ============= ==================================
File                       Slice         Top           Contents
========================== ============= ============= ==================================
``LEVEL.gds``              66,988,600    180,715,398   merged layout, the slice's in the top's
``LEVEL.lef``              178,357       1,214,896     abstract
``LEVEL_slow.lib``         2,954,714     17,618,655    timing view, SS 0.63 V 100 C
``LEVEL_typical.lib``      2,968,089     18,045,095    timing view, TT 0.7 V 25 C
``LEVEL_fast.lib``         3,104,368     17,887,733    timing view, FF 0.77 V 0 C
``LEVEL.v``                5,447,204     8,831,589     final netlist
``LEVEL_CORNER.spef``      64,356,316    130,816,556   parasitics, each of three corners
``LEVEL_func.sdc``         476,225       3,792,276     functional mode, as written
``LEVEL_shift.sdc``        478,908       3,797,219     shift mode, as written
``LEVEL_pins.txt``         83,160        538,615       pin order by edge
``LEVEL_timing.rpt``       36,382        158,176       timing report
``LEVEL_ir.rpt``           286           1,170         drop report
========================== ============= ============= ==================================

The top's pin-order file lists the same pins in the same order as that of
run t21. Only the north edge's pins and the descriptor pins at the north
end of the east edge have moved, by 2.97 um, with the taller outline.

3 Timing
========

The reports time each level in its own constraints, one corner a session.
Their summary lines are given in the following table, in ps.

===== ===== ======= ========== ======== ========= ========
Level Mode  Corner  Setup WNS  TNS      Hold WNS  Hold TNS
===== ===== ======= ========== ======== ========= ========
slice func  SS      +24.0      0        +16.2     0
slice func  FF      +143.2     0        +8.1      0
slice shift SS      +3,409.8   0        +16.2     0
slice shift FF      +3,558.1   0        +8.1      0
top   func  SS      +0.2       0        +23.0     0
top   func  FF      +121.8     0        +7.5      0
top   shift SS      +531.7     0        +23.0     0
top   shift FF      +643.5     0        +7.5      0
===== ===== ======= ========== ======== ========= ========

The top's worst paths in the functional mode are the following. The worst
setup path at SS enters at the register port, and the worst path of the
core clock's group, +0.6 ps, runs inside the band's descriptor merge.

.. code-block:: text

   ==== sbfd_top mode func corner slow
   Startpoint: s_axi_awvalid (input port clocked by axi_clk)
   Endpoint: u_band.u_axi_slave.state[2]$_DFFE_PP_
   Path Group: axi_clk
   Path Type: max
   0.2   slack (MET)

   ==== sbfd_top mode func corner fast
   Startpoint: tod_time[9] (input port clocked by tod_clk)
   Endpoint: u_band.u_tod_cross.hold[9]$_DFFE_PP_
   Path Group: tod_clk
   Path Type: min
   7.5   slack (MET)

In the shift mode the worst setup path at SS is a path of the
time-of-day crossing's maximum delay, and the worst hold path at FF is the
same as in the functional mode.

.. code-block:: text

   ==== sbfd_top mode shift corner slow
   Startpoint: u_band.u_tod_cross.hold[30]$_DFFE_PP_
   Endpoint: u_band.u_tod_cross.time_copy[30]$_DFFE_PP_
   Path Group: path delay
   Path Type: max
   531.7   slack (MET)

   ==== sbfd_top mode shift corner fast
   Startpoint: tod_time[9] (input port clocked by tod_clk)
   Endpoint: u_band.u_tod_cross.hold[9]$_DFFE_PP_
   Path Group: tod_clk
   Path Type: min
   7.5   slack (MET)

The flow's final report of run t32 read the register port's path at
-0.2 ps, 0.4 ps later in arrival than this report. The slice's worst paths
are those of the views of run t21, as given in the following table.

===== ====== ===== ===== =================================================== ============================================= =========
Mode  Corner Check Group Startpoint                                          Endpoint                                      Slack, ps
===== ====== ===== ===== =================================================== ============================================= =========
func  SS     setup core  ``u_matcher.g_queue[2].u_queue.g_slot[1].entry[8]`` ``u_matcher.g_queue[3].u_queue.read_slot[1]`` +24.0
func  FF     hold  core  ``hdr_in_meta[12]``                                 ``u_header.stage_data[1][414]``               +8.1
shift SS     setup shift ``hdr_in_src_addr[50]``                             ``u_header.stage_data[1][324]``               +3,409.8
shift FF     hold  shift ``hdr_in_meta[12]``                                 ``u_header.stage_data[1][414]``               +8.1
===== ====== ===== ===== =================================================== ============================================= =========

The top misses the slew limit at SS in both modes at one pin, the D input
of a link stage register in the channel between slices 3 and 4.

.. code-block:: text

   max slew

   Pin                                   Limit   Slew  Slack
   ---------------------------------------------------------
   u_stage.band_desc_data[45]$_DFF_P_/D  320.0  354.2  -34.2 (VIOLATED)

At FF the smallest slew margin is 12.4 ps. At TT the input of the buffer
``load_slew70129``, in the same channel, reads 322.6 ps, 2.6 ps over the
limit. The flow's final report of run t32 and sign-off run y2 read that
buffer input at 349.0 ps at SS, beside the stage's input at 354.2 ps. No
level has a capacitance or pulse width miss in these sessions, and the
slice has no slew miss.

The following table compares the top's figures with those of the views of
run t21.

================================== ============================ ============================
Figure                             Run t21                      Run t32
================================== ============================ ============================
setup WNS at SS, func              -2.8 ps, ``desc_data[22]``   +0.2 ps, ``s_axi_awvalid``
setup TNS at SS, func              -5.4 ps                      0
hold WNS at FF                     +5.0 ps, inside the band     +7.5 ps, ``tod_time[9]``
worst slew at SS                   200.9 ps, met                354.2 ps, over by 34.2 ps
mean ``core_clk`` insertion at SS  491.0 ps                     590.0 ps
================================== ============================ ============================

4 Drop
======

The slice's drop was analysed by the router at the typical corner, 0.7 V,
with sources along its M6 supply pins, 3 mW for each SRAM and the flow's
default activity. The top's is the project's grid solution
(``ir_grid.py``), with each slice at 82.52 mW spread over its supply pins
and the top's own cells at the 26.70 mW of run y2's power report, 1.05 mW
of it in the link stage. The report lines are the following.

.. code-block:: text

   ir_grid: VDD: 26451 nodes, 981.2 mA, solved in 323 steps; worst 8.35 mV (1.193%) on M5 at (6.11, 405.81) um
   ir_grid: VSS: 26578 nodes, 981.2 mA, solved in 416 steps; worst 8.75 mV (1.250%) on M5 at (5.92, 406.08) um
   ir_grid: PASS, worst drop 1.250% within the limit of 2.4%

   ==== sbfd_slice static drop, corner typical, 0.7 V
   net   worst_mV     pct   limit layer  terminal       x_um       y_um  instance
   VDD       2.63  0.376%    0.6% M1     VDD          128.52      49.41  _37408_
   VSS       2.85  0.407%    0.6% M1     VSS          124.85      51.30  _37418_

Each slice reads 1.18 to 1.25 mV on VDD and 1.04 to 1.12 mV on VSS at its
M6 pins, as in run t21. The top's worst node is now an M5 strap at the
west end of the channel between slices 3 and 4, where ``core_clk`` enters
and the link stage lies. The top's figures are compared with those of run
t21 in the following table.

===== ===== ================================== ========= ===================
Run   Net   Top's cells' power                 Drop      Worst place, um
===== ===== ================================== ========= ===================
t21   VDD   22.8 mW, run v1                    0.401%    M5 (146.51, 842.67)
t21   VSS   22.8 mW, run v1                    0.390%    M5 (5.92, 711.18)
t21   VDD   sign-off run x6's report           1.03%     M5 (6.11, 711.45)
t21   VSS   sign-off run x6's report           1.15%     M5 (5.92, 711.18)
t32   VDD   26.70 mW, sign-off run y2's report 1.193%    M5 (6.11, 405.81)
t32   VSS   26.70 mW, sign-off run y2's report 1.250%    M5 (5.92, 406.08)
===== ===== ================================== ========= ===================

5 Not checked
=============

The views were not read back by a chip-level flow. The slice's drop rests
on the flow's default activity, not on the testbench's. The top's timing
views carry the slices' models, so they hold only what the slices' own
views hold.

5 Views of run t35
==================

The views and reports were written again on the final layout of run t35
(commit 0e797e3, the flow with the repair's mends, the port skew trims
and the final threshold voltage swaps), with the top's cells' power from
the power report of sign-off run x9 on that layout:

.. code-block:: text

   make views TOOL_THREADS=2 TOP_CELL_POWER=<x9's power/instances.tsv>

It took 1 min 49 s, wall clock. The slice's views and reports are those
of run t32, whose slice is the same. The top's summary lines, in ps:

===== ===== ======= ========== ======== ========= ========
Level Mode  Corner  Setup WNS  TNS      Hold WNS  Hold TNS
===== ===== ======= ========== ======== ========= ========
top   func  SS      +3.1       0        +23.1     0
top   func  FF      +120.9     0        +3.1      0
top   shift SS      +531.7     0        +23.1     0
top   shift FF      +643.5     0        +3.1      0
top   func  TT      +82.2      0        +11.9     0
===== ===== ======= ========== ======== ========= ========

The worst setup path at SS in the functional mode runs inside the band,
from ``u_band.u_report_merge.g_receiver[2].u_receiver.item_valid`` to
``u_band.u_report_merge.merged_data[56]`` (+3.1 ps); the register port's
path to ``u_band.u_axi_slave.state[2]`` reads +13.9 ps. No pin is over
the slew limit; the least margin at SS is 2.3 ps:

.. code-block:: text

   max slew

   Pin                                   Limit   Slew  Slack
   ---------------------------------------------------------
   port_s_axi_rdata_24_15768/A           320.0  317.7    2.3 (MET)

The top's drop, with each slice at 82.52 mW spread over its supply pins:

.. code-block:: text

   ir_grid: VDD: 26451 nodes, 981.2 mA, solved in 323 steps; worst 8.35 mV (1.193%) on M5 at (6.11, 405.81) um
   ir_grid: VSS: 26578 nodes, 981.2 mA, solved in 416 steps; worst 8.75 mV (1.250%) on M5 at (5.92, 406.08) um
   ir_grid: PASS, worst drop 1.250% within the limit of 2.4%

6 Views of run t37, from a clean checkout
=========================================

The views and reports were built once as a new user builds them: a fresh
clone of commit a1ec89a, with its ``build/`` a link to an empty folder and
nothing else prepared, and one command:

.. code-block:: text

   make views TOP_CELL_POWER=<x10's power/instances.tsv>

The top's drop report needs sign-off's power report of the top, which
``make signoff`` writes first; here x10's report on the same layout was
given, since no sign-off ran in the clone. The command built the slice and
the top from RTL to GDS, ECO and final stages included, at four and eight
threads, and wrote both levels' views: 4,399 s (73 minutes), run at the
lowest priority beside other runs. The slice's final DEF, netlist and
timing views and the top's final DEF and netlist came out byte for byte
as those of runs w7 and t37. The top's summary lines, in ps:

===== ===== ======= ========== ======== ========= ========
Level Mode  Corner  Setup WNS  TNS      Hold WNS  Hold TNS
===== ===== ======= ========== ======== ========= ========
top   func  SS      +3.1       0        +23.6     0
top   func  FF      +120.8     0        +7.5      0
top   shift SS      +531.7     0        +23.6     0
top   shift FF      +643.5     0        +7.5      0
top   func  TT      +87.3      0        +11.9     0
===== ===== ======= ========== ======== ========= ========

The drop report reads 1.193% on VDD and 1.250% on VSS at M5 near
(6.1, 405.8) um, against 2.4%, with each slice's M6 pins at 1.04 to
1.25 mV. The views were not read back by a chip-level flow.
