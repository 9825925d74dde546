.. ===========================================================================
.. withdrawn.rst : withdrawn-shape check on a bad input
.. ===========================================================================

======================
Withdrawn-shape check
======================

``check_withdrawn.sh`` fails any netlist, DEF or GDS that names the
withdrawn ``fakeram_256x128``. Run k1 showed it fail on a bad input, on the
working tree of commit 7c1b140 with the changes of this record, and pass on
the databases of run t21.

1 Bad input
===========

The bad inputs are copies of the slice's final netlist and DEF of run t21
under ``build/withdrawn_demo/``, in which the first SRAM instance,
``u_matcher.u_bank0_col0.u_macro``, is given the withdrawn shape and
nothing else changes:

.. code-block:: text

   $ scripts/check_withdrawn.sh build/withdrawn_demo/sbfd_slice_one_256x128.v build/withdrawn_demo/sbfd_slice_one_256x128.def
   FAIL build/withdrawn_demo/sbfd_slice_one_256x128.v: 1 lines name fakeram_256x128
   FAIL build/withdrawn_demo/sbfd_slice_one_256x128.def: 1 lines name fakeram_256x128
   exit 1

A missing or an empty input fails with exit status 2.

2 A silent pass, mended
=======================

The check reads each file through ``strings``. On a machine without it, the
check as of commit 7c1b140 printed an error from the shell, counted no
match and passed the bad netlist. It now fails before reading any file, and
it fails an empty file, which it also passed before.

============================================== ============ ===========
Case                                           Before       After
============================================== ============ ===========
netlist with one withdrawn SRAM                FAIL, exit 1 FAIL, exit 1
same, with no ``strings`` on the path          PASS, exit 0 FAIL, exit 2
empty DEF                                      PASS, exit 0 FAIL, exit 2
missing netlist                                FAIL, exit 2 FAIL, exit 2
============================================== ============ ===========

3 Where it runs
===============

``own_checks.sh`` runs the check on each level's synthesized netlist, the
netlist that the layout started from (``1_2_yosys.v``), and the final
netlist, DEF and GDS, in ``make signoff`` and in CI. In CI the top's own
checks stand in ``signoff/pending`` (``top_own_checks``, for flat timing),
so a withdrawn shape in the top would have been reported there and not
counted. CI now also runs the check alone for each level, as the steps
``slice_withdrawn`` and ``top_withdrawn``. On run t21 every file of both
levels passed:

.. code-block:: text

   $ scripts/own_checks.sh sbfd_top withdrawn
   PASS build/sbfd_top/synth/sbfd_top.v
   PASS build/sbfd_top/results/asap7/sbfd_top/base/1_2_yosys.v
   PASS build/sbfd_top/final/sbfd_top.v
   PASS build/sbfd_top/final/sbfd_top.def
   PASS build/sbfd_top/final/sbfd_top.gds
   OWN CHECKS PASS sbfd_top (withdrawn)

The hand-off copies in ``build/handoff/`` are not checked on their own;
they are byte copies of the final files above.
