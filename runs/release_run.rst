.. ===========================================================================
.. release_run.rst : release run from a clean checkout, runs w11, t38, x11
.. ===========================================================================

===============================================
Release run from a clean checkout (t38, x11)
===============================================

Both levels were rebuilt from RTL to GDS and signed off by one ``make
signoff`` in a clean clone of commit 9e8ba1e, with its build folder a new,
empty link to a scratch disk and the locked limits copied in, on a new
machine. Nothing was built before it. Commit 9e8ba1e has the same RTL,
constraints, flow scripts and sign-off configuration as release 1.0; the
commits after it change the flat-timing script (figures of the two halves
of the reach, section 5), a flow setting that was tried and taken back
(section 6), the open items' text and the documents.

1 How it ran
============

.. code-block:: text

   git clone <repository> fresh && cd fresh
   ln -s <scratch>/fresh_build build
   make signoff

================================ ============== ===========================
Step                             Wall clock     Result
================================ ============== ===========================
slice, RTL to GDS (4 threads)    2 min          run w11's layout
slice, whole sign-off (-j 8)     19 min         SIGNOFF PASS (w11)
slice, own checks and views      1 min          OWN CHECKS PASS
top, RTL to GDS with ECO stage   61 min         run t38
(8 threads)
top, whole sign-off (-j 8)       67 min         SIGNOFF OPEN (x11)
top, own checks                  34 min         OWN CHECKS PASS
whole command                    3 h 4 min      exit 0
================================ ============== ===========================

From 07:33 on, the top flow of run t39 (section 6) ran beside it at eight
threads, and the flat-timing session of section 5 at one.

The sums of the final files, for comparison with later runs:

.. code-block:: text

   2246e3ed600ab98e2375f99f9e585a11 sbfd_top/final/sbfd_top.v
   33a4f38a2a9bca599541b52a39632a02 sbfd_top/final/sbfd_top.def
   f8e933e35b33e7b947972437b9f14040 sbfd_slice/final/sbfd_slice.v
   2d001ce229b2e1529b439e8e27d844d3 sbfd_slice/final/sbfd_slice.def
   fb33f3a09b069c7ee123c5595bf5fc90 sbfd_slice/.../sbfd_slice_slow.lib
   3fa38dcf1da37a9f5839920e621aacb8 sbfd_slice/.../sbfd_slice_fast.lib

Afterwards, ``make picture`` in the worktree of the later commits, with
its build folder linked to this run's, recomputed every stage's input
sums, found them equal to the stamps, rebuilt no stage, and wrote both
layout pictures byte for byte as committed from run t37.

The slice's timing views have the sums that the top's stamps of runs t32
to t37 record (slow fb33f3a0, fast 3fa38dcf). Each view was written in a
session of its own with that corner alone loaded, from constraints
without ``set_driving_cell``. The top's flow ended as run t37 did: ECO
round 7 at setup +0.5 ps and hold +7.5 ps with no pin over the slew
limit, then 3 cells to SLVT, setup +3.1 ps and hold +7.5 ps.

2 Slice, run w11
================

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1148 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sbfd_slice: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   figures: setup_slack_ns=0.033304 hold_slack_ns=0.007693 power_mw=82.52
     ir_drop_pct=0.258

Its figures lie within the recorded row of runs/signoff.csv (the record
check passes), so the slice was not recorded again. Its release bars
stand as run w10, on the same RTL, constraints and flow.

3 Top, runs t38 and x11
=======================

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1043 s
     fail drop/VDD: 2.6659 % (at most 2.4), 18.7 mV at g_slice[6].u_slice
       (123.525, 148.017) [open: tool: ...]
     fail drop/VSS: 3.3396 % (at most 2.4), 23.4 mV at g_slice[3].u_slice
       (123.525, 452.913) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3982 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN sbfd_top (not signed off): 28 passed; open: ir, record;
     not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=21253 die_area_um2=2.0996e+05 cell_area_um2=9794.7
     power_mw=686.99 setup_slack_ns=0.003641 hold_slack_ns=0.007581
     clock_slew_ps=52.7 port_skew_ns=0.0296 ir_drop_pct=3.34

Worst path of each check at each corner in the functional mode, from
sign-off's timing reports, slack in ps:

======= ====== ======= ===================================================
Corner  Check  Slack   Path
======= ====== ======= ===================================================
SS      setup  +3.6    ``u_stage.slice_cfg_req_slice[1]`` to slice 7
SS      hold   +24.6   input ``p4_hdr_in_stamp[31]`` to slice 4
FF      setup  +142.4  ``u_band.u_desc_merge.output_data[9]`` to output
                       ``desc_data[9]``
FF      hold   +7.6    input ``tod_time[9]`` to
                       ``u_band.u_tod_cross.hold[9]``
======= ====== ======= ===================================================

The worst slew is 317.2 ps at ``u_stage.band_cfg_rsp_data[101]`` (limit
320 ps). These are the figures of run x10 on run t37, to the last digit
given.

