# Siracusa-MRC

Siracusa-MRC is the four-channel multiray Doppler-comb correlator of a LEO
weather satellite's radio-occultation receiver, built in IHP SG13G2 for
115 MHz at the slow corner (1.08 V, 125 C) with end-of-life derates for a
15-year orbit life. Each of the four hardened channel partitions
(`mrc_channel`) runs a comb of eight correlator fingers around a model Doppler
and collects 32 ms of prompt dumps in two 512x32 SRAMs. The top (`mrc_top`)
holds the sample FIFO and broadcast, a shared 32-point FFT, four 512x64 frame
memories, the ray tracker, the 64-bit output stream and the AXI4-Lite slave.

Release 1.0.1 is built from commit 250fd3f. One `make signoff
SIGNOFF_FLAGS=--release`, run on a clean checkout of that commit with an
empty `build/`, rebuilt both levels to GDS with their closing stages, wrote
the hand-off views and standalone SDC of both levels and checked them, ran
the release run of `signoff` at each level, and ran the project's own
checks. Both runs ended in `SIGNOFF PASS` (32 and 33 checks). Every check of
the project's own passed but one, the check of each timing view against its
netlist, which is listed below as a miss (run record Release 1.0.1). The
same command on a checkout of 250fd3f rebuilds it. Release 1.0 is built the
same way from commit dddf01a (run record Release 1.0); the RTL of both is
the same.

Release 1.0.1 changes the hand-off set and the antenna repair of release 1.0
(run record Hand-Off 01):

- antenna figures on every signal pin of both abstracts, and a strict
  antenna check of both GDS (`make check-antenna`);
- the router's and the closing stage's antenna repair at 95% of the kit's
  ratios, which added 4 diodes to the partition and 33 to the top, whose
  layout was placed and routed again;
- timing views of both modes at each corner, with nominal delay arcs and
  derated timing checks, no port driver or load inside the model, and a
  stated derate convention; every view's timing groups in a fixed order, so
  that a rebuild gives the same files;
- one standalone SDC for each level and mode in the hand-off folder, in
  place of the copy of the project's constraint files, and a plain timing
  session of each hand-off folder against sign-off (`make check-handoff`);
- a check of each timing view against its netlist (`make check-view-timing`,
  part of `make check-views`), which fails.

![clock trunk of the routed top level](runs/mrc_top_clock.png)

The picture shows the routed top level of the release 1.0.1 build, after its
closing stage (`make pictures-top`): the four partitions along the north
edge, the logic band with the placed cells, the four frame memories along
the south edge, and the `clk` trunk in green from the pin on the west edge
to each partition's clock pin. `runs/mrc_top_path.png` draws the worst
setup path of the slow corner, and `runs/mrc_channel_clock.png` and
`runs/mrc_channel_path.png` do the same for the partition.

## Targets and Measured Results

