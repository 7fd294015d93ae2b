# Siracusa-MRC

Siracusa-MRC is the four-channel multiray Doppler-comb correlator of a LEO
weather satellite's radio-occultation receiver, built in IHP SG13G2 for
115 MHz at the slow corner (1.08 V, 125 C) with end-of-life derates for a
15-year orbit life. Each of the four hardened channel partitions
(`mrc_channel`) runs a comb of eight correlator fingers around a model Doppler
and collects 32 ms of prompt dumps in two 512x32 SRAMs. The top (`mrc_top`)
holds the sample FIFO and broadcast, a shared 32-point FFT, four 512x64 frame
memories, the ray tracker, the 64-bit output stream and the AXI4-Lite slave.

![clock trunk of the routed top level](runs/mrc_top_clock.png)

The picture shows the routed top level of run `top12_trunk_drawn`: the four
partitions along the north edge, the logic band with the placed cells, the
four frame memories along the south edge, and the `clk` trunk in green from
the pin on the west edge to each partition's clock pin.
`runs/mrc_top_path.png` draws the worst setup path of the slow corner, and
`runs/mrc_channel_clock.png` and `runs/mrc_channel_path.png` do the same for
the partition.

## Status

The RTL is frozen (`runs/rtl_freeze.rst`). Both levels are routed to GDS on
the planned floorplan, with the clock trunk drawn on Metal4 and Metal5 before
routing. The channel partition is signed off: the whole `signoff run` of run
`be12_trunk_drawn` ends in `SIGNOFF PASS` with 31 checks
(`runs/signoff_mrc_channel.rst`). The top is not yet signed off. The whole
sign-off run of `top12_trunk_drawn` passed timing, LVS, IR drop, parasitics
and the function checks, but failed `routing` on two Via4 cuts of the drawn
trunk and left 15 pins over the slew limit (`runs/signoff_mrc_top.rst`). Its
DRC check had not ended when this revision was committed. Run
`top13_drop_columns` repeated the top from global route with the drops a
track apart: the cut shorts were gone, and two Metal4 spacing markers took
their place on the same nets. The drawing script now keeps them two tracks
apart, which no run has used yet (`runs/top_02_trunk_and_memory_rows.rst`).

## Targets and Measured Results

The following table compares the targets with the latest measured figures.
Each row names the run that made the figure. `be12_trunk_drawn` (partition)
and `top12_trunk_drawn` (top) were built from the files of this revision, as
`runs/runs.csv` and the run records say.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | 8.695 ns in every SDC and bench run | sign-off of `be12_trunk_drawn` and `top12_trunk_drawn` |
| Setup slack, slow corner | at least 0 | +0.647 ns partition, +0.161 ns top | sign-off (`runs/signoff_mrc_*.rst`) |
| Hold slack, all corners and modes | at least 0 | +0.085 ns partition, +0.058 ns top (shift, fast) | sign-off |
| Flat setup and hold, whole hierarchy | at least 0 | setup +0.161 ns slow, hold +0.042 ns fast (shift) | `make check-flat` on the sign-off extraction of `be12_trunk_drawn` and `top12_trunk_drawn` (`runs/checks_02_flat_on_signoff_extraction.rst`) |
| Clock insertion delay, whole hierarchy | at most 5.1 ns | 2.730 ns (slow corner) | `make check-flat`, same runs |
| Clock skew, whole hierarchy | within 0.7 ns | 0.326 ns (shift, slow), 0.321 ns (func, slow) | `make check-flat`, same runs |
| Clock trunk on Metal4 and Metal5 at double width | every segment | met at both levels: 3 segments partition, 29 nets top, none off the rule | `make check-trunk` on `be12_trunk_drawn`, `top12_trunk_drawn` |
| Starting utilization | 52% | 51.88% partition, 51.92% top | outline stage (`runs/outlines.rst`) |
| Channel between partitions | at most 50 um | 40.00 um | floorplan check |
| Static IR drop | 3% in all (1.5% a level) | 0.20% partition, passed at the top | sign-off |
| DRC, LVS | clean | clean partition; top LVS clean, DRC not ended on `top12` | sign-off |
| Routing rules | clean | clean partition; 2 Via4 cut shorts on `top12`, 2 Metal4 spacing markers on `top13_drop_columns` | sign-off `routing` |
| Slew | 0.8 ns data, Liberty limits | met in the partition; 15 pins over at the top, worst 1.064 ns | sign-off `electrical` |
| Synthesized cells | 32,000 a level (size check 48,000) | 22,141 partition, 46,029 top | synthesis (`runs/rtl_freeze.rst`) |
| Sample rate, `FIGURE sample_cycles` | at most 7.0 | 7.00 | bench run `test=workload` |
| Frame rate, `FIGURE frame_epochs` | at most 32 | 32 | bench run `test=workload` |
| Mutants | at least 85% (70% control) | 93.3% (95.0% control) partition | sign-off `mutants` |
| Coverage | 90% lines and branches | 98.5% lines, 98.0% branches partition | sign-off `coverage` |
| Scan shift through every chain | all pass | 4 chains partition (4,167 flops, 117 s) on `be12_trunk_drawn`; 6 chains top (24,153 flops) on `top10_signoff_fixes` | `make check-scan-channel`, `make check-scan-top` |

