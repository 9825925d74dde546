.. ===========================================================================
.. release_1_1.rst : rebuilds that repeat, the top grid and the routing room
.. ===========================================================================

==========================================================
Release 1.1 runs: rebuilds, the top grid, the routing room
==========================================================

All runs below ran on one machine of 15 cores and 48 GB, with the slice's
flow at four threads and the top's at eight.

1 Rebuilds that repeat (runs t40 and t41)
=========================================

A ``make signoff`` in a clean clone of commit 841f132 on another machine
did not give release 1.0's top layout: detailed routing was bounded by
wall time (``-droute_time_limit 780``), and so was every routing call of
the top's repair stage (``TOP_ECO_ROUTE_SECONDS``). The router leaves late
and slow nets alone in the last quarter of that time, so the layout
followed the machine's speed and load (the README's status gives the
figures of that rebuild). Commits 21ce6a1 and 43fdae0 bound every step by
iterations: detailed routing by ``-droute_end_iter 64``, each routing call
of the repair stage by ``TOP_ECO_ROUTE_ITERATIONS`` (20), the repair's
rounds by their counts. A stage time-out (``TOP_STAGE_TIMEOUT``, 2 h a top
stage; ``SLICE_STAGE_TIMEOUT``, 30 min a slice stage) only stops and fails
the build.

Both runs built commit 43fdae0 from a clean clone with an empty build
folder (``make top-final``, which builds the slice first). Run t40 ran
alone. Run t41 ran with at least one other eight-thread job beside it from
start to end: the top flows of runs t44, t45, t47 and t46 and the slice's
whole sign-off and the top's flow of a clean-checkout run, one after the
other.

========================================= ================================== ==================================
File                                      t40, alone (16:19 to 17:09)        t41, beside others (17:29 to 18:12)
========================================= ================================== ==================================
top, routed database ``5_2_route.odb``    e143199e5304b47480d9dc4112246519   e143199e5304b47480d9dc4112246519
top, final database ``6_final.odb``       693287034f6bb1181f376480b1cb7915   693287034f6bb1181f376480b1cb7915
top, final netlist                        2246e3ed600ab98e2375f99f9e585a11   2246e3ed600ab98e2375f99f9e585a11
top, final DEF                            33a4f38a2a9bca599541b52a39632a02   33a4f38a2a9bca599541b52a39632a02
slice, final netlist                      f8e933e35b33e7b947972437b9f14040   f8e933e35b33e7b947972437b9f14040
slice, final DEF                          2d001ce229b2e1529b439e8e27d844d3   2d001ce229b2e1529b439e8e27d844d3
========================================= ================================== ==================================

The sums are MD5. Both runs give the same routed and final databases, and
their final netlists and DEFs have the sums that the release run recorded
for run t38 (Release run from a clean checkout). Release 1.0's layout is
therefore rebuilt to the byte from RTL with the new bounds, and run t40,
being that layout, is the before figure of what follows. Its sign-off
figures are those of x11 on t38: setup +3.6 ps, hold +7.6 ps, port skew
29.6 ps, drop 2.666% on VDD and 3.340% on VSS (run x12 read the drop again
on t40: 18.66 and 23.38 mV).

Times by stage, from the stage stamps, in seconds:

============================== ===== ====================
Stage                          t40   t41
============================== ===== ====================
slice, RTL to views            102   100
top synthesis                  10    10
top floorplan                  9     10
top placement                  58    61
top clock tree                 48    43
top global and detailed route  489   467
top repair of the routed top   2,192 1,800
top final report and GDS       98    94
whole                          3,006 2,585
============================== ===== ====================

Detailed routing of t40 took 9 passes, from 106,969 violations at the
first to 0 at the seventh, in 400 s. Global routing read 12,301 tracks over
capacity on both.

2 The drop above the slices' pins (runs x12 and x14)
====================================================