The following table compares the targets with the figures of release 1.0.1
(run `release_1_0_1`, run record Release 1.0.1). Run `hand01_rebuild` (run
record Hand-Off 01), built stage by stage from the release 1.0 build, gave the
same layouts and figures. Run record Release 1.0.1, section 7, sets each
figure against release 1.0's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | 8.695 ns in every SDC and bench run | release runs of both levels |
| Setup slack, slow corner | at least 0 | +0.647 ns partition, +0.206 ns top | release runs of `signoff`, `slack` |
| Hold slack, all corners and modes | at least 0 | +0.085 ns partition, +0.044 ns top (shift, fast) | release runs of `signoff`, `slack` |
| Flat setup and hold, whole hierarchy | at least 0 | setup +0.206 ns slow, hold +0.027 ns fast (shift) | `make check-flat` |
| Clock insertion delay, whole hierarchy | at most 5.1 ns | 2.705 ns (slow corner, latest register) | `make check-flat` |
| Clock skew, whole hierarchy | within 0.7 ns | 0.375 ns (shift, slow), 0.321 ns (func, slow) | `make check-flat` |
| Clock trunk on Metal4 and Metal5 at double width | every segment | met at both levels: 3 segments partition, 29 nets top | `make check-trunk` |
| Starting utilization | 52% | 51.87% partition, 51.92% top | floorplan check (`make check-channel`, `make check-top`) |
| Channel between partitions | at most 50 um | 40.00 um | floorplan check |
| Static IR drop | 3% in all (1.5% a level) | 0.20% partition, 0.09% top | release runs, `ir` |
| Power on the workload test, typical corner | none set | 36.5 mW partition, 205.3 mW top | release runs of `signoff`, `power` |
| DRC, LVS, routing rules | clean | clean at both levels | release runs, `drc`, `lvs`, `routing` |
| Slew | 0.8 ns data, Liberty limits | met at both levels | release runs, `electrical` |
| Synthesized cells | 32,000 a level (size check 48,000) | 22,141 partition, 46,029 top | synthesis |
| Sample rate, `FIGURE sample_cycles` | at most 7.0 | 7.00 | bench run `test=workload` |
| Frame rate, `FIGURE frame_epochs` | at most 32 | 32 | bench run `test=workload` |
| Mutants | at least 85% (70% control) | 100% partition, 93.3% top (95% control at both) | release runs, `mutants` |
| Coverage | 90% lines and branches | 98.5% lines, 98.4% branches partition; 99.3% lines, 99.2% branches top | release runs, `coverage` |
| Scan shift through every chain | all pass | 4 chains partition (4,167 flops); 6 chains top (24,153 flops) | `make check-scan` |
| Hand-off views | every view of the plan, ports as the RTL | 51 items; committed LEF and Liberty equal the rebuilt ones | `scripts/check_views.py` in `make check-views`, release runs of `signoff`, `rebuilt` |
| Timing views against their netlists | within 20 ps at every port | missed: up to 28 ps at the slow corner, 44 ps at the fast corner (top), no arcs at the AXI4-Lite ports in the top's functional view | `make check-view-timing` in `make check-views` |
| Hand-off SDC, plain sessions | sign-off's worst and port slacks within 5 ps, or explained | 12 of 12 sessions; the top's functional setup at typical and fast reads 1.0 to 1.2 ns better, explained | `make check-handoff` |
| Antenna, strict deck | the kit's 200 on metal, 20 on vias | no net over the rule at either level | `make check-antenna` |

## Signed Off and Open

Signed off: release 1.0.1 at both levels, by the release runs of `signoff`
on the closing stage's databases of its build (`SIGNOFF PASS`, 32 and 33
checks), as release 1.0 and the rebuild `hand01_rebuild` were before it.
`signoff/pending` is empty. The release runs' `drc` leaves out the kit's
extra rules for a design of over 10,000 cells; a `signoff run --only drc`
without `--release` on the same databases ran all 862 rules and
passed at both levels (run record Release 1.0.1, section 6). No release
run checks density, and a run that did failed (see below).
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
  control mutant (104). Mutant 29 (a running sum never reset), which a
  whole run before release 1.0 counted as a survivor and release 1.0's run
  set aside without proof, was proved equivalent by the tool in release
  1.0.1's run; it stays listed here. A
  carrier word takes 18 cycles to load, so in an epoch of one sample a
  finger far from the centre keeps the previous word; the RTL is frozen and
  the bench uses fixed words there (run record Top 03, section 6).
- The flow's stages still load two corners, which mixes the `aclk` latency.
  The final figures come from sign-off, one corner a session. Scan capture
  is not timed.
- `make check-views` fails on the check of each timing view against its
  netlist (`make check-view-timing`; Siracusa-MRC Integration Notes,
  section 7.4). Setup at the slow corner differs by up to 28 ps, the view
  the more pessimistic, since the model's delay arcs take the cell derate on
  the wires inside the block. Setup at the fast corner differs by up to
  44 ps at the top, the view the more optimistic, since the chip's data
  derate (1.05) falls on the launch clock path inside the block, where the
  grade's clock derate is 1.092. The top's functional view has no arcs for
  the AXI4-Lite ports on `aclk`, which `write_timing_model` cannot
  relate to a clock on a port; the chip times that interface from the
  hand-off netlist and SDC.
