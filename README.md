# Siracusa-MRC

Siracusa-MRC is the four-channel multiray Doppler-comb correlator of a LEO
weather satellite's radio-occultation receiver, built in IHP SG13G2 for
115 MHz at the slow corner (1.08 V, 125 C) with end-of-life derates for a
15-year orbit life. Each of the four hardened channel partitions
(`mrc_channel`) runs a comb of eight correlator fingers around a model Doppler
and collects 32 ms of prompt dumps in two 512x32 SRAMs. The top (`mrc_top`)
holds the sample FIFO and broadcast, a shared 32-point FFT, four 512x64 frame
memories, the ray tracker, the 64-bit output stream and the AXI4-Lite slave.

Release 1.0 is built from commit dddf01a. One `make signoff
SIGNOFF_FLAGS=--release`, run on a clean checkout with an empty `build/`,
rebuilt both levels to GDS with their closing stages, wrote and checked the
hand-off views, and ran the release run of `signoff` at each level. Both
runs ended in `SIGNOFF PASS`, and every check of the project's own passed.
Later commits change only documents, run records and pictures. Run record Release 1.0
gives the wall time of each stage, the verdict lines, and each figure below
set against the rebuild's.

![clock trunk of the routed top level](runs/mrc_top_clock.png)

The picture shows the routed top level of the release 1.0 build, after its
closing stage (`make pictures-top`): the four partitions along the north
edge, the logic band with the placed cells, the four frame memories along
the south edge, and the `clk` trunk in green from the pin on the west edge
to each partition's clock pin. `runs/mrc_top_path.png` draws the worst
setup path of the slow corner, and `runs/mrc_channel_clock.png` and
`runs/mrc_channel_path.png` do the same for the partition.

## Targets and Measured Results

The following table compares the targets with the figures of the release
1.0 build (run `release_1_0`, commit dddf01a). The rebuilt partition and top
are identical to runs `be14_trunk_repeat` and `top14_eco_closing`, whose
figures these were before (run record Release 1.0, section 4).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | 8.695 ns in every SDC and bench run | release runs of both levels |
| Setup slack, slow corner | at least 0 | +0.647 ns partition, +0.161 ns top | release runs, `slack` |
| Hold slack, all corners and modes | at least 0 | +0.085 ns partition, +0.059 ns top (shift, fast) | release runs, `slack` |
| Flat setup and hold, whole hierarchy | at least 0 | setup +0.161 ns slow, hold +0.042 ns fast (shift) | `make check-flat` |
| Clock insertion delay, whole hierarchy | at most 5.1 ns | 2.729 ns (slow corner, latest register) | `make check-flat` |
| Clock skew, whole hierarchy | within 0.7 ns | 0.326 ns (shift, slow), 0.321 ns (func, slow) | `make check-flat` |
| Clock trunk on Metal4 and Metal5 at double width | every segment | met at both levels: 3 segments partition, 29 nets top | `make check-trunk` |
| Starting utilization | 52% | 51.87% partition, 51.92% top | floorplan check (`make check-channel`, `make check-top`) |
| Channel between partitions | at most 50 um | 40.00 um | floorplan check |
| Static IR drop | 3% in all (1.5% a level) | 0.20% partition, 0.09% top | release runs, `ir` |
| Power on the workload test, typical corner | none set | 36.5 mW partition, 205.5 mW top | release runs, `power` |
| DRC, LVS, routing rules | clean | clean at both levels | release runs, `drc`, `lvs`, `routing` |
| Slew | 0.8 ns data, Liberty limits | met at both levels | release runs, `electrical` |
| Synthesized cells | 32,000 a level (size check 48,000) | 22,141 partition, 46,029 top | synthesis |
| Sample rate, `FIGURE sample_cycles` | at most 7.0 | 7.00 | bench run `test=workload` |
| Frame rate, `FIGURE frame_epochs` | at most 32 | 32 | bench run `test=workload` |
| Mutants | at least 85% (70% control) | 100% partition, 93.3% top (95% control at both) | release runs, `mutants` |
| Coverage | 90% lines and branches | 98.5% lines, 98.4% branches partition; 99.3% lines, 99.2% branches top | release runs, `coverage` |
| Scan shift through every chain | all pass | 4 chains partition (4,167 flops); 6 chains top (24,153 flops) | `make check-scan` |
| Hand-off views | every view of the plan, ports as the RTL | 43 items; committed LEF and Liberty equal the rebuilt ones | `make check-views`, release runs, `rebuilt` |

