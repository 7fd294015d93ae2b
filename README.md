# Siracusa-MRC

Siracusa-MRC is the four-channel multiray Doppler-comb correlator of a LEO
weather satellite's radio-occultation receiver, built in IHP SG13G2 for
115 MHz at the slow corner (1.08 V, 125 C) with end-of-life derates for a
15-year orbit life. Each of the four hardened channel partitions
(`mrc_channel`) runs a comb of eight correlator fingers around a model Doppler
and collects 32 ms of prompt dumps in two 512x32 SRAMs. The top (`mrc_top`)
holds the sample FIFO and broadcast, a shared 32-point FFT, four 512x64 frame
memories, the ray tracker, the 64-bit output stream and the AXI4-Lite slave.

The head of `main` holds release 1.1 with two mends (run records Mends 02
and Mends 03). First, a channel that stopped and started again while the
FFT held one of its frames back sent its next frame under the index of a
frame that it never completed; the partition now marks every complete
frame with one rise of `buf_full`, and the top keeps the index of each
full bank. Second, the partition's layout broke the kit's rule M1.e at
both buffer memories' pin edges, which the sign-off run's `drc` does not
report; the memories now stand 0.60 um off their row boundaries, and
`make check-wide-space` holds both levels to M1.e and the rules written
like it. The closing stage now reads each pass's sign-off extraction and
sizes up the drivers of pins over the transition limit. Run
`mend03_close`, one `make signoff SIGNOFF_FLAGS=--release` of commit
74f9b27 from an empty `build/`, built both levels to GDS with their
closing stages and views and ran both release runs and every own check
in 3 h 48 min. Both release runs ended in `SIGNOFF PASS`, 32 checks at
the partition and 33 at the top, `rebuilt` included (the partition's run
was repeated with the locked limits beside the clone, for `lock`), every
own check passed, and `make signoff` exited with status 0. The head is
signed off at both levels, and `signoff/pending` is empty. The committed
top views, recorded figures and top-level pictures are run
`mend03_close`'s; the partition's are run `mend03`'s, which run
`mend03_close` repeated byte for byte (run record Mends 03, section 8).

Release 1.1 is built from commit 9fedd0f. One `make signoff
SIGNOFF_FLAGS=--release`, run on a clean checkout of that commit with an
empty `build/` (run `release_1_1`), rebuilt both levels to GDS with their
closing stages, wrote the hand-off views, the standalone SDC and the timing
and power netlists of both levels and checked them, ran the release run of
`signoff` at each level, and ran the project's own checks, in 2 h 31 min.
Both release runs ended in `SIGNOFF PASS` (32 checks at the partition, 33
at the top), `rebuilt` included, every own check passed, the clock
transition check among them, and `make signoff` exited with status 0 (run
record Release 1.1). `signoff/pending` is empty.

Release 1.1 gates the clock of the register banks that idle and removes the
feedback multiplexers that the gates make redundant, with the function,
ports and cycle timing of release 1.0.4 (Siracusa-MRC Specification,
sections 9.1 and 9.2). The breakdown of release 1.0.4's workload power that
chose the gated banks is in run record Power 01, the gated RTL, its checks
and the first layouts in run record Gating 01, and the candidate builds
`gate03` and `gate04` in run record Gating 02. Release 1.1 also mends three
faults that release 1.0.4 has as well: a spectrum packet that waited
through a long stall of the stream could carry a later frame's bins, and
an epoch of one or two samples put its prompt words in the wrong slot,
could lose the frame before it without a count, and left fingers on the
previous epoch's carrier word. Each has a test of the top-level testbench
that fails on release 1.0.4's RTL. The clock transition limit of 0.35 ns,
which the timer does not apply once the clocks are propagated, has a check
of its own (run record Mends 01). Release 1.1's layouts are those of run
`mend01` (run record Mends 01, section 6), which the release build repeated
byte for byte (run record Release 1.1, section 6).

Release 1.0.4 (commit 30cc8a8, run record Release 1.0.4) is built the same
way and signed off at both levels; it has the ungated RTL and the three
faults above.

Changes since release 1.1 (run records Mends 02 and Mends 03):

