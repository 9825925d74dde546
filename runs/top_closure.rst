.. ===========================================================================
.. top_closure.rst : closure runs of the top after the first sign-off
.. ===========================================================================

==================
Top closure runs
==================

Run x1 left the top with setup at -333 ps, hold at -114 ps, 10,087 router
violations and 122 shorts (see "Top sign-off, run x1"). The runs that
followed are given in the following table. Slack is in ps, setup at SS and
hold at FF, as the flow's final report read it (after the repair of the
routed design where the run had one); DRC is the detailed router's last
count.

===== ===================================================== ====== ====== ===== ========
Run   Change                                                Setup  Hold   DRC   Area um2
===== ===================================================== ====== ====== ===== ========
t11   link trunks kept from repair, a buffer in every       -130.6 -81.0  42    184,567
      channel; band segments stitched after slice 7
t12   a trunk buffer in every second channel                -201.5 -120.9 10    184,071
t13   clock balance and repair on the global routes,        +4.2   +5.1   10    n/a
      repair of the routed design (run by hand)
t14   keep-outs on M4 and M6 along the slices' north        -193.0 +5.1   20    184,158
      edges; reverted
t15   hops to slice pins on M4 and M5, setup repair only    +0.8   +2.4   18    184,106
      on the global routes
t17   every channel for the links into the slices, M6       n/a    n/a    0     n/a
      pairs at 20 to a slice pitch (stopped in repair)
t18   every channel on all links (stopped at about 580      n/a    n/a    n/a   n/a
      violations in detailed routing)
t19   t15 with the M6 pairs at 20 to a slice pitch          +0.3   +5.0   0     184,272
t20   every channel down to channel 2 (stopped at global    n/a    n/a    n/a   n/a
      route, setup -131 ps)
t21   t19 with the flow's dont-use cells in the last        +0.3   +5.0   0     184,279
      repair
t22   t21 with the balance's buffers named by step, not     +0.3   +5.0   0     n/a
      by the time of the run; final flow
===== ===================================================== ====== ====== ===== ========

Links. In run t10 the band-to-slice links read up to 800 ps, although a
204 um stage of M7 with a BUFx12f at each end takes about 77 ps. Repair
after the clock tree had strung four small inverters between each pair of
trunk buffers, on estimates that take every wire as the platform's average
signal layer, and on the routed M7 wires these took about 100 ps a stage.
The nets between the trunk buffers and the slice pins are now kept from
repair. A buffer in every channel (t11) routed to 585 violations on M7
beside slice 0 that cleared only to 42, against 10 with every second
channel (t12).

Clocks. On estimated wires the trunk and the register clock's hops across
the band are taken as M5. Routed, the trunk runs on M7 and the hops on M4
and M6, and the two moved apart: in run t12 the register clock came 186 ps
after the core clock at the band's registers, which failed setup from it
by 200 ps and hold the other way by 121 ps. The balance is now taken again
on the global routes and once more on the extracted routed design, where
the register clock loses the last trims and hops of its chain or gains
trims, and the slices' leaves or the band's root gain trunk buffers. In
run t15 the register clock stood at 841 ps against the core's 555 ps on
the global routes, and came to 547 ps by dropping five trims and three
hops; on the extracted routed design it read 447 ps against 531 ps, and
five trims brought it to 531 ps.

Repair of the routed design. The filler step now runs the router's repair
of routed designs on extracted parasitics, after the clock balance. In run
t15 it took setup from -29.7 ps (routed, balanced) to +0.8 ps and hold
from -4.8 ps to +5 ps, with 175 hold buffers. On the global routes the fast
corner had asked for 5,953 hold buffers (run t13), so hold is now left to
this step.

Router violations. The ten that stayed in runs t12 to t15 lay on slice 5's
north edge, where the router left the slice's M5 pins by vias whose M6
landing lies in the slice's M6 obstruction, beside a pair of M6 supply
straps 0.16 um above the edge. Keep-outs on M4 and M6 along the edges
(t14) did not stop it. The M6 straps now repeat 20 times a slice pitch,
so that every channel holds one pair 3 um above the slice below it, and
the hops from a slice pin to the trunk buffer just above it are routed on
M4 and M5.

Run x2 was a sign-off of run t15's layout with every check but drc. The
figures it read are given in the following table.

