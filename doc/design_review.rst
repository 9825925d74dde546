.. ===========================================================================
.. design_review.rst : faults found in the plan and what covers them
.. ===========================================================================

=====================
Design review record
=====================

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Its revision 2, which adds the link stage at
mid-height, was reviewed once more against the design as built. Each row below gives a failing case that was shown
on the plan, its severity, the fix now in the specification, and the
testbench run (``+test=NAME``) or flow run that covers it. The runs are
described in tb/README.rst and the flow runs in runs/.

1 First review
==============

The rows of the first review are given in the following table.

==== ========================================== ======== ====================================== ==============================
Row  Failing case                               Severity Fix                                    Covered by
==== ========================================== ======== ====================================== ==============================
R1   A stream of stale replies to one bank      serious  Bank b reserved when n mod 8 = 2b for  ``bank_stream``: every header
     takes both of its macros every cycle, so            the sweep and the write buffer; the    a reply to bank 0 with the
     the sweep never reads that bank, a dead             matcher works from check queues beside sweep running and a
     peer is never declared down and a                   the pipeline; configuration goes       configuration write in the
     configuration access never completes.               ahead of the matcher; a reply that     middle; latency, sweep pass,
                                                         meets a full queue is counted.         write completion, UNCHECKED
R2   A status written at stage 6 from a value   serious  Every change is an operation applied   ``meet``: check, visit and
     read at stage 3 loses a sweep's ageing or           to the current value at its write      configuration on one session
     a configuration written in between.                 cycle, with forwarding and a fixed     at every offset from -4 to +4
                                                         same-cycle order.                      against the model
R3   The kit's SRAM model ORs writes, and rows  serious  The project's own SRAM model replaces  ``records``: one record
     never written read unknown, so sequence             the word; status resets to not         written twice and read back;
     checks fail and ``desc_valid`` goes                 configured and no unit uses the        four-state runs with no
     unknown.                                            record of a session that is not.       unknown control output
R4   Two reports one cycle apart meet the       moderate Each slice has an 8-deep report FIFO   ``reports``: back-to-back
     report link busy, and the second is lost            ahead of its link, with REPORT_LOSS.   matching replies against the
     without a count.                                                                           model
R5   A detect multiplier of 8 cannot be         moderate Status codes are not configured, down  ``multiplier``: 0, 6 and 255
     reached by 3-bit status, so a dead peer             and up with 0 to 5 misses; the         rejected with SLVERR; a dead
     is never declared down.                             multiplier is limited to 1 to 5.       peer at 5 goes down after
                                                                                                exactly five probes
R6   With ``core_clk`` at the north edge,       serious  ``core_clk`` enters on the west edge   top clock tree report, flat
     slices 0 and 7 are clocked about 300 ps             at mid-height; the top's trunk is      timing, sign-off clocks check
     apart, far outside the 30 ps port window.           balanced; each level's latency budget  (runs/)
                                                         is written down.
R7   28,000 cells fill 87% of a 220 x 25 um     serious  The band is planned at 220 x 35 um.    top placement, band
     band before repeaters.                                                                     utilization (runs/)
R8   The SRAM request waited behind the         serious  The matcher issues from registered     slice placement timing on the
     1,024:1 status read and missed by 85 ps.            bank and row; status is read beside    issue and read paths (runs/)
                                                         it and applied in cycle I + 3.
R9   About 1,690 wires cross slice 0, not       moderate Time and configuration requests are    top global route overflow and
     1,100.                                              shared buses; about 136 wires a        M7 use (runs/)
                                                         slice.
==== ========================================== ======== ====================================== ==============================

2 Second review
===============

The rows of the second review are given in the following table.

==== ========================================== ======== ====================================== ==============================
Row  Failing case                               Severity Fix                                    Covered by
==== ========================================== ======== ====================================== ==============================
R10  With every session up and the descriptor   serious  A due bit for each session, cleared    ``oversubscribed``: every
     port oversubscribed, round-robin frees a            when its probe is issued; a round      session up, interval of one
     place every eight cycles and the same               sets the bits once all are clear, or   pass, ``desc_ready`` 1; every
     quarter of the sessions wins every pass.            once every session has been visited    session probed in bounded
                                                         since the last round with none left    passes
                                                         due and unprobed.