- `buf_full` falls for one cycle when a frame completes while the other
  bank is full, and the FFT keeps the indices of a channel's two full
  banks in the order they rose, so every transformed frame carries its own
  index and goes to its own frame memory slot (Siracusa-MRC Specification,
  sections 4.7 and 5.1). The hold-back waits on the frame's own slot only.
- The bench has the test `stall_restart`, run with `long_stall`.
- Both outlines are derived again from the mended netlists: the partition
  is 921.60 x 1186.92 um and the top 3825.60 x 1912.80 um.
- The top's global placement stops at an overflow of 0.2, since below it
  the placer smeared the strip and the global route overflowed.
- The partition's buffer memories stand 0.60 um off their row boundaries,
  so the Metal1 rail beside each pin edge is 0.38 um from the memory's wide
  Metal1, over the 0.22 um of the kit's rule M1.e, while the row's and the
  memory's n-wells still merge (rule NW.b1); the register channel is
  76.80 um. The power grid has no via stack within 1.5 um of a pin edge
  (run record Mends 03).
- `make check-wide-space` checks the kit's rules M1.e, M1.f, Mn.e and
  Mn.f (space beside a wide line) on Metal1 to Metal5 of both levels' GDS,
  pairs of two wide lines included, which the sign-off run's `drc` does
  not report, and runs in `make signoff`; `make test-check-wide-space`, a
  step of `make ci`, holds it to a layout of known cases.
- The closing stage extracts each pass that leaves no net open as the
  sign-off run does, reads that extraction at the slow corner with the
  functional constraints, and, while a pin is over the transition or
  capacitance limit, repeats the pass from its source with the drivers of
  every pin over the limits less the slew margin sized one step up, for
  at most four passes (`flow/eco/slew_drivers.tcl`). It runs on eight
  threads.

Changes in release 1.1, since release 1.0.4 (run records Power 01,
Gating 01, Gating 02, Mends 01 and Release 1.1):

- The clock of the register banks that idle is gated: 98 gates over 3,524
  of the partition's 4,283 flops and 99 over 5,372 of the top's, each an
  `mrc_clk_gate` whose enable is its bank's own load enable and whose test
  enable is `scan_en`, with the banks' feedback multiplexers removed. A
  finger's six sums stay in place, each on its own gate, and the comb
  centre word of the dump header is the centre finger's carrier word. The
  ports and their cycle timing are those of release 1.0.4.
- Both outlines are derived again at 52%: the partition is 916.80 x
  1194.48 um and the top 3833.28 x 1916.64 um in release 1.1.
- The flow places each gate at its registers' centre, builds the tree
  through it, balances gated against free branches with delay cells ahead
  of gates and leaf buffers, hangs the memories on ungated leaves, and
  reports the gates and their enable slack. The closing stage mends hold
  at the top's slow corner too.
- `make power-breakdown` gives the workload power by group, unit and bank.
- The top holds the FFT back from a frame whose frame memory slot holds
  the channel's spectrum packet, waiting or being sent, so a packet always
  carries the bins of the frame in its header, and the partition counts
  the frames that it then drops in FRAME_DROP (Siracusa-MRC Interface,
  section 5).
- An epoch of one or two samples writes every prompt word in its own slot,
  through a narrow bus and a delay line of its own, and every finger takes
  that epoch's carrier word from a second word sequencer (116 flip-flops).
- The bench has the tests `long_stall`, `short_epochs`, `short_words` and
  `short_commit`, and one bench run can execute a list of tests, each from
  a full reset.
- `make check-clock-slew` holds every clock network pin of each routed
  level to 0.35 ns at the slow corner in both modes, and runs in `make
  signoff`. The top's tree gives each clock gate with several loads a
  buffer beside it, and the closing stage sizes up a clock buffer whose net
  is over the limit.
- The closing stage routes again the nets that its reroute leaves open.

Releases 1.0.3 (commit 5b4c28b, run record Release 1.0.3), 1.0.2 (commit
5d4f6f2), 1.0.1 (commit 250fd3f) and 1.0 (commit dddf01a) are built the
same way: check out the commit, link or empty `build/`, and run `make
signoff SIGNOFF_FLAGS=--release`. Their RTL is release 1.0.4's. Release
1.0.3 is signed off at both levels but misses the view check at 6 of its
12 sessions; release 1.0.2's top failed `rebuilt`, since its placement did
not repeat.

