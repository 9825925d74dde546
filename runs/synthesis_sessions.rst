.. ===========================================================================
.. synthesis_sessions.rst : first synthesis and the sessions per slice
.. ===========================================================================

====================================
First synthesis and slice size
====================================

The first synthesis of the slice at 1,024 sessions gave 52,458 cells and
13,287 um2, against the plan's 38,000 cells. The status array alone took
26,326 cells, about 25.7 cells a session, and the rest of the slice about
26,600. Setting ``SESSIONS`` to 448, a multiple of 32 within the accepted 256
to 1,024, gave 38,011 cells, the nearest to 38,000. The sweep pass became 896
cycles.

The same run showed the status read ports missing by 110 to 137 ps at 1,024
sessions. Each port selected 3 bits out of the array with a binary index whose
bits fanned out to hundreds of multiplexers. Each read port now decodes its
session a cycle ahead into registered one-hot row and column selects, and
reads with an AND-OR over the rows. The before and after figures, from the
synthesis's own timing with ideal clocks, are given in the following table.

=========================== ================= ================ ==============
Run                         Cells             Worst read port  Worst path
=========================== ================= ================ ==============
1,024 sessions, binary      52,458            -137 ps          -137 ps
448 sessions, binary        38,011            +32 ps           -16 ps
448 sessions, one-hot       37,817            +3.6 ps          -63 ps
=========================== ================= ================ ==============

The worst path after the change was the round start, which the synthesis
leaves unbuffered. Placement repair buffered it, and the routed slice met
timing (run s9).