## Closed and Open

Closed at this stage: the function against the reference model at both
levels, the plan review's findings (`doc/design_review.rst`), the
partition's whole sign-off, the clock trunk rule at both levels, scan
stitched by location with lockup latches at the partition scan inputs, and
the RTL freeze.

The trunk is drawn by `flow/common/trunk_route.tcl` before global routing:
one Metal5 spine a net, Metal4 drops, and straight via stacks with landing
pads onto cell pins. The routers leave it alone, and it is turned back into
ordinary wiring with the clock rule after detailed routing
(`runs/backend_04_trunk_drawn.rst`). At the top the `clk` pin is on Metal5,
the mirrored row above each frame memory is cut back for rule NW.b1, and the
memories' address, data, write and enable registers are fixed at their pins
(`runs/top_02_trunk_and_memory_rows.rst`).

Open:

- The top's sign-off: two Metal4 spacing markers between drops of one
  trunk net on `top13_drop_columns` (two Via4 cut shorts on `top12`; the
  script's fix for both has not been run), 15 pins over
  the 0.8 ns slew limit at the slow corner (nine on one reset net behind
  `fanout38859` at 1.064 ns), and DRC rule NW.b1, whose cause the floorplan
  now removes but whose check had not ended. Each is a row of
  `signoff/pending`.
- The closing ECO stage (`flow/eco.mk`, `make eco-top`) is written but not
  part of `make signoff`. On `top10_signoff_fixes` it fixed the frame memory
  slew (0.633 to under 0.595 ns, one driver upsized), but its detailed route
  rewired two trunk nets, which sign-off's `parasitics` check then found
  without parasitics. It now holds the trunk as special wiring while it
  routes (`flow/eco/trunk_hold.tcl`, a round trip that leaves the DEF
  unchanged at both levels), and has not been run since.
- The top's scan shift simulation (about 70 minutes in Icarus) has not been
  run on the rebuilt top. It passed on `top10_signoff_fixes`, and the
  partition's passes on `be12_trunk_drawn`.
- Three mutants survive in the partition (two in `mrc_pingpong`, one in
  `mrc_finger`) and the bench has not been extended for them.
- The flow's stages still load two corners, which mixes the `aclk` latency.
  The final figures of the top come from `make top-final-corners`, one
  corner a session, with the extraction scaled as sign-off scales it.
- The review pictures need ImageMagick's `magick` command.
- Views of the whole block for chip integration are not built.

## Tools

The project needs the following installed tools, and builds with no others:
the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, ImageMagick (`magick`, for the review pictures) and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).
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
| `make top-backend` | the top's clock tree, routing, fill, GDS, one-corner figures and picture, under `build/top/` |
| `make pictures-channel`, `make pictures-top` | the review pictures of each routed level, trunk and worst setup path, under `build/pictures/` |
| `make eco-channel`, `make eco-top` | the closing ECO stage on a routed level with its sign-off extraction, under `build/eco/` (not yet usable, see above) |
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
