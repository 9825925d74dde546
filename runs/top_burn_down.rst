.. ===========================================================================
.. top_burn_down.rst : sign-off misses of the top by class
.. ===========================================================================

==========================
Top sign-off burn-down
==========================

The top's sign-off misses are given by class in the following table, from
the last whole run on the layout without the link stage (x5, run t21) to
the whole run on the first routed layout with it (x7, run t28) and the
timing run on the repaired layout (y1, run t30). Slack is in ps at SS for
setup and at FF for hold, slew in ps at SS.

================ ========================== ============================ ==========================
Class            x5 (t21)                   x7 (t28)                     y1 (t30)
================ ========================== ============================ ==========================
setup            -33.0, 15 endpoints        -89.1, 17 endpoints          +1.7
hold             met                        -14.8, 132 endpoints         +7.6
slew             7 pins, worst 342          32 pins, worst 409           2 pins, worst 354
capacitance      met                        met                          met
clocks           pass                       port skew 38.0 against 37.0  not run
                                            at 7 port registers
drop             2.67% VDD, 3.34% VSS       2.67% VDD, 3.34% VSS         not run
                 (tool row)                 (tool row)
crossings        pass                       one entry matched nothing    not run
================ ========================== ============================ ==========================

1 Setup
=======

In x5 the failing paths were the band's links into slices 6 and 7, such
as ``u_band.u_tod_cross.time_now[37]`` to slice 6's ``time_now[37]``,
whose 204 um M7 runs sign-off read 32 ps slower each than the flow
(Timing correlation). The link stage cut the reach in two, and no link
path is among the failing ones in x7. There the worst path was the
register bridge's acknowledge into the register slave's response data
(-89.1 ps), a core-clock to register-clock path that the repair of the
routed design had not reached, since its only round was taken back. With
rounds kept when their misses weigh less in all, the repair on sign-off's
parasitics reached -4.8 ps, and sign-off read +1.7 ps (y1).

2 Hold
======

x7 read -14.8 ps on 132 scan paths between the band's link receivers at
FF (``g_receiver[6].u_receiver.g_entry[2].upper_word[59]`` QN to the SI of
``g_entry[3]``): the round that inserted their hold buffers was taken back
with the setup repair. Kept, it left hold at +5.0 ps in the flow and +7.6
ps at sign-off.

3 Slew
======

x5's 7 pins were 2 trunk buffer inputs at the far end of 204 um M7 runs
and 5 pins on the inverted ``test_mode`` net, which the flow gave no slew
(Timing correlation). The flow now checks slew with ``test_mode`` free and
splits a trunk run that reads over 300 ps at its far end (27 splits on
t28). x7's 32 pins were the link stage's inputs, on nets kept from repair
since the floorplan; the rounds of repair brought them to 2 (y1), and run
t32 allows eight rounds. An empty M7 track beside every trunk, to take
coupling off the runs, overflowed routing and was dropped (run t24).

4 Clocks
========

x7 failed the port skew of core_clk by 1 ps at 7 of 11,608 port
registers (38.0 ps against 37.0 ps), at the band's report receiver of
slice 7. On t32 (run y2) it read 37.3 ps at 3 port registers, the same
receiver's ``link_ready`` clocked 37 ps after the mean:

.. code-block:: text

   FAIL  clocks       21 of 22 items passed, 2930 s
     fail port_skew/func/SS/core_clk: 0.037308 ns (at most 0.037035),
     u_band.u_report_merge.g_receiver[7].u_receiver.link_ready$_DFF_P_/CLK at 0.6271,
     mean 0.5898; 3 of 11608 port registers over
   figures: die_area_um2=2.0996e+05 power_mw=686.94 setup_slack_ns=0.001759 hold_slack_ns=0.007582

5 Drop
======

Sign-off's drop analysis draws each slice's current at one node at the
slice's centre and reads 2.67% on VDD and 3.34% on VSS in x7 as in x5; the
reason and the lines of its own files are in Top drop. The project's drop
check reads 1.03% on VDD and 1.15% on VSS on t21 with sign-off's power
report. The item stays a tool row.

6 The rest
==========