Changes in release 1.0.4, since release 1.0.3 (run records Hand-Off 03 and
Release 1.0.4):

- The partition's clock tree starts at a buffer just inside its `clk`
  pin, so the partition's view gives the pin that buffer's input (17.7 fF)
  in place of 529 um of trunk (80.1 fF). The layouts of both levels
  changed with it.
- The view check keeps the hand-off SDC's exceptions that name only ports
  and clocks, among them the resets' `set_max_delay`.
- The hand-off SDC states the timer's reconvergence credit of `aclk` at
  each corner, which the view check gives to its virtual `aclk`.

Changes in release 1.0.3, since release 1.0.2 (run records Flow 07 and Release
1.0.3):

- The last placement step no longer runs the placer's second mirroring
  pass, whose result followed the process's environment, so the same
  commit gives one layout. The layouts of both levels changed with it.
- The top's closing stage repairs hold to 20 ps, where it repaired to 0 ns
  against the partitions' views and left a 4 ps miss in the flat check.
- `make signoff` no longer races on a shared stamp file, and starts the
  top's scan shift simulation and strict antenna check beside the top's
  views.

Changes in release 1.0.2, since release 1.0.1 (run records Hand-Off 02 and
Release 1.0.2):

- Timing views follow one convention that a reader with one Liberty file a
  corner can use: nominal delay arcs, derated timing checks, and a late
  derate of the view's own in its header (Siracusa-MRC Integration Notes,
  section 7.2). The top's views relate the AXI4-Lite ports' arcs to `clk`.
- The top's flow and its sign-off read the partition's hand-off views
  (`build/views/mrc_channel`), and the top was placed, routed and closed
  again on them.
- Each level's hand-off folder holds a timing netlist with the antenna
  diodes, and a power netlist with every instance and its supply pins for
  the chip's LVS, both held to the database by `make check-views`.
- `make report-antenna-margin` names every marker's net from the layout.
- The integration notes give the fill plan (section 8).
- The project's own checks that fail stand in `signoff/pending` under keys
  without a colon, and `make signoff` lists them when it fails.

![clock trunk of the routed top level](runs/mrc_top_clock.png)

The picture shows the routed top level of run `mend03_close` (run record
Mends 03, section 8) after its closing stage (`make pictures-top`, drawn on
that build and the extraction of its recorded figures): the four
partitions along the north edge, the logic band with the placed cells, the
four frame memories along the south edge, and the `clk` trunk in green
from the pin on the west edge to each partition's clock pin.
`runs/mrc_top_path.png` draws the worst setup path of the slow corner
(+0.060 ns, from the FFT's first product sum to a word of its butterfly
bank, 32 cells), and `runs/mrc_channel_clock.png` and
`runs/mrc_channel_path.png` do the same for the partition of run `mend03`,
which run `mend03_close` repeated (`make pictures-channel` on its
closing-stage database and the extraction of its sign-off run; +0.646 ns,
from the comb offset register to a finger's second carrier word, 35
cells). Earlier runs' and releases' pictures are in their commits.

## Targets and Measured Results

