Mends 02: Frame Index of a Frame Held Back
==========================================

A fault of release 1.1's FFT hold-back is mended here. A channel stopped
and started again while the FFT held one of its frames back sent its next
complete frame under the index of a frame that it never completed. The
mend has a test of the top-level testbench that fails on release 1.1's
RTL, and both levels were laid out again on the mended RTL (run
``mend02``).

1. Cause
--------

Release 1.1 found the index of each frame that the FFT takes from
``buf_full`` alone. At the rise of ``buf_full`` the frame was the one before
the frame in progress, and when a transform was taken with the other bank
full, that bank's frame was taken to be the next one. Before the hold-back
a full bank waited at most one round of the FFT, so the inference held.
Since the hold-back of run record Mends 01 a full bank can wait for any
number of frames. A stop then cuts the frame in the other bank, and after
the start the first frame that the channel completes fills that bank while
``buf_full`` stays high, so it took the held frame's index plus one.

In the case that shows it, channel 0's frame 5 is held in bank 1 while the
frame memory slot 1 holds the channel's spectrum packet of frame 1. The
channel is stopped in frame 6 and started at frame 8, and frame 8 fills
bank 0. Release 1.1 sends frame 8's spectrum and ray packets with index 6,
writes its bins to slot 2, and sends no packet with index 8.

2. Mend
-------

The partition now lowers ``buf_full`` for one cycle when a frame is marked
full while the other bank is full, so every complete frame shows as one rise
of ``buf_full``. The FFT keeps for each channel the indices of up to two
frames in the order they rose, each one less than the frame in progress at
its rise, which is the order in which the partition reads its banks. A
transform takes the oldest. The hold-back waits on that frame's own slot
alone, and the wait on the next slot, which kept the inferred index right,
is gone (Siracusa-MRC Specification, sections 4.7 and 5.1, and
Siracusa-MRC Interface, section 4). The rule does not depend on ``N``. The
mend adds one gate to the partition and 68 flip-flops to the top (a second
16-bit index and two valid flags per channel, less the flag of the old
inference).

3. Test
-------

The test ``stall_restart`` of the top-level testbench, in the run
``+test=long_stall,stall_restart``, stops ``m_axis_tready`` before frame 0,
so channel 0's frame 0 spectrum packet waits in slot 0 and a later frame
``H`` of the channel stays in its bank. It takes as held the first frame
whose bank is still full at epoch 28 of the next frame, later than the FFT
takes to serve all four channels. It then writes CTRL.EN of channel 0 to 0
in frame ``H + 1``, to 1 in frame ``H + 2``, and keeps the stall until the
channel has completed frame ``H + 3`` in the other bank. After the release
it checks every spectrum and ray packet of every channel against the frames
that the channel completed, the bins bit-exact against the model, and that
every completed frame of channel 0 from ``H + 3`` on leaves with its own
index or is counted in FRAME_DROP. The scoreboard keeps every run of a
channel between a start and a stop for this.

On release 1.1's RTL (commit 9135248) frame 3 is held, the channel starts
again at frame 6, and the test fails with 6 errors, among them::

   BENCH: channel 0 frame 3 held, restart at frame 6
   BENCH ERROR 1177585587: spectrum channel 0 frame 4 that the channel never completes
   BENCH ERROR 1178759412: ray channel 0 frame 4 that the channel never completes
   BENCH ERROR 1270587307: channel 0 frame 6, the first after the restart, not sent and not in FRAME_DROP

On the mended RTL frame 4 is held, since frame 3 no longer waits on slot 0,
the channel starts again at frame 7, and the test passes with 12 spectra
and 12 rays checked bit-exact. The drain after the release is 2,000 cycles a
finger. Directed runs at ``N`` = 12 and 16, with ``NUM_FINGERS`` edited in a
copy outside the repository, pass ``stall_restart`` and ``long_stall``; at
``N`` = 16 the last packet leaves 17,971 cycles after the release. The
bench's ten runs took 55 s together, over the 40 s that ``signoff`` asks
for (50 s before this test).

The test does not cover frames that find no free bank after the restart,
since the stall ends one flag into frame ``H + 4``, and it stops only one
channel.

4. Top Placement
----------------

