.. ===========================================================================
.. top_stage.rst : layout runs of the top with the link stage
.. ===========================================================================

=========================
Top runs with link stage
=========================

The link stage registers every wire between the band and slices 4 to 7 in
the channel on the north edge of slice 4 (specification, section on the
link stage). Its 635 flops and 635 inverters take 215 um2 after synthesis.
The runs that brought it into the layout are given in the following
table. Slack is in ps at SS for setup and at FF for hold, as the flow read
it at the stage named.

===== ======================================================= ========= ====== ====== =======
Run   Change                                                  Read at   Setup  Hold   Overflow
===== ======================================================= ========= ====== ====== =======
t23a  stage fenced in its channel, tapped on slice 4's leaf   clock     -1152  n/a    n/a
t23b  fence released after global placement (stopped in the     clock     n/a    n/a    n/a
      clock tree step)
t23c  trims keep the fixed stage tap on the leaf              clock     -557   n/a    n/a
t23d  stage inputs fed by a slice's link no longer taken as   clock     -470   n/a    n/a
      band links
t23e  band links taken at the stage's inverters               clock     -473   n/a    n/a
t23f  stage to band nets kept from placement's repair         clock     -393   n/a    n/a
t23g  stage to slice nets kept from repair too                clock     -125   +3.5   n/a
t24   an empty M7 track beside every trunk net                global    -171.9 -117.9 5,686
t25   t24 without it; scan segments end on cleared flops      global    -78.5  -125.9 21,767
t26   band tree buffers joined to the band's group            global    -84.1  -92.4  22,726
t27   the stage's tree built apart from the band's            global    -39.3  -46.0  23,131
t28   band fence released after global placement              GDS       -96.6  -15.0  12,301
t29   nets into the stage left to repair, stopped at 307      detailed  n/a    n/a    n/a
      router violations
t30   t28's routes, a repair round kept when its misses weigh GDS       -4.8   +5.0   12,301
      less in all
t32   t30's flow from RTL, eight rounds of repair, eight      GDS       -0.2   +4.8   12,301
      threads throughout
===== ======================================================= ========= ====== ====== =======

Fence. With the stage's cells in a fenced region, legalizing kept every
other cell out of the channel: the clock trunk's root and the leaf of
slice 4 moved one slice up, and the stage's own tree buffers spread out,
so the stage's registers were clocked 380 ps after the slice's pins (run
t23a). The fence now places the stage in global placement and is removed
after it. The stage's cells stay in the channel, between two slices, with
none outside it in every later run.

Links. The stage's flops take their data inverted, so synthesis put an
inverter after each flop's QN, and placement's repair strung inverter
chains and branched buffer trees along the nets to the band and to slices
5 to 7. Taking them out left odd inverters behind: one link ran from the
stage up to channel 0, down the east edge to channel 5 and back (run
t23e). The nets between the stage and the band or the slices are now kept
from repair from the floorplan on, and the clock tree step puts their
trunk buffers in: slices 4 to 7 end at the stage, and the stage's links to
the band take channels 2 and 0 or 3 and 1 by turns.

Coupling. Sign-off's extraction hangs a straight wire's coupling on its
far node, about 33 of the 40 fF of a 204 um M7 run (Timing correlation).
An empty track beside every trunk net (run t24) raised global routing's
overflow fourfold and left 73,000 violations at detailed routing's fifth
pass, and was stopped. The trunks keep the default rule, and the repair
of the routed design splits a run that reads over 300 ps at its far end
with a trunk buffer in the channel between.

Band tree. In run t25 none of the tree builder's 1,551 buffers of the
band's trees joined the band's group, as they had in t21, and legalizing
kept them all in channel 0, where global routing overflowed on M2, M4 and
M6 (21,767 in all, against 1,294 in t21). The stage's region is now made
after the others, and a buffer that drives a member of the band's group
joins it and moves to the middle of its loads.

Band fence. Releasing only the stage's fence did not bring the tree
builder's buffers back into the band's group (runs t26 and t27), and
joining them by script moved the upper buffers of every gated tree to the
middle of the band, where horizontal overflow reached 13,000. The band's
fence now goes after global placement too (run t28): overflow fell to
12,301, nearly all of it in the stage's channel and the edge strips, and
detailed routing ended with no violation. Run t29 left the nets into the
stage's flops to repair, which strung so many buffers that detailed
routing stopped at 307 violations, and was dropped.

Repair of the routed design. On t28 the repair read setup -245 ps, hold
-38.9 ps and 41 slews after routing, -96.6 ps, -15.0 ps and 41 after the
clock balance, and 32 slews after 27 trunk splits. Its first round mended
hold with 10,368 buffers but was taken back because one miss grew. A
round is now kept when its misses weigh less in all (setup and hold in
ps, 10 ps for each slew). On t28's routes (run t30) the four rounds read:

===== ============ ========== ==========
Round Setup, ps    Hold, ps   Slews
===== ============ ========== ==========
none  -96.6        -15.0      32
1     -155.6       +4.9       18
2     -58.3        +4.8       23
3     -14.9        +4.9       4
4     -4.8         +5.0       2
===== ============ ========== ==========

Sign-off's slack, electrical and power checks on t30 (run y1) read setup
+1.7 ps at SS, hold +7.6 ps, and 2 pins over the slew limit, at 354 ps
(``u_stage.band_desc_data[45]$_DFF_P_/D``) and 349 ps. The flow now runs
up to eight rounds, and run t32 builds the top from RTL with it at eight
threads, the count that CI uses.
