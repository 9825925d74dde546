.. ===========================================================================
.. slice_signoff_pass.rst : whole sign-off run w4 of the slice
.. ===========================================================================

==========================
Slice sign-off, w4 and w5
==========================

Run w4 was the first whole sign-off of the 235 um slice, at commit 7c61bde
with the layout of commit 96c58e9, and its verdict was SIGNOFF PASS. Run w5
repeated it at commit 58cec13, after the slice's north pins were spread
across its edge for the top's routing, and its verdict was SIGNOFF PASS too,
with 27 checks passed and six not applicable. The record of run w5 is in
runs/signoff.csv. The main figures of both runs are given in the following
table.

============================ ================ ================ =====================
Figure                       w4               w5               Limit
============================ ================ ================ =====================
synthesized cells            36,537           36,537           at most 114,000
placed cells                 42,919           41,775
cell area                    7,167 um2        7,081 um2
utilization                  62.46%           62.04%           62% (own check, 1 pt)
die                          235.0 x 93.69 um 235.0 x 93.69 um
setup slack, SS              +22.3 ps         +33.3 ps         0
hold slack, FF               +7.3 ps          +7.7 ps          0
clock latency, skew          212 ps, 31 ps    198 ps, 17 ps
registers on ports, skew     22.4 ps          9.1 ps           30 ps
clock slew, typical          26.9 ps          27.4 ps          60 ps
power, workload              82.0 mW          82.5 mW
IR drop                      0.23%            0.26%            0.6%
router violations            0                0                0
============================ ================ ================ =====================

The lines of run w5's report were as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        36 of 36 items passed, 149 s
   PASS  corners      11 of 11 items passed, 149 s
   PASS  crossings    2 of 2 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  macros       7 of 7 items passed, 405 s
   PASS  exceptions   3 of 3 items passed, 519 s
   PASS  clocks       10 of 10 items passed, 520 s
   PASS  constrained  19 of 19 items passed, 520 s
   PASS  sdc          20 of 20 items passed, 521 s
   PASS  coverage     3 of 3 items passed, 694 s
   PASS  bench        13 of 13 items passed, 731 s
   PASS  routing      6 of 6 items passed, 892 s
   PASS  power        3 of 3 items passed, 933 s
   PASS  gatesim      20 of 20 items passed, 982 s
   PASS  rtl          6 of 6 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1007 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1200 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_headers_per_kcycle=1000 bench_sweep_pass_cycles=896 bench_latency_min_cycles=10 bench_latency_max_cycles=10 synth_cells=36537 die_area_um2=22017 
   SIGNOFF PASS sbfd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