Sign-off's drop analysis takes each slice's 82.53 mW in at one terminal a
net, at x = 123.525 um, the middle of the slice's M6 supply pins.
``scripts/drop_split.py`` follows the analysis's own current file from
the worst slice's terminal up to the M9 supply pins, along the segment of
most current at each node, and sums current times resistance by layer and
cut. Run x12 is the drop check alone on run t40 (release 1.0's layout),
run x14 the same on run t49 (commit 6a7b58d, the layout of release 1.1's
flow).

=================================== ============ ============ ============ ============
Part, mV                            VDD before   VSS before   VDD after    VSS after
                                    slice 6      slice 3      slice 7      slice 1
=================================== ============ ============ ============ ============
M6 pin, terminal to M7              4.15         11.46        4.54         4.53
V6                                  1.45         1.35         1.77         1.77
M7                                  7.14         6.61         0.00         0.00
V7                                  0.53         0.51         1.18         1.18
M8                                  5.70         4.24         0.00         0.00
V8                                  0.22         0.25         0.98         0.98
M9                                  0.00         0.00         0.00         0.00
sum along the path                  19.20        24.43        8.47         8.47
the analysis at the terminal        18.66        23.38        8.66         8.68
=================================== ============ ============ ============ ============

The analysis holds every M9 pin shape at the rail, so M9 drops nothing on
the path. Before, the current ran 5.4 um at most along M7 and along M8 to a
via; after, V6, V7 and V8 stand one above the other at the crossing next to
the terminal, and M7 and M8 carry nothing along the path. The V7 and V8
arrays are smaller than before (42 and 36 cuts against 147 and 196), which
is what their parts show. VSS's M6 part falls from 11.46 to 4.53 mV because
its M7 strap now stands 0.544 um from the terminal, not 1.63 um: that is
the analysis's pessimism removed, not a stronger grid (the specification's
grid section). VDD, whose strap stood 0.541 um from the terminal before,
gains only from the stacked vias: 18.66 to 8.66 mV.

Both checks before and after, on the power of sign-off's own power report:

=============================== ================ ================ ==============
Check                           t40 (x12, x11)   t49 (x14)        Limit
=============================== ================ ================ ==============
sign-off's drop check, VDD      2.666%, 18.66 mV 1.238%, 8.66 mV  2.4% (aim 2.0%)
sign-off's drop check, VSS      3.340%, 23.38 mV 1.240%, 8.68 mV  2.4% (aim 2.0%)
own grid solution, VDD          1.193% (t38)     0.382%, 2.67 mV  2.4%
own grid solution, VSS          1.250% (t38)     0.468%, 3.27 mV  2.4%
=============================== ================ ================ ==============

The own solution's worst node moved from the clock entry's M5 straps at the
west end of the stage's channel to the band's north edge (M5 at x 103 um),
since the slices no longer load the M7 and M8 straps sideways. Sign-off's
check said that nothing fails under the pending drop row, and the row went
in commit 7f36d96.

3 Routing room (runs t40 and t42 to t49)
========================================

``scripts/congestion_map.py`` sums the global router's final congestion
report by region; ``make congestion-map`` draws the map
(``doc/images/sbfd_top_congestion_t40.png`` before,
``doc/images/sbfd_top_congestion_t48.png`` after, both written by that
script; ``doc/images/sbfd_top_congestion_t53.png`` is the map after the
second pass, section 7).

