Top 03: Closing Stage and Sign-Off of Both Levels
=================================================

This record covers runs ``be14_trunk_repeat`` (partition) and
``top14_eco_closing`` (top), and the closing stage that ``make signoff`` now
runs on each level.

1. Partition be14_trunk_repeat
------------------------------

The partition was routed again from its tree database with the trunk script
that keeps a net's drops two tracks apart, at six threads as before. Its
DEF and netlist are byte-identical to those of ``be12_trunk_drawn``, since
the partition draws one trunk net with one cell pin.

The closing stage then extracted the routed partition with a
parasitics-only run of its sign-off file, found no slew, capacitance, fanout,
setup or hold miss on that extraction, and wrote the database again
unchanged. The views written from the stage's database are byte-identical
to those of ``be12`` (LEF, netlist, SDC and the three Liberty files; the GDS
differs in its time stamps only).

::

   slow    before         0.647     0.000    0.307     0     0       0  _19605_/A 0.7457/0.8000
   Nothing needed fixing. The database is the source database, written again unchanged.

The whole sign-off run on the stage's database ended as follows, with the
figures written to ``runs/signoff.csv``. It was run twice, the second time
with the bench of section 6, which it passed.

::

   SIGNOFF PASS mrc_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: ... setup_slack_ns=0.64717 hold_slack_ns=0.084786 timed_endpoints=25452 ...

After both runs, a ``make views`` that named the stages as prerequisites
ran the partition's closing stage again, since its key follows the stage's
script, which section 4 changed. It was stopped, and the stage was run to
its end: it again found nothing to fix, and its DEF and netlist are
byte-identical to the flow's, so the signed-off files were replaced by equal
ones. The views were then written with the stages named as built
(``VIEWS_STAGES=``).

2. Top top14_eco_closing: Trunk Cells Apart
-------------------------------------------

With the drops of a net two tracks apart, global route stopped in the
trunk script:

::

   trunk_route.tcl: no free access point on clktrunk_ew_0/A of clktrunk_e_1_net, last blocked by Metal4 VSS at (2951.66 468.57) (2953.59 468.87)

``clktrunk_ee_0`` and ``clktrunk_ew_0`` stand two rows apart at one x, both
driven by ``clktrunk_e_1``. Once the first input had taken its column, no
point of the second lay 0.96 um from it and clear of the Metal4 strap.
``route_pre.tcl`` now moves the cell that finds no column along its row until
the whole net has its columns. Two cells moved, by 0.96 um each.

::

   route_pre.tcl: clktrunk_ww_0 moved -0.96 um along its row, clear of the drops of clktrunk_w_1_net
   route_pre.tcl: clktrunk_ew_0 moved -0.96 um along its row, clear of the drops of clktrunk_e_1_net
   trunk_route.tcl: 29 trunk nets drawn, 7759.8 um on Metal4 and Metal5

Global route ended with no overflow, and detailed route with 0 violations.
The trunk check passes on all 29 nets. The routing and DRC checks of
sign-off on this database passed, apart from the two pending rows that
nothing failed under any more (Metal4 spacing and NW.b1). The four NW.b1
markers of ``top10`` are gone with the cut-back rows of the floorplan.

::

   FAIL  routing      6 of 7 items passed, 479 s
           fail pending/rules/Metal_Spacing/Metal4: nothing fails under the pending row mrc_top:routing:rules/Metal_Spacing/Metal4: remove the row
   FAIL  drc          3 of 4 items passed, 4510 s
           fail pending/rule/NW.b1: nothing fails under the pending row mrc_top:drc:rule/NW.b1: remove the row

The placement of ``top14`` is byte-identical to that of ``top12``. It was
made with a line ``set_max_transition 0.8`` added to both top SDC files,
which repeated the limit that ``mrc_apply_grade`` already sets. The line was
removed again, and placement with and without it gave the same database.

3. Cause of the Slew Misses
---------------------------

