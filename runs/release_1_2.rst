.. ===========================================================================
.. release_1_2.rst : round starts, time after a core reset, SRAM corners
.. ===========================================================================

==================================================================
Release 1.2 runs: round starts, time after a core reset, SRAM view
==================================================================

All runs below ran on one machine of 15 cores and 48 GB, with the slice's
flow at four threads and the top's at eight. The testbench runs are
Verilator's unless the four-state simulator is named.

1 Two faults of the RTL
=======================

1.1 Rounds stopped by configuration writes
------------------------------------------

Input, slice 0: sessions 0 to 63 enabled (detect multiplier 1), INTERVAL 1,
CTRL 6, no replies. From the third pass on, a further enable every 621
cycles of a session whose visit is about 780 cycles away, that is, one
whose visit has just passed. This is now the last phase of the ``rounds``
run, which requires every configured session to be probed at least once
in every 912 cycles (one pass and the 16 cycles from a visit to the port).

On commit a234ceb (release 1.1) the run failed, with 78 of the 81
configured sessions overdue:

.. code-block:: text

   ERROR cycle 5451 (round_config): slice 0 session 0 not probed for 1809
     cycles since cycle 3642 (3 probes so far), at most 1808 allowed

Each enable set its session's due bit, which stayed set until that
session's visit about 780 cycles later, and the next enable came before
then. The round start waited for every due bit to clear, so no round
started after the second, and sessions whose visit had passed were never
probed or aged again. Commit 0d0a5a2 added a count of the visits decided
since the last round start, returned to 0 by a visit that finds a due
session and issues no probe; a pending round starts when no due bit is
set, as before, or when the count stands at ``SESSIONS``. The count costs
nine flops in each slice.

On 0d0a5a2 the run passed with a two-pass bound, but one session (44) was
probed only every 1,792 cycles: rounds at INTERVAL 1 started every 896
cycles at its visit, and the aged operation of the probe decided just
before the start cleared the new round's mark. Commit c72df01 holds a start
by the count back until no probe was decided in the two cycles before it.
With the one-pass bound the merged run fails on 0d0a5a2 and passes on
c72df01:

.. code-block:: text

   0d0a5a2: ERROR cycle 27325 (rounds): slice 0 session 44 not probed for
            913 cycles since cycle 26412 (1 probes so far), at most 912 allowed
   c72df01: 0 of 81 sessions overdue, longest gap 896 cycles; BENCH PASS

The reference model follows the same rule and predicted every descriptor
of the phase (1,069 compared). The specification's section 8.1, the
interface's section 3.4 and the design review's R10 give the rule as built.

Not covered: with the enables of this phase the rounds start exactly one
pass apart. Where a start must wait for probes in flight (sessions 64 to
68 enabled in a scratch variant of the run, starts 898 to 902 cycles
apart), the session visited just after a start waits two passes for its
next probe; the model predicts the same descriptors, since the rule gives
one probe a round, not one a pass. The run's traffic does not follow its
seed, so seeds 1 to 16 drive one case.

1.2 Time of day after a core reset
----------------------------------

Input: every clock running, ``tod_time`` advancing by 3 or 4 each
``tod_clk`` cycle, ``core_rst_n`` low for 4,000 and for 3,000 core cycles,
then 48 resets of minimum length released at every core-cycle offset;
TIME_LO read from the cycle after each release, then TIME_HI, then further
TIME_LO reads. Each value must be 0 or a sample of ``tod_time`` at most
18 ns old (a 12.8 ns refresh, 2.2 ns of crossing and 3 ns to where the
bench sees it). This is now the last phase of the ``resets`` run.

On a234ceb:

.. code-block:: text

   ERROR cycle 6819 (tod_reset): TIME_LO after a core reset of 4000 cycles,
     handshake at e5 0000000056780893 is a time-of-day sample 2956.9 ns old,
     at most 18.0 ns allowed

The 3,000-cycle reset read a sample 2,220 ns old. The core side held its
seen toggle at 0 during the reset, so the capture side's return toggle
matched once, it loaded the holding register and flipped its toggle as the
reset began, and then waited. After the release the core side saw the
toggle differ and loaded that old sample. Since commit 0d0a5a2 the core side
follows the handshake during a core reset without loading. On c72df01 the
phase passes, and its figure ``time_after_core_reset_tod_cycles`` reads 4:
the core copy holds the first sample after the reset at the fourth
``tod_clk`` edge after the release at the latest. Both merged runs also
pass in the four-state simulator, with the same figures, and fail there on
a234ceb with the same first messages.

