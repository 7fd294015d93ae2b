# Siracusa-MRC

Siracusa-MRC is the four-channel multiray Doppler-comb correlator of a LEO
weather satellite's radio-occultation receiver, built in IHP SG13G2 for
115 MHz at the slow corner (1.08 V, 125 C) with end-of-life derates for a
15-year orbit life. Each of the four hardened channel partitions
(`mrc_channel`) runs a comb of eight correlator fingers around a model Doppler
and collects 32 ms of prompt dumps in two 512x32 SRAMs. The top (`mrc_top`)
holds the sample FIFO and broadcast, a shared 32-point FFT, four 512x64 frame
memories, the ray tracker, the 64-bit output stream and the AXI4-Lite slave.

![routed top level](runs/mrc_top_route.png)

The picture shows the routed top level: the four partitions along the north
edge, the logic band and the four frame memories along the south edge.

## Status

The RTL is frozen (`runs/rtl_freeze.rst`). Both levels are routed to GDS on
the planned floorplan. The channel partition is signed off: its whole
`signoff run` ends in `SIGNOFF PASS` (`runs/signoff_mrc_channel.rst`). The
top is not signed off. Its whole sign-off run and the project's own checks
list their misses in `signoff/pending`, each with its figure and cause, and
`runs/signoff_mrc_top.rst` gives the run's verdict lines.

## Targets and Measured Results

The following table compares the targets with the latest measured figures.
Each row names the run that made the figure. Runs `be11_trunk_fanout`
(partition) and `top10_signoff_fixes` (top) are the routed databases of
commit 3177d60, and their rows in `runs/runs.csv` give the stage figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | 8.695 ns in every SDC and bench run | sign-off of `be11_trunk_fanout`, `top10_signoff_fixes` |
| Setup slack, slow corner | at least 0 | +0.641 ns partition, +0.134 ns top | sign-off (`runs/signoff_mrc_*.rst`) |
| Hold slack, all corners and modes | at least 0 | +0.085 ns partition, +0.069 ns top | sign-off |
| Flat setup and hold, whole hierarchy | at least 0 | setup +0.134 ns slow, hold +0.116 ns fast (functional); hold +0.052 ns fast (shift) | `make check-flat` on `top10_signoff_fixes`, with the sign-off run's parasitics |
| Clock insertion delay, whole hierarchy | at most 5.1 ns | 2.744 ns (latest register, slow corner) | `make check-flat` |
| Clock skew, whole hierarchy | within 0.7 ns | 0.305 ns slow, 0.178 ns typical | `make check-flat` |
| Clock trunk on Metal4 and Metal5 at double width | every segment | not met: pin access and jogs on Metal2 and Metal3 at both levels | `make check-trunk` |
| Starting utilization | 52% | 51.88% partition, 51.92% top | outline stage (`runs/outlines.rst`) |
| Channel between partitions | at most 50 um | 40.00 um | floorplan check |
| Static IR drop | 3% in all (1.5% a level) | 0.20% partition, 0.09% top | sign-off |
| DRC, LVS | clean | clean partition; top LVS clean, DRC 4 markers of NW.b1 at the frame memories | sign-off |
| Synthesized cells | 32,000 a level (size check 48,000) | 22,141 partition, 46,029 top | synthesis (`runs/rtl_freeze.rst`) |
| Sample rate, `FIGURE sample_cycles` | at most 7.0 | 7.00 | bench run `test=workload` |
| Frame rate, `FIGURE frame_epochs` | at most 32 | 32 | bench run `test=workload` |
| Bench runs | all pass | 12 of 12 at both levels, and on both netlists from random and all-ones starts | sign-off `bench`, `gatesim` |
| Mutants | at least 85% (70% control) | 93.3% (95.0% control) partition, 90.0% (90.0% control) top | sign-off `mutants` |
| Coverage | 90% lines and branches | 98.5% lines, 98.0% branches partition, 99.5% lines, 98.4% branches top | sign-off `coverage` |
| Scan shift through every chain | all pass | 4 chains partition, 6 chains top (24,153 flops), zeros, ones, 0011 and random | `make check-scan` on `be11_trunk_fanout` and `top10_signoff_fixes` (3,691 s at the top) |

