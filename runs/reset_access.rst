.. ===========================================================================
.. reset_access.rst : register access at the end of a core reset
.. ===========================================================================

==========================================
Register access at the end of a core reset
==========================================

1 Cause
=======

The band's core logic leaves reset at edge e4, but each slice registers its
``rst_n`` on arrival, so a slice's own reset register holds 1 only from e7
(specification, section 12). The register bridge started a configuration
request in the core cycle after the register slave raised it. With an
``axi_clk`` edge on e5 and an access waiting, the slave started the access
at e5 and the bridge drove ``cfg_req_valid`` in cycle e6. The slices'
request registers were still held by their own reset at e7 and dropped the
request. No slice answered, the bridge stayed busy, and the register port
gave no response until the next core reset. The interface lets a request go
unanswered only while the slice's ``rst_n`` is low, and ``rst_n`` is 1 from
e6. The design review lists this as finding R15.

2 Case
======

The ``resets`` run ends with 18 cases. Each holds ``core_rst_n`` low for its
minimum length of 16 core cycles and releases it so that the AXI edges fall
on e1, e3 and e5, or on e2, e4 and e6. The access is raised in the first
slot after the release, so its address handshake is at e3 or e4, which the
bench checks at the port, and the slave starts it at e5 or e6. The access
is a read of SLICE_INFO of each slice in turn, and a broadcast write of
DISC_PREFIX that is then read back from every slice. Each must be answered
OKAY within 300 core cycles of the release, with the slice's own number in
SLICE_INFO.

3 Result before the fix
=======================

On the RTL of commit 7c1b140 every case started at e5 hangs and every case
started at e6 is answered in cycle e14. The run ends in BENCH FAIL with nine
errors, the first and the last of which were:

.. code-block:: text

   ERROR cycle 18268 (resets): broadcast write at e5: no response 300 cycles after the core reset ended (13518.3 ns), the register port hangs
   ERROR cycle 20812 (resets): read of slice 7 at e5: no response 300 cycles after the core reset ended (15400.9 ns), the register port hangs

The final netlists of run t21, run from X in the four-state simulator with
the slice netlist under the top's eight slices, fail the same nine cases.

4 Fix
=====

The bridge keeps its own register of the band's core reset, three plain
stages deep, which releases at e7, when the slices' own reset registers
hold 1. Until then it shows the register slave as busy, so the slave holds
every access that needs the core domain until the next AXI edge. The run
after the fix also has the link stage at mid-height, which adds one
register to the request bus of every slice.

5 Result after the fix
======================

The cases and the cycle of their responses are given in the following
table. The cycle is the first in which the register port shows the
response.

=========================== ================== ================== ==================
Case                        Before, e5         Before, e6         After, e5 and e6
=========================== ================== ================== ==================
read of each slice, 0 to 7  no response        e14                e19 and e18
broadcast write             no response        e14                e19 and e18
=========================== ================== ================== ==================

The ``resets`` run passes in Verilator and in the four-state simulator. An
earlier form of the fix, which held the request on the core side instead,
passed as well, with responses in cycles e16 to e18.
