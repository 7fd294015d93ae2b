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

The picture shows the routed top level of run `top14_eco_closing`, after
its closing stage (`make pictures-top`): the four partitions along
the north edge, the logic band with the placed cells, the four frame
memories along the south edge, and the `clk` trunk in green from the pin on
the west edge to each partition's clock pin. `runs/mrc_top_path.png` draws
the worst setup path of the slow corner, and `runs/mrc_channel_clock.png`
and `runs/mrc_channel_path.png` do the same for the partition.

## Status

The RTL is frozen (run record RTL Freeze). Both levels are routed to GDS on
the planned floorplan, with the clock trunk drawn on Metal4 and Metal5 before
routing, and both pass through the closing stage that `make signoff` now
runs on each level: a parasitics-only sign-off run extracts the routed
database, and `flow/eco/eco.tcl` repairs what that extraction leaves
(run record Top 03).

- Partition `mrc_channel`, run `be14_trunk_repeat`: the whole `signoff run`
  on the closing stage's database ends in `SIGNOFF PASS` with 30 checks.
  The stage found nothing to fix and wrote the database unchanged.
- Top `mrc_top`, run `top14_eco_closing`: the closing stage fixed the 15
  slew misses (four drivers resized, one buffer added). The whole
  `signoff run` on its database ends in `SIGNOFF PASS` with 31 checks
  (85 minutes at ten cores, 81 of them in `drc`).
- `signoff/pending` is empty.

## Targets and Measured Results

The following table compares the targets with the measured figures. Each
row names the run that made the figure. `be14_trunk_repeat` (partition) and
`top14_eco_closing` (top) were built with the scripts of commit d26ce63,
with one difference that changes nothing (run record Top 03, section 2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | 8.695 ns in every SDC and bench run | sign-off of `be14_trunk_repeat` and `top14_eco_closing` |
| Setup slack, slow corner | at least 0 | +0.647 ns partition, +0.161 ns top | sign-off, `slack` |
| Hold slack, all corners and modes | at least 0 | +0.085 ns partition, +0.059 ns top (shift, fast) | sign-off, `slack` |
| Flat setup and hold, whole hierarchy | at least 0 | setup +0.161 ns slow, hold +0.042 ns fast (shift) | `make check-flat` on the sign-off extraction of both runs |
| Clock insertion delay, whole hierarchy | at most 5.1 ns | 2.729 ns (slow corner, latest register) | `make check-flat`, same runs |
| Clock skew, whole hierarchy | within 0.7 ns | 0.326 ns (shift, slow), 0.321 ns (func, slow) | `make check-flat`, same runs |
| Clock trunk on Metal4 and Metal5 at double width | every segment | met at both levels: 3 segments partition, 29 nets top | `make check-trunk` on both runs |
| Starting utilization | 52% | 51.87% partition, 51.92% top | floorplan check (`make check-channel`, `make check-top`) |
| Channel between partitions | at most 50 um | 40.00 um | floorplan check |
| Static IR drop | 3% in all (1.5% a level) | 0.20% partition, 0.09% top | sign-off, `ir` |
| DRC, LVS, routing rules | clean | clean at both levels | sign-off, `drc`, `lvs`, `routing` |
| Slew | 0.8 ns data, Liberty limits | met at both levels; top 1.065 ns before the closing stage | sign-off, `electrical` |
| Synthesized cells | 32,000 a level (size check 48,000) | 22,141 partition, 46,029 top | synthesis (run record RTL Freeze) |
| Sample rate, `FIGURE sample_cycles` | at most 7.0 | 7.00 | bench run `test=workload` |
| Frame rate, `FIGURE frame_epochs` | at most 32 | 32 | bench run `test=workload` |
| Mutants | at least 85% (70% control) | 100% partition, 90% top (95% control at both) | sign-off, `mutants` |
| Coverage | 90% lines and branches | 98.5% lines, 98.4% branches partition; passed at the top | sign-off, `coverage` |
| Scan shift through every chain | all pass | 4 chains partition (4,167 flops); 6 chains top (24,153 flops, 80 min in Icarus) | `make check-scan` on both runs |

## Closed and Open

Closed: the function against the reference model at both levels, the plan
review's findings (Siracusa-MRC Plan Review), scan stitched by location with
lockup latches at the partition scan inputs, the RTL freeze, the clock
trunk rule at both levels, rule NW.b1 at the frame memories, the frame
memory inputs at their pins, and the closing stage in `make signoff`.

Open, and weaknesses found:

- Release 1.0 is not built. The hand-off views (`make views`,
  `make check-views`, the committed `views/` folder) and the integration
  notes are written, but sign-off does not yet compare the committed views
  ([[rebuilt]]), and no clean rebuild from an empty `build/` has been run.
- The databases of these figures were built stage by stage, not by one
  `make signoff` from empty. The top's stage keys in that build still carry
  the duplicate SDC line of run record Top 03, section 2, so a `make` there
  would rebuild the top from its floorplan.
- The flow's global route repair leaves a long net behind a fanout buffer
  that it inserts itself (run record Top 03, section 3); the closing stage
  fixes it.
- Five mutants survive: one in the partition, seen only at the partition's
  idle read data, and four at the top (three lost resets and one running
  sum), which no stimulus within the specification shows at the ports. A
  carrier word takes 18 cycles to load, so in an epoch of one sample a
  finger far from the centre keeps the previous word; the RTL is frozen and
  the bench uses fixed words there (run record Top 03, section 6).
- The flow's stages still load two corners, which mixes the `aclk` latency.
  The final figures come from sign-off, one corner a session.
- The hand-off SDC sources sign-off's own constraint procedures, and the
  abstract LEF carries no antenna figures.
- The review pictures need ImageMagick's `magick` command.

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
| `make signoff` | both levels rebuilt to GDS and through the closing stage, the whole sign-off run of each level, the partition first, and the project's own checks |
| `make place` | both levels synthesized, floorplanned and placed, under `build/flow/` (the top's placement reads the routed partition's views) |
| `make backend` | the partition's clock tree, routing, fill, GDS, views and picture, under `build/backend/` |
| `make top-backend` | the top's clock tree, routing, fill, GDS, one-corner figures and picture, under `build/top/` |
| `make pictures-channel`, `make pictures-top` | the review pictures of each routed level, trunk and worst setup path, under `build/pictures/` |
| `make eco-channel`, `make eco-top` | the closing stage of a routed level: its sign-off extraction and the repairs on it, under `build/backend/eco/` and `build/top/eco/` |
| `make views`, `make check-views`, `make views-update` | the hand-off views of both levels under `build/views/`, their check against the RTL ports, and the copy of the LEF and Liberty views into `views/` |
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
failing test (run record RTL Freeze). The die and core outlines that the 52%
utilization gives are recorded in run record Outlines at 52% Starting
Utilization.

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
| `views/` | LEF and Liberty hand-off views of both levels, generated by `make views-update` from the signed-off databases |
