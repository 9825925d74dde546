# snowdrop-sbfd

snowdrop-sbfd is the seamless BFD (SBFD) reflector and initiator engine of a
segment-routing router, on ASAP7 at 1.35 GHz. Eight identical slices sit in
line with the chip's eight ingress pipes. Each takes one 416-bit header vector
per cycle and returns it exactly 10 cycles later, reflected if it is an SBFD
request to one of the engine's discriminators. Each slice also probes its 448
sessions, checks the replies and keeps their status. A band at the north edge
merges the slices' probe descriptors and round-trip reports, holds the
AXI4-Lite registers and brings the time of day into the core clock domain.

![Routed top (run t21): the band at the north edge and eight slices](doc/images/sbfd_top.png)

**Status: not signed off.** The slice signs off (SIGNOFF PASS, runs w5 and w6). The
top is routed to a GDS with no router violation, passes DRC, LVS, equivalence,
the RTL comparison, crossings, gate-level runs and every function check, and
meets setup and hold in the flow's own timing (run t21), but sign-off reads
setup at -33 ps on 15 links from the band into slices 6 and 7, and
slews of up to 342 ps against 320 ps at 7 trunk buffer inputs (run x4). Its drop
analysis takes each slice's current in at one point, which the project's
own drop check stands in for. The block as a whole is therefore not signed
off. The open items stand in `signoff/pending`, and the runs in `runs/`.

## Targets and results

The targets are the specification's. The figures of the slice are from its
whole sign-off run w5 (SIGNOFF PASS, commit 58cec13), and those of the top
from run t21 (commit e0f538e), with the sign-off runs x3 (every check but
drc, on run t19, whose layout differs from t21's only in the cells of the
last hold repair) and x4 (the layout checks and timing on run t21). Run
t22 (commit d4f1489) repeats run t21 with the clock balance's buffers named
by step. The testbench figures
come from the sign-off's testbench runs at both levels. The runs are
recorded in `runs/`.

| Target                         | Specification                     | Slice (run w5)         | Top (run t21)                         |
|--------------------------------|-----------------------------------|------------------------|---------------------------------------|
| Clock, setup at SS with 5% OCV | 740.7 ps, slack at least 0        | +33.3 ps               | -33.0 ps sign-off (x4), +0.3 ps flow  |
| Hold at SS and FF              | slack at least 0                  | +7.7 ps (FF)           | met (x4), +5.0 ps flow (FF)           |
| Uncertainty                    | 22 ps setup, 8 ps hold            | in the SDC             | in the SDC                            |
| Port budgets                   | 300, 300, 370, 800 and 1,400 ps   | 330 ps header, derived | as locked, at mean arrival            |
| Header latency                 | exactly 10 cycles                 | 10 to 10 (testbench)   | 10 to 10 (testbench)                  |
| Headers per 1,000 cycles       | at least 1,000                    | 1,000 (testbench)      | 1,000 (testbench)                     |
| Sweep pass                     | at most 2,048 cycles              | 896 (testbench)        | 896 (testbench)                       |
| Slew                           | at most 320 ps                    | met                    | 7 pins over, up to 342 ps (x4)        |
| Vt mix                         | SLVT at most 35%                  | 3.6%                   | 10.1%                                 |
| Utilization                    | 62% a slice                       | 62.04%                 | n/a                                   |
| Channels                       | at most 12 um                     | n/a                    | 8.07 um                               |
| Outline                        | about 3.5:1                       | 235.0 x 93.69 um       | 247.1 x 846.2 um, 3.42:1              |
| Layers                         | slice M1-M6, top M7, power M8-M9  | M1-M6, supply pins M6  | M1-M7, grid M8-M9                     |
| Static IR drop                 | 3% a rail: 0.6% slice, 2.4% top   | 0.26%                  | 0.40% VDD, 0.39% VSS (own check, t19) |
| Withdrawn SRAM shape           | none in any netlist or layout     | none                   | none                                  |
| Cells                          | about 38,000 a slice, 28,000 band | 36,537 synthesized     | 41,689 own, with scan and repair      |
| Router violations              | none                              | 0                      | 0                                     |
| DRC and LVS                    | clean                             | pass (w5)              | pass (x5)                             |

The top's static drop is the project's own check (`scripts/ir_grid.py`,
described in `scripts/README.rst`), since sign-off's drop analysis takes
each slice's current in at one node at its centre and reads 2.67% on VDD
and 3.34% on VSS (run x2); that item stays open with the reason in
`signoff/pending`.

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
| `make top-report TOP_STAGE=6_final` | timing, area and Vt mix of a saved stage of the top |

Build output goes to `build/`, which may be a link to a scratch disk.