On run t40 (release 1.0's layout) the 12,301 tracks over capacity lay in
three places:

============================ ===== ===== ======================================================
Region                       H     V     Cause
============================ ===== ===== ======================================================
stage's channel (3/4)        9,390 4     wires in and out of the stage's 1,293 cells, on M2,
                                         M4 and M6 in every gcell row from x 21.7 to 205.8 um:
                                         about 11% more than the 8.064 um channel holds
west strip and slice 0's     5     2,834 header hold buffers of slice 0 standing 0 to 8 um
west edge                                above its north edge and of slice 1 in the channel
                                         below slice 0, legalized there after joining the
                                         strips' group, each wired back to its pin on M3, M5
                                         and M7 (the strips held only 12 to 13% of cells)
band                         5     51    link wires into the receivers at the band's west end
channel 0/1                  11    1     link repeaters at the west end
============================ ===== ===== ======================================================

By layer: M2 3,825, M3 1,268, M4 2,819, M5 766, M6 2,767, M7 856.

The runs that led to the layout are given in the following table. Each
judged its change at global routing.

===== ======================================================== ======== ========================================
Run   Change                                                   Overflow Where, and what followed
===== ======================================================== ======== ========================================
t42   new grid; stage channel 12.006 um; west strip 6.624 um;  19,764   band 19,754 (M2, M4, M6, x 95 to
      header hold buffers in line with their pins; band                 157 um): the band had lost 1.9 rows to
      130 rows                                                          the taller channel; west strip 4
t43   strips back to 6.048 um; band 140 rows                   172      band 166; routed with no violation in
                                                                        180 s; but the channel is 12.006 um,
                                                                        over the 12 um limit, and the repair
                                                                        read -296.7 ps into slice 7 (below)
t44   stage channel 11.046 um; band 143 rows                   289      band 149, stage channel 102: not kept
t45   stage channel 11.958 um; band of every row that the      297      band 286; at the clock tree -476.5 ps
      die-area goal leaves (140 rows)                                   from the stage's slice reset into
                                                                        slice 7
t47   a cell's side of a stage link told by where it stands    451      band 444, channel 0/1 3, strips 2;
                                                                        routed with no violation in 204 s;
                                                                        repair to +9.1 ps, but the port skew
                                                                        step left +134.8 ps and 19 slews
t49   t47's repair with a clock gate moved beside its          451      the same routes; repair to +8.7 ps,
      subtree's root in the port skew step                              hold +5.0 ps, port skew -15.1 to
                                                                        +23.5 ps
===== ======================================================== ======== ========================================

The setup miss of t43 and t45 was a fault of the flow that the taller
channel exposed: the step that buffers the links between the band and the
stage told a link's sides by cell name, so a repair buffer (``rebuffer*``)
that placement had put on the stage's own slice reset net, in the stage's
channel, counted as band logic, and the net went up to the band and back
through eight link repeaters. Commit 0bc3413 tells the side by place. The
port skew failure of t47 came from the descriptor merge's entry clock
gates, 40 to 50 um from their subtrees' roots: the step took a root out,
which hung its leaves on the gate's ICGx2 output. Commit 6a7b58d moves the
gate beside the root and sizes it to ICGx5 instead.

The target of no overflow at global routing is not met. The residual 451
tracks lie in the band, 1 to 3 tracks over on 340 gcell edges along the
north edge at x 27 to 217 um, on M4 (259), M6 (111) and M2 (78); the nets
most often met there are the roots of the band's gated clock subtrees,
which route at double spacing, and the AXI port nets. The die-area goal
leaves the band no more rows, and no capacity setting of the global router
was changed. Detailed routing cleared them: t47 routed with no violation
in 11 passes and 204 s (62,069 violations at the first), against 9 passes
and 400 s on t40 (106,969 at the first).

Before and after, release 1.0's layout (run t40, sign-off x11 on the same
layout as run t38) against release 1.1's (run t48, sign-off x13):

====================================== =================== ===================
Figure                                 t40 (release 1.0)   t48 (release 1.1)
====================================== =================== ===================
global routing over capacity           12,301              451
  on M2, M3, M4, M5, M6, M7            3,825, 1,268,       78, 1, 259, 1,
                                       2,819, 766, 2,767,  111, 1
                                       856
  stage's channel                      9,394               0
  west strip and slice 0's west edge   2,839               2
  east strip                           0                   1
  band                                 56                  444
  channels 0/1 to 6/7                  12                  4
detailed routing                       9 passes, 106,969   11 passes, 62,069
                                       at the first, 0     at the first, 0
                                       at the end, 400 s   at the end, 204 s
top flow by stage, s: synthesis,       10, 9, 58, 48,      8, 9, 53, 33,
floorplan, placement, clock tree,      489, 2,192, 98      228, 1,184, 88
routing, repair, final
top flow, whole                        2,904 s             1,603 s
setup at SS, flow's final report       +3.1 ps             +8.7 ps
setup at SS, sign-off                  +3.6 ps (x11)       +8.9 ps
setup at FF, sign-off                  n/a in this record  +164.5 ps
hold, flow's final report (both        +7.5 ps             +4.9 ps
corners)
hold at SS, sign-off                   n/a in this record  +27.4 ps
hold at FF, sign-off                   +7.6 ps (x11)       +8.1 ps
====================================== =================== ===================

