.. ===========================================================================
.. slice_bringup.rst : bring-up of the slice flow
.. ===========================================================================

======================
Slice flow bring-up
======================

The slice flow was brought up on the RTL as it landed, and reached a routed
GDS with no negative slack in run s9.

Run s3 stopped in the floorplan, because the database refused to swap a plain
flop for the scan flop SDFH (ODB-0045). The scan swap now removes each flop
and creates its scan twin under the same name, so the registers keep their
names for the equivalence checks.

Run s4 placed with a worst slack of -110 ps before repair. The worst paths
were the status read (on the binary select of that RTL) and the scan enable
into the scan flops' SE pins at 470 ps. Setup repair was added before detailed
placement, and ``scan_en`` got a 100 ps input budget, since the top drives it
from a register next to the slice. Placement then read +27 ps.

Run s5 stopped in the clock tree (RSZ-3017), since the SRAMs' early branch was
marked dont_touch before the tree builder had made it. The mark now follows
the branch.

Run s9 ran from the RTL at 448 sessions with one-hot status reads to GDS. Its
figures are given in the following table.

============================== ==========================================
Item                           Value
============================== ==========================================
cells, synthesis / final       37,817 / 44,087
die                            220 x 100.71 um
utilization, placed / final    61.30% / 62.84%
SLVT share                     2.2%
clock latency, skew            212 to 226 ps, 13 ps
SRAM clock ahead of registers  71 to 76 ps
hold buffers                   980 after global route
scan chains                    3,062, 3,062, 3,062 and 3,060 flops
global route                   133 edges over capacity, all with free tracks
detailed route                 0 violations
flow timing, routed            +20.7 ps setup, +5.6 ps hold, TNS 0
sign-off timing, func          +25.4 ps setup at SS, +8.1 ps hold at FF
sign-off timing, shift         +3.42 ns setup, +8.1 ps hold
============================== ==========================================

The sign-off figures are from ``signoff run --only slack,clocks,electrical``
on the routed slice, which passed all three. The SRAM's timing comes from a
typical-only view, so its paths are estimates.
