Checks 02: Flat Timing on Each Level's Sign-Off Extraction
==========================================================

1. Change
---------

``make check-flat`` read the partition's hand-off views, the kit's nominal
extraction scaled by 1.12 and 0.88, for the four partition copies. It now
reads what each level's own sign-off run wrote: the netlist from the routed
layout (``layout/final.v``) and the extraction of each corner
(``parasitics/CORNER.spef``), the partition's read with ``read_spef -path``
once for each of ``u_chan0`` to ``u_chan3``. Each mode and corner is a
session of its own (six in all), and clock insertion and skew come from the
same session as setup and hold. Beside each session the partition is timed
alone on the same files, so that the hold between its own registers can be
set against its flat figure. A new item checks that every partition pin is
connected, driven and loaded, and the run fails when an input file changes
while the sessions run.

2. Bad Inputs
-------------

The check was seen failing on three bad inputs.

::

   FAIL flat_timing.inputs missing file .../dev_bad_spef/parasitics/slow_1p08V_125C.spef for func_slow_1p08V_125C
   FAIL flat_timing.boundary.func.slow_1p08V_125C 864 pins, 1 open, undriven or unloaded {u_chan0/bc_epoch undriven}
   FAIL flat_timing.inputs .../dev_stamp/final.v changed while the sessions ran

On the netlist with one partition pin left open, setup and hold still
passed. Only the boundary item caught it.

3. Results
----------

The check was run on the sign-off outputs of ``be12_trunk_drawn`` and
``top12_trunk_drawn`` (``make check-flat``, two jobs, 0 failures). The
figures are listed in the following table, in ns.

==============  =========  ========  =================  ===========
Mode, corner    Setup WNS  Hold WNS  clk insertion max  clk skew
==============  =========  ========  =================  ===========
func, slow      +0.161     +0.278    2.730              0.321
func, typical   +1.214     +0.204    1.661              0.190
func, fast      +1.395     +0.099    1.197              0.142
shift, slow     +6.277     +0.158    2.730              0.326
shift, typical  +7.310     +0.146    1.661              0.190
shift, fast     +7.817     +0.042    1.197              0.144
==============  =========  ========  =================  ===========

The limits are 5.1 ns of insertion and 0.7 ns of skew. The gated ``aclk``
reaches its 230 registers 2.404 to 2.520 ns after the slow corner's edge,
with 0.116 ns of skew. The hold between a partition's own registers is
0.363, 0.217 and 0.108 ns flat at the slow, typical and fast corners, on a
scan path from ``u_pingpong.bank_captured[11]``, which is the figure of the
partition timed alone on the same files. The hierarchy therefore takes
nothing from the partition's internal hold margin. The partition's own
sign-off reads 0.085 ns at the fast corner, on a path from its
``scan_in[2]`` port that becomes a top-level path when flat.
