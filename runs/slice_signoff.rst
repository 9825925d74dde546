.. ===========================================================================
.. slice_signoff.rst : first whole sign-off runs of the slice
.. ===========================================================================

==========================
Slice sign-off, first runs
==========================

Run w1 was the first whole sign-off of the routed slice (run s9). It failed
seven checks, given with their causes in the following table.

============= ============================================================ ===================================
Check         Report line                                                  Cause and fix
============= ============================================================ ===================================
structure     16 unread inputs: time_now[48] to time_now[63]               the slice reads 48 bits of the
                                                                           time; its port is now 48 bits
rtl, mutants  unknown module 'sbfd_status_read'                            the design file list lacked the new
                                                                           read port; added
coverage      branches 86%, 172 of 200                                     only the workload run was listed;
                                                                           all nine runs now are
gatesim       link receiver overflow assertion failed at time 0            RTL assertions judged the random
                                                                           start before reset; each module now
                                                                           arms its checks on its first reset
ir            VDD 0.68%, VSS 0.77% against 0.6%                            see run w3
record        no row for sbfd_slice in the record                          recorded at the end
============= ============================================================ ===================================

Run w2 ran after those fixes. Structure, rtl, coverage and gatesim passed
(gatesim 18 of 18 on the synthesized and final netlists from three random
starts and all ones). Mutants ran and caught 22 of 30 (73%, against 85%), and
IR drop still read 0.61% on VDD and 0.73% on VSS.

The drop map of run w2 showed 1.5 to 2.5 mV spread over the whole slice, with
spots of 4 to 5 mV in the SRAM pin channels. At a 5.4 um M5 pitch each M5 to
M6 via carried the current of about 20 rows, which gave most of the drop.
Run w3 halved the M5 pitch to 2.7 um. The figures before and after are given
in the following table, all from sign-off on the routed slice.

================== ============ ============ ============
Figure             w2           w3           Limit
================== ============ ============ ============
IR drop, VDD       0.61%        0.34%        0.6%
IR drop, VSS       0.73%        0.34%        0.6%
setup slack, SS    +19.2 ps     +23.3 ps     0
hold slack, FF     +7.3 ps      +6.1 ps      0
router DRC         0            0            0
power              81.6 mW      81.7 mW
================== ============ ============ ============

Run w3 was a partial run (grid, slack, routing, power, clocks, ir, drc),
all of which passed. Mutants remain open.
