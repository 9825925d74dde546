.. ===========================================================================
.. top_signoff.rst : first whole sign-off run of the top, x1
.. ===========================================================================

=====================
Top sign-off, run x1
=====================

Run t10 took the top through detailed routing to a merged GDS. The edge
strips were widened from 4.03 to 6.05 um, and the header inputs' hold buffers
were added to the strips' group after the repair at the clock tree, so that
detailed placement put 1,388 of them in line with their pins. The slice's
insertion delay in the top's budget followed the spread-pin slice (223 ps).
Detailed routing was given a time limit, so that a route that does not close
still reaches the final stage, and the final report's extraction was let
read a layout with shorts. Global routing ended with 10,548 edges over
capacity, against 24,635 in t9, and detailed routing with 10,087 violations
and every net routed, against 22,572 and unrouted nets. The figures of the
layout are given in the following table.

=================================== =====================================
Figure                              Value
=================================== =====================================
die                                 247.1 x 846.2 um, 3.42:1
channels between slices             8.06 um
standard cells of the top           42,083, of which 7,025 hold buffers
area, slices included               184,243 um2
band utilization, placed            60.4%
SLVT share of the top's cells       12.6%
routed wire, on M7                  1,067 mm, 510 mm on M7 (48%)
nets with M7 wire over slice 0      974, of which 968 cross it
router violations                   10,087
=================================== =====================================

Run x1 was the first whole sign-off of the top, on run t10's layout. The
failing checks and their causes are given in the following table.

============ =============================================================== ==========================================
Check        Report line                                                     Cause
============ =============================================================== ==========================================
slack        setup -333 ps at SS, desc_ready into slice 2, 507 endpoints;    the band-to-slice links and the register
             hold -114 ps at FF, AXI slave state from the register bridge    clock's tree against the core's
electrical   27 pins over 320 ps of slew, worst 639 ps at a link repeater    repeaters too far apart on the links
routing      violations of spacing rules on M2 to M7                         run t10's 10,087 router violations
lvs          122 shorts                                                      the same violations
ir           2.67% on VDD, 3.34% on VSS against 2.4%                         the M8 and M9 mesh fed from its pins
equiv, rtl   slice 0's four scan inputs differ                               the band's chains end on them
crossings    17 unlisted crossings                                           entries written after the run; two
                                                                             resets remain (run of the fixes)
structure    two constant and ten unread AXI bits unlisted                   listed after the run, passing since
design       the slice missing from the design's macros                      named after the run, passing since
============ =============================================================== ==========================================

The testbench, coverage, mutants (28 of 30 and 19 of 20), gate-level runs
(20 of 20), placement, grid, macros, parasitics, corners and power passed.