The times of t48 are those of its clean-checkout run, with the slice's
release run beside it at four threads; t40 ran alone.

4 The stage clock lead again (run t46)
======================================

Run t46 is run t47's flow with commit f1adcaa's change (the stage's clock
30 ps ahead of the slices' insertion target) cherry-picked. Global routing
read 622 tracks over capacity (band 605), and detailed routing stood at
1,292 violations from its fifth pass to its eighth, 1,284 of them shorts
between link nets on M7 along slice 0's south edge, x 200 to 240 um, y 716
um. The run was stopped there. The change does not route on this floorplan
either, and is not kept; run t47's layout, without it, routed clean.

5 Sign-off, record and release from a clean checkout (runs w12, w13, t48, x13, x15, x16)
=========================================================================================

Commit 6a7b58d was cloned afresh, its build folder linked to an empty
scratch folder, and ``make signoff`` run there (18:09 to 20:05, 6,964 s). It built
the slice (the same final netlist and DEF as release 1.0's, sums as in
section 1), signed it off (w12) and ran its own checks, then built the top
(run t48) and signed it off (x13) with the project's own checks.

.. code-block:: text

   SIGNOFF PASS sbfd_slice: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults
   OWN CHECKS PASS sbfd_slice (all)
   SIGNOFF OPEN sbfd_top (not signed off): 29 passed; open: record; not
     applicable: frozen, antenna, rebuilt, faults

The slice's run found no ``../shared/lock`` beside the clone (lock: N/A);
the slice's release run w13, after it was linked, compared the lock and
passed it. The top's only open item was the record: ``runs/signoff.csv``
had no row for the top, since release 1.0's top was never recorded.

Run t48's routed database has the sum of run t49's (712a66b5...), and its
final netlist, DEF and database those of t49 (93b3c1ef..., bdbaeae9...,
acb47473...), t49 having run beside other jobs in a scratch build.

Top sign-off x13 on t48, main figures:

============================== ========================================= ===============
Item                           x13                                       Limit
============================== ========================================= ===============
setup, SS, func                +8.9 ps, receiver read index to the       0
                               descriptor merge's output
hold, FF, func                 +8.1 ps, ``tod_time[50]``                 0
slew                           318.2 ps at worst (``rebuffer5353/A``,     320 ps
                               SS), no pin over
port skew, core_clk            22.8 ps (SS), 19.3 ps (TT), 23.4 ps (FF)  37.0 ps
drop                           1.238% VDD (8.66 mV, slice 7), 1.240% VSS 2.4%
                               (8.68 mV, slice 1)
power                          682.8 mW (660.2 mW in the slices)         n/a
DRC, LVS                       pass, 0 violations; pass                  clean
router violations              0                                         0
die area                       211,496 um2                               211,500 um2
============================== ========================================= ===============

The flow's own last report read setup +8.7 ps and hold +5.0 ps, within
0.2 ps of sign-off's setup. The project's flat timing across both levels
read setup +8.9 ps and hold +10.8 ps at SS, hold +8.1 ps at FF, and on the
halves of the reach band to stage +73.8 ps, stage to band +87.9 ps, slices
to stage +162.7 ps and stage to slices +91.2 ps.

The top's own checks passed but one: withdrawn shape, Vt mix (9.1% SLVT),
floorplan (every M6 pair at least 1 um from the slices' edges, the stage's
channel 11.958 um, band 56.7%), reset X check, gate-level workload (1,000
headers a kilocycle, latency 10 to 10, sweep 896), flat timing (every
mode and corner met) and the own drop solution (0.382% and 0.468%). The
scan shift check failed:

.. code-block:: text

   FAIL sbfd_top: rebuffer20407 (CKINVDCx20_ASAP7_75t_L) drives net20379 on
     the chain from scan_out[0]
   OWN CHECKS FAIL sbfd_top (all): scan shift

The repair had put one of the kit's balanced inverters on chain 0, which
the check's tracer did not know as an inverter. Commit 523f453 adds them
to its inverters, and ``make scan-shift-top`` in the same checkout, on the
same netlist, then passed: six chains traced and flushed (chain 3 of 26,790
flops, 26,823 bits compared), SCAN PASS. So ``make signoff`` itself ended
with exit status 2 on the top's own checks; no whole ``make signoff`` was
run again after that commit, for want of time in this session.

After ``git pull`` of commits 7f36d96 (the drop row out), 1f4f50b (no
pending row left) and 523f453 (the scan check) into that checkout, with the
same build, the top was recorded and released, one whole sign-off at a time
(the tool refuses ``--record`` and ``--release`` in one run):

.. code-block:: text

   signoff run signoff/sbfd_top.toml --record      (x15, 19:45 to 20:39)
   SIGNOFF PASS sbfd_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   signoff run signoff/sbfd_top.toml --release     (x16, 20:39 to 21:36)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sbfd_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults

x15 wrote the top's rows of ``runs/signoff.csv`` (commit 648464c), against
which x16 compared its figures. The slice's release run w13 (18:28 to
18:52, beside the top's flow) read SIGNOFF PASS sbfd_slice: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults.

Release 1.1 is commit 648464c: its flow is that of commit 6a7b58d, which
built run t48, and the commits between change only records, documents, the
pending list and the scan check. ``make views`` and ``make picture`` in
the same checkout wrote the hand-off views and the layout picture from
run t48.

6 CI
====

CI's own run at the landing of commit e720ba6 (a clean checkout, with an
empty HOME, calling ``.ci/run``) passed in 5,677 s, against its limit of
180 minutes (10,800 s). The run before it on these commits that was
measured whole took 6,752 s on a clean clone of commit fb9acd7; the
difference is mostly the top's detailed routing, which took 400 s on
t40's floorplan and 204 s on t48's, and its repair stage (section 4).