- The top's sign-off reads the partition's back-end views, written from the
  flow's own extraction without the modes' case analysis, and not the
  hand-off views of the partition.
- The closing stage's reroute left 42 clock nets of the partition open the
  one time it changed the partition (run record Hand-Off 01, section 5). In
  the rebuild it changed nothing there. The router's handling of clock nets
  that carry the trunk rule but are not drawn is not fixed.
- The hand-off netlists leave out the antenna diodes that the extraction
  keeps, which moves five of the top's ports by up to 8 ps in the plain
  sessions (`flow/handoff/differences.tsv`).
- The top's `rtl` check is not a full proof: 172 of 24,054 compare points,
  the partial products of the shared FFT's complex multiplier (`mrc_fft`,
  `part_a_high` to `part_d_low`), rest on 20,000 random cycles.
- The strict antenna check marks only ratios over the kit's limit. With
  the limits halved (`make report-antenna-margin`, written after release
  1.0.1), the worst ratios of release 1.0.1 are 190.46 in the partition and
  190.12 among the top's own nets, 95% of the limit, where the router's
  repair stops (run record Release 1.0.1, section 6). That report fails at
  both levels, since it cannot name the net under 16 markers of the
  partition and 104 of the top, all below 143.
- The flow draws no fill shapes. A `signoff run --only drc` with the kit's
  density rules on release 1.0.1's partition failed 12 of them: global
  density of Activ (34.5%) and Metal1 to Metal5 (8.0% to 27.7%) under their
  minimum of 35%, TopMetal1 and TopMetal2 under 25%, and the 800 um window
  coverage of Metal2 to Metal5. At the top it failed 13, the same and
  Metal1's window coverage (run record Release 1.0.1, section 6).
- The trunk's retry in the top's global route (a driver moved for a free
  spine) was written for a layout that the rebuild replaced, and has not
  run on a failing case.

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
| `make views-extraction`, `make views`, `make check-views`, `make views-update` | the parasitics-only sign-off extraction that the views read, the hand-off views of both levels under `build/views/` (with the standalone SDC of each mode, `make handoff-sdc`), their check against the RTL ports and of each timing view against its netlist (`make check-view-timing`), and the copy of the LEF and Liberty views into `views/` |
| `make check-handoff` | each level timed from its hand-off folder alone in `sta`, one session a mode and corner, against its sign-off run |
| `make check-antenna` | the kit's antenna deck with the credit for a driver that only a higher metal joins removed, on the partition's and the merged top's GDS, by net kind |
| `make report-antenna-margin` | the same deck with the limits without a diode halved, so that it lists each net from half the kit's limit up, held to the kit's limits; not part of `make signoff` (about 25 min at one thread) |
| `make check-channel`, `make check-top` | the project's placement and floorplan checks |
| `make check-scan`, `make check-flat`, `make check-trunk` | scan shift simulation, flat timing with clock insertion and skew, and the trunk check, on the routed levels |
| `make check-reset-assert`, `make xstate` | reset assertion on a clock edge and four-state simulation, on the RTL |
| `make signoff-early` | `signoff run --early` of both levels |

`build/` is the only output folder, and every stage reruns when the content
of its inputs changes. On this machine's 15 cores, `make signoff` from an
empty `build/` took 3 h 21 min for release 1.0.1 (run record Release 1.0.1),
against 3 h 19 min for release 1.0. The top's back end and closing stage
(64 min), its views with the hand-off SDC (23 min) and its scan shift
simulation in Icarus (66 min) take most of it. The target fails at the
end while `make check-views` fails (see above), after every step has run.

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
| `views/` | LEF and Liberty hand-off views of both levels, generated by `make views`, copied by `make views-update` |