## Closed and Open

Closed at this stage: the function against the reference model at both
levels, the plan review's findings and the five cases of the second review
(`doc/design_review.rst`), the partition's whole sign-off, scan stitched by
location with lockup latches at the partition scan inputs and a shift
simulation through every chain, the clock limits across the hierarchy, and
the RTL freeze.

The top's whole sign-off run ends in `SIGNOFF FAIL` with 29 checks passed
and two failed, `electrical` and `drc`. Both misses were listed in
`signoff/pending` after that run, and the command has not been run again
with them listed. Open, each listed in `signoff/pending` with its figure:

- `mrc_top` DRC rule NW.b1 at the pin edge of each frame memory: 0.825 um
  of PWell between the memory's NWell and that of the first row above it,
  against 1.8 um. The row needs removing or flipping, with the memory's read
  registers placed one row further.
- `mrc_top` slew at one frame memory data input, 0.633 ns against the
  memory's Liberty limit of 0.595 ns at the slow corner. The global route
  repair does not reach the net, so it needs an upsized driver by an ECO
  stage on the routed database, which is not written yet
  (`runs/top_01_tree_and_route.rst`).
- The clock trunk rule at both levels. Global route keeps every trunk guide
  on Metal4 and Metal5, but the detailed router reaches the buffer pins on
  Metal2 and Metal3 (61 segments at the top, among them 19.3 um of Metal3
  from the `clk` pin, and one 0.68 um jog in the partition).
- The top's timing rests on the partition's Liberty views, and its flat
  timing on the partition's view SPEFs, which scale the kit's nominal
  extraction by 1.12 and 0.88. With the flow's nominal top SPEF in place of
  the sign-off run's, the shift mode missed hold by 17 ps at the fast corner
  on 11 AXI4-Lite inputs; with the sign-off run's extraction it holds
  (+0.052 ns).
- Views of the whole block for chip integration are not built.

## Tools

The project needs the following installed tools, and builds with no others:
the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
flow of `mrc_channel` through global placement with its placement and
floorplan checks, and `signoff run --early` on both levels, and ends with a
line `N passed, N failed`.

| Command | Result |
|---|---|
| `make signoff` | both levels rebuilt to GDS, the whole sign-off run of each level, the partition first, and the project's own checks |
| `make place` | both levels synthesized, floorplanned and placed, under `build/flow/` (the top's placement reads the routed partition's views) |
| `make backend` | the partition's clock tree, routing, fill, GDS, views and picture, under `build/backend/` |
| `make top-backend` | the top's clock tree, routing, fill, GDS and picture, under `build/top/` |
| `make check-channel`, `make check-top` | the project's placement and floorplan checks |
| `make check-scan`, `make check-flat`, `make check-trunk` | scan shift simulation, flat timing with clock insertion and skew, and the trunk check, on the routed levels |
| `make check-reset-assert`, `make xstate` | reset assertion on a clock edge and four-state simulation, on the RTL |
| `make signoff-early` | `signoff run --early` of both levels |

`build/` is the only output folder, and every stage reruns when the content
of its inputs changes. The top's scan shift simulation takes about 70
minutes in Icarus.

## RTL Freeze

The RTL is frozen at commit dedc15f, with `NUM_FINGERS = 8`, and 22,141
synthesized cells in the partition and 46,029 at the top (134,593 in all).
A later RTL change needs a reason from a report, a review finding or a
failing test (`runs/rtl_freeze.rst`). The die and core outlines that the 52%
utilization gives are recorded in `runs/outlines.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | self-checking testbench, planted faults, four-state and scan shift benches |
| `flow/` | synthesis, floorplan, power grid, placement, back end of both levels, constraints by mode, own checks |
| `scripts/` | flow helpers and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, plan review and integration notes |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