The mended netlists moved both outlines. The partition core crossed a
4.80 um width step, so the partition is 921.60 x 1186.92 um and the top
3825.60 x 1912.80 um (Siracusa-MRC Specification, section 8.3, and run
record Outlines at 52% Starting Utilization). The top's first back end on
them failed its global route::

   Metal3          368585        227192           61.64%             2 /  0 / 138
   Metal5          611762        270366           44.19%             2 /  0 / 220
   Total          1677986        761514           45.38%             4 /  2 / 431
   [ERROR GRT-0116] Global routing finished with congestion.

Its placement held 4.38 m of wire (half perimeter) against 3.43 m in
release 1.1, and the picture showed the strip evenly smeared, with none of
release 1.1's clusters. The global placement logs of both runs show the
cause. Below an overflow of about 0.2 the placer gained density only by
pulling clusters apart, with the wire length up 8 to 12% every ten
iterations. Overflow and wire length at ten-iteration steps are listed in
the following table.

==========  ======================  ======================
Step        Release 1.1             First ``mend02``
==========  ======================  ======================
near 0.21   0.2017, 3.307 m         0.2152, 3.330 m
next        0.1954, 3.375 m         0.1673, 3.442 m
next        0.1731, 3.774 m         0.1391, 3.521 m
end         reverted to 0.207,      0.0988, 4.292 m
            3.198 m
==========  ======================  ======================

In release 1.1 the placer's divergence check tripped at +11.8% and reverted
to its snapshot at overflow 0.207, which routed with no overflow. The first
``mend02`` grew in steps of at most 9.1%, which the check let pass, and ran
on to the default target of 0.10. The new core is 2.01 times as wide as it
is tall (1.99 before), and the placer now divides it into 512 x 256 bins in
place of 256 x 256, which changed its path.