x7 found that the crossing entry for the reset bypass named the link
stage's registers, which take no path from ``core_rst_n`` of their own;
the entry now names the slices' reset pins alone. drc, lvs, levels,
equivalence, the RTL comparison, gate-level runs, bench, coverage and
mutants passed in x7:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 812 s
   PASS  gatesim      24 of 24 items passed, 1329 s
   FAIL  clocks       21 of 22 items passed, 2776 s
   PASS  mutants      2 of 2 items passed, 3402 s
   PASS  drc          3 of 3 items passed, 4554 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL sbfd_top (not signed off): 24 passed; failed: crossings, clocks;
     open: ir, slack, electrical, record

x7 read 684.9 mW for the whole top, 209,960 um2 of die and 21,253
synthesized cells of the top's own (the band and the link stage).

7 Margin of the two halves of the reach
=======================================

The specification aims at 100 ps of setup slack at SS on each half of the
reach. The flow's timer, on sign-off's extraction of run t32's final
layout (6_final.spef, read for each corner), gives the worst paths through
the link stage's flops as follows; only the slices-to-stage half reaches
the aim.

======================= ======================================================== ==========
Half                    Worst endpoint                                           Slack, ps
======================= ======================================================== ==========
band to stage           ``u_stage.slice_desc_ready[5]``                          +70.6
stage to band           ``u_band.u_report_merge.g_receiver[5]...beat_data[29]``  +16.9
slices to stage         ``u_stage.band_desc_data[7]``                            +103.0
stage to slices         slice 7's ``cfg_req_slice[1]``                           +3.2
======================= ======================================================== ==========

The repair of the routed design works to zero slack, not to this aim, and
the stage-to-slice-7 path crosses two trunk runs (channels 5 and 7) from a
flop in the stage's channel; both are open.

On run t35's final layout the same measure reads +70.6 ps (band to
stage), +16.9 ps (stage to band), +148.3 ps (slices to stage, at
``u_stage.band_desc_valid[7]``) and +3.9 ps (stage to slices, slice 7's
``cfg_req_slice[1]``): the strong drivers of the mends lifted the slices'
half, and the other three halves stand as on t32.

8 Runs t33 and t34: port skew, detoured links and slice input hold
===================================================================

Run t32 was built again from a clean build folder on a new machine, with
the same thread count: its routed database (the log's checksum of
``5_2_route``) and every figure of its repair came out the same (setup
-245.0 ps, hold -38.9 ps and 41 slews after routing, rounds 1 to 5 as on
t32). The slice, built the same way, passed its whole sign-off (w9) and
its release run (w10) with the figures of w7.

Three causes were read on t32's final database with sign-off's
extraction:

- Port skew. The 14 port registers on the band leaf
  ``clkbuf_leaf_148`` (the report and descriptor receivers of slices 2 and
  3, and ``g_receiver[7].link_ready``) were clocked 35 to 36 ps after the
  mean of the 11,610 port registers, and those on leaves 143 and 144 29 to
  31 ps after it. Leaf 148 hangs one level deeper than its neighbours
  (behind ``clkbuf_10_0__f``, a buffer with one load), and leaves 143 and
  144 behind ``clkbuf_9_1__f``, whose net runs 47 um. The earliest port
  registers stood 17.7 ps before the mean.
- Slew. The two pins over the limit were the ends of two links from
  slice 4 into the link stage that span 38 and 25 um but were routed over
  294 and 317 um: up M7 to the channel above slice 5, along it and back
  (192 um of M7 each), since the stage's channel had no free track along
  it there. The repair buffers such a net for a straight route, and
  detailed routing takes the same way round again.
- Flat hold. 147 header inputs of the slices read under 12 ps of hold at
  FF at the top (4.8 ps at worst, slice 5), where flat timing reads 7 ps
  less; their setup slack is 129 ps or more.

The repair of the routed top now (a) takes a leaf that clocks a port
register over 28 ps after the mean one level up the tree, (b) after the
rounds, gives each driver of a net still over the slew limit the
strongest buffer of its threshold voltage and routes its wire anew, and
(c) pads each slice input under 12 ps of hold at FF with a buffer in its
driver's group. Rounds that gain nothing switch between a full round and
one without the last steps of setup repair.