Not covered: the bench may not reach inside the design, so ``time_now``
is checked only through the stamps that the slices reflect, from about 60
cycles after the release.


2 Paths through the SRAMs
=========================

The kit's ``fakeram_256x64`` view has one corner, typical, with a flat
218 ps access, and the slice's SS and FF library sets both read it. The
slice's constraints give it twice the cells' derate, 0.90 early and 1.10
late, at every corner, which sign-off asks of an instance with a typical
view only. That is no corner model. The kit's flops slow from TT to SS by
1.34 to 1.58 and speed up to FF by 0.67 to 0.79, over every entry of
DFFHQNx1's clock-to-output tables in RVT, LVT and SLVT
(``scripts/sram_corner_ratio.py``), so at SS the access could be up to
344 ps against the 240 ps timed.

``make slice-sram-timing`` times the paths that launch from the eight
SRAMs and those captured by them, at SS and at FF, one corner a session,
on the final slice with the flow's extraction: first with the
constraints' derates, then with the access scaled by 1.58 at SS and by
0.67 at FF on top of them. It also counts the port paths through an SRAM.
The slacks on run t57's slice, in ps:

============================== ====== ====== ====== ======
Paths                          SS     SS     FF     FF
                               setup  hold   setup  hold
============================== ====== ====== ====== ======
from the SRAMs                 +70.2  +191.3 +256.9 +184.7
into the SRAMs                 +190.9 +103.0 +442.3 +26.3
from the SRAMs, access scaled  -68.9  +305.1 +336.0 +120.0
============================== ====== ====== ====== ======

Scaled at SS, the reads miss in four units: the status unit's ageing
compare against the detect multiplier (``u_status``, -68.9 ps), the report
push (-45.9 ps), the register read (``u_regs``, -37.3 ps) and the
matcher's compare (-8.6 ps); the descriptor FIFO keeps +76.1 ps. Paths into the SRAMs do not depend on the
access. No port path of the slice passes an SRAM, so the slice's timing
views, and with them the top's timing, do not rest on the SRAM's view.

