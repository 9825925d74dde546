# snowdrop-sbfd

snowdrop-sbfd is the seamless BFD (SBFD) reflector and initiator engine of a
segment-routing router, on ASAP7 at 1.35 GHz. Eight identical slices sit in
line with the chip's eight ingress pipes. Each takes one 416-bit header vector
per cycle and returns it exactly 10 cycles later, reflected if it is an SBFD
request to one of the engine's discriminators. Each slice also probes its 448
sessions, checks the replies and keeps their status. A band at the north edge
merges the slices' probe descriptors and round-trip reports, holds the
AXI4-Lite registers and brings the time of day into the core clock domain.

![Routed top of release 1.2 (run t57, written by make picture): the band at the north edge, the link stage in the 11.958 um channel above slice 4, and eight slices](doc/images/sbfd_top.png)

**Status: release 1.2 signs off both levels** (layout of commit e1144ec,
signed off with the configuration of commit 0b9eb7e). It mends two faults
of release 1.1's RTL (Release 1.2 runs, section 1). Rounds
could stop for good while sessions were being enabled, since a
configuration's due bit held back the round start; a round now also starts
once the sweep has passed every session since the last start with none
left due and unprobed. After a core reset the time of day read as TIME_LO
and stamped by the slices was the sample captured as the reset began; it
is now 0 until a fresh sample arrives, within 4 `tod_clk` cycles. In a
clean checkout of commit e1144ec with an empty build folder, `make
top-final` built both levels from RTL (run t57). In that checkout the
slice's whole sign-off with `--record` read SIGNOFF PASS (run w17), and
so did the top's (run x22), after commit 0b9eb7e gave the top's sign-off
twice the tools' time-out, since its constraint audit takes over the
hour that a tool gets by default (run x21 stopped there; Release 1.2
runs, section 3). The project's own checks passed at both levels, and
the recorded figures are in `runs/signoff.csv`. Global routing reads 15
tracks over capacity (31 in release 1.1) and detailed routing ends clean.
Sign-off x22 reads setup +46.3 ps, hold +7.1 ps, port skew 20.8 ps and
307.3 ps at the worst pin against the 320 ps slew limit. With the
recorded figures committed (commit 0ea4f62), sign-off's release bars read
SIGNOFF PASS at both levels in the same checkout, the slice's (run w18)
with 29 checks passed and the top's (run x23) with 30, the record within
its bounds at each.

The SRAM's view is typical only, and the slice times it at SS and FF with
twice the cells' derate. **The slice's setup and hold, and every slack of a
path through an SRAM, are therefore estimates** (marked *est.* below).
Scaled as the kit's flops slow from TT to SS (up to 1.58), the SRAM read
paths would miss by up to 68.9 ps (Release 1.2 runs, section 2). No port
path of the slice passes an SRAM, so the top's figures, which read the
slice's views, do not rest on it.

Still short of the specification's aims: global routing is not free of
overflow (none is the aim), and two halves of the link stage's reach have
less than 100 ps of setup margin (band to stage +91.0 ps, stage to band
+68.0 ps, flat, run t57).
`signoff/pending` is empty. Release 1.1 (commit c9fe88a, runs t53, x18 to
x20) is superseded.

## Targets and results

The targets are the specification's. The slice's figures are from its
whole sign-off w17 and the top's from run t57, the clean checkout's build
from RTL to GDS, and its whole sign-off x22, both recorded, with the
project's own checks on them, and the release runs w18 and x23 repeat them. The testbench figures come from sign-off's
testbench runs and the gate-level workload on the top's final netlist.

| Target                         | Specification                     | Slice (w17)            | Top (t57, x22) |
|--------------------------------|-----------------------------------|------------------------|---------------------------------------|
| Clock, setup at SS with 5% OCV | 740.7 ps, slack at least 0        | +28.6 ps, est.         | +46.3 ps (x22), flow +45.6 ps |
| Hold at SS and FF              | slack at least 0                  | +3.8 ps (FF), est.     | +7.1 ps (x22, FF), flow +7.1 ps |
| Uncertainty                    | 22 ps setup, 8 ps hold            | in the SDC             | in the SDC |
| Port budgets                   | 300, 300, 370, 800 and 1,400 ps   | 330 ps header, derived | as locked, at mean arrival |
| Clock port skew                | 5% of the period (37.0 ps)        | met                    | 20.8 ps (x22) |
| Header latency                 | exactly 10 cycles                 | 10 to 10 (testbench)   | 10 to 10 (RTL and gate level) |
| Headers per 1,000 cycles       | at least 1,000                    | 1,000 (testbench)      | 1,000 (RTL and gate level) |
| Sweep pass                     | at most 2,048 cycles              | 896 (testbench)        | 896 (RTL and gate level) |
| Slew                           | at most 320 ps                    | met                    | 307.3 ps at worst (x22) |
| Vt mix                         | SLVT at most 35%                  | 2.2%                   | 11.3% (t57) |
| Utilization                    | 62% a slice                       | 62.37%                 | band 56.5% (t57) |
| Channels                       | at most 12 um                     | n/a                    | 8.07 um; 11.958 um above slice 4, for the link stage |
| Outline                        | about 3.5:1                       | 235.0 x 93.69 um       | 247.1 x 855.9 um, 3.46:1 |
| Die area goal                  | slice 21,790 to 22,250 um2, top at most 211,500 um2 | 22,017 um2             | 211,496 um2 |
| Layers                         | slice M1-M6, top M7, power M8-M9  | M1-M6, supply pins M6  | M1-M7, grid M8-M9 |
| Static IR drop                 | 3% a rail: 0.6% slice, 2.4% top   | 0.31%                  | sign-off 1.246% VDD, 1.248% VSS (x22); own check 0.275%, 0.330% (t57) |
| Withdrawn SRAM shape           | none in any netlist or layout     | none                   | none (t57) |
| Cells                          | about 38,000 a slice, 28,000 band | 36,691 synthesized     | 21,189 synthesized, band and link stage |
| Router violations              | none                              | 0                      | 0 (x22) |
| DRC and LVS                    | clean                             | pass (w17)             | DRC pass, LVS pass (x22) |

The link stage registers every wire between the band and slices 4 to 7 in
the channel on the north edge of slice 4, so that each half of the reach
closes in one cycle; the band adds one register on the broadcasts to
slices 0 to 3, so every slice sees them with the same latency
(specification, link stage). The runs that placed it, and the repair of
the routed top that reads sign-off's own extraction, are recorded in
`runs/` (Top runs with link stage, Top sign-off burn-down, Timing
correlation). The specification aims at 100 ps of setup slack on each half
of the reach. Timed flat across both levels at SS on run t57 by the
project's own checks, the aim is met from the slices to the stage
(+207.2 ps) and from the stage to the slices (+154.5 ps), and missed from
the band to the stage (+91.0 ps) and from the stage to the band (+68.0 ps)
(release 1.1, run t53: +43.0, +69.3, +164.3 and +124.4 ps in the same
order).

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
| `make signoff`          | both levels rebuilt and signed off, with the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed to sign-off |
| `make views`            | the hand-off views of both levels |
| `make picture`          | the layout pictures in `doc/images/` |
| `make congestion-map`   | the top's global-routing overflow by region and layer, and its map in `doc/images/` |
| `make workload-gate`    | the sustained workload on the top's final netlists |
| `make xcheck-top`       | the four-state reset run of the top, RTL and final netlists |
| `make flat-timing`      | setup and hold across both levels, every mode and corner |
| `make slice-sram-timing` | setup and hold through the slice's SRAMs at SS and FF, also with the access scaled by the kit's corner ratio |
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
