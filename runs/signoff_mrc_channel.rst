Sign-Off Run of mrc_channel
===========================

The whole sign-off command was run on the routed partition of run
``be11_trunk_fanout`` with ``signoff run signoff/mrc_channel.toml -j 6
--record``, in both modes (``func``, ``shift``) at the three corners of
the kit. Its verdict lines follow, as the command printed them.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 33 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  crossings    2 of 2 items passed, 63 s
   PASS  routing      6 of 6 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  corners      12 of 12 items passed, 201 s
   PASS  electrical   19 of 19 items passed, 201 s
   PASS  slack        42 of 42 items passed, 201 s
   PASS  lvs          10 of 10 items passed, 270 s
   PASS  exceptions   3 of 3 items passed, 361 s
   PASS  constrained  19 of 19 items passed, 361 s
   PASS  clocks       10 of 10 items passed, 361 s
   PASS  sdc          22 of 22 items passed, 361 s
   PASS  macros       7 of 7 items passed, 398 s
   PASS  coverage     3 of 3 items passed, 399 s
   PASS  bench        15 of 15 items passed, 484 s
   PASS  power        3 of 3 items passed, 489 s
   PASS  rtl          6 of 6 items passed, 501 s
   PASS  ir           2 of 2 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 742 s
   PASS  mutants      2 of 2 items passed, 869 s
   PASS  drc          3 of 3 items passed, 951 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   PASS  faults       5 of 5 items passed, 202 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrc_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

The main figures of the run are listed in the following table. The command
wrote them to ``runs/signoff.csv`` as well.

=========================  =================
Figure                     be11_trunk_fanout
=========================  =================
setup slack, slow          +0.641 ns
hold slack, fast           +0.085 ns
clock latency, slow        1.013 ns
clock skew, slow           0.147 ns
clock slew, typical        36.8 ps
placed cells               27,335
utilization after routing  56.7%
power, workload, typical   36.4 mW
IR drop                    0.20%
DRC markers                0
lines, branches covered    98.5%, 98.0%
mutants caught             93.3%, 95.0% of control
=========================  =================
