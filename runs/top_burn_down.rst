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