A ``.ci/run`` on a clean clone of commit 6d14fef with an empty HOME,
started at 20:49 at the lowest priority beside the top's release run, had
passed 15 of its 16 steps by 22:15 (5,100 s; slice flow, function,
layout, early, equivalence, own checks; top flow, function, power, placed
DEF, early, equivalence, withdrawn shape, own checks, among them the scan
shift check) when the session stopped, with the top's layout step still
running; it has no whole time.

7 Routing room, second pass (runs t50 to t52, r3)
=================================================

Release 1.1's layout (t48) read 451 tracks over capacity at global
routing, 444 of them in the band. Its congestion report names, for each
gcell edge over capacity, the nets through it. A scratch script over t48's
global-routed database listed the nets with a non-default rule: 529, all
clock nets that the tree builder gave its double-spacing rule, 510 of them
in the band; 384 of these belong to the band's 177 gated trees (the gates'
outputs and the nets below them), whose gates stand together beside the
decoder of their enables, so that their upper nets run up to 80 um across
the band to their registers. At 308 of the 347 gcell edges over capacity,
as many ruled nets crossed as tracks were missing.

The AXI clock's pitch-long hops (the trim that brings the AXI registers to
the band's core latency) ran to and fro along the north edge between x 106
and 208 um, at the height of the AXI clock's port buffer, beside the AXI
and descriptor port nets.

Runs, each from t48's placement in a scratch build of the same flow:

===== =============================================== ======== ======== ===========================================
Run   Change                                          Global   Before   Result
                                                      routing  detailed
                                                               routing
===== =============================================== ======== ======== ===========================================
t48   release 1.1 (reference)                         451      257      11 passes, 0 violations; +8.7 ps, +5.0 ps
t50   the gated trees' nets at the default rule       57       6        global route only (below)
t51   t50, and the AXI hops 3 um above the band's     31       16       13 passes, 25,871 at the first, 0 at the
      clock tap, in the band's southern rows                            end, 301 s; repair +7.0 ps, +5.9 ps, one
                                                                        pin over the slew limit (326.4 ps)