## Signed Off and Open

Signed off: both levels, by the release runs of `signoff` on the closing
stage's databases of the release 1.0 build. `signoff/pending` is empty.
The release runs' `drc` leaves out the kit's extra rules for a design of
over 10,000 cells; a `signoff run --only drc` on the same databases ran all
862 rules and passed at both levels. No run checked density.
Also closed: the function against the reference model at both levels, the
plan review's findings (Siracusa-MRC Plan Review), scan stitched by location
with lockup latches at the partition scan inputs, the RTL freeze, the clock
trunk rule at both levels, rule NW.b1 at the frame memories, the frame
memory inputs at their pins, the closing stage, and the hand-off views with
the integration notes (Siracusa-MRC Integration Notes).

Open, and weaknesses found:

- The flow's global route repair leaves a long net behind a fanout buffer
  that it inserts itself (run record Top 03, section 3); the closing stage
  fixes it.
- Mutants survive that no stimulus within the specification shows at the
  ports: at the partition one control mutant (91), seen only at the
  partition's idle read data, and at the top two lost resets (8, 16) and one
  control mutant (104). The top's release run set mutant 29 (a running sum
  never reset) aside by the sign-off tool's own rule, without proof, where
  the whole run before it counted it as a survivor; it stays listed here. A
  carrier word takes 18 cycles to load, so in an epoch of one sample a
  finger far from the centre keeps the previous word; the RTL is frozen and
  the bench uses fixed words there (run record Top 03, section 6).
- The flow's stages still load two corners, which mixes the `aclk` latency.
  The final figures come from sign-off, one corner a session.
- The hand-off SDC sources sign-off's own constraint procedures, the
  abstract LEF carries no antenna figures, and the Liberty views include the
  derates. Scan capture is not timed.
- A comment in the top's memory placement script gives the gaps between the
  frame memories as about 55 um; they are 201 um. The script is part of the
  floorplan's key, so the comment was left for the next change there.
- The review pictures need ImageMagick's `magick` command.

## Tools

The project needs the following installed tools, and builds with no others:
the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, ImageMagick (`magick`, for the review pictures)
and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

`make ci` is the test command, and `.ci/run` calls it. It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
flow of `mrc_channel` through global placement with its placement and
floorplan checks, and `signoff run --early` on both levels, and ends with a
line `N passed, N failed`.

| Command | Result |
|---|---|
| `make signoff` | both levels rebuilt to GDS and through the closing stage, each level's views and their check, the whole sign-off run of each level, the partition first, and the project's own checks, independent steps side by side (`flow/signoff.sh`; step times in `build/logs/signoff/`); `SIGNOFF_FLAGS=--release` makes both runs release runs |
| `make place` | both levels synthesized, floorplanned and placed, under `build/flow/` (the top's placement reads the routed partition's views) |
| `make backend` | the partition's clock tree, routing, fill, GDS, views and picture, under `build/backend/` |
| `make top-backend` | the top's clock tree, routing, fill, GDS, one-corner figures and picture, under `build/top/` |
| `make pictures-channel`, `make pictures-top` | the review pictures of each routed level, trunk and worst setup path, under `build/pictures/` |
| `make eco-channel`, `make eco-top` | the closing stage of a routed level: its sign-off extraction and the repairs on it, under `build/backend/eco/` and `build/top/eco/` |
| `make views-extraction`, `make views`, `make check-views`, `make views-update` | the parasitics-only sign-off extraction that the views read, the hand-off views of both levels under `build/views/`, their check against the RTL ports, and the copy of the LEF and Liberty views into `views/` |
| `make check-channel`, `make check-top` | the project's placement and floorplan checks |
| `make check-scan`, `make check-flat`, `make check-trunk` | scan shift simulation, flat timing with clock insertion and skew, and the trunk check, on the routed levels |
| `make check-reset-assert`, `make xstate` | reset assertion on a clock edge and four-state simulation, on the RTL |
| `make signoff-early` | `signoff run --early` of both levels |

`build/` is the only output folder, and every stage reruns when the content
of its inputs changes. On this machine's 15 cores, `make signoff` from an
empty `build/` took 3 h 19 min (run record Release 1.0). The top's back end
and closing stage (71 min) and its scan shift simulation in Icarus (69 min)
take most of it.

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
