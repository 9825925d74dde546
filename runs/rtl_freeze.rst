.. ===========================================================================
.. rtl_freeze.rst : RTL freeze of snowdrop-sbfd
.. ===========================================================================

===========
RTL freeze
===========

The RTL is frozen at commit 0b55aa7. The runs that called for RTL changes before the freeze, and the change
each made, are given in the following table.

================================= ============================================
Run or report                     RTL change
================================= ============================================
first synthesis (s1)              448 sessions; one-hot status read selects
whole sign-off w1, structure      48-bit time input at the slice
coverage of w1, review of the     one write-buffer entry a bank
write buffer
whole sign-off w1, gatesim        assertions armed at their module's first
                                  reset
================================= ============================================

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI with the other function checks. The
top's timing misses (runs t1 to t9) are in the layout: the longest failing
paths are wires from slice 7 to the band, which the plan's repeater budget
covers, so they called for no RTL change.

Changes after the freeze
========================

The RTL changes made after the freeze, each with its reason, are given in
the following table.

======= ================================= ==========================================
Commit  Reason                            Change
======= ================================= ==========================================
5ae857b whole sign-off run x2, gatesim:   assertions armed once their module's
        the final top netlist from a      reset has lasted eight cycles, since
        random start failed a status      random flops in the reset pipeline can
        check in slice 5 at 3 ns          pass on a short reset pulse at power-up;
                                          assertion code only, and the slice's
                                          synthesized netlist is byte-identical
======= ================================= ==========================================
