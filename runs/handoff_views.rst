.. ===========================================================================
.. handoff_views.rst : hand-off views of run t21, run v1
.. ===========================================================================

=========================
Hand-off views of run t21
=========================

Run v1 wrote the hand-off views and reports of both levels with ``make
views``, from the working tree on commit 7c1b140 with the hand-off target
of this record. The databases are those of run t21, copied from its saved
build folder, so every figure below is t21's and will be taken again on the
final layout.

1 How it ran
============

The saved build of run t21 holds every stage's stamp. The slice's stamps
matched the tree, but three scripts of the top's route and repair stages
(``grt_repair.tcl``, ``clock_balance.tcl`` and ``top_eco.tcl``) have changed
since t21 only in the names of the balance's buffers (run t22), and make
would have routed the top again from the global route. The run therefore
held the top's final stage as made:

.. code-block:: text

   make views TOOL_THREADS=2 -o $PWD/build/sbfd_top/stamps/final.done

It took 1 min 50 s, wall clock, with two threads. The slice's LEF and
Liberty files were written again and came out identical, byte for byte,
to those that the top's floorplan stamp of run t21 records (LEF f64c5eab,
slow fb33f3a0, fast 3fa38dcf), so the top was not rebuilt on their account.

2 Views
=======

The views written to ``build/handoff/LEVEL/`` are given in the following
table, with their sizes in bytes. Every corner's SPEF is the same
extraction, since ASAP7's extraction rules hold one corner.

========================== ============= ============= ==================================
File                       Slice         Top           Contents
========================== ============= ============= ==================================
``LEVEL.gds``              66,988,600    152,600,126   merged layout, the slice's in the top's
``LEVEL.lef``              178,357       1,214,896     abstract
``LEVEL_slow.lib``         2,954,714     18,030,495    timing view, SS 0.63 V 100 C
``LEVEL_typical.lib``      2,968,089     17,982,237    timing view, TT 0.7 V 25 C
``LEVEL_fast.lib``         3,104,368     17,483,518    timing view, FF 0.77 V 0 C
``LEVEL.v``                5,447,204     7,081,167     final netlist
``LEVEL_CORNER.spef``      64,356,316    95,629,039    parasitics, each of three corners
``LEVEL_func.sdc``         476,225       3,819,456     functional mode, as written
``LEVEL_shift.sdc``        478,908       3,824,395     shift mode, as written
``LEVEL_pins.txt``         83,160        538,615       pin order by edge
``LEVEL_timing.rpt``       36,382        143,203       timing report
``LEVEL_ir.rpt``           286           1,172         drop report
========================== ============= ============= ==================================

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
top   func  SS      -2.8       -5.4     +23.2     0
top   func  FF      +135.9     0        +5.0      0
top   shift SS      +349.3     0        +23.2     0
top   shift FF      +543.7     0        +5.0      0
===== ===== ======= ========== ======== ========= ========

The top's worst setup path at SS is a descriptor output:

.. code-block:: text

   Startpoint: u_band.u_desc_merge.output_data[22]$_DFF_P_
   Endpoint: desc_data[22] (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   -2.8   slack (VIOLATED)

The flow's final report read this layout at +0.3 ps, and sign-off (run x4)
at -33.0 ps on links into slices 6 and 7. The port budgets of the mode's
constraints are measured from the mean arrival at the registers, which
this session takes with the slow corner alone, and the descriptor outputs
then keep 2.8 ps less than their 370 ps. The item is open, and the
descriptor port's figure is to be taken again on the final layout.

The worst hold path at FF is inside the band, from one report receiver
entry to the next (+5.0 ps). In the slice the worst setup path at SS runs
between two check queue registers (+24.0 ps), and the worst hold path at
FF from ``hdr_in_meta[12]`` to the first header stage (+8.1 ps). No level
has a slew, capacitance or pulse width miss in these sessions. The top's
smallest slew margin is 53.7 ps, at a slice's header input (200.9 ps against
254.6 ps), while sign-off (run x4) reads up to 342 ps at seven trunk buffer
inputs, which stays an open item.

4 Drop
======

The slice's drop was analysed by the router at the typical corner, 0.7 V,
with sources along its M6 supply pins, 3 mW for each SRAM and the flow's
default activity (93.4 mW in all, against the 82.5 mW of the slice's
sign-off). The top's is the project's grid solution (``ir_grid.py``), with
each slice at 82.5 mW spread over its supply pins and the top's own cells
at 22.8 mW.

===== ==== ========= ======= ===== ===================================
Level Rail Drop      Share   Limit Worst place
===== ==== ========= ======= ===== ===================================
slice VDD  2.63 mV   0.376%  0.6%  M1 at (128.52, 49.41) um
slice VSS  2.85 mV   0.407%  0.6%  M1 at (124.85, 51.30) um
top   VDD  2.81 mV   0.401%  2.4%  M5 at (146.51, 842.67) um
top   VSS  2.73 mV   0.390%  2.4%  M5 at (5.92, 711.18) um
===== ==== ========= ======= ===== ===================================

5 Not checked
=============

The views were not read back by a chip-level flow. The slice's drop rests
on the flow's default activity, not on the testbench's. The top's timing
views carry the slices' models, so they hold only what the slices' own
views hold.
