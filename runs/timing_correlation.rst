.. ===========================================================================
.. timing_correlation.rst : the flow's routed timing against sign-off's
.. ===========================================================================

==================
Timing correlation
==================

On run t21's routed top, the flow's last repair read setup at +0.3 ps at SS
and its final report +2.2 ps, with no pin over the 320 ps slew limit.
Sign-off run x5 read the same layout at -33.0 ps on 15 endpoints, all of
them links from the band into slices 3 to 7, and found 7 pins over the slew
limit, the worst at 342 ps. This record follows one of those paths through
both tools, names the causes of the difference, and gives the figures of
the flow once it reads sign-off's parasitics.

Sessions
========

All sessions ran on the saved files of runs t21 and x5, with two threads,
and none of them changed sign-off or its outputs. They are listed in the
following table, with the worst setup slack at SS that each read and the
slew at ``link_repeater25502/A``, the pin that x5 reads worst. Sessions c1
and c2 ran stages of the flow itself and are counted as runs.

======= ==================================================== ===========================
Session Inputs                                               Reads
======= ==================================================== ===========================
a       OpenROAD: x5's database, libraries and SS.spef, the  -33.03 ps, 341.97 ps
        committed SDC, in the order of x5's timing script
b       The router's timer: t21's 6_final.odb, otherwise as  -33.11 ps, 341.99 ps
        session a
c       As session b, with t21's own 6_final.spef            path +39.0 ps
d       As the flow's report reads t21: its libraries, its   +2.2 ps, 200.6 ps
        written SDC, 6_final.spef for each corner
e       OpenROAD: extraction of t21's final DEF with         SPEF equal to x5's but for
        sign-off's rules and cut resistances                 the date line
c1      The flow's final report stage on t21's 6_1_fill.odb  -33.1 ps, 342.0 ps
        with the changed hooks
c2      The changed repair of the routed design on t21's     -42.1 ps, 342.0 ps
        5_2_route.odb, then the final report stage
======= ==================================================== ===========================

Sessions a and b differ in the timer alone (and in the database that each
reads of the same layout) and agree within 0.1 ps, and
sessions b and c differ in the parasitics alone, by 72 ps on the path
below. The delay calculation, the SDC with its 5% derates, the clocks and
the libraries therefore account for none of the difference on the failing
links. Sign-off reads the RVT views first and takes copies of the SEQ
libraries without the clock gates' ``when`` conditions. Neither moves
these paths.

The path side by side
=====================

The path starts at ``u_band.u_tod_cross.time_now[37]`` and ends at slice
6's ``time_now[37]`` pin. It leaves the band through four link repeaters
(``link_repeater25377`` to ``25374``, BUFx12f), with a 204 um run on M7
between each pair. The following table gives each stage at SS, in ps, as
session d (the flow on t21) and session a (sign-off x5) read it, with the
gap between them (sign-off's figure less the flow's). An M7 run is the
delay from a driver to the next input pin, and the slew below it is that
at the input pin.

=================================== ====== ======== ===== =====================================
Stage                               t21    x5       Gap   Cause
                                    flow   sign-off
=================================== ====== ======== ===== =====================================
launch clock at the register        521.9  523.6    +1.7  M7 trunk wires, as below
register, a buffer and three        173.1  168.3    -4.8  less of each net's load is seen by
inverters, to the first repeater                          its driver
repeater 25377                      31.6   30.3     -1.3  the same (output slew 26.5 and 16.0)
M7 run to repeater 25376            45.6   56.4     +10.8 coupling hung on the far node
(slew at its input)                 (138)  (171)
repeater 25376                      47.8   48.3     +0.5
M7 run to repeater 25375            49.3   80.9     +31.6 coupling hung on the far node
(slew at its input)                 (151)  (247)
repeater 25375                      49.1   56.7     +7.6  slower input slew
M7 run to repeater 25374            46.1   70.9     +24.8 coupling hung on the far node
(slew at its input)                 (142)  (218)
repeater 25374 and its hop to the   43.7   51.2     +7.5  slower input slew
slice pin
data arrival                        1008.2 1086.6   +78.4
capture clock at slice 6's pin      1011.8 1018.8   +7.0  M7 trunk wires
clock reconvergence pessimism       12.4   12.6     +0.2
slice's setup time (from its model) 45.0   44.1     -0.9  clock pin slew
uncertainty                         -22.0  -22.0    0
slack                               +38.9  -33.0    -71.9
=================================== ====== ======== ===== =====================================

The three M7 runs alone give 67 ps of the 78 ps by which the data arrive
later, and the repeaters behind them another 16 ps through their slower
input slews. The clock's own M7 trunk reads later too, by 1.7 ps at the
launch and 7 ps at the capture, which gives back 5 ps.

Cause
=====

The two extractions find the same metal. The net between repeaters 25376
and 25375 is given in the following table.

================================ ===================== ========================
Figure                           t21 (flow)            x5 (sign-off)
================================ ===================== ========================
wire capacitance                 39.0 fF               40.3 fF
of which coupling                30.5 fF               33.1 fF
resistance                       2,764 ohm             2,771 ohm
resistors                        59                    9, one of 2,473 ohm for
                                                       the whole M7 run
capacitance on the far node of   0.8 fF a piece        36.3 fF (32.9 coupling)
the M7 run
================================ ===================== ========================