The top's global placement now stops at an overflow of 0.2
(``GLOBAL_PLACEMENT_ARGS = -overflow 0.2`` in the top's configuration). It
finished at iteration 2237 (overflow 0.198, 3.311 m), detailed placement
left 3.41 m, and global routing had no overflow (32.28% of the resources,
against 32.16% in release 1.1).

5. Layout Run ``mend02``
------------------------

Run ``mend02`` is ``make signoff SIGNOFF_FLAGS=--release`` of the mended
RTL, with the environment cleared but for ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``, in an empty build
folder. The first make call, of commit 13a4043, built the partition and
ran its release run, and stopped at the top's global route (section 4). The
second, of commit f5796f7, which adds only the top's placement setting,
reused every stage of the partition, whose inputs had not changed, as the
stage keys confirm, and built the top from its placement. It started while
the first call was still running the top's failed sign-off run in the same
build folder, which ended four minutes later, and the second call ran
every step of the top again after it.

The partition's closing stage read +0.618 ns of setup at the slow corner on
the sign-off extraction and two slew violations (0.818 ns at
``u_dump.write_data[25]``, over 0.8 ns). It added 2 cells, resized 4, routed
12 nets again, and left none open in its first pass. The partition's
release run passed 30 checks and failed ``rebuilt`` and ``record``, since
the committed views and figures were release 1.1's. The views were
committed from this run, and a whole ``signoff run --record`` without
``--release`` on the same database passed 31 checks, the kit's extra DRC
rules among them.

The top's tree stage and global route read -0.040 ns of setup at the slow
corner on 2 endpoints after global routing (``u_fft`` and ``u_bcast`` to
``epoch_count``), against -0.057 ns in release 1.1. The routed top had no
routing violation. Its closing stage read -0.249 ns of setup at the slow
corner on the sign-off extraction and 286 slew violations, the worst
1.741 ns at ``place21210/A``. It added 81 cells (73 buffers and 8 hold
delay cells), resized 114, routed 512 nets again, and left none open in its first
pass. The top's back end with its closing stage took 76 min. The top's
release run passed 30 checks and failed ``rebuilt`` and ``record`` (release
1.1's views and figures) and ``levels`` (the partition's own run had
failed). Every own check of both levels passed. The views of both levels,
the recorded figures (``signoff run --record``, the top's with the figure
checks alone) and the pictures were committed from this run.

The figures of both levels against release 1.1 are listed in the following
table.

============================  ============  ============  ============  ============
Figure                        Partition     Partition     Top           Top
                              release 1.1   ``mend02``    release 1.1   ``mend02``
============================  ============  ============  ============  ============
synthesized cells             16,622        16,690        37,488        37,356
die area (um2)                1,095,099     1,093,865     7,347,018     7,317,608
cell area (um2)               493,268       491,619       1,016,960     1,070,120
setup slack, slow (ns)        +0.672        +0.624        +0.139        +0.113
hold slack (ns)               +0.073        +0.047        +0.062        +0.053
workload power (mW)           15.21         14.87         87.21         85.74
static IR drop, ``VDD``       0.22%         0.32%         0.04%         0.04%
wire length (um)              1,248,960     1,261,050     4,075,130     4,019,420
clock transition, worst (ns)  0.247         0.289         0.195         0.207
============================  ============  ============  ============  ============

The flat check of the whole hierarchy read setup +0.113 ns (functional,
slow), hold +0.048 ns (scan shift, fast), clock insertion 2.940 to
3.428 ns on ``clk`` and a skew of 0.489 ns (functional, slow). The scan
shift simulation passed 6 chains of 6,094, 6,098, 6,098, 6,098, 230 and 82
flops (24,700 in all, 68 more than release 1.1). The view check passed 70
items, and the check of each timing view against its netlist passed every
port, the largest difference +17.5 ps at ``m_axis_tdata[38]`` (functional,
fast). The plain sessions passed 12 of 12. The strict antenna check marked
nothing at either level.

The top's mutant survivors in this run were 17 and control mutants 107 and
110. Mutant 110 forces the write of a frame index into the second entry of
``u_fft.g_pending[2]``'s queue while the queue is empty. The second entry is
read only after a later push has written it, so the mutant changes no
output, but the tool did not prove it and the test cannot catch it.

6. Sign-Off Run ``mend02_signoff``
----------------------------------

Run ``mend02_signoff`` is ``make signoff SIGNOFF_FLAGS=--release`` of
commit 4a9e43c, which holds run ``mend02``'s views and recorded figures
and the test ``stall_restart``, on a clean clone with the cleared
environment, over run ``mend02``'s build folder, started at 01:19:25 UTC.
Every layout stage's inputs were those of run ``mend02``, as the stage keys
confirm, so no layout stage ran again. The later commits change documents
only. Both release runs passed::

   SIGNOFF PASS mrc_channel: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS mrc_top: 33 passed; not applicable: frozen

The make call ended at 02:31:38 UTC after 4,333 s with ``signoff.sh: every
step passed`` and status 0. ``rebuilt`` passed 7 of 7 items and ``record``
16 and 17 items at the two levels. The top's release run printed the
following check lines::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 57 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  crossings    6 of 6 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   19 of 19 items passed, 252 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  corners      12 of 12 items passed, 255 s
   PASS  bench        14 of 14 items passed, 285 s
   PASS  macros       11 of 11 items passed, 426 s
   PASS  coverage     3 of 3 items passed, 468 s
   PASS  routing      6 of 6 items passed, 474 s
   PASS  exceptions   3 of 3 items passed, 488 s
   PASS  constrained  19 of 19 items passed, 488 s
   PASS  clocks       19 of 19 items passed, 488 s
   PASS  sdc          23 of 23 items passed, 489 s
   PASS  power        4 of 4 items passed, 498 s
   PASS  gatesim      20 of 20 items passed, 522 s
   PASS  ir           2 of 2 items passed, 565 s
   PASS  lvs          11 of 11 items passed, 744 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  rtl          7 of 7 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 1042 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 250 s
   PASS  record       17 of 17 items passed, 0 s

The bench's ten runs took 55 s together, over the 40 s that
``signoff`` asks for, which makes gate simulation and mutants slow but
fails nothing. The figures of both levels are those of section 5. The
mutants and coverage, with ``stall_restart``, are listed in the following
table.

=======================  ================================  ================================
Figure                   Partition                         Top
=======================  ================================  ================================
mutants, all             93.3% (survivors 18, 20)          96.7% (survivor 17)
mutants, control         95.0% (survivor 92)               90.0% (survivors 107, 110)
coverage, lines          99.1%                             99.7%
coverage, branches       99.0%                             99.5%
=======================  ================================  ================================

The own checks of both levels passed again: floorplan and placement, scan
shift (the top's simulation ran again, 42 min), trunk, clock transition,
strict antenna, the view check and the timing views against their
netlists, flat timing, and the plain sessions.
The kit's extra DRC rules were run on run ``mend02``'s partition (section
5) and not on its top. Density was not checked, and the antenna margin
report was not run.
