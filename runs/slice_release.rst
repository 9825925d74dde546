.. ===========================================================================
.. slice_release.rst : whole sign-off and release run of the slice
.. ===========================================================================

==============
Slice release
==============

The slice's layout is unchanged since run w6 (its DEF and netlist are
byte-identical), but its testbench now has twelve runs, and its bench list
names the link stage, whose RTL the testbench instantiates around the
slice. Run w7 is the slice's whole sign-off with ``--record``, which wrote
its figures to ``runs/signoff.csv``; run w8 is the same configuration
under the release bars, with nothing open at the slice.

.. code-block:: text

   w7: SIGNOFF PASS sbfd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   w8: PASS  bench        14 of 14 items passed, 808 s
   w8: PASS  gatesim      22 of 22 items passed, 1533 s
   w8: PASS  drc          3 of 3 items passed, 1594 s
   w8: SIGNOFF PASS sbfd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both read setup +33.3 ps at SS and hold +7.7 ps at FF, 36,537 synthesized
cells, a die of 22,017 um2 (inside the outline goal of 21,790 to 22,250
um2) and 82.52 mW. The power figure differs from run w5's 82.53 mW in the
fourth digit only; the top's sign-off configuration keeps 82.53 mW for each
slice.