R11  A single check queue loses five replies in serious  One check queue for each bank, issue   ``bank_stream`` and
     sixteen when replies arrive in session              oldest first from any bank that is     ``oversubscribed``: replies
     order while the sweep uses every reserved           not reserved; loss only under a        in session order lose none
     cycle.                                              stream to one bank, one in eight.
R12  A reconfigured session accepts a reply to  serious  Configuration discards the session's   ``records``: a reply in flight
     its previous owner's probe, and a reply             write-buffer records, writes an        across a disable and enable
     before the first probe after power-up is            invalid record (sequence 0) and        is rejected; a reply before
     checked against unknown data.                       cancels checks and probes in flight.   the first probe is rejected
R13  ``core_rst_n`` falling just before an edge moderate Two plain flip-flops follow each       ``resets``: core reset alone
     reaches synchronous resets inside their             reset synchronizer, so every           during a register read; SLVERR
     setup window while a register read                  synchronous reset is asserted on an    or correct data, never wrong
     returns, and the AXI side can take wrong            edge.                                  data with OKAY
     data with OKAY.
==== ========================================== ======== ====================================== ==============================

3 Review of revision 2, the link stage
======================================

The rows of the review of the link stage are given in the following table.
R14 and R16 are layout findings. R15 was found in the design as built and is
fixed independently of the stage.

==== ========================================== ======== ====================================== ==============================
Row  Failing case                               Severity Fix                                    Covered by
==== ========================================== ======== ====================================== ==============================
R14  Slew is set by each repeater segment, a    serious  Every segment that sign-off reads      sign-off's electrical check on
     strong buffer and 204 um of M7 to its               over 320 ps is split at the channel    the routed top, with the worst
     load. The stage leaves the segments from            between, or gets a stronger driver or  slews before and after in
     slice 4 to 2, 2 to 0, 6 to 4, 3 to 1 and            a wider M7 rule, judged by sign-off's  runs/
     7 to 5 as they were, so the 342 ps far              slew figures.
     ends stay.
R15  The band's core reset rises at e4 and an   serious  The bridge takes no access before e7,  a bench case of the register
     ``axi_clk`` edge falls on e5 with a read            when every slice's own reset register  bridge after a core reset: a
     waiting. The bridge drives                          holds 1, by three plain stages of its  read waiting at an
     ``cfg_req_valid`` from e6, the slice's              own. The first request reaches the     ``axi_clk`` edge on e5, at
     ``rst_n`` is 1 from e6 but its own reset            slices' pins at e10 or e11, by the     both phases of ``axi_clk``,
     register is 0 until e7, so the slice                phase of ``axi_clk``.                  against each slice and a
     clears the request at e7. The bridge                                                       broadcast write
     waits for ever and the read never
     completes.
R16  Widening the stage's channel by 2.9 um     moderate The channel keeps its 8.064 um height  the router's violation count
     puts the top's M6 supply pairs 0.16 um              and the stage takes about a fifth of   on the routed top
     above the north edges of slices 0 to 3,             it. A wider channel would need the M6
     the layout that left router violations              offset derived for each group of
     before.                                             slices.
R17  A third register on the slice reset moves  moderate The stage's reset register replaces    ``resets``: the reset runs
     the slices' ``rst_n`` fall to the fifth             the band's second plain stage for      against the model, unchanged
     edge and cycle 0 one cycle later, so a              slices 4 to 7, so depth and edges
     header applied eight cycles before the              stay as specified.
     stated first reset cycle leaves with
     ``valid`` 1.
==== ========================================== ======== ====================================== ==============================

4 Review of revision 3, the top grid and the routing room
=========================================================

The rows of the review of the top grid over the slices and of the routing
room are given in the following table. All four are layout findings.