The derate is therefore kept, and not claimed to be enough: every slack
through the SRAMs, and the slice's worst setup and hold, are marked as
estimates in the README, the specification's section 14 and the
integration notes. Meeting the scaled access would take a longer read cycle
than the architecture's, or an SRAM view characterised at SS and FF.
Sign-off says the same of its own figures ("paths that touch
fakeram_256x64 are estimates: the timing views are typical only").

On the layout of release 1.1's flow (commit a234ceb, scratch build) the
same report read +83.1 ps of setup from the SRAMs at SS, and with the
access scaled by 1.59 the register read missed by 58.3 ps and the
matcher by 32.8 ps.


3 Layouts and sign-off (runs t55 to t57, w16 to w18, s10, s11, x21 to x23)
==========================================================================

Run t55 built commit 0d0a5a2 (the first mend) in the working build folder,
both levels from RTL. The slice's floorplan counted 6,595.0 um2 of cells
against 6,570.9 um2 on release 1.1's RTL, and kept its 331 rows, so the
die and the top's floorplan did not change. Global routing read 38 tracks
over capacity, detailed routing ended clean, and the repair ended at setup
+34.1 ps and hold +5.2 ps. Sign-off's slack and electrical checks alone
read the slice at setup +24.1 ps and hold +7.4 ps, and the top at
+35.3 ps and +7.2 ps.

Run t56 built commit fad95e5 (the RTL of c72df01) in a clean clone with an
empty build folder (``make top-final``). Global routing read 24 tracks
over capacity (12 before detailed routing), detailed routing took 271 s
and ended clean, and the repair ended at setup +33.8 ps and hold +7.9 ps.
The slice's whole sign-off w16, with ``--record``, failed on hold alone:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     fail hold/func/FF: -0.000718 ns (at least 0), scan_in[1] to
       u_header.stage_data[5][195]$_DFF_P_/SI; 1 of 36535 endpoints miss
   SIGNOFF FAIL sbfd_slice (not signed off): 27 passed; failed: slack

The input's budget counts from the register nearest the clock's mean
arrival, here clocked at 118.9 ps, and the capture flop's leaf arrives at
135.4 ps, so the 17.8 ps of the input buffer and wire did not cover the
16.5 ps of skew, the uncertainty and the hold time. The flow's own final
timing read -1.55 ps on the same path: the 10 ps margin of the hold repair
after the clock tree was gone once the slice was routed. Two scratch builds
of the slice, judged by sign-off's slack check alone, gave:

============ ============ ============== ============ ============
Run          Hold margin  Hold buffers   Setup, SS    Hold, FF
============ ============ ============== ============ ============
t56 (w16)    10 ps        921            +33.6 ps     -0.7 ps
s10          15 ps        1,223          +28.6 ps     +3.8 ps
s11          20 ps        2,134          +44.5 ps     +5.5 ps
============ ============ ============== ============ ============

Commit 1f26cc0 sets the slice's margin to 15 ps, the smaller change that
meets hold. Commit e1144ec makes the top's sign-off count each slice at its
own sign-off's power (83.05 mW, against 82.53 mW from run w5).

Run t57 is the same clone at e1144ec. ``make top-final`` redid every stage
whose inputs had changed: the slice from its floorplan (its synthesis
inputs were unchanged) and the top from its synthesis. For its first 20
minutes a stale rebuild in another build folder ran beside it. The slice
came out as s10 to the byte in its sign-off figures. The top's global
routing read 15 tracks over capacity on 14 gcell edges (M4 4, M5 3, M6 6,
M7 2; 12 before detailed routing), 10 of them in the channel between
slices 0 and 1 and in the west strip beside it, 1 in the band and 1 in the
east strip. Detailed routing stood at about 380 violations, nearly all
shorts on M7, from its eighth iteration to its thirteenth, and ended clean
after 15; it took 899 s, and the repair 898 s, with no wall-time bound on
either. The repair ended at setup +45.6 ps and hold +7.1 ps, with the port
registers from -17.8 to +22.4 ps about their mean. Its map is
``doc/images/sbfd_top_congestion.png``.

t57's stages, from their stamps, in s: slice floorplan to views 215; top
synthesis 24, floorplan 18, placement 166, clock tree 129, routing
937, repair 901, final 174.

The whole sign-offs of t57 ran in the same checkout, each with
``--record``, and the project's own checks after each, as ``make signoff
SIGNOFF_FLAGS=--record`` runs them:

.. code-block:: text

   signoff run signoff/sbfd_slice.toml -j 8 --record     (w17, 20:45 to 21:09)
   SIGNOFF PASS sbfd_slice: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   OWN CHECKS PASS sbfd_slice (all)
   signoff run signoff/sbfd_top.toml -j 8 --record       (x21, 21:29 to 23:13)
   ERROR sdc          0 of 1 items passed, 4402 s
     error run: openroad had not finished after 60 minutes (patience = 3
       triples every time-out); see .../timing/func/SS/audit.log
   SIGNOFF FAIL sbfd_top (not signed off): 25 passed; failed: clocks, sdc,
     constrained, exceptions; not applicable: frozen, antenna, rebuilt,
     faults, record
   OWN CHECKS PASS sbfd_top (all)

x21 passed every check that it finished, but the constraint audit at SS,
from which the checks sdc, constrained, exceptions and clocks read, was
stopped at the time-out of 60 minutes. The audit searches from each of
the top's 6,991 ports other than the clocks in turn, once without the path
exceptions and once with them; when it was stopped, its record held all
of the first pass and 4,319 ports of the second. The continuous-integration
run of the tree before commit 0b9eb7e stopped there too, after 4,266 s of
its layout step. Commit 0b9eb7e
sets ``patience = 2`` in the top's sign-off configuration, which doubles
every tool's time-out, and changes nothing else. x22 is the whole run
again, in the same checkout at that commit:

.. code-block:: text

   signoff run signoff/sbfd_top.toml -j 8 --record       (x22, 03:45 to 05:27)
   SIGNOFF PASS sbfd_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   OWN CHECKS PASS sbfd_top (all)                         (after x22, to 06:18)

With x22's figures recorded and committed (commit 0ea4f62), the release
bars ran in the same checkout, each with its own output folder, one after
the other:

.. code-block:: text

   signoff run signoff/sbfd_slice.toml -j 6 --release    (w18, 05:33 to 06:12)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS sbfd_slice: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   signoff run signoff/sbfd_top.toml -j 8 --release      (x23, 06:27 to 08:00)
   PASS  record       21 of 21 items passed
   SIGNOFF PASS sbfd_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults

w18 ran beside x22's own checks, and the make of run v3 (section 4) beside
the first minute of x23. In x23 the constraint audit took 4,106 s.

Main figures, against release 1.1's recorded runs:

============================== ======================= ======================= ===============
Item                           w17, x22 (t57)          release 1.1             Limit
============================== ======================= ======================= ===============
slice setup, SS, func          +28.6 ps, est.          +33.3 ps (w14)          0
slice hold, FF, func           +3.8 ps, est.           +7.7 ps                 0
slice cells, synthesized       36,691                  36,537                  about 38,000
slice power                    83.05 mW                82.52 mW                n/a
slice drop                     0.31%                   0.26%                   0.6%
top setup, SS, func            +46.3 ps                +5.0 ps (x18)           0
top hold, FF, func             +7.1 ps                 +11.5 ps                0
top slew                       307.3 ps                319.0 ps                320 ps
top port skew                  20.8 ps                 25.4 ps                 37.0 ps
top drop, VDD and VSS          1.246%, 1.248%          1.238%, 1.240%          2.4%
top power                      684.2 mW                682.9 mW                n/a
top die area                   211,496 um2             211,496 um2             211,500 um2
global routing overflow        15 tracks               31 tracks (t53)         0 (aim)
============================== ======================= ======================= ===============

In x22 the constraint audit took 4,607 s (the checks sdc, constrained,
exceptions and clocks end together there), mutants 3,697 s and drc
6,077 s, the last check to end. The top's slack, slew and skew are timed
with the slice's timing views, so they do not rest on the SRAM's view
(section 2). The top's drop is sign-off's, with each slice's 83.05 mW at
one node (8.72 mV at slice 7 on VDD, 8.73 mV at slice 1 on VSS); the
project's own grid solution, which spreads it over the slice's pins, read
0.275% on VDD and 0.330% on VSS. Timed flat across both levels by the
project's own checks, the functional mode reads setup +23.2 ps at SS and
hold +7.1 ps at FF.


4 Hand-off figures
==================

The integration notes' tables of the stage's cells (section 1.1), of the
insertion delays (section 4.2) and of the port slack (section 4.3) give run
t57's figures. The delays and slacks are those of the hand-off timing
reports (``make views``, one corner a session, the flow's extraction); the
cell counts are the synthesized netlist's and the final database's, fill
and tap cells and the slices left out. Against release 1.0's run t32,
which the tables gave before: the top's registers are clocked 65.0 ps
earlier at SS (525.0 against 590.0 ps), and the port with the least margin
is now ``tod_time`` at hold (+7.1 ps at FF), where it was the register
port's inputs at setup (+0.2 ps). The outline, the slice origins, the
clock pins and the M9 straps were read from t57's DEF and equal release
1.1's.

Run v3 is ``make views`` in t57's checkout after x22, at commit 0ea4f62,
whose design files are e1144ec's. The timing reports had been written by
the same targets after t57; the rest took one minute, since the top's and
the slice's timing views were already built. The top's timing report
reads setup +46.5 ps and hold +24.4 ps in the functional mode at SS, hold
+7.1 ps at FF, and the worst slew 307.3 ps at ``link_repeater17006/A``
against 320 ps. The drop reports read 0.275% on VDD and 0.330% on VSS for
the top (the project's grid solution, each slice at 83.05 mW) and 0.453%
and 0.438% for the slice (the router's analysis at TT, 0.7 V, against its
0.6%).

5 Open items
============

- Global routing reads 15 tracks over capacity on run t57; the aim is
  none. Detailed routing ends clean.
- Two halves of the link stage's reach have less than the specification's
  aim of 100 ps of setup margin, timed flat across both levels at SS by the
  project's own checks on run t57: band to stage +91.0 ps and stage to
  band +68.0 ps (slices to stage +207.2 ps, stage to slices +154.5 ps).
- Slack through the SRAMs rests on a typical-only view (section 2).
- The one-pass bound of the ``rounds`` run holds for its own enables only;
  a start that waits for probes in flight lets one session wait two passes
  (section 1.1).
- t57 was built once; whether it repeats to the byte was not run.
- The SRAM report of section 2 ran on the flow's extraction, not on
  sign-off's.