The following table compares the targets with the figures of the head of
`main`, those of run `mend03_close`: its layouts of both levels, its
release runs and its own checks (run record Mends 03, section 8), where a
row names no other run. The partition's figures equal those of run
`mend03` (sections 5 and 6), which it repeated byte for byte. Release
1.1's figures are in section 8 of its run record, and section 9 of each
earlier release's sets its figures against the release before it (section
7 of release 1.0.1's).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | 8.695 ns in every SDC and bench run | release runs of both levels |
| Setup slack, slow corner | at least 0 | +0.646 ns partition, +0.060 ns top | release runs of `signoff`, `slack` |
| Hold slack, all corners and modes | at least 0 | +0.053 ns partition (fast), +0.044 ns top (fast, scan shift; +0.066 ns functional) | release runs of `signoff`, `slack` |
| Flat setup and hold, whole hierarchy | at least 0 | setup +0.060 ns slow, hold +0.037 ns fast (scan shift; +0.053 ns functional) | `make check-flat` |
| Clock insertion delay, whole hierarchy | at most 5.1 ns | 3.725 ns (slow corner, latest register, on `clk` in both modes); 3.574 ns on `aclk` | `make check-flat` |
| Clock skew, whole hierarchy | within 0.7 ns | 0.672 ns on `clk` (slow, both modes), 0.448 ns on `aclk` (func, slow) | `make check-flat` |
| Clock trunk on Metal4 and Metal5 at double width | every segment | met at both levels: 3 segments partition (pin to entry buffer), 31 trunk nets top | `make check-trunk` |
| Starting utilization | 52% | 51.93% partition, 51.82% top | floorplan check (`make check-channel`, `make check-top`) |
| Channel between partitions | at most 50 um | 40.00 um | floorplan check |
| Static IR drop | 3% in all (1.5% a level) | 0.25% partition, 0.05% top | release runs, `ir` |
| Power on the workload test, typical corner | at most 29.16 mW partition, 164.14 mW top (Siracusa-MRC Specification, section 9.2) | 15.10 mW partition, 87.00 mW top | release runs of `signoff`, `power` |
| DRC, LVS, routing rules | clean | clean at both levels in their release runs; the kit's extra rules clean at the partition of run `mend03` (a whole run without `--release`), not run at the top of run `mend03_close` | runs of `signoff`, `drc`, `lvs`, `routing` |
| Space beside wide lines (M1.e, M1.f, Mn.e, Mn.f), pairs of two wide lines | clean | clean at both levels, the top read flat with its four partitions | `make check-wide-space` |
| Slew | 0.8 ns data, Liberty limits | met at both levels in both modes; worst 0.789 ns partition (`place7077/A`), 0.792 ns top (`wire26214/A`, whose driver is a partition's output), both at the slow corner | release runs, `electrical` |
| Clock transition, every clock net, slow corner | at most 0.35 ns | 0.320 ns partition (a gate output), 0.222 ns top (a tree buffer's input), in both modes | `make check-clock-slew` |
| Synthesized cells | 32,000 a level (size check 48,000) | 16,690 partition, 37,356 top | synthesis |
| Sample rate, `FIGURE sample_cycles` | at most 7.0 | 7.00 | bench run `test=workload` |
| Frame rate, `FIGURE frame_epochs` | at most 32 | 32 | bench run `test=workload` |
| Mutants | at least 85% (70% control) | 93.3% partition (95% control), 96.7% top (90% control) | release runs, `mutants` |
| Coverage | 90% lines and branches | 99.1% lines, 99.0% branches partition; 99.7% lines, 99.5% branches top | release runs, `coverage` |
| Scan shift through every chain | all pass | 4 chains partition (4,283 flops); 6 chains top (24,700 flops) | `make check-scan` |
| Hand-off views | every view of the plan, ports as the RTL | 70 items, netlists held to the database and SPEF; committed LEF and Liberty equal the rebuilt ones at both levels (`rebuilt`) | `scripts/check_views.py` in `make check-views`, runs of `signoff`, `rebuilt` |
| Timing views against their netlists | within 20 ps at every port | met at every port, mode and corner: largest -8.6 ps partition (`buf_rdata[2]`, fast), -18.0 ps top (`scan_out[1]`, slow, both modes) | `make check-view-timing` in `make check-views` |
| Hand-off SDC, plain sessions | sign-off's worst and port slacks within 5 ps, or explained | 12 of 12 sessions; the top's functional setup at typical and fast reads about 1.2 ns better, explained | `make check-handoff` |
| Antenna, strict deck | the kit's 200 on metal, 20 on vias | no marker at either level | `make check-antenna` |

## Signed Off and Open

Signed off: the head of `main` at both levels, the layouts of run
`mend03_close`, by its release runs of `signoff` (`SIGNOFF PASS
mrc_channel: 32 passed` and `SIGNOFF PASS mrc_top: 33 passed`, run record
Mends 03, section 8), with every own check of both levels; and release
1.1 at both levels, by its release runs (`SIGNOFF PASS`, 32 and 33
checks), as releases 1.0.4, 1.0.3, 1.0.1 and 1.0 and the rebuild
`hand01_rebuild` were before it. Release 1.0.2's partition passed and its
top failed `rebuilt` alone (run record Release 1.0.2). `signoff/pending`
is empty; at release 1.0.3 it held one row, the project's own check
`check-view-timing`, with no `tool:` reason. The release runs' `drc`
leaves out the kit's extra rules for a design of over 10,000 cells. A
`signoff run --only drc` without `--release` ran them on run `mend01`'s
partition and top, whose layouts release 1.1 repeats, and they passed (run
record Release 1.1, section 7). A whole `signoff run` without `--release`
ran them on run `mend03`'s partition, which run `mend03_close` repeats,
and they passed; they were not run on the top of run `mend03_close`. No
release run checks density, and a run that did failed (see below).
Also closed: the function against the reference model at both levels, the
plan review's findings (Siracusa-MRC Plan Review), scan stitched by location
with lockup latches at the partition scan inputs, the RTL freeze, the clock
trunk rule at both levels, rule NW.b1 at the frame memories, rule M1.e at
the partition's buffer memories, the frame memory inputs at their pins,
the closing stage, and the hand-off views with the integration notes
(Siracusa-MRC Integration Notes).

Open, and weaknesses found:

- `mrc_channel:drc:rule/M1.e` stands in every release, 1.1 and earlier,
  though not in the head: their buffer memories stand one track (0.42 um)
  off their row boundaries (run record Back End 03), the geometry in which
  the channel's Metal1 rail ran 0.20 um from each memory's pin edge over
  413.74 um (0.22 um asked), at (708.48, 914.44) and (708.48, 990.68) in
  the partition. `make check-wide-space` was not run on the releases.
- The sign-off run's `drc` runs the kit's deck, which checks M1.e, M1.f,
  Mn.e and Mn.f as the separation between a metal and its own wide part
  and reports no pair whose lines are both wide; `make check-wide-space`
  stands in for that part (run record Mends 03, sections 2 and 4). The
  deck's recommended rule TM2.bR is written the same way and is not
  checked.
- The AXI4-Lite inputs' hold at the fast corner may fail at the chip. The
  plain session of run `mend02` reads 0.111 ns at `s_axi_araddr[6]`, and
  that includes the timer's reconvergence credit of 0.1197 ns at that
  corner (see below), so without it the margin is about -9 ps. It was not
  measured, and the closing stage repairs hold against sign-off, which
  takes the credit (Siracusa-MRC Integration Notes, section 7.3).
- Mutant survivors of run `mend02`'s release runs: at the top, control
  mutant 110 (in `u_fft.g_pending[2]`, the write of a frame index into the
  second entry forced on while the queue is empty; the second entry is
  read only after a later push has written it, so the mutant changes no
  output, but the tool did not prove it), besides 17 and 107 below; at
  the partition 18, 20 and 92 as below.
- Mutant survivors of release 1.1's runs: at the partition 18 (the
  short-word delay line's data never reset, which shows only with a reset
  in the one cycle that a short word spends in the line), 20 (a constant
  bit of the second word sequencer's word phase, which changes only step
  indices that no finger decodes at `N` = 8; it was not proved equivalent,
  and a bench at `N` = 16 would be needed to show it) and control mutant 92
  (`read_bank` stuck at 1, seen only at the partition's idle read data);
  at the top two lost resets, 17 (a synchronizer's second stage) and
  control mutant 107 (`u_chan3.sample_valid`). None was proved equivalent
  (run record Release 1.1, section 2).
- The top-level bench runs at `N` = 8 only; the mends for `N` = 12 and 16
  were simulated by directed runs outside the repository.
- Release 1.1's earlier candidate, run `gate03`, failed the top's view
  check (22.8 ps at `scan_out[1]`), failed the kit's extra rule `NW.f` at
  two fillers beside the partition's memories, and gave the top's `clk`
  pin a clock tree path of 1.50 ns at most in its view, where the flat
  check found registers up to 3.443 ns (run record Gating 02). Release 1.1
  passes all three (run record Release 1.1, sections 5 and 7;
  Siracusa-MRC Integration Notes, section 9); the causes in run `gate03`
  were not traced.
- The SDC's `set_max_transition -clock_path 0.35` binds only ideal clocks
  in OpenSTA, so the flow's repairs and sign-off hold clock pins to 0.8 ns
  or the Liberty limit once the tree is built; `make check-clock-slew`
  holds the routed levels to 0.35 ns (run record Mends 01, section 5).
- The flow's global route repair leaves a long net behind a fanout buffer
  that it inserts itself (run record Top 03, section 3); the closing stage
  fixes it.
- The flow's stages still load two corners, which mixes the `aclk` latency.
  The final figures come from sign-off, one corner a session. Scan capture
  is not timed.
- `make check-view-timing` passes with little margin at the top: -18.0 ps
  at `scan_out[1]` in both modes at the slow corner on run `mend03_close`,
  2.0 ps inside the limit (+17.5 ps on run `mend02`, +19.7 ps on release
  1.1), from the views' single late derate and the lumped `clk` pin.
  Release 1.0.3 fails it at 6 of its 12 sessions.
- OpenSTA credits the AXI4-Lite ports on `aclk` with the spread of `aclk`
  at the clock gate (0.318 ns at the slow corner in release 1.1's
  hand-off SDC), in sign-off and in the
  plain sessions. The outputs' budgets give it back; the inputs' keep it,
  so sign-off reads them better than a chip whose clock shares no path
  with the block will find them: 58 ps of hold at the fast corner where
  sign-off read 173 ps on release 1.0.3 (Siracusa-MRC Integration Notes,
  section 7.3). On release 1.1 the plain session reads 136 ps at
  `s_axi_awaddr[9]` with a credit of 128 ps at the fast corner, and on run
  `mend02` 111 ps at `s_axi_araddr[6]` with a credit of 120 ps (the item
  on the AXI4-Lite inputs' hold above). The timing views carry no credit.
- The views' mean `aclk` arrival (2.888 ns at the slow corner on run
  `mend03_close`, 2.760 ns on run `mend02`, 2.872 ns on release 1.1)
  counts only the registers that buffers alone join to the AXI clock
  gate, since `flow/views/timing.tcl` follows buffers only, and leaves out
  the 95 of 230 `aclk` registers behind the AXI4-Lite banks' own gates;
  sign-off's mean over the 104 port registers was 3.075 ns on run
  `mend03_close` (2.942 ns on run `mend02`, 3.099 ns on release 1.1;
  Siracusa-MRC Integration Notes, section 3). The view check passed at every port, so the views'
  arcs agree with the netlist; the script was left as it is.
- The partition's trunk check holds the net from the `clk` pin to the
  entry buffer, and not, on its own, the net from that buffer to the
  tree, which the trunk router draws under the same rule (run record
  Release 1.0.4, section 3).
- The flat hold of the whole hierarchy in scan shift mode at the fast
  corner is 37 ps on run `mend03_close`, 7 ps under the top's sign-off
  figure of 44 ps, which times the partitions by their views (48 and
  53 ps on run `mend02`, 45 and 17 ps on release 1.1).
- The flat clock skew on `clk` at the slow corner is 0.672 ns on run
  `mend03_close`, 28 ps inside the specification's 0.7 ns, from the
  earliest register in `u_chan3` (3.053 ns) to the latest in `u_chan0`
  (3.725 ns); it was 0.489 ns on run `mend02`, on the partition before
  the Metal1 mend, whose view then gave the `clk` pin 1.58 ns of latency
  against 1.85 ns now. The spread was not traced to its branches.
- The top's timing view of run `mend03_close` gives its `clk` pin a clock
  tree path of 1.35 to 1.52 ns at the slow corner, where its own timing
  session reports a mean `clk` arrival of 3.054 ns (run `mend02`'s view
  gave 1.35 to 3.16 ns, release 1.1's 2.76 to 3.32 ns). The cause was not
  traced (Siracusa-MRC Integration Notes, section 9).
- The top's worst transition in its release run is 0.792 ns at
  `wire26214/A` at the slow corner, 8 ps inside the 0.8 ns limit. Its
  driver is a partition's output, which the closing stage cannot size,
  so the stage listed the pin and left it. The stage sizes a listed
  driver one step up for each pass and stops after four passes, leaving
  any pin still over a limit to sign-off.
- The closing stage's reroute tears up nets near its work that no change
  touched, and can leave them open: 42 clock nets of the partition once
  (run record Hand-Off 01, section 5), and 27 and then one in run
  `mend01`. The stage now routes the tree nets that carry the trunk rule
  without it and puts it back after, and runs again with the nets that a
  pass left open (run record Mends 01, section 6). The cause inside the
  router was not traced.
- The top's `rtl` check is not a full proof: 172 of 24,105 compare points,
  the partial products of the shared FFT's complex multiplier (`mrc_fft`,
  `part_a_high` to `part_d_low`), rest on 20,000 random cycles.
- The strict antenna check marks only ratios over the kit's limit. With
  the limits halved (`make report-antenna-margin`, not part of `make
  signoff`), the worst ratios of release 1.0.4 are 179.39 in the
  partition (`net9198`) and 190.15 among the top's own nets
  (`net34498`), 95% of the limit, where the router's repair stops. The
  report named every marker's net from the layout and passed at both
  levels: 651 markers on 53 nets in the partition and 3,762 on 309 at the
  top (run record Release 1.0.4, section 7). The report was not run on
  release 1.1 or run `mend02`.
- The flow draws no fill shapes. A `signoff run --only drc` with the kit's
  density rules on release 1.0.1's partition failed 12 of them: global
  density of Activ (34.5%) and Metal1 to Metal5 (8.0% to 27.7%) under their
  minimum of 35%, TopMetal1 and TopMetal2 under 25%, and the 800 um window
  coverage of Metal2 to Metal5. At the top it failed 13, the same and
  Metal1's window coverage (run record Release 1.0.1, section 6). The chip's
  fill step fills both levels, under the keep-outs of the integration notes,
  section 8. With every extracted capacitance raised by 10% as a stand-in
  for fill, release 1.0.1's top missed setup by 0.117 ns at the slow corner
  (0.044 ns left at 5%); no fill was drawn or extracted. This was not
  repeated on release 1.1 or run `mend02`, whose top has 0.093 ns less
  setup slack than release 1.0.1's.
- The placer's second mirroring pass mirrored one cell of the top `MX` or
  `R180` by the process's environment alone, which made release 1.0.2's
  top fail `rebuilt` (run record Release 1.0.2, section 6). The flow no
  longer runs that pass, and three builds in two environments and at two
  paths wrote the same layouts (run records Flow 07 and Release 1.0.3).
  The cause inside the placer was not traced.
- The trunk's retry in the top's global route moved a driver for a free
  spine, and now also a cell that a net drawn before it leaves without an
  access point. Run `hand02` took both (run record Hand-Off 02, section 4),
  and release 1.0.2's top took three retries (run record Release 1.0.2,
  section 6). Release 1.0.3's top took seven, each 0.48 um (five for
  `clktrunk_e_0`, two for `clktrunk_up_2_0`), before its 27 trunk nets
  were drawn.
  Each retry moves one cell a site at a time and draws the whole trunk
  again, so a layout that needs many can take long.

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
floorplan checks, the wide-line space check against its layout of known
cases, and
`signoff run --early` on both levels, and ends with a line `N passed, N
failed`.

| Command | Result |
|---|---|
| `make signoff` | both levels rebuilt to GDS and through the closing stage, each level's views and their check, the whole sign-off run of each level, the partition first, and the project's own checks, independent steps side by side (`flow/signoff.sh`; step times in `build/logs/signoff/`); `SIGNOFF_FLAGS=--release` makes both runs release runs |
| `make place` | both levels synthesized, floorplanned and placed, under `build/flow/` (the top's placement reads the routed partition's hand-off views) |
| `make backend` | the partition's clock tree, routing, fill, GDS, closing stage and picture, under `build/backend/`, and its hand-off views |
| `make top-backend` | the top's clock tree, routing, fill, GDS, one-corner figures and picture, under `build/top/` |
| `make pictures-channel`, `make pictures-top` | the review pictures of each routed level, trunk and worst setup path, under `build/pictures/` |
| `make eco-channel`, `make eco-top` | the closing stage of a routed level: its sign-off extraction, the repairs on it, and the sign-off extraction of each pass with the drivers of pins over the transition or capacitance limit sized up in the next, under `build/backend/eco/` and `build/top/eco/` |
| `make views-extraction`, `make views`, `make check-views`, `make views-update` | the parasitics-only sign-off extraction that the views read, the hand-off views of both levels under `build/views/` (with the standalone SDC of each mode, `make handoff-sdc`, and the timing and power netlists), their check against the RTL ports and the database, and of each timing view against its netlist (`make check-view-timing`), and the copy of the LEF and Liberty views into `views/` |
| `make check-handoff` | each level timed from its hand-off folder alone in `sta`, one session a mode and corner, against its sign-off run |
| `make check-antenna` | the kit's antenna deck with the credit for a driver that only a higher metal joins removed, on the partition's and the merged top's GDS, by net kind |
| `make report-antenna-margin` | the same deck with the limits without a diode halved, so that it lists each net from half the kit's limit up, each marker's net named from the layout, held to the kit's limits; not part of `make signoff` (about 25 min at one thread) |
| `make check-channel`, `make check-top` | the project's placement and floorplan checks |
| `make check-scan`, `make check-flat`, `make check-trunk` | scan shift simulation, flat timing with clock insertion and skew, and the trunk check, on the routed levels |
| `make check-clock-slew` | the transition of every clock network pin of each routed level at the slow corner, in both modes, against 0.35 ns |
| `make check-wide-space` | the kit's rules of space beside a wide line, M1.e and M1.f on Metal1 and Mn.e and Mn.f on Metal2 to Metal5, on each routed level's GDS, read flat, pairs of two wide lines included; `make test-check-wide-space` holds the check to its layout of known cases |
| `make power-breakdown` | the workload power of both levels' sign-off runs by group, unit and bank, and the load duty of each bank on the workload run, under `build/power/` (`POWER_RUNS` names the folder of the runs) |
| `make check-reset-assert`, `make xstate` | reset assertion on a clock edge and four-state simulation, on the RTL |
| `make signoff-early` | `signoff run --early` of both levels |

`build/` is the only output folder, and every stage reruns when the content
of its inputs changes. On this machine's 15 cores, `make signoff` from an
empty `build/` took 3 h 48 min for run `mend03_close`, against 2 h 31 min
for release 1.1 and 2 h 49 min for release 1.0.4. The partition's back
end with its views (44 min), its release run (32 min), the top's back end
(71 min) and closing stage of two passes with their extractions (39 min),
its views with the hand-off SDC (28 min), its release run (33 min) and
the top's scan shift simulation in Icarus (73 min, beside the views and
the top's release run) take most of it.

`make signoff` exits 0 when every step passes. When a step fails, it runs
every other step, lists the failed steps and the rows of `signoff/pending`
under keys without a colon (the project's own checks that are known to
fail, each with its figure and cause), and exits 1, which make reports as
exit status 2. `signoff` itself takes a row without a colon as the
project's own and skips it, in a release run too, while a release run
leaves no item of its own checks open. A row is removed once its check
passes. `signoff/pending` is empty. A row for run `gate03`'s gate
placement miss covered nothing at global placement, where continuous
integration runs the same check, and so failed it; the flow now holds each
gate on the free site nearest its registers' centre, and the check passes
(run record Gating 02, section 3). It was empty for releases 1.1 and
1.0.4, whose builds exited with status 0 (run records Release 1.1 and
Release 1.0.4, section 4). In release 1.0.3's
build, `check-views` was the one step that failed, for its row
`check-view-timing`; release 1.0.2's build exited with status 2 for four
steps.

## RTL Freeze

The RTL is frozen at commit dedc15f, with `NUM_FINGERS = 8`, and 22,141
synthesized cells in the partition and 46,029 at the top (134,593 in all).
A later RTL change needs a reason from a report, a review finding or a
failing test (run record RTL Freeze). Release 1.1 changed the RTL after the
freeze for the power breakdown of run record Power 01 and the release 1.1
review (Siracusa-MRC Plan Review, section 5), which gave 15,775
synthesized cells in the partition and 37,474 at the top (100,574 in all),
with the stream's dump buffer and frame notes on the ungated clock, and
for the three faults of run record Mends 01, each shown by a failing test,
which gave 16,622 and 37,488 (103,976 in all), and for the frame index of
run record Mends 02, shown by a failing test, which gave 16,690 and 37,356
(104,116 in all). The die and core outlines that the 52%
utilization gives are recorded in run record Outlines at 52% Starting
Utilization.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | self-checking testbench, planted faults, four-state and scan shift benches, the wide-line space check's layout of known cases |
| `flow/` | synthesis, floorplan, power grid, placement, back end of both levels, constraints by mode, own checks |
| `scripts/` | flow helpers and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, plan review and integration notes |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
| `views/` | LEF and Liberty hand-off views of both levels, generated by `make views`, copied by `make views-update` |
