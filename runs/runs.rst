.. ===========================================================================
.. runs.rst : table of the flow and sign-off runs
.. ===========================================================================

=====
Runs
=====

Each run of the flow or of sign-off that decided something is listed in the
following table, with its record where it has one. Slack is in ps at the
slow corner for setup and the fast corner for hold, as the named tool read
it. Overflow is the global router's count of edges over capacity, and DRC the
detailed router's violations. Area is that of the cells and SRAMs without
fill.

=== ===== =========================== ============== ====== ======== ===== ======== ====== ======== =========================
Run Level RTL or change               Stage          WNS    TNS      Hold  Overflow DRC    Area um2 Record
=== ===== =========================== ============== ====== ======== ===== ======== ====== ======== =========================
s1  slice 1,024 sessions              synthesis      -137   n/a      n/a   n/a      n/a    13,287   First synthesis
s2  slice 448 sessions                synthesis      -16    n/a      n/a   n/a      n/a    11,375   First synthesis
s3  slice 1,024 sessions              floorplan      failed n/a      n/a   n/a      n/a    n/a      Slice bring-up
s4  slice 1,024 sessions              placement      -110   n/a      n/a   n/a      n/a    n/a      Slice bring-up
s5  slice 1,024 sessions              clock tree     failed n/a      n/a   n/a      n/a    n/a      Slice bring-up
s9  slice 448, one-hot                GDS            +20.7  0        +5.6  133      0      13,065   Slice bring-up
w1  slice 448, one-hot                sign-off       +25.4  0        +8.1  133      0      12,974   Slice sign-off
w2  slice 48-bit time                 sign-off       +19.2  0        +7.3  n/a      0      12,724   Slice sign-off
w3  slice M5 at 2.7 um                sign-off       +23.3  0        +6.1  n/a      0      n/a      Slice sign-off
w4  slice 235 um wide                 sign-off       +22.3  0        +7.3  n/a      0      12,785   Slice sign-off, w4 and w5
w5  slice north pins spread           sign-off       +33.3  0        +7.7  n/a      0      12,699   Slice sign-off, w4 and w5
w6  slice rebuilt, checks armed late  sign-off       pass   0        pass  n/a      0      n/a      Top closure runs
t0  top   220 um slice                global route   -851   -154,592 -138  5,279    n/a    n/a      Top flow bring-up
t3  top   220 um slice                global route   -49.3  -1,629   +0.7  7,668    n/a    n/a      Top flow bring-up
t9  top   235 um slice                detailed route -235   -21,161  +6.4  24,635   22,572 184,748  Top flow bring-up
t10 top   strips 6 um, hold in strips GDS            -333   -35,775  -114  10,548   10,087 184,243  Top sign-off, run x1
x1  top   run t10                     sign-off       -333   n/a      -114  n/a      10,087 184,243  Top sign-off, run x1
t11 top   trunks kept from repair     GDS            -131   -8,847   -81   957      42     184,567  Top closure runs
t12 top   every second channel        GDS            -202   -10,129  -121  800      10     184,071  Top closure runs
t15 top   balance and repair routed   GDS            +0.8   0        +2.4  n/a      18     184,106  Top closure runs
x2  top   run t15, but drc            sign-off       -47.6  -662     met   n/a      18     184,106  Top closure runs
t19 top   M6 pairs 20 a slice pitch   GDS            +0.3   0        +5.0  n/a      0      184,272  Top closure runs
x3  top   run t19, but drc            sign-off       -33.0  -238     met   n/a      0      184,272  Top closure runs
t21 top   dont-use in last repair     GDS            +0.3   0        +5.0  n/a      0      184,279  Top closure runs
x4  top   run t21, layout and timing  sign-off       -33.0  -238     met   n/a      0      184,279  Top closure runs
x5  top   run t21, whole              sign-off       -33.0  -238     met   n/a      0      184,279  Top closure runs
t22 top   buffers named by step       GDS            +0.3   0        +5.0  n/a      0      n/a      Top closure runs
v1  both  views of run t21            hand-off views -2.8   -5.4     +5.0  n/a      n/a    n/a      Hand-off views of run t21
k1  slice withdrawn-shape check       check          n/a    n/a      n/a   n/a      n/a    n/a      Withdrawn-shape check
c1  top   t21, sign-off's extraction  final report   -33.1  -240     +3.9  n/a      0      184,279  Timing correlation
c2  top   t21 repaired on that        final report   -42.1  -477     +4.9  n/a      0      184,329  Timing correlation
t23 top   link stage, seven tries     clock tree     -125   n/a      +3.5  n/a      n/a    n/a      Top runs with link stage
t24 top   empty M7 track by trunks    global route   -171.9 n/a      -118  5,686    73,027 n/a      Top runs with link stage
t25 top   t24 without the track rule  global route   -78.5  n/a      -126  21,767   0      n/a      Top runs with link stage
t26 top   band tree buffers joined    detailed route n/a    n/a      n/a   22,726   stop   n/a      Top runs with link stage
t27 top   stage tree built apart      detailed route -39.3  n/a      -46   23,131   9,257  n/a      Top runs with link stage
t28 top   band fence released         GDS            -96.6  -627     -15   12,301   0      n/a      Top runs with link stage
w7  slice whole, bench of 12 runs     sign-off       +33.3  0        +7.7  n/a      0      n/a      Slice release
w8  slice release bars                sign-off       +33.3  0        +7.7  n/a      0      n/a      Slice release
x7  top   run t28, whole              sign-off       -89.1  -602     -15   n/a      0      n/a      Top sign-off burn-down
t29 top   stage inputs left to repair detailed route stop   n/a      n/a   n/a      307    n/a      Top runs with link stage
t30 top   t28 routes, rounds kept     GDS            -4.8   n/a      +5.0  12,301   0      n/a      Top runs with link stage
y1  top   run t30, slack, slew, power sign-off       +1.7   0        +7.6  n/a      0      n/a      Top sign-off burn-down
t32 top   release 1.0, from RTL       GDS            -0.2   n/a      +4.8  12,301   0      n/a      Top runs with link stage
y2  top   run t32, timing and layout  sign-off       +1.8   0        +7.6  n/a      0      n/a      Top sign-off burn-down
w9  slice t32 slice, new machine      sign-off       +33.3  0        +7.7  n/a      0      n/a      Top sign-off burn-down
w10 slice release bars, new machine   sign-off       +33.3  0        +7.7  n/a      0      n/a      Top sign-off burn-down
t33 top   port skew trims, mends      GDS            -35.6  -293     -10   12,301   0      n/a      Top sign-off burn-down
y3  top   run t33, power and drop     sign-off       n/a    n/a      n/a   n/a      n/a    n/a      Top sign-off burn-down
t34 top   pads leave clock pins out   GDS            -35.5  -293     +4.8  12,301   0      n/a      Top sign-off burn-down
t35 top   t32 rounds, mends, trims    final report   -3.5   -3.8     +3.1  12,301   0      n/a      Top sign-off burn-down
x8  top   t35 before swaps, stopped   sign-off       -3.3   -3.3     n/a   n/a      0      n/a      Top sign-off burn-down
t35 top   then Vt swaps, 7 cells      GDS            +3.1   0        +3.1  12,301   0      n/a      Top sign-off burn-down
x9  top   run t35, whole              sign-off       +4.0   0        +3.1  n/a      0      n/a      Top sign-off burn-down
t36 top   sourced again at balance    ECO, stopped   -96.0  n/a      +5.0  12,301   0      n/a      Top sign-off burn-down
t37 top   sourced again at mends      GDS            +3.1   0        +7.5  12,301   0      n/a      Top sign-off burn-down
e1  top   t35, unknowns matched       equivalence    n/a    n/a      n/a   n/a      n/a    n/a      Top sign-off burn-down
e2  top   t35, as e1 after the resets equivalence    n/a    n/a      n/a   n/a      n/a    n/a      Top sign-off burn-down
e3  top   t35, unknowns free          equivalence    n/a    n/a      n/a   n/a      n/a    n/a      Top sign-off burn-down
f1  top   run t37, flat, 4 sessions   flat timing    +3.3   n/a      +4.3  n/a      n/a    n/a      Top sign-off burn-down
x10 top   run t37, whole              sign-off       +3.6   0        +7.6  n/a      0      n/a      Top sign-off burn-down
v2  both  views of t37, fresh clone   hand-off views +3.1   0        +7.5  n/a      n/a    n/a      Hand-off views of runs t32, t35 and t37
w11 slice clean checkout of 9e8ba1e   sign-off       +33.3  0        +7.7  n/a      0      n/a      Release run from a clean checkout (t38, x11)
t38 top   clean checkout of 9e8ba1e   GDS            +3.1   0        +7.5  n/a      0      n/a      Release run from a clean checkout (t38, x11)
x11 top   run t38, whole              sign-off       +3.6   0        +7.6  n/a      0      n/a      Release run from a clean checkout (t38, x11)
f2  top   run t38, halves, func SS    flat timing    +3.3   n/a      +4.3  n/a      n/a    n/a      Release run from a clean checkout (t38, x11)
t39 top   stage clock 30 ps ahead     detailed route n/a    n/a      n/a   n/a      473    n/a      Release run from a clean checkout (t38, x11)
t40 top   43fdae0, iterations only    GDS            +3.1   0        +7.5  12,301   0      n/a      Release 1.1 runs, section 1
x12 top   run t40, drop only          sign-off       n/a    n/a      n/a   n/a      n/a    n/a      Release 1.1 runs, section 2
t41 top   as t40, others beside       GDS            +3.1   0        +7.5  12,301   0      n/a      Release 1.1 runs, section 1
t42 top   new grid, stage ch 12 um    global route   n/a    n/a      n/a   19,764   n/a    n/a      Release 1.1 runs, section 3
t43 top   t42, band 140 rows          ECO, stopped   -296.7 n/a      +7.8  172      0      n/a      Release 1.1 runs, section 3
t44 top   t43, stage ch 11.046 um     global route   n/a    n/a      n/a   289      n/a    n/a      Release 1.1 runs, section 3
t45 top   stage ch 11.958 um          clock tree     -476.5 n/a      n/a   297      n/a    n/a      Release 1.1 runs, section 3
t47 top   stage side by place         GDS            +9.1   0        +5.1  451      0      n/a      Release 1.1 runs, section 3
t49 top   t47, gate beside its root   GDS            +8.7   0        +5.0  451      0      n/a      Release 1.1 runs, section 3
t46 top   t47, stage clock 30 ps ahd  detailed route n/a    n/a      n/a   622      1,292  n/a      Release 1.1 runs, section 4
x14 top   run t49, drop only          sign-off       n/a    n/a      n/a   n/a      n/a    n/a      Release 1.1 runs, section 2
w12 slice clean checkout of 6a7b58d   sign-off       +33.3  0        +7.7  n/a      0      n/a      Release 1.1 runs, section 5
w13 slice w12's layout, release bars  sign-off       +33.3  0        +7.7  n/a      0      n/a      Release 1.1 runs, section 5
t48 top   clean checkout of 6a7b58d   GDS            +8.7   0        +5.0  451      0      n/a      Release 1.1 runs, section 5
x13 top   run t48, whole              sign-off       +8.9   0        +8.1  n/a      0      n/a      Release 1.1 runs, section 5
x15 top   run t48, whole, recorded    sign-off       +8.9   0        +8.1  n/a      0      n/a      Release 1.1 runs, section 5
x16 top   run t48, release bars       sign-off       +8.9   0        +8.1  n/a      0      n/a      Release 1.1 runs, section 5
r3  both  clean checkout of e720ba6   sign-off, cut  n/a    n/a      n/a   n/a      n/a    n/a      Release 1.1 runs, section 7
t50 top   gated trees, default rule   global route   n/a    n/a      n/a   57       n/a    n/a      Release 1.1 runs, section 7
t51 top   t50, AXI hops in the south  GDS            +7.0   0        +5.9  31       0      n/a      Release 1.1 runs, section 7
t52 top   t51, link split again       GDS            +7.0   0        +5.9  31       0      n/a      Release 1.1 runs, section 7
x17 top   run t52, seven groups       sign-off       +5.0   0        +11.5 n/a      0      n/a      Release 1.1 runs, section 7
w14 slice clean checkout of 05155f7   sign-off       +33.3  0        +7.7  n/a      0      n/a      Release 1.1 runs, section 8
w15 slice w14's layout, release bars  sign-off       +33.3  0        +7.7  n/a      0      n/a      Release 1.1 runs, section 8
t53 top   clean checkout of 05155f7   GDS            +7.0   0        +5.9  31       0      n/a      Release 1.1 runs, section 8
x18 top   run t53, whole              sign-off       +5.0   0        +11.5 n/a      0      n/a      Release 1.1 runs, section 8
x19 top   run t53, whole, recorded    sign-off       +5.0   0        +11.5 n/a      0      n/a      Release 1.1 runs, section 8
x20 top   run t53, release bars       sign-off       +5.0   0        +11.5 n/a      0      n/a      Release 1.1 runs, section 8
t54 top   t53, stage clock 30 ps ahd  GDS            +23.4  0        +7.9  45       0      n/a      Release 1.1 runs, section 8
t55 both  RTL 0d0a5a2, round count    GDS            +34.1  0        +5.2  38       0      n/a      Release 1.2 runs, section 3
t56 both  clean checkout of fad95e5   GDS            +33.8  0        +7.9  24       0      n/a      Release 1.2 runs, section 3
w16 slice run t56, whole, recorded    sign-off       +33.6  0        -0.7  n/a      0      n/a      Release 1.2 runs, section 3
s10 slice t56, hold margin 15 ps      GDS            +28.6  0        +3.8  n/a      0      n/a      Release 1.2 runs, section 3
s11 slice t56, hold margin 20 ps      GDS            +44.5  0        +5.5  n/a      0      n/a      Release 1.2 runs, section 3
t57 both  e1144ec, hold margin 15 ps  GDS            +45.6  0        +7.1  15       0      n/a      Release 1.2 runs, section 3
w17 slice run t57, whole, recorded    sign-off       +28.6  0        +3.8  n/a      0      12,766   Release 1.2 runs, section 3
x21 top   run t57, audit timed out    sign-off       +46.3  0        +7.1  n/a      0      n/a      Release 1.2 runs, section 3
x22 top   run t57, patience 2, rec.   sign-off       +46.3  0        +7.1  n/a      0      n/a      Release 1.2 runs, section 3
w18 slice run t57, release bars       sign-off       +28.6  0        +3.8  n/a      0      12,766   Release 1.2 runs, section 3
x23 top   run t57, release bars       sign-off       +46.3  0        +7.1  n/a      0      n/a      Release 1.2 runs, section 3
v3  both  views of t57, its checkout  hand-off views +46.5  0        +7.1  n/a      n/a    n/a      Release 1.2 runs, section 4
=== ===== =========================== ============== ====== ======== ===== ======== ====== ======== =========================
