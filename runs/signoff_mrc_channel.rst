Sign-Off Run of mrc_channel
===========================

The release runs of both levels are recorded in the run record of each
release (Release 1.0 to Release 1.0.3), and the first whole runs on the
closing stage's databases, of runs ``be14_trunk_repeat`` and
``top14_eco_closing``, in run record Top 03: Closing Stage and Sign-Off of
Both Levels. The sections below record the runs before those.

The whole sign-off command was run on the routed partition of run
``be12_trunk_drawn`` with ``signoff run signoff/mrc_channel.toml -j 4``, in
both modes (``func``, ``shift``) at the three corners of the kit. Its
verdict lines follow, as the command printed them. The ``record`` check
compared the figures with ``runs/signoff.csv`` of ``be11_trunk_fanout``.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  placement    3 of 3 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 127 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  crossings    2 of 2 items passed, 266 s
   PASS  power        3 of 3 items passed, 506 s
   PASS  routing      6 of 6 items passed, 537 s
   PASS  electrical   19 of 19 items passed, 590 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  corners      12 of 12 items passed, 590 s
   PASS  slack        42 of 42 items passed, 590 s
   PASS  macros       7 of 7 items passed, 692 s
   PASS  exceptions   3 of 3 items passed, 744 s
   PASS  constrained  19 of 19 items passed, 744 s
   PASS  clocks       10 of 10 items passed, 744 s
   PASS  sdc          22 of 22 items passed, 744 s
   PASS  ir           2 of 2 items passed, 868 s
   PASS  lvs          10 of 10 items passed, 962 s
   PASS  rtl          6 of 6 items passed, 985 s
   PASS  coverage     3 of 3 items passed, 998 s
   PASS  bench        15 of 15 items passed, 1015 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  mutants      2 of 2 items passed, 1178 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 281 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mrc_channel: 31 passed; not applicable: frozen, rebuilt, levels

The main figures of the run are listed in the following table, beside those
of the previous run.

=========================  =================  =================
Figure                     be11_trunk_fanout  be12_trunk_drawn
=========================  =================  =================
setup slack, slow          +0.641 ns          +0.647 ns
hold slack, fast           +0.085 ns          +0.085 ns
clock latency, slow        1.013 ns           1.014 ns
clock skew, slow           0.147 ns           0.191 ns
port skew, slow            n/a                0.149 ns
clock slew                 36.8 ps            37.9 ps
placed cells               27,335             27,341
utilization after routing  56.7%              56.7%
power, workload, typical   36.4 mW            36.5 mW
IR drop                    0.20%              0.20%
DRC markers                0                  0
lines, branches covered    98.5%, 98.0%       98.5%, 98.0%
mutants caught             93.3%, 95.0%       93.3%, 95.0%
=========================  =================  =================

The clock skew figure of the sign-off command changed from 0.147 ns to
0.191 ns with the same tree, since the port skew item is
now reported apart. Three mutants survive (10, 13 and 91, in
``mrc_finger`` and ``mrc_pingpong``). The bench was not extended for them
in this run, so they remain listed misses.