============ ======================================================= =============================================
Check        Report line                                             Cause
============ ======================================================= =============================================
slack        setup -47.6 ps at SS, time_now into slice 7, 40         sign-off's extraction reads the 204 um stages
             endpoints; hold met                                     slower than the flow's (one at 125 ps)
electrical   3 pins over 320 ps of slew, worst 357 ps, at trunk      the same, on links out of slices 1 and 3
             buffer inputs
routing      18 violations on slice 5's north edge (M5 and M6)       the M6 supply straps beside the pins
ir           2.67% on VDD, 3.34% on VSS against 2.4%                 each slice drawn at one node at its centre
gatesim      10 of 20: the final netlist from a random start         the RTL's checks armed by a reset pulse that
                                                                     random flops in the reset pipeline passed on
============ ======================================================= =============================================

lvs, equiv, rtl and crossings passed, so their rows left the open items,
and so did bench, coverage, mutants, power, macros, grid, placement,
structure, design, size, corners and parasitics. The drop check of the
project, with each slice's current spread over the vias to its supply
pins, reads 0.47% on VDD and 0.42% on VSS on the same layout.

In run t17 the links into the slices had a buffer in every channel. It
routed with no violation, but the channel between the band and slice 0
held a buffer of every link into a slice, and legalizing spread them: one
stage there took 169 ps, and setup read -183 ps before the repair of the
routed design. It was stopped.

Run t19 kept a trunk buffer in every second channel and took the M6 supply
pairs to twenty a slice pitch. It routed with no violation. Its last repair
had used 277 HB1xp67 and HB2xp67 hold buffers, since the filler step sets no
cell apart, and the scan shift check did not trace its chains through them;
run t21 gives that repair the flow's dont-use list and is otherwise the same.
Its flow figures are those of t19, and its six scan chains flush.

Run x3 signed off run t19's layout with every check but drc, and run x4 ran
the layout checks, timing, slew and clocks on run t21's. Both read the same
misses, given in the following table; everything else passed in x3, gatesim
20 of 20 with the RTL's checks now armed after eight cycles of reset (the
power and drop items aside, as below), and in x4 routing with no violation.

============ ======================================================= =============================================
Check        Report line (x3 and x4)                                 Cause
============ ======================================================= =============================================
slack        setup -33.0 ps at SS, time_now into slice 6, 15         sign-off's delay calculation reads the 204 um
             endpoints, -0.24 ns in all; hold met                    M7 stages slower than the flow's
electrical   7 pins over 320 ps of slew at SS, worst 342 ps, all at  the far ends of 204 um M7 stages on links out
             trunk buffer inputs                                     of the slices
ir           (run x2) 2.67% on VDD, 3.34% on VSS                     each slice drawn at one node at its centre
============ ======================================================= =============================================

In runs x3 and x5 the slices counted as drawing nothing: their power item
read 21.9 mW for the whole top, and their drop 0.64% on VDD and 0.78% on
VSS, where run x2 had counted 82.5 mW for each slice. Neither figure stands
for the top. The top's configuration now states each slice's power (82.53
mW, from its own sign-off), and run x6 (power and drop on run t21) read
682 mW and the drop of run x2, 2.67% on VDD and 3.34% on VSS, with each
slice's terminal at its centre; that item stays open as a tool row. The project's own drop check reads 0.40% on VDD and 0.39% on VSS on run
t19's layout, with the slices' power from their own sign-off. Flat timing across the levels (an own check) reads setup
+24.2 ps at SS but hold -70.8 ps at SS and -44.1 ps at FF on register-clock
paths whose hop wires it times without wire; it finds no parasitics for
the core_clk port net and the slices' SRAM clock delay nets, so it stands
open too.

Run x5 was a whole sign-off of run t21's layout. drc passed (3 of 3, the
check that took the longest, about two hours with other runs beside it),
and so did lvs, routing, equiv, rtl, crossings, gatesim, bench, coverage,
mutants, clocks, sdc, constrained, exceptions and the rest, but for the
misses above and levels: no run of the slice's own had judged the slice's
current GDS and RTL, since the slice was rebuilt after its run w5 (with a
byte-identical DEF and netlist, but a new GDS stream date) and its RTL
assertions had changed. The verdict was SIGNOFF FAIL, on levels, with
slack, electrical and record open.

Run w6 then signed off the rebuilt slice whole (SIGNOFF PASS, 28 checks
passed, drc among them), on its current GDS and RTL, and the top's levels
check, run alone on run t21's layout, passed after it.
