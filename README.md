# snowdrop-sbfd

snowdrop-sbfd is the seamless BFD (SBFD) reflector and initiator engine of a
segment-routing router, on ASAP7 at 1.35 GHz. Eight identical slices sit in
line with the chip's eight ingress pipes. Each takes one 416-bit header vector
per cycle and returns it exactly 10 cycles later, reflected if it is an SBFD
request to one of the engine's discriminators. Each slice also probes its 448
sessions, checks the replies and keeps their status. A band at the north edge
merges the slices' probe descriptors and round-trip reports, holds the
AXI4-Lite registers and brings the time of day into the core clock domain.

![Routed top of release 1.1 (run t53, written by make picture): the band at the north edge, the link stage in the 11.958 um channel above slice 4, and eight slices](doc/images/sbfd_top.png)

Release 1.0 gave the figures of one `make signoff` in a clean checkout of
commit 9e8ba1e (runs w11, t38 and x11). **Its top layout did not repeat
from a clean checkout on another machine**: the top's detailed routing was
bounded by wall time (780 s), and so was every routing call of its repair
stage, and the router leaves late and slow nets alone in the last quarter
of that time. On a slower machine detailed routing left 32 nets at their
slew or load limit, the repair ended at setup -18.7 ps, and sign-off read
setup -18.65 ps on 17 endpoints and two pins over the slew limit there,
where x11 had passed. Since commit 43fdae0 every step of both flows is
bounded by iterations, passes or rounds, and a stage time-out only fails
the build; built so, release 1.0's layout came out to the byte, alone (run
t40) and beside other eight-thread jobs (run t41) (Release 1.1 runs,
section 1).