Run t33 took the trims before the rounds. They moved leaves 143, 144 and
145 up a level and took out ``clkbuf_10_0__f``, and the latest port
register fell from +37.0 ps to +27.7 ps about the mean. But the rounds
then went another way: the third round took setup from -59.4 ps to
-400.6 ps and was undone, which ended the rounds with 16 slews; the
mends made those drivers stronger (16 slews to none) but also padded the
core clock pins of six slices, which the pad list had not left out, and
hold at their header inputs fell to -8.8 ps (setup -35.6 ps, hold
-10.2 ps). Run t34 left clock pins out and switched the kind of round
after one that gained nothing: rounds 4 (plain), 5 (full) and 6 (plain)
were all undone, and it ended at setup -35.5 ps, hold +4.8 ps, no slew
over the limit and port registers from -17.5 to +28.1 ps about the mean,
on the band's receivers of the stage's links (``g_receiver[4]``
``.beat_data[7]`` of the descriptor merge, -35.5 ps).

Run t35 keeps run t32's order, whose rounds reached -4.8 ps: the rounds
come first, then the mends, then the trims, then up to two more rounds,
each kept only if it gains.

Run t35 reproduced t32's rounds exactly (-155.6, -58.3, -14.9 and -4.8 ps;
rounds 5 and 6 gained nothing). The mends then made the drivers of the
two detoured links BUFx12f (2 slews to none, setup still -4.8 ps), and
the trims moved leaves 143, 144 and 145 up a level and took out
``clkbuf_10_0__f`` (latest port register from +36.5 ps to +28.0 ps about
the mean; hold at FF fell from +5.0 ps to +3.1 ps). Rounds 7 and 8
reached -17.9 ps and were undone. The final report read setup -3.5 ps,
on ``u_band.u_desc_merge.output_data[57]``, and -0.2 ps on the register
slave's ``state[2]``. The whole sign-off begun on it (x8, stopped once
its slack check had read -3.3 ps at that one endpoint) passed
electrical with no pin over the limit.

The final report now swaps the cells of each path under 3 ps of setup to
SLVT, one path at a time, worst first, on sign-off's extraction, and
takes back a swap that does not help its path or that takes hold under
3 ps. No placement or wire changes. On t35 it took 7 cells to SLVT (two
of the receivers' ``item_valid`` and two of the merge's ``mask`` flops,
a read index flop and two hold buffers), and setup from -3.5 ps to
+3.1 ps, hold unchanged at +3.1 ps.

The whole sign-off x9 ran on that layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 238 s
   PASS  slack        39 of 39 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 507 s
   PASS  routing      6 of 6 items passed, 618 s
   PASS  power        5 of 5 items passed, 629 s
   PASS  lvs          7 of 7 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 2856 s
   PASS  clocks       22 of 22 items passed, 3021 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN sbfd_top (not signed off): 28 passed; open: ir, record;
     not applicable: frozen, antenna, rebuilt, faults
   figures: die_area_um2=2.0996e+05 power_mw=686.93 setup_slack_ns=0.003989
     hold_slack_ns=0.003125

It read setup +4.0 ps at SS, hold +3.1 ps at FF, a port skew of
29.6 ps against 37.0 ps, clock pin slew 52.7 ps at TT, 686.93 mW, and the
drop of the tool row unchanged (2.67% on VDD, 3.34% on VSS). The classes
stand as follows, before (y2 on t32) and after (x9 on t35):

================ ================================ ==============================
Class            y2 (t32)                         x9 (t35)
================ ================================ ==============================
setup            +1.8                             +4.0
hold             +7.6                             +3.1
slew             2 pins, worst 354                met (317.7 worst, views)
capacitance      met                              met
clocks           port skew 37.3 against 37.0      port skew 29.6, pass
drop             2.67% VDD, 3.34% VSS (tool row)  the same (tool row)
the rest         crossings, lvs, routing, equiv   every other check passes
================ ================================ ==============================

The project's flat timing on t35 reads setup +3.7 ps and hold +4.0 ps at
SS, and hold -1.8 ps at FF in both modes on slice 5's header inputs
(``p5_hdr_in_seq[8]``). The pads for slice inputs did not fire: the
repair's session times port paths from the reference register chosen
when it sourced the constraints, before its clock balance, and read the
header inputs' worst hold at 24.3 ps where the final report reads 4 to
6 ps. Sourcing the constraints again after the balance is the next step.
The drop item was tried again with sign-off 1.6d (y3 on t33, x9 on t35)
and reads as before.


The worst path of x9 at each corner in the functional mode, from its
timing reports, in ps:

====== ====== ======== ========================================================= ========================================
Corner Check  Slack    From                                                      To
====== ====== ======== ========================================================= ========================================
SS     setup  +4.0     ``u_stage.slice_cfg_req_slice[1]``                        slice 7
SS     hold   +23.2    ``p5_hdr_in_seq[8]``                                      slice 5
FF     setup  +142.6   ``u_band.u_desc_merge.output_data[9]``                    ``desc_data[9]``
FF     hold   +3.1     ``u_band.u_desc_merge.g_receiver[0]...beat_data[32]``     ``g_receiver[1]...beat_data[35]`` (scan)
TT     setup  +108.1   ``desc_ready``                                            the descriptor merge's output clock gate
TT     hold   +12.1    ``tod_time[9]``                                           ``u_band.u_tod_cross.hold[9]``
====== ====== ======== ========================================================= ========================================

9 Runs t36 and t37: the port budgets' reference register
=========================================================

The port budgets of the constraints count from the register nearest the
clock's mean arrival, which the constraints choose as they are sourced.
Timed again on run t35's final database, with sign-off's extraction at SS
and FF in one session:

========================================= ======================================= ===========================
Constraints                               Reference register                      Worst hold into a slice, FF
========================================= ======================================= ===========================
as the final report wrote them            ``u_band.u_desc_merge.output_data[37]`` 4.7 ps
sourced again on the final layout         another register                        12.9 ps
sourced a third time in the same session  the same                                12.9 ps
========================================= ======================================= ===========================

The worst pin is ``g_slice[5].u_slice/hdr_in_your_disc[7]`` in each row.

The repair stage had sourced them once, before its clock balance, and the
final report kept the register that it chose then, which the balance and
the trims had moved: at the mends the header inputs read 24.3 ps, in the
final report 4.7 ps. Sourced afresh on the final layout, as sign-off
sources them (sign-off one corner a session, this session both), they
read 12.9 ps there. Flat timing reads the same inputs at -1.8 ps (t35,
``p5_hdr_in_src_addr[87]``): it chooses the reference among the slices'
registers too (a status register of slice 1, whose clock arrives at
343.4 ps, early, at FF), and the rest is the slices' own wires and tree,
timed flat. Sourcing the constraints a second and a third time in one
session gave the same figures as sourcing them once on the same layout,
so the repair stage and the final report can source them again.

Changes: the final report sources the constraints on its extraction before
the threshold voltage swaps; the repair stage sources them again before
the mends and after the trims; slice inputs are padded under 20 ps of hold
at FF, where they were padded under 12 ps (10 pins of t35's final layout
read under 20 ps with the constraints sourced afresh; at the mends, before
the trims and the last rounds, more read under it).

Run t36 (from RTL) also sourced them again right after the balance. Its
first full round took setup from -96.6 ps to -232.7 ps (t35's: to
-155.6 ps) and was undone, the plain round after it was undone too, and
the rounds ended at -96.0 ps; it was stopped in its third round. The
routed database was the same as t35's (same checksum of ``5_2_route``).