The flow's extraction cuts the M7 run into some 50 pieces and spreads its
capacitance, coupling included, evenly along them. Sign-off's extraction
(OpenRCX) keeps each straight wire as one resistor, splits its own ground
capacitance between the two ends, and hangs all of the wire's coupling on
the node at its far end. The repeater's input then sits behind the whole
2,473 ohm of the run with nearly all of the net's capacitance beside it,
where an even spread puts half of it there. The run's delay rises by 64%
(49 to 81 ps), its far-end slew by 63% (151 to 247 ps), and the driver,
which sees less of its load through that resistance, switches its own pin
faster. The first M7 run is two straight wires, so its coupling hangs on
its middle and far nodes, and it reads 11 ps slower rather than 32. The
clock trunk and the nets inside the band follow the same rule, with less
effect as their wires are shorter.

The slews differ for a second reason. Five of the seven pins over the limit
in x5 lie on ``u_band._10454_``, the inverted ``test_mode`` that runs across
the band to the resets' test bypasses. The SDC holds ``test_mode`` at 0, and
sign-off's timer still gives that net a slew (330 ps) and checks it, where
the flow's timer gives a constant net none. With ``test_mode`` free, the
flow's timer reads the same seven pins within 0.2 ps.

Report lines
============

Sign-off run x5, its setup and slew reports at SS::

    1   42.5699    0.0209    0.1047    0.8269 v link_repeater25376/Y (BUFx12f_ASAP7_75t_L)
    1   39.1295    0.0251    0.1375    0.9644 v link_repeater25375/Y (BUFx12f_ASAP7_75t_L)
                                      -0.0330   slack (VIOLATED)
    link_repeater25502/A      0.320000    0.341970   -0.021970 (VIOLATED)

Run t21, the flow's repair of the routed design and its final report::

    [INFO RCX-0911] Round 1 kept: setup slack 0.347, total 0.000, hold slack 5.051
    worst slack max 2.2

Run c1, the final report stage with the changed hooks::

    g_slice[6].u_slice/time_now[37] (sbfd_slice) 1053.7 1086.8  -33.1 (VIOLATED)
    link_repeater25502/A                  320.0  342.0  -22.0 (VIOLATED)

Change to the flow
==================

The routed design is now extracted by OpenROAD, with sign-off's rules file
and the kit's cut resistances (``flow/sbfd_top/extraction.tcl``), and the
router's timer reads the file once for each corner. Session e showed that
this file equals sign-off's. The final report does so in place of its own
extraction, so ``6_final.spef`` is sign-off's, and a closing hook prints
setup, hold and the slew check, the last with ``test_mode`` free. The
repair of the routed design extracts the same way after each change of the
clock balance and after each round of repair, and its rounds repair on
those figures, with the electrical repair run with ``test_mode`` free too.
The figures of run t21's layout, before and after the change, are given in
the following table.

======================== ========== ============== ===============
Figure                   t21, flow  t21, flow      x5, sign-off
                         (session   after change
                         d)         (run c1)
======================== ========== ============== ===============
setup at SS              +2.2 ps    -33.1 ps       -33.0 ps
failing endpoints        0          16             15
total negative slack     0          -240.5 ps      -238.1 ps
hold                     +5.0 ps    +3.9 ps        +3.9 ps (FF)
pins over 320 ps slew    0          7              7
slew at link_repeater    200.6 ps   342.0 ps       342.0 ps
25502/A
======================== ========== ============== ===============

The one endpoint more is slice 2's ``time_now[28]`` at -0.1 ps, and slice 3's
``rst_n`` reads 1.6 ps worse than in x5. Every other endpoint agrees within
0.2 ps.

Repair on sign-off's figures
============================

Run c2 ran the changed repair on run t21's routed design, before any
repair. It read setup at -62.3 ps, hold at -9.3 ps and seven pins over the
slew limit. The clock balance then put one trunk buffer at the band's root
and one at each slice's leaf, which took setup to -44.2 ps, where run
t21's repair had read -5.9 ps after its own balance on the router's
extraction. The first round of repair mended hold (+4.9 ps, with 641 hold
buffers) and the five ``test_mode`` pins, and sized three cells ahead of
the links, which left setup at -42.1 ps on ``rpt_ready`` into slice 5. The
second round gained nothing and was taken back. The final report stage
read the result the same: -42.1 ps, -477.2 ps in all, and two pins over
the slew limit at 342 ps, both at link repeater inputs. Detailed routing
ended with no violation, and the cells and slices cover 184,329 um2. The
whole step took 13 minutes, of which ten detailed routes took 7.5 and the
extractions, about 40 s each with the DEF and two reads, most of the rest.

Open items
==========

The links' repeaters and their nets are kept from repair, so no repair
reaches the late M7 runs. Sign-off's extraction makes the coupling of a run
its largest load, so each run is closed either by less coupling (wider
spacing on the late link nets) or by a shorter run (a repeater in every
channel, as the new link stage may give). On sign-off's parasitics, the
clock balance also moves the band's tree 28 ps later and the slices' pins
17 ps later, which costs the band-to-slice links 12 ps. The layout of
run c2 was not signed off, and the flow has not yet run whole with the
change.

Port paths still differ. The port budgets count from the register whose
clock arrival is nearest the mean. On x5's own parasitics (session b) the
router's timer picks ``u_fifo.g_entry[10].word[44]`` where sign-off picks
``g_entry[30].word[1]``, and counts its arrival as an early one, 493 ps
with the reconvergence credit against sign-off's 528 ps. ``desc_data[2]``
therefore reads +5 ps in the flow and +40 ps in x5. The flow is the more
pessimistic of the two on these ports, and none of them fails.
