.. ===========================================================================
.. top_drop.rst : the top's static drop, sign-off run x6 and own check
.. ===========================================================================

=============================
Top drop, run x6 on run t21
=============================

Sign-off run x6 analysed the drop of run t21's layout at 682 mW, of which
660 mW are the eight slices at 82.53 mW each. It read 18.7 mV (2.67%) on
VDD and 23.4 mV (3.34%) on VSS against the top's 2.4%. The project's own
check reads 1.03% on VDD and 1.15% on VSS on the same layout and power.

Where the analysis draws a slice's current
==========================================

The analysis gives each slice one terminal, at x = 123.525 um, the middle
of the slice's M6 supply pins, as its voltage files show.

::

    Instance,Terminal,Layer,X location,Y location,Voltage
    g_slice\[0\].u_slice,VDD,M1,123.5250,758.5770,0.681359
    g_slice\[1\].u_slice,VDD,M1,123.5250,656.8170,0.682014
    g_slice\[2\].u_slice,VDD,M1,123.5250,555.0570,0.684917
    g_slice\[3\].u_slice,VDD,M1,123.5250,453.2970,0.684843
    g_slice\[4\].u_slice,VDD,M1,123.5250,351.5370,0.684431
    g_slice\[5\].u_slice,VDD,M1,123.5250,249.7770,0.681983
    g_slice\[6\].u_slice,VDD,M1,123.5250,148.0170,0.681339
    g_slice\[7\].u_slice,VDD,M1,123.5250,46.2570,0.681600
    g_slice\[0\].u_slice,VSS,M1,123.5250,758.1930,0.020119
    g_slice\[1\].u_slice,VSS,M1,123.5250,656.4330,0.021272
    g_slice\[2\].u_slice,VSS,M1,123.5250,554.6730,0.022925
    g_slice\[3\].u_slice,VSS,M1,123.5250,452.9130,0.023375
    g_slice\[4\].u_slice,VSS,M1,123.5250,351.1530,0.022824
    g_slice\[5\].u_slice,VSS,M1,123.5250,249.3930,0.020675
    g_slice\[6\].u_slice,VSS,M1,123.5250,147.6330,0.020558
    g_slice\[7\].u_slice,VSS,M1,123.5250,45.8730,0.020229

In the current files the whole of a slice's current flows along its M6
straps into that middle. The lines below are one VDD strap of slice 0 and
one VSS strap of slice 3. The current grows towards x = 123.525 um and
leaves the grid almost wholly through the V6 array of the nearest M7
strap, at 122.984 um for VDD and 121.896 um for VSS. On each of slices 1
to 7 the two M6 segments that meet at the middle of its 17 straps of a
net carry 116 to 119 mA together, which is the slice's 117.9 mA.

::

    Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
    M6,101.2240,758.5770,M6,112.1040,758.5770,1.299e-04
    M6,112.1040,758.5770,M6,122.9840,758.5770,8.544e-04
    M6,122.9840,758.5770,M6,123.5250,758.5770,5.834e-03
    M6,123.5250,758.5770,M6,133.8640,758.5770,1.150e-03
    M6,133.8640,758.5770,M6,144.7440,758.5770,1.740e-04
    M6,112.1040,758.5770,M7,112.1040,758.5770,7.245e-04
    M6,122.9840,758.5770,M7,122.9840,758.5770,4.980e-03
    M6,133.8640,758.5770,M7,133.8640,758.5770,9.755e-04

    M6,100.1360,452.9130,M6,111.0160,452.9130,9.570e-05
    M6,111.0160,452.9130,M6,121.8960,452.9130,7.180e-04
    M6,121.8960,452.9130,M6,123.5250,452.9130,5.338e-03
    M6,123.5250,452.9130,M6,132.7760,452.9130,1.623e-03
    M6,132.7760,452.9130,M6,143.6560,452.9130,2.134e-04
    M6,111.0160,452.9130,M7,111.0160,452.9130,6.223e-04
    M6,121.8960,452.9130,M7,121.8960,452.9130,4.620e-03
    M6,132.7760,452.9130,M7,132.7760,452.9130,1.410e-03

A slice draws its current over all its cells, which the slice's own grid
spreads over every M7 strap that crosses it. The figures of the analysis
are therefore those of 17 point loads of 7 mA a strap, not of the slice.

Why VSS reads more than VDD
===========================