t52   t51's routed design; the repair splits a link   31       16       +7.0 ps, +5.9 ps, no pin over the slew
      again when the rounds take it over the limit                      limit
===== =============================================== ======== ======== ===========================================

"Global routing" is the router's final congestion report (tracks over
the adjusted capacity, all of them with free tracks left); "before
detailed routing" is the same count after the repair on the global routes,
the last global routes that detailed routing starts from. The setup and
hold figures are the flow's final report.

A first try passed ``-apply_ndr none`` to the tree builder for the gated
trees alone; the rule came back from the roots' build, which reaches them,
and global routing read 451 again. The rule is therefore taken off the
gated trees' nets after the tree is built (commit 3cd34bc). That run's
detailed routing ran beside a second make in the same build folder and is
not counted; t50 is the second make's global routing.

Overflow of t51 by region (``make congestion-map`` on run t53, whose global
routes are t51's; its map is ``doc/images/sbfd_top_congestion_t53.png``; tracks
over, H and V):

====================================== ====== ======
Region or layer                        t48    t51
====================================== ====== ======
band                                   444    10
west strip (t51: beside channels 0/1   2      12
to 3/4)
channel 0/1                            4      5
channel 2/3 and slice 2's north edge,  0      3
east end
east strip                             1      1
M2                                     78     1
M3                                     1      0
M4                                     259    14
M5                                     1      3
M6                                     111    12
M7                                     1      1
total                                  451    31
====================================== ====== ======

What is left lies at two places. In the band, 1 to 2 tracks at eight gcell
edges along the north edge, where the AXI and descriptor port nets leave
their port buffers in the band's top row. At the channel ends, 1 to 2
tracks at 20 edges beside the strips, where the links between the band and
the link stage run along the die's sides on M7 and drop into the channels
to their repeaters and to the repair's inverters in the strips. The target
of no overflow at global routing is not met; no capacity setting of the
global router was changed.

t51's repair (seven rounds, 1,414 s) left one pin over the slew limit: a
203 um link from channel 2 to channel 0 at x 235 um, routed over 226 um,
whose driver was already the repair's mend buffer (BUFx12f), so the mend
changed nothing. Commit df65785 splits such a link again in the channel
between its ends before the mends; on t51's routed design (run t52) that
took the pin from 325.2 ps to under the limit, and the final report read
setup +7.0 ps, hold +5.9 ps and no pin over the slew limit.

Run r3, a ``make signoff`` in a clean clone of commit e720ba6 started at
23:50, signed off the slice (SIGNOFF PASS sbfd_slice: 29 passed; own
checks PASS, scan shift included) and was stopped by hand in the top's
repair stage at 00:40, since the top's flow was being changed; it gives no
top figure.

8 Release 1.1 again, from a clean checkout (runs w14, t53, x18, w15, x19, x20, t54)
===================================================================================

Commit 05155f7 (commits 3cd34bc and df65785 on top of the first cut) was
cloned afresh, its build folder linked to an empty scratch folder, and
``make signoff`` run there (00:56 to 03:32, 9,380 s, with the scratch runs
t54 and x17, the slice's release run w15 and, from 02:58, the recorded run
x19 beside it). It built the slice, signed it off (w14) and ran its own
checks, then built the top (run t53), signed it off (x18) and ran the
top's own checks, and exited 0.

.. code-block:: text

   SIGNOFF PASS sbfd_slice: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   OWN CHECKS PASS sbfd_slice (all)
   SIGNOFF PASS sbfd_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
   OWN CHECKS PASS sbfd_top (all)

x18's record item compared its figures with the first cut's rows of
``runs/signoff.csv`` and passed (20 of 20 within 2%). The slice's release
run w15 ran in the same checkout (01:50 to 02:27): SIGNOFF PASS
sbfd_slice, 29 passed.

Run t53 came out to the byte as run t52, built in a scratch folder from
t51's routed design: routed database b0791f7bab30486b465d070c4534306c,
final database 44c53993c1ef3a556c04c5899382baaa, final netlist
1a8f7986c866919f84c92f726e9b73c3, final DEF
a55c9aaeee313f0d2eb47a1ae16bc135.

