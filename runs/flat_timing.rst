.. ===========================================================================
.. flat_timing.rst : flat timing across the levels on run t21
.. ===========================================================================

==============================
Flat timing, run t21
==============================

The project's flat timing reads both levels' final netlists of run t21,
links the top, reads the top's SPEF and each slice's copy of the slice's
SPEF by its instance path, and times setup and hold in the functional and
shift modes at SS and FF. The run before it, on run t19, had read hold
-70.8 ps at SS and -44.1 ps at FF on register-clock paths, and no
parasitics on the core_clk port net or on the SRAM clock delay nets of
slices 0 to 6.

What was wrong
==============

The script was wrong, and the paths are not real. It defined both corners
in one session and read every SPEF with ``read_spef -corner``. In this
timer a read with ``-corner`` and without ``-name`` starts a new set of
parasitics for that corner and drops the one read before it. Each corner
therefore kept only the last file read, slice 7's copy. The top's nets,
among them the core_clk port net and the band-to-slice links, and every
net of slices 0 to 6 were timed without wire. A session that repeats the
old reading on run t21 counts 341,144 drivers without parasitics at each
corner, no wire on core_clk, on slice 0's ``sram_clock_delay05422`` or on
the link net ``link_net22493``, and 0.0397 fF on slice 7's
``sram_clock_delay05422``.

The names were sound. Both SPEFs divide with ``/``, and the escaped
instance names ``g_slice\[k\]\.u_slice`` matched their instances, as the
count below shows.

The script now times one mode at one corner in each session, as sign-off
does, and reads every SPEF into the session's one set of parasitics. It
counts the drivers without parasitics with ``report_parasitic_annotation``
and fails on any whose net has a load. The 99 that it leaves are outputs
with no load and so no wire: five unused carry outputs and four spare ties
in each slice, and 27 unused carry outputs in the band. The
clock gates' sequential views are read from copies whose CLK to GCLK arcs
carry no ``when`` condition, as in sign-off, so that the registers behind
them stay timed in the shift mode.

Figures
=======

The sessions ran two at a time in 13 minutes, each in about 6 GB.

====== ====== =========== ========== ================ ======================
Mode   Corner Setup, ps   Hold, ps   Drivers, no load Loaded, no parasitics
====== ====== =========== ========== ================ ======================
func   SS     +3.2        +10.8      99               0
func   FF     +145.7      +5.0       99               0
shift  SS     +349.2      +10.8      99               0
shift  FF     +543.8      +5.0       99               0
====== ====== =========== ========== ================ ======================

The worst paths are given in the following table. The register clock's
worst hold is now +56.0 ps at SS and +18.1 ps at FF.

====== ====== ====== =================================================== ==========================================
Mode   Corner Check  From                                                To
====== ====== ====== =================================================== ==========================================
func   SS     setup  ``u_band.u_tod_cross.time_now[28]``                 ``g_slice[2].u_slice/time_q[28]``
func   SS     hold   ``p1_hdr_in_meta[8]``                               ``g_slice[1].u_slice/u_header``
                                                                         ``.stage_data[1][410]``
func   FF     hold   ``u_band.u_report_merge.g_receiver[2].u_receiver``  ``u_band.u_report_merge.g_receiver[3]``
                     ``.g_entry[3].lower_word[21]``                      ``.u_receiver.g_entry[0].upper_word[21]``
====== ====== ====== =================================================== ==========================================

The setup path is one of the time-of-day links from the band into the
slices that sign-off reads at -33 ps into slices 6 and 7 (run x4). Timed
flat with the slices' own wires and clock tree, the worst of them meets by
3.2 ps. Sign-off times the slices by their Liberty views, so the two
figures are not of the same model.

Port budgets count from the register nearest the mean clock arrival. Timed
flat, that mean takes in the slices' registers too, which sign-off leaves
out with the slices, so the flat figures of port paths are not sign-off's.
The router's own timer, which runs another branch of the budget procedures,
chose a reference register 68 ps earlier and read the descriptor outputs
at -35.8 ps. The check therefore runs in the timer that sign-off uses.

Failure on a bad input
======================

With the slice's SPEF stripped of the D_NET of ``sram_clock_delay05422``,
the functional session at SS failed with 8 drivers without parasitics, the
output ``sram_clock_delay05532/Y`` in each slice.