The drop item was tried again with the same sign-off version (1.6d), as
the tool row asks: the analysis still takes each slice's current in at
one node at its centre and reads 2.67% on VDD and 3.34% on VSS. The row
stays, with x11 added to its runs.

4 Own checks on t38
===================

======================== =================================================
Check                    Result
======================== =================================================
withdrawn shape          pass: synthesized, final netlist, DEF and GDS
Vt mix                   59,875 cells, SLVT 11.5% (limit 35%)
placed DEF, floorplan    pass; band utilization 60.7%
scan shift               six chains (26,806 x 3, 26,790, 128, 69 flops),
                         all 107,405 scan flops on them, pass
reset X check            top RTL, slice netlist, top netlist: pass
workload at gate level   1,000 headers a kcycle, latency 10 to 10, sweep
                         pass 896 cycles
flat timing              func SS +3.3 / +4.3, func FF +129.6 / +5.2,
                         shift SS +531.7 / +4.3, shift FF +643.5 / +5.2
                         (setup / hold, ps); no driver without
                         parasitics
drop, slices spread      1.193% VDD, 1.250% VSS against 2.4%
======================== =================================================

5 Halves of the reach, run f2
=============================

The flat-timing script now prints the worst setup path of each half of
the reach through the link stage in its func SS session (commit 4beb819).
Run f2 is that session alone on t38's final netlists and SPEF:

=============== ====================================================== =========
Half            Worst endpoint                                         Slack, ps
=============== ====================================================== =========
band to stage   ``u_stage.slice_desc_ready[5]``                        +70.9
stage to band   ``u_band.u_report_merge.g_receiver[5]...beat_data[29]`` +16.9
slices to stage ``u_stage.band_desc_valid[7]``                         +149.1
stage to slices slice 7's ``u_regs.pin_slice[1]``                      +3.3
=============== ====================================================== =========

The clock arrivals on these paths at SS explain the split. The stage's
registers are clocked at 639 to 640 ps, the band's receivers at 620 ps,
slice 7's descriptor link registers at 603 ps and its register-port
registers at 525 ps. The stage is thus the latest of the three, and the
whole of that skew falls on the half from the stage into the slices, of
which the data path is 596 ps: 85 ps of clock to output, 259 ps of
inverters and buffers across the stage's fan-out to four slices, 127 ps
of link repeaters down to slice 7 and 125 ps of the slice's own input
buffer and three hold buffers, which the slice's frozen layout holds.

6 Link stage clocked ahead, run t39 (taken back)
================================================

From section 5, the stage's clock was aimed 30 ps ahead of the slices'
insertion target at the clock tree and at both balances on routed wires
(``TOP_STAGE_CLOCK_LEAD``, commit f1adcaa), which by the arrivals above
would have given band to stage and stage to slices about 37 ps each. Run
t39 built the top from RTL with it in a clean clone at eight threads. The
tree step reported the stage at 699.5 ps against a target of 724.6 ps
(estimated wires), and the balance after global routing brought it to
619.1 ps against 614.0 ps. Detailed routing then did not close:

.. code-block:: text

   [WARNING DRT-9910] 473 violations are left after 6 rounds
   [INFO DRT-9984] Why: the count falls too slowly to reach 0
     (6150 to 6099 in 16 passes)

Of the 473 markers, 197 lie at the west edge beside the channel between
slices 0 and 1 (x 0 to 20 um, y 700 to 740 um) and 106 in the band (x 100
to 140 um, y 820 to 850 um): 160 end-of-line keep-outs, 136 shorts, 64
end-of-line spacings and 60 cut spacings. The change moved only clock
buffers of the stage, so the markers are not at its cause: the layout
changed from the clock tree on, and those two places, which t37 routes
clean, did not route in this one. The lead was taken back (commit
fb9acd7). The routing margin at those two places is an open cause for any
later change to the top, and the stage-to-slices half stays at +3.3 ps.

7 CI on commit fb9acd7
======================

``.ci/run`` ran in a clean clone of commit fb9acd7 (release 1.0's RTL,
constraints and flow, with the halves in the flat-timing script), with an
empty home folder and a new, empty build folder, alone on the machine:

.. code-block:: text

   ==== top_flow: pass (3223 s)
   ==== top_equivalence: pass (782 s)
   ==== top_own_checks: pass (1048 s)
   ==== top_layout: pass (3319 s)
   steps took 6752 s, at most 14 of 14 threads at once
   CI PASS

Its flat-timing session printed the four halves as in section 5, to the
tenth of a ps. The commits after fb9acd7 change only the records, the
README, the integration notes and the reasons of the open items.

8 Open after this run
=====================

- sbfd_top:ir, a ``tool:`` row: 2.67% VDD and 3.34% VSS in sign-off,
  1.19% and 1.25% in the project's own check, against 2.4%.
- sbfd_top:record: no recorded run while the drop item is open.
- The specification's aim of 100 ps on each half of the reach: band to
  stage +70.9 ps, stage to band +16.9 ps, stage to slices +3.3 ps (f2).