The two grids are equally strong. The final DEF's special nets give the
counts in the following table, and the VSS grid has one more M9 strap and
M8 strap than the VDD grid, and more V7 and V8 arrays.

===== ====================== ========= ========= ==========================
Layer Shape                  VDD       VSS       Width or cuts
===== ====================== ========= ========= ==========================
M5    strap segments         354       354       0.12 um
M6    strap segments         319       317       0.288 um
M7    straps                 23        23        0.544 um, pitch 10.88 um
M8    straps                 78        79        1.6 um, pitch 10.8 um
M9    straps                 22        23        1.6 um, pitch 10.88 um
V5    arrays                 994       992       1 x 2
V6    arrays                 3,505     3,503     4 x 7
V7    arrays                 1,794     1,817     21 x 7
V8    arrays                 1,716     1,817     14 x 14
===== ====================== ========= ========= ==========================

What differs is where the straps stand against the analysis's terminal.
The M7 straps run in pairs, VSS at 2.216 um plus multiples of 10.88 um and
VDD 1.088 um east of it, and the M9 straps VSS at 3.416 um and VDD at
6.616 um plus multiples of 10.88 um. Around x = 123.525 um this puts the
straps as in the following table.

======================================== ============ ============
Distance from the terminal               VDD          VSS
======================================== ============ ============
nearest M7 strap, west                   0.541 um     1.629 um
nearest M7 strap, east                   10.339 um    9.251 um
nearest M9 strap to that M7 strap        3.31 um      1.20 um
======================================== ============ ============

The analysis's network was rebuilt from its own current files, with its
sheet and via resistances and the slices' terminals, and solved again
without the top's cells. It gives each slice's terminal within 1.1 mV of
the analysis, and the drop part by part in the following table, for the
worst slice of each net.

===================================================== ============= =============
Drop                                                  VDD, slice 0  VSS, slice 3
===================================================== ============= =============
at the terminal (the analysis: 18.6 and 23.4 mV)      18.1 mV       22.4 mV
at the M6 node under the nearest M7 strap             12.6 mV       10.3 mV
M6 pin from that node to the terminal                 5.5 mV        12.1 mV
worst on M8 over the slice                            5.7 mV        3.1 mV
===================================================== ============= =============

VSS loses 12.1 mV on the 1.63 um of 0.288 um M6 pin between its nearest M7
strap and the terminal, where VDD loses 5.5 mV on 0.54 um. Above M6 VDD is
the worse of the two, since its M8 carries the current 3.31 um to the next
M9 strap against 1.20 um for VSS. The M6 part outweighs it, and the
analysis reads VSS 4.7 mV above VDD. Both parts come from the single
terminal, and a slice drawing its current over its whole area sees
neither.

An M7 offset of 3.085 um in place of 2.0 um in the top's grid script
would centre the pair on the terminal, VSS at 122.981 um and VDD at
124.069 um. It is not applied. Moving the terminal in the rebuilt network
to 0.544 um from both straps reads 15.3 mV (2.19%) on VSS and 17.2 mV
(2.45%) on VDD, so the change would not by itself bring VDD within 2.4%.
The item stays a tool row in ``signoff/pending``.

The project's own check
=======================

``ir_grid.py`` reads the top's cells' power from sign-off's power report
and fails when the report is missing or does not list the layout's cells.
A sign-off run of the power check alone on run t21 took 454 s on one
thread and wrote the same report as run x6. With it the check reads the
figures in the following table. The worst node is an M5 strap in the channel below slice 0 at the
west edge, where the core clock's trunk buffers draw their current.

====== ========== ================== ====================================
Net    Worst      Where              Each slice at its M6 pins
====== ========== ================== ====================================
VDD    7.18 mV    M5, (6.11, 711.45) 1.18 to 1.25 mV
VSS    8.08 mV    M5, (5.92, 711.18) 1.04 to 1.12 mV
====== ========== ================== ====================================

It failed on the bad inputs in the following table.

================================================ ================================================
Input                                            Result
================================================ ================================================
run t21's DEF with the 42 M7 straps cut and the  FAIL, no M7 to M6 via over g_slice[3].u_slice,
1,071 V6 and V7 arrays removed over slice 3      exit 2
no power report                                  FAIL, cannot read the cells' power, exit 2
run x2's power report, of run t19's layout       FAIL, 11063 of the layout's cells are not in
                                                 the power report, exit 2
================================================ ================================================