==== ========================================== ======== ====================================== ==============================
Row  Failing case                               Severity Fix                                    Covered by
==== ========================================== ======== ====================================== ==============================
R18  VDD's nearest M7 strap already stands      serious  The worst drop of each net is split    the layer-by-layer table before
     0.54 um from the analysis's load, so                by layer and cut from the analysis's   (run t40, sign-off run x12) and
     moving the M7 pair leaves VDD at 18.7 mV;           own current and voltage files. M8      after, and sign-off's drop
     13.2 mV of it lies above the M6 node, and           straps stand over the slices' M6 pins  check on the routed top, both
     the plan gave no width or pitch that                and M9 straps over the M7 pairs, so    nets (record of the top's
     takes 4.7 mV off it.                                that V6, V7 and V8 stack at every      drop)
                                                         crossing; widths and pitches are
                                                         derived in the specification's grid
                                                         section.
R19  Nothing in the slice marks its centre      moderate The pair straddles the centre line,    the specification's grid
     line; the load stands there only in the             each strap 0.544 um from it, and the   section, and the drop check's
     analysis, so moving VSS's strap towards             specification says that this removes   figures for each net
     it changes the reading, not the grid.               the analysis's pessimism on VSS and
                                                         changes the slice as built by under
                                                         1 mV. The margin is judged on VDD.
R20  The routing room went to a channel where   serious  The overflow is mapped by layer and    the global router's overflow
     the routing did not fail: run t39's 473             region (``scripts/congestion_map.py``) by layer and region before
     violations lay at the west edge beside              and each region fixed at its cause:    (t40), after (t48) and after
     the channel between slices 0 and 1 and              the stage's channel grows to 11.958    the second pass (t51, t53),
     in the band.                                        um, the header hold buffers stand in   and a routed run of t39's
                                                         line with their pins, and the band     stage clock change (t46)
                                                         takes the rows that the die-area goal
                                                         leaves. The band's gated clock trees
                                                         then take the default rule, and the
                                                         AXI clock's hops run along the band's
                                                         southern rows: 12,301 tracks over
                                                         capacity, then 451, then 31; the aim
                                                         of none is not met.
R21  Sections 4.1 and 6.1 of the plan           moderate Each channel's M6 pairs are placed     the top's floorplan check,
     disagreed on the stage's channel: a                 from its own pin edge, the first       which prints the pairs'
     die-wide pattern of M6 pairs lands                  3.0 um above it, and stay at least     heights above each pin edge
     against the pin edges of slices 0 to 3              1 um from both slices.                 and fails a pair under 1 um
     once one channel grows.                                                                    from either (seen to fail on a
                                                                                                strap 0.16 um above slice 1),
                                                                                                and the router's violations
==== ========================================== ======== ====================================== ==============================

5 Review of revision 4, round starts and time after a core reset
================================================================

The rows of the review of the round start and of the time-of-day crossing
under a core reset are given in the following table. Both were found in the
design as built, and the specification's sections 8.1 and 11 change with
their fixes.

==== ========================================== ======== ====================================== ==============================
Row  Failing case                               Severity Fix                                    Covered by
==== ========================================== ======== ====================================== ==============================
R22  A configuration's enable sets its          serious  A round also starts once the sweep has the last phase of ``rounds``:
     session's due bit, which held back the              visited every session since the last   an enable every 621 cycles of a
     round start. Enables every 621 cycles of            start with no due session left         session whose visit has just
     sessions whose visit has just passed stop           unprobed, and no probe was issued in   passed, every session probed
     every round after the second, and 60 of             the two cycles before. A               within 912 cycles (fails on
     64 sessions are never probed or aged                configuration's due bit holds back no  release 1.1, and names session
     again.                                              round.                                 44 on a start that did not
                                                                                                wait for probes in flight)
R23  After a core reset the core copy of the    moderate The core side follows the handshake    the last phase of ``resets``:
     time loads the sample captured as the               during a core reset without loading,   TIME_LO and TIME_HI read from
     reset began, 2,957 ns old after a                   so the copy reads 0 until the first    the cycle after 50 core resets,
     4,000-cycle reset, and TIME_LO and the              sample after the release, within 4     each 0 or a sample at most
     slices' stamps show it.                             ``tod_clk`` cycles of e1.              18 ns old
==== ========================================== ======== ====================================== ==============================