Run t37 (the repair stage again on t36's routed database) keeps the
rounds on the budgets sourced before the balance, and reproduced t35's
rounds exactly (-155.6, -58.3, -14.9, -4.8 ps). With the constraints
sourced again the layout read setup -3.5 ps, hold +7.5 ps, slice inputs
12.9 ps at worst; the mends made the two detoured links' drivers BUFx12f
and padded 144 slice inputs (worst slice input hold 20.0 ps after them);
the trims took the port registers to -17.6 to +26.3 ps about the mean
(hold +4.8 ps); round 7 (full) reached setup +0.5 ps, hold +7.5 ps, no pin
over the slew limit, and the rounds ended. The final report swapped three
cells to SLVT (setup +3.1 ps, hold +7.5 ps). The stage took 53 minutes at
8 threads.

Flat timing on t37 (the project's own check, one corner a session):

====== ====== ========= ========
Mode   Corner Setup     Hold
====== ====== ========= ========
func   SS     +3.3 ps   +4.3 ps
func   FF     +129.6 ps +5.2 ps
shift  SS     +531.7 ps +4.3 ps
shift  FF     +643.5 ps +5.2 ps
====== ====== ========= ========

It passes in both modes at both corners, where t35 read -1.8 ps at FF.

10 Equivalence of the top after the link stage
==============================================

The project's own equivalence check of the top (synthesis's reference of
the RTL against the final netlist, the slices as black boxes) failed the
last landing's CI: no answer after 810 s. Runs on t35's final netlist, at
four threads:

==== ================================================ ======== ===========================
Run  Claim                                            Time     Verdict
==== ================================================ ======== ===========================
e1   every unknown value of the reference matched     808 s    no answer
     the same, on the synthesis netlist               914 s    no answer
e2   the same, after the three resets held for        2,453 s  no answer
     16 cycles
e3   an unknown value of the reference may take any   12 s     equivalent, certificate
     value                                                     accepted
==== ================================================ ======== ===========================

The reference's findings name an unknown index: the band's receivers of
slices 4 to 7 hold five items, and their read index can pass the end of
the array in a state that no reset reaches, where the reference reads an
unknown value and the netlist some value. Under e1's claim the netlist
would have to match whatever that value holds. The check now runs the
second proof, with e3's claim, where the first fails or ends without an
answer and the findings name unknown values, as it already did where the
first found a difference. The synthesis stages of the top, which guide
the proof, now also carry the slices' black-box ports, which the checker
had lacked to read them; with them read, e1's claim still ended without
an answer. The tools' notes give the jobs and the checker's messages.

11 Whole sign-off x10 on run t37
================================

The whole sign-off x10 ran on t37's final layout (sign-off 1.6d, -j 12,
about 59 minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 150 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        39 of 39 items passed, 273 s
   PASS  gatesim      24 of 24 items passed, 553 s
   PASS  power        5 of 5 items passed, 722 s
   OPEN  ir           0 of 2 items passed, 1008 s
   PASS  lvs          7 of 7 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1795 s
   PASS  drc          3 of 3 items passed, 3236 s
   PASS  clocks       22 of 22 items passed, 3508 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN sbfd_top (not signed off): 28 passed; open: ir, record;
     not applicable: frozen, antenna, rebuilt, faults
   figures: die_area_um2=2.0996e+05 power_mw=686.99 setup_slack_ns=0.003641
     hold_slack_ns=0.007581

The classes stand as follows, before (x9 on t35) and after (x10 on t37):

================ ================================ ================================
Class            x9 (t35)                         x10 (t37)
================ ================================ ================================
setup            +4.0                             +3.6, ``u_stage.slice_cfg_req_slice[1]``
                                                  to slice 7
hold             +3.1                             +7.6 at FF, ``tod_time[9]``
slew             met (317.7 worst)                met (317.2 worst, SS)
capacitance      met                              met
clocks           port skew 29.6, pass             port skew 29.6 (FF), pass;
                                                  clock slew 52.7 at TT
drop             2.67% VDD, 3.34% VSS (tool row)  the same (tool row)
flat timing      hold -1.8 at FF (own check)      met: setup +3.3, hold +4.3
                                                  (own check, f1)
equivalence      no answer in CI (own check)      equivalent (own check, e3 claim;
                                                  sign-off's equiv passes in both)
the rest         every other check passes         every other check passes
================ ================================ ================================

The worst hold into a slice at sign-off is +24.6 ps at SS
(``p4_hdr_in_stamp[31]``), against +12.9 ps on t35's final layout read
with the constraints sourced afresh at FF. The pads went only on inputs
with over 60 ps of setup slack, and the top's worst setup path stays on the
stage's request bus to slice 7.

The two halves of the reach on t37, register to register at SS on
sign-off's extraction, against the specification's aim of 100 ps: band to
stage +70.6 ps, stage to band +16.8 ps, slices to stage +148.3 ps, stage
to slices +3.6 ps (t35: +70.6, +16.9, +148.3 and +3.9 ps). Only the
slices into the stage meet the aim.

Run t37 was built in a folder outside the build folder and then moved
into it. The stage sums name their inputs by path, so ``make views`` on
the moved folder began to build the top again from synthesis, at the
default of four threads; it was stopped in its repair stage, and t37 was
built again in place from t35's folder at eight threads: its final DEF
and netlist came out byte for byte as before, so x10 stands for it. The
flows now run each level's stages at the thread count of its recorded
runs (four for the slice, eight for the top), whatever ``TOOL_THREADS``
says.