**Status: release 1.1 signs off both levels** (commit c9fe88a, whose
flow is that of commit 05155f7; the later commits change records and
documents only). One `make signoff` in a clean checkout of commit 05155f7,
with an empty build folder, built both levels from RTL and read SIGNOFF
PASS at both, with the project's own checks passing (slice w14, top run t53
and sign-off x18; Release 1.1 runs, section 8). The slice's release run w15
and the top's recorded run x19 and release run x20 read SIGNOFF PASS. The
top stacks V6, V7 and V8 over every slice supply pin, so sign-off's drop
check passes (1.238% VDD, 1.240% VSS against 2.4%). Its clock tree leaves
the band's gated trees at the default rule and runs the AXI clock's hops
along the band's southern rows, so global routing reads 31 tracks over
capacity (451 on the first cut of release 1.1, run t48; 12,301 on release
1.0) and detailed routing ends clean. Sign-off x18 reads setup +5.0 ps,
hold +11.5 ps, port skew 25.4 ps and 319.0 ps at the worst pin against the
320 ps slew limit. Still short of the specification's aims: global routing
is not free of overflow (none is the aim; 1 to 2 tracks at 28 gcell edges,
in the band's top row and at the channel ends beside the strips), and two
halves of the stage's reach have less than 100 ps of setup margin: band
to stage fell from +73.8 ps (t48) to +43.0 ps, where a repair inverter of
the smallest size drives the wire to the first link repeater, and stage to
band from +87.9 ps to +69.3 ps, while stage to slices rose from +91.2 ps
to +124.4 ps.
The first cut of release 1.1, commit 648464c (runs t48, x13, x15, x16), is
superseded. `signoff/pending` is empty.

## Targets and results

The targets are the specification's. The slice's figures are from its
whole sign-off w7 and release run w8 (commit fb3bea0), repeated as w9 to
w11, as w12 and w13 in the clean checkout of commit 6a7b58d, and as w14
(whole sign-off) and w15 (release bars) in the clean checkout of commit
05155f7. The top's are from run t53, that checkout's build from RTL to GDS
with its repair stage at eight threads (the same layout to the byte as run
t52), its whole sign-off x18, its recorded run x19 and its release run
x20, with the project's own checks on it. The testbench
figures come from sign-off's testbench runs and the gate-level workload on
the top's final netlist.

| Target                         | Specification                     | Slice (w14, w15)       | Top (t53, x18)                        |
|--------------------------------|-----------------------------------|------------------------|---------------------------------------|
| Clock, setup at SS with 5% OCV | 740.7 ps, slack at least 0        | +33.3 ps               | +5.0 ps (x18), flow +7.0 ps           |
| Hold at SS and FF              | slack at least 0                  | +7.7 ps (FF)           | +11.5 ps (x18, FF), flow +5.9 ps      |
| Uncertainty                    | 22 ps setup, 8 ps hold            | in the SDC             | in the SDC                            |
| Port budgets                   | 300, 300, 370, 800 and 1,400 ps   | 330 ps header, derived | as locked, at mean arrival            |
| Clock port skew                | 5% of the period (37.0 ps)        | met                    | 25.4 ps (x18)                         |
| Header latency                 | exactly 10 cycles                 | 10 to 10 (testbench)   | 10 to 10 (RTL and gate level)         |
| Headers per 1,000 cycles       | at least 1,000                    | 1,000 (testbench)      | 1,000 (RTL and gate level)            |
| Sweep pass                     | at most 2,048 cycles              | 896 (testbench)        | 896 (RTL and gate level)              |
| Slew                           | at most 320 ps                    | met                    | 319.0 ps at worst (x18)               |
| Vt mix                         | SLVT at most 35%                  | 3.6%                   | 10.4% (t53)                           |
| Utilization                    | 62% a slice                       | 62.04%                 | band 56.7% (t53)                      |
| Channels                       | at most 12 um                     | n/a                    | 8.07 um; 11.958 um above slice 4, for the link stage |
| Outline                        | about 3.5:1                       | 235.0 x 93.69 um       | 247.1 x 855.9 um, 3.46:1              |
| Die area goal                  | slice 21,790 to 22,250 um2, top at most 211,500 um2 | 22,017 um2 | 211,496 um2              |
| Layers                         | slice M1-M6, top M7, power M8-M9  | M1-M6, supply pins M6  | M1-M7, grid M8-M9                     |
| Static IR drop                 | 3% a rail: 0.6% slice, 2.4% top   | 0.26%                  | sign-off 1.238% VDD, 1.240% VSS (x18); own check 0.348%, 0.382% (t53) |
| Withdrawn SRAM shape           | none in any netlist or layout     | none                   | none (t53)                            |
| Cells                          | about 38,000 a slice, 28,000 band | 36,537 synthesized     | 21,253 synthesized, band and link stage |
| Router violations              | none                              | 0                      | 0 (x18)                               |
| DRC and LVS                    | clean                             | pass (w14, w15)        | DRC pass, LVS pass (x18)              |

The link stage registers every wire between the band and slices 4 to 7 in
the channel on the north edge of slice 4, so that each half of the reach
closes in one cycle; the band adds one register on the broadcasts to
slices 0 to 3, so every slice sees them with the same latency
(specification, link stage). The runs that placed it, and the repair of
the routed top that now reads sign-off's own extraction, are recorded in
`runs/` (Top runs with link stage, Top sign-off burn-down, Timing
correlation). The specification's aim of 100 ps of setup slack on each
half of the reach is met from the slices into the stage (+164.3 ps on
t53, flat, in the project's own checks) and from the stage into the slices
(+124.4 ps); band to stage reads +43.0 ps and stage to band +69.3 ps
(t48: +73.8, +87.9, +162.7 and +91.2 ps; release 1.0: +70.9, +16.9,
+149.1 and +3.3 ps). Run t46 clocked the stage 30 ps ahead once more, on
the first cut's floorplan; it did not route (1,292 violations along slice
0's south edge). On t53's flow it routed clean (run t54); timed flat, its
half between the band and the stage gained (worse direction +43.0 to
+61.0 ps) but its half between the stage and the slices lost (+124.4 to
+78.2 ps), so the change stays out (Release 1.1 runs, sections 4 and 8).
t54 had no sign-off run.

## Layout of the repository

| Folder         | Contents |
|----------------|----------|
| `rtl/`         | SystemVerilog RTL, one module per file |
| `model/`       | reference model, written from the specification |
| `tb/`          | self-checking top-level testbench, scan and reset benches |
| `constraints/` | SDC of each level, by mode |
| `flow/`        | floorplan, grid, scan, clock-tree, repair and routing scripts of each level |
| `tools/`       | the tool calls: synthesis script, make includes, notes on the tools |
| `signoff/`     | sign-off configuration of each level, locked limits, open items |
| `scripts/`     | the project's own checks and the CI script |
| `doc/`         | specification, interface, design review, integration notes |
| `runs/`        | table and records of the flow and sign-off runs |

## Tools

The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which judges
every level. The synthesis, placement and routing, simulation and equivalence
programs, with their versions and the step that each runs, are named in
`tools/README.rst`.

## Use

| Command                 | Does |
|-------------------------|------|
| `make test`             | the checks of every landing, as CI runs them (`.ci/run`) |
| `make bench`            | every testbench run in Verilator |
| `make slice-final`      | the slice from RTL to GDS; `slice-synth` to `slice-route` stop earlier |
| `make top-final`        | the top from RTL to GDS, after the slice |
| `make signoff`          | both levels rebuilt and signed off, with the project's own checks |
| `make views`            | the hand-off views of both levels |
| `make picture`          | the layout pictures in `doc/images/` |
| `make congestion-map`   | the top's global-routing overflow by region and layer, and its map in `doc/images/` |
| `make workload-gate`    | the sustained workload on the top's final netlists |
| `make xcheck-top`       | the four-state reset run of the top, RTL and final netlists |
| `make flat-timing`      | setup and hold across both levels, every mode and corner |
| `make top-report TOP_STAGE=6_final` | timing, area and Vt mix of a saved stage of the top |

The slice's flow stages run at four threads and the top's at eight
(`SLICE_THREADS`, `TOP_THREADS`), the counts of their recorded runs, since
the router's results follow its thread count; the other steps take
`TOOL_THREADS` (four by default). Build output goes to `build/`, which may
be a link to a scratch disk. From a clean checkout, `make views` built
both levels to GDS and wrote their views in 73 minutes, with the same
final layouts as the recorded runs (run v2, Hand-off views of runs t32,
t35 and t37); the top's drop report needs the power report of the top's
sign-off, which `make signoff` writes first.