The nine pins over 1.0 ns of ``top12`` sit on one net, driven by
``fanout38859``, an ``sg13g2_buf_1`` that the global route stage's
``repair_design`` inserted to split a reset net of fanout 9. Its net spans
464 x 331 um. The flow estimated its slew at 0.955 ns at global route, but
the stage's repair does not visit the nets that its own buffers drive. A
second ``repair_design`` on the global route database, in a session of its
own, fixed it with one buffer and one resized cell. The five other pins
were at 0.82 to 0.84 ns on sign-off's extraction, within the flow's margin on
its own estimate. Both kinds are left to the closing stage, which sees
sign-off's extraction.

4. Closing Stage on top14
-------------------------

The stage extracted the routed top with a parasitics-only run (184 s),
found 15 pins over the slew limit, resized four drivers and added one
buffer, and routed 17 nets again, with the 29 trunk nets held as special
wiring. Detailed route went from 23 to 0 violations in four passes. The
stage took 19 minutes in all at four threads.

::

   corner  stage       setup_ns    tns_ns  hold_ns  slew   cap  fanout  worst slew pin ns/limit
   slow    before         0.056     0.000    0.013    15     0       0  place33478/A 1.0647/0.8000
   slow    after          0.403     0.000    0.069     0     0       0  place31100/A 0.6758/0.8000
   fast    after          1.379     0.000    0.099     0     0       0  u_frame_store.g_memory[2].u_sram.u_macro/A_ADDR[5] 0.0910/0.3800

   cells resized: 4
     store_data\[28\]$_DFFE_PP_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
     u_axil.overflow_seen$_DFF_PN0_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
     fanout38859 sg13g2_buf_1 -> sg13g2_buf_2
     fanout38852 sg13g2_buf_1 -> sg13g2_buf_2

The stage's rows read its own session with three corners loaded, so only
the sign-off run judges the result. The first whole sign-off run on the
stage's database passed ``electrical``, apart from the pending row that
nothing failed under, but failed ``routing``:

::

   fail rules/Min_Area/Metal2: 8573 in .../routing/violations.txt: _00014_ at 611.040 482.580 um, ...
   fail rules/Min_Area/Metal3: 1036 in .../routing/violations.txt: ...
   fail rules/Min_Area/Metal4: 270 in .../routing/violations.txt: ...
   fail rules/Metal_Spacing/Metal2: 12 in .../routing/violations.txt: _38410_ at 2411.997 503.370 um, ...

Net ``_00014_`` lies far from every change. In the flow's DEF its wire
carries two ``RECT`` patches, the router's minimum-area fill; in the stage's
DEF the same path is written as one ordered wire without them. The stage
wrote its database after the flow's extraction for its own figures, and
``extract_parasitics`` rewrites every net's wire in its own order. The
stage now writes its database before that extraction, and was run again.
The run was stopped, and so was the run's DRC check.

5. Sign-Off of the Top
----------------------

The closing stage was run again with the corrected script. It made the
same changes, and its netlist is byte-identical to the first attempt's, so
the top's scan shift simulation, run on the first attempt's netlist, stands:
all six chains shifted with 0 mismatches in 4,820 s of Icarus. Its DEF now
keeps the router's patches.

The whole sign-off run on the stage's database,
``signoff run signoff/mrc_top.toml -D results=... -j 10 --record``, took
85 minutes and ended in ``SIGNOFF PASS``. It was run
after the partition's second whole run had ended, since the top's ``lvs``
reads the partition's sign-off report: an earlier top run, started while the
partition's run was rewriting that report, read it as missing.

::

   PASS  electrical   19 of 19 items passed, 198 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  lvs          11 of 11 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 4857 s
   PASS  faults       5 of 5 items passed, 228 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=205.45 period_ns=8.695 setup_slack_ns=0.16125 hold_slack_ns=0.058544 timed_endpoints=34032 ...
   SIGNOFF PASS mrc_top: 31 passed; not applicable: frozen, rebuilt, record

