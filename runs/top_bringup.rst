.. ===========================================================================
.. top_bringup.rst : bring-up and first closure runs of the top
.. ===========================================================================

==================
Top flow bring-up
==================

Run t0 took the top from synthesis to global route with the 220 um slice.
The top synthesized to 18,331 cells with the slices as boxes, the die was
228.1 x 905.85 um, and the trunk reached the eight slice clock pins at
546.7 ps within 11.6 ps. After the clock tree, setup at SS read -697 ps. The
worst paths were the links from slice 7 to the band, which the placement
repair had buffered with chains of about 40 small buffers (about 1,400 ps),
and the shared time bus to slice 7 (-973 ps). The repair estimated these
720 um wires with the platform's average signal resistance of 32 ohm/um and
no layer, where M7 has 12.5 ohm/um. The repair after global route added
41,059 buffers against crosstalk, which no limit asks for, and overflowed to
680,406 tracks, so it was turned off.

Runs t1 to t9 followed, with the changes and figures in the following
table. WNS and TNS are at SS after the clock tree, in ps.

===== ============================================== ======== ========= ======= ================= ===========
Run   Change                                         WNS      TNS       Hold    Global route      Detailed
===== ============================================== ======== ========= ======= ================= ===========
t1    band scan, slice insertion 215 ps              -360     -108,262  -110    not run
t2    gated trees built first, buffer chains         -45.9    -2,658    -1,481  stopped
      stripped on band-to-slice nets
t3    scan enable bound by a written multicycle      -49.3    -1,629    +0.7    7,668, stopped
t4    port buffers resized, hold margin 5 ps         -79.0    -5,597    +5.0    8,045, stopped
t5    strips opened to hold buffers; reverted        -97      -13,307   met     15,554
t6    11.9 um channels; reverted                     -341     -79,786   -106
t7    t4 with congestion allowed                     -79.0                      21,191            314,000
t8    area price 20, repeaters above slice pins      -194     -19,753   -4.3    15,354            264,117
t9    layers M4 to M7, 235 um slice                  -235     -21,161   +6.4    24,635            22,572
===== ============================================== ======== ========= ======= ================= ===========

In t2 the clock-gated branches had arrived 150 ps after the ungated
registers, which gave about 16,000 hold misses. The gated trees are now built
first and the root trees after them, which took the band's register spread
from 195 ps to 20 ps. In t3 the scan enable was failing as a crossing into
the time-of-day flops and into the slices, and it now has a multicycle of
four core cycles with its reason written.

Run t9 reached detailed routing with 22,572 violations and unrouted nets.
About 13,000 lay at the west edge, where the header inputs' hold buffers sit
outside the 4 um strip, about 7,600 in the channels at repeater connections
and about 1,700 in the band. After the repair at global route, setup read
-207 ps (slice 7's configuration write data through 19 buffers) and hold was
met at both corners. The AXI tree fell out of balance with the core tree on
global-route wiring, by up to 195 ps.