t53's top flow by stage, s (the slice's sign-off and a partial sign-off of
t52 ran beside it): synthesis about 15, floorplan 10, placement 86, clock
tree 44, routing 309 (global routing 18, detailed routing 291 in 12
passes), repair 1,497, final 101; 2,077 s from the top's synthesis to its
final stage's end.

Top sign-off x18 on t53, main figures, against x13 on the first cut:

============================== ======================================= ========================= ===============
Item                           x18 (t53)                               x13 (t48)                 Limit
============================== ======================================= ========================= ===============
setup, SS, func                +5.0 ps, header input                   +8.9 ps                   0
                               ``p3_hdr_in_src_addr[50]`` into slice 3
hold, FF, func                 +11.5 ps                                +8.1 ps                   0
hold, SS, func                 +33.7 ps                                +27.4 ps                  0
slew                           319.0 ps at worst                       318.2 ps                  320 ps
                               (``u_band._19842_/A1``, SS), no pin
                               over
port skew                      25.4 ps                                 23.4 ps                   37.0 ps
drop                           1.238% VDD (8.66 mV, slice 7), 1.240%   1.238%, 1.240%            2.4%
                               VSS (8.68 mV, slice 1)
power                          682.9 mW (660.2 mW in the slices)       682.8 mW                  n/a
wire length                    990,440 um                              1,002,170 um              n/a
DRC, LVS                       pass, 0 violations; pass                pass; pass                clean
router violations              0                                       0                         0
die area                       211,496 um2                             211,496 um2               211,500 um2
============================== ======================================= ========================= ===============

The worst setup path is a header input whose port budget counts from a
band register behind a gated tree; its margin fell with the gated trees'
new latencies. The project's flat timing across both levels (own checks)
read at SS setup +19.0 ps and hold +8.6 ps, and on the halves of the reach
band to stage +43.0 ps, stage to band +69.3 ps, slices to stage +164.3 ps
and stage to slices +124.4 ps (t48: +73.8, +87.9, +162.7, +91.2). Band to
stage lost 30.8 ps: on its worst path, ``u_band.u_tod_cross.time_now[30]``
to ``u_stage.slice_time_now[30]``, an INVx1 that the repair put on the
band's side drives the wire to the first link repeater in 153.8 ps. The
own grid solution on t53 read 0.348% VDD and 0.382% VSS.

``make views`` and ``make picture`` in the same checkout wrote the
hand-off views, the layout picture and the congestion map from t53.

The recorded run x19 and the release run x20 (both on t53, in the same
checkout, one after the other):

.. code-block:: text

   signoff run signoff/sbfd_top.toml --record      (x19, 02:58 to 04:03)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sbfd_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   signoff run signoff/sbfd_top.toml --release     (x20, 04:03 to 05:07)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sbfd_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults

x19 wrote the top's rows of ``runs/signoff.csv`` (commit c9fe88a: cell
area, hold, power, setup and wire length changed), and x20 ran at that
commit in the same checkout. The slice's rows did not change, and w15 ran
at commit 05155f7 on the same slice layout. Release 1.1 is now commit
c9fe88a; the first cut, commit 648464c (t48, x13, x15, x16), is
superseded.

Run t54 is t53's flow with commit f1adcaa's change (the stage's clock 30 ps
ahead) cherry-picked, in a scratch build. Global routing read 45 tracks
over capacity (16 before detailed routing), and detailed routing stood at
381 violations from its fifth pass to its sixteenth and ended clean after
22 passes (765 s). The flow's final report read setup +23.4 ps and hold
+7.9 ps with no pin over the slew limit. Timed flat at SS (no sign-off run
on it): band to stage +92.8 ps, stage to band +61.0 ps, slices to stage
+169.1 ps, stage to slices +78.2 ps. The half between the band and the
stage gained at its worse direction (+43.0 to +61.0 ps) and the half
between the stage and the slices lost (+124.4 to +78.2 ps), so the change
is recorded here and not kept.
