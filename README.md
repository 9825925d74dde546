# snowdrop-sbfd

snowdrop-sbfd is the seamless BFD (SBFD) reflector and initiator engine of a
segment-routing router, on ASAP7 at 1.35 GHz. Eight identical slices sit in
line with the chip's eight ingress pipes. Each takes one 416-bit header vector
per cycle and returns it exactly 10 cycles later, reflected if it is an SBFD
request to one of the engine's discriminators. Each slice also probes its 448
sessions, checks the replies and keeps their status. A band at the north edge
merges the slices' probe descriptors and round-trip reports, holds the
AXI4-Lite registers and brings the time of day into the core clock domain.

![Routed top (runs t37 and t38, the same picture): the band at the north edge, the link stage in the channel above slice 4, and eight slices](doc/images/sbfd_top.png)

Release 1.0 gives the figures below, those of one `make signoff` in a clean
checkout of commit 9e8ba1e (runs w11, t38 and x11). The commits after it
change no RTL, constraint, flow setting or sign-off configuration of
either level; they add figures to the flat-timing script and the records.

**Status: the slice is signed off; the top is not.** The slice passes its
whole sign-off and its release run (SIGNOFF PASS, runs w7 and w8, and again
on a new machine, w9 and w10, and from a clean checkout, w11). The top carries the link stage at mid-height
and is routed with no router violation. Its whole sign-off on the layout
of release 1.0 (x11, run t38, built from a clean checkout; x10 on run t37
gave the same figures) passes setup, hold, slew, the clocks' port
skew, DRC, LVS, levels, equivalence, the RTL comparison, gate-level runs,
bench, coverage and mutants (SIGNOFF OPEN: 28 checks pass; open: ir,
record), with setup +3.6 ps, hold +7.6 ps and port skew 29.6 ps. Its
drop item stays open as a `tool:` row: sign-off's drop analysis takes each
slice's current in at one node at its centre, and the project's own drop
check stands in for it (1.19% VDD, 1.25% VSS against 2.4%, t38). With that item open the top has no
recorded run and no release run; the item was tried again in x11 with the
same result. The project's flat timing passes in both
modes at SS and FF on t38 (setup +3.3 ps, hold +4.3 ps at worst), as
does every other own check. The open items stand in `signoff/pending` with their figures,
and the runs in `runs/`.

## Targets and results

The targets are the specification's. The slice's figures are from its
whole sign-off w7 and release run w8 (commit fb3bea0), repeated as w9 and
w10, and as w11 in the clean checkout of commit 9e8ba1e. The top's are from
run t38 (that checkout, built from RTL to GDS with its ECO stage at eight
threads) and its whole sign-off x11, with the project's own checks on it;
run t37 (commit d162d25) and its sign-off x10 gave the same figures, and
the hand-off views were written from t37. The testbench figures come from sign-off's
testbench runs and the gate-level workload on the top's final netlist.

| Target                         | Specification                     | Slice (w7, w8)         | Top (t38, x11)                        |
|--------------------------------|-----------------------------------|------------------------|---------------------------------------|
| Clock, setup at SS with 5% OCV | 740.7 ps, slack at least 0        | +33.3 ps               | +3.6 ps (x11), flow +3.1 ps           |
| Hold at SS and FF              | slack at least 0                  | +7.7 ps (FF)           | +7.6 ps (x11, FF), flow +7.5 ps       |
| Uncertainty                    | 22 ps setup, 8 ps hold            | in the SDC             | in the SDC                            |
| Port budgets                   | 300, 300, 370, 800 and 1,400 ps   | 330 ps header, derived | as locked, at mean arrival            |
| Clock port skew                | 5% of the period (37.0 ps)        | met                    | 29.6 ps (x11)                         |
| Header latency                 | exactly 10 cycles                 | 10 to 10 (testbench)   | 10 to 10 (RTL and gate level)         |
| Headers per 1,000 cycles       | at least 1,000                    | 1,000 (testbench)      | 1,000 (RTL and gate level)            |
| Sweep pass                     | at most 2,048 cycles              | 896 (testbench)        | 896 (RTL and gate level)              |
| Slew                           | at most 320 ps                    | met                    | met (x11)                             |
| Vt mix                         | SLVT at most 35%                  | 3.6%                   | 11.5% (t38)                           |
| Utilization                    | 62% a slice                       | 62.04%                 | band 60.7% (t28)                      |
| Channels                       | at most 12 um                     | n/a                    | 8.07 um, the stage in the one above slice 4 |
| Outline                        | about 3.5:1                       | 235.0 x 93.69 um       | 247.1 x 849.7 um, 3.44:1              |
| Die area goal                  | slice 21,790 to 22,250 um2, top at most 211,500 um2 | 22,017 um2 | 209,960 um2              |
| Layers                         | slice M1-M6, top M7, power M8-M9  | M1-M6, supply pins M6  | M1-M7, grid M8-M9                     |
| Static IR drop                 | 3% a rail: 0.6% slice, 2.4% top   | 0.26%                  | own check 1.19% VDD, 1.25% VSS (t38); sign-off 2.67%, 3.34% (tool row, x11) |
| Withdrawn SRAM shape           | none in any netlist or layout     | none                   | none (t38)                            |
| Cells                          | about 38,000 a slice, 28,000 band | 36,537 synthesized     | 21,253 synthesized, band and link stage (x7) |
| Router violations              | none                              | 0                      | 0 (x11)                               |
| DRC and LVS                    | clean                             | pass (w7, w8)          | DRC pass (x11), LVS pass (x11)        |

The link stage registers every wire between the band and slices 4 to 7 in
the channel on the north edge of slice 4, so that each half of the reach
closes in one cycle; the band adds one register on the broadcasts to
slices 0 to 3, so every slice sees them with the same latency
(specification, link stage). The runs that placed it, and the repair of
the routed top that now reads sign-off's own extraction, are recorded in
`runs/` (Top runs with link stage, Top sign-off burn-down, Timing
correlation). The specification's aim of 100 ps of setup slack on each
half of the reach is met only from the slices into the stage (+149.1 ps
on t38, flat, run f2); band to stage reads +70.9 ps, stage to band +16.9
ps and stage to slices +3.3 ps. The stage's registers are clocked after
both the band's and slice 7's, so the half into the slices carries that
skew; run t39 clocked the stage 30 ps ahead, and its layout did not route
(473 violations at two places away from the stage), so that change was
taken back (Release run from a clean checkout, sections 5 and 6).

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
