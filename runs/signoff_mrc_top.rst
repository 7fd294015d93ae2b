Sign-Off Run of mrc_top
=======================

The release runs of both levels are recorded in the run record of each
release (Release 1.0 to Release 1.0.3), and the first whole runs on the
closing stage's databases, of runs ``be14_trunk_repeat`` and
``top14_eco_closing``, in run record Top 03: Closing Stage and Sign-Off of
Both Levels. The sections below record the runs before those.

1. Run top12_trunk_drawn
------------------------

The whole sign-off command was started on the routed top of run
``top12_trunk_drawn`` with ``signoff run signoff/mrc_top.toml -j 12``, with
the partition views of ``be12_trunk_drawn``, whose own whole run ended in
``SIGNOFF PASS``. The lines below are those that it had printed when this
record was written. The ``drc``, ``faults``, ``levels``, ``goals`` and
``record`` checks had not ended, so the run has no verdict line.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  antenna      1 of 1 items passed, 62 s
   PASS  placement    3 of 3 items passed, 84 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  crossings    6 of 6 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 200 s
   OPEN  electrical   17 of 19 items passed, 201 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  corners      12 of 12 items passed, 208 s
   PASS  macros       11 of 11 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  constrained  19 of 19 items passed, 372 s
   PASS  clocks       19 of 19 items passed, 372 s
   PASS  exceptions   3 of 3 items passed, 372 s
   PASS  sdc          23 of 23 items passed, 373 s
   PASS  gatesim      24 of 24 items passed, 479 s
   PASS  power        4 of 4 items passed, 638 s
   FAIL  routing      5 of 6 items passed, 706 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  mutants      2 of 2 items passed, 809 s
   PASS  rtl          7 of 7 items passed, 934 s
   PASS  lvs          11 of 11 items passed, 1029 s

The failed and open items were the following.

::

   fail rules/Cut_Short/Via4: 2 in .../routing/violations.txt: clktrunk_e_1_net at 2951.040 462.840 um, clktrunk_w_1_net at 979.680 459.480 um
   fail slew/func/slow_1p08V_125C: 15 pins over; worst place33478/A 1.064 ns (at most 0.8), place33388/A 1.064 ns (at most 0.8)

The cut shorts come from two drops of one trunk net that left the spine at
one point (run record Top 02). The slew misses are
new with this placement: nine pins of one reset net behind ``fanout38859``,
which also reaches ``u_chan3/rst_n``, at 1.06 ns, and six other pins at 0.82
to 0.84 ns. The frame memory input of ``top10_signoff_fixes`` is not among
them. The timing figures of the run's own ``sta.tsv`` files are listed in
the following table, in ns.

==============  =========  ========
Mode, corner    Setup WNS  Hold WNS
==============  =========  ========
func, slow      +0.161     +0.278
func, typical   +1.214     +0.204
func, fast      +1.395     +0.099
shift, slow     +6.277     +0.214
shift, typical  +7.310     +0.176
shift, fast     +7.817     +0.058
==============  =========  ========

2. Run top10_signoff_fixes
--------------------------

The whole sign-off command was run on the routed top of run
``top10_signoff_fixes`` with ``signoff run signoff/mrc_top.toml -j 6
--record``, in both modes (``func``, ``shift``) at the three corners of
the kit, with the partition's routed views of run ``be11_trunk_fanout``. Its
verdict lines follow, as the command printed them. The two misses stand in
``signoff/pending`` with their causes.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  bench        16 of 16 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 242 s
   FAIL  electrical   17 of 19 items passed, 242 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  corners      12 of 12 items passed, 244 s
   PASS  crossings    6 of 6 items passed, 250 s
   PASS  macros       11 of 11 items passed, 301 s
   PASS  clocks       19 of 19 items passed, 416 s
   PASS  constrained  19 of 19 items passed, 416 s
   PASS  exceptions   3 of 3 items passed, 416 s
   PASS  sdc          23 of 23 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 534 s
   PASS  routing      6 of 6 items passed, 542 s
   PASS  power        4 of 4 items passed, 611 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  gatesim      24 of 24 items passed, 748 s
   PASS  lvs          11 of 11 items passed, 785 s
   PASS  rtl          7 of 7 items passed, 1508 s
   PASS  mutants      2 of 2 items passed, 1926 s
   FAIL  drc          3 of 4 items passed, 3947 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 194 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mrc_top (not signed off): 29 passed; failed: drc, electrical; not applicable: frozen, rebuilt, record

The failing items were the following::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_frame_store.g_memory[2].u_sram.u_macro/A_DIN[19] 0.6333 ns (at most 0.5952)
   fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (3439.28, 199.54) ...

The main figures of the run are listed in the following table. The command
wrote them to ``runs/signoff.csv`` as well.

=========================  ===================
Figure                     top10_signoff_fixes
=========================  ===================
setup slack, slow          +0.134 ns
hold slack, all corners    +0.069 ns
clock latency, slow        2.414 ns (top registers)
clock skew, slow           0.314 ns (top registers)
clock slew, typical        38.6 ps
placed cells               64,457
power, workload, typical   205.3 mW
IR drop                    0.09%
DRC markers                4
cells of all levels        134,550
=========================  ===================

The command times the top against the partition's Liberty views, so its
clock figures count only the top's own registers. The figures across the
hierarchy come from ``make check-flat`` on the same database with this
run's parasitics: insertion 2.744 ns at the latest register and skew
0.305 ns at the slow corner, setup +0.134 ns and hold +0.052 ns in every
mode and corner.