The timing figures of the run's ``sta.tsv`` files are listed in the
following table, in ns. They equal those of ``top12``.

=====  ==========  =======  =======
Mode   Corner      Setup    Hold
=====  ==========  =======  =======
func   slow        +0.161   +0.278
func   typical     +1.214   +0.204
func   fast        +1.395   +0.099
shift  slow        +6.277   +0.214
shift  typical     +7.310   +0.176
shift  fast        +7.817   +0.059
=====  ==========  =======  =======

The own checks on these databases:

- ``make check-flat`` on both levels' sign-off extraction: 78 items passed.
  Setup +0.161 ns (func, slow), hold +0.042 ns (shift, fast), latest
  register clock 2.729 ns against 5.1 ns, skew 0.326 ns (shift, slow) and
  0.321 ns (func, slow) against 0.7 ns. The partition's internal hold is
  0.108 ns flat at the fast corner, the same as alone. 12 minutes.
- ``make check-trunk``: 3 segments in the partition and 29 nets at the top,
  none off the rule.
- ``make check-scan``: 4 chains of the partition (4,167 flops) and 6 chains
  of the top (24,153 flops), 0 mismatches.
- ``make check-channel`` and ``make check-top``: 148 items passed, among
  them utilization 51.87% and 51.92%, channels of 40 um, pin sides, macro
  orientation, chains and routing layers.
- ``make xstate`` and ``make check-reset-assert``: pass.
- ``make views`` (5 minutes) and ``make check-views``: 43 items passed. The
  check was seen to fail on a copy of the top's LEF with ``PIN
  m_axis_tlast`` deleted (``FAIL mrc_top.lef: 1 RTL ports missing
  (m_axis_tlast)``) and on a top GDS with the ``mrc_channel`` cell emptied.

6. Bench and Surviving Mutants
------------------------------

The bench gained two phases, written from the specification.

- In ``axi_resets``, epochs of one sample, with the sample clock stopped
  and stretched, on channels with fixed carrier words. The epoch flags come
  11 and 12 cycles apart. This catches partition mutant 10, a finger's
  carrier word compare stuck at one bit.
- In ``stall``, the sink holds a ray packet header of channel 0 while frames
  keep filling the prompt banks. This catches partition mutant 13 (a bank
  cleared on the other's release) and top mutant 99 (frames passed while the
  tracker is busy).

Both whole sign-off runs of section 1 and this section passed ``bench``
and ``mutants`` with this bench: 30 of 30 drawn mutants caught in the
partition, 27 of 30 at the top, and 19 of 20 control mutants at each level.

Two scoreboard corrections came with them. Epochs whose boundaries the
model cannot tell stay out of the shared epoch table, where they gave 26
false errors on the unchanged RTL, and a spectrum or ray packet of a closed
frame is accepted ahead of its dumps, since the interface leaves the order
between packet kinds free.

Five mutants still survive, and no test was found that shows them at the
ports within the specification:

- Partition 91 (``read_bank`` stuck at 1 in the bank enable) changes the
  partition's ``buf_rdata`` only in idle cycles, which the top reads only
  with ``buf_rvalid``. Only a bench of the partition alone could see it.
- Top 8, 16 and 104 (``skid_valid``, a synchronizer's ``stage2`` and
  ``sample_valid`` never reset) each load a cleared value on the first clock
  edge inside their reset, and every reset of the functional mode spans
  such an edge.
- Top 29 (a finger's ``sums`` never reset) is rebuilt from zero by the
  starting sample before any capture reads it.

Weakness found while writing these tests: a carrier word takes 18 cycles to
load after the epoch flag, so in an epoch of one sample, with the next flag
sooner than that, fingers far from the centre keep the previous epoch's word
for that sample. The unchanged RTL showed it with a nonzero first Doppler
derivative. The phase above uses fixed words. The RTL is frozen, and the
specification names no minimum flag spacing in clock cycles.
