RTL Freeze
==========

1. Frozen Source
----------------

The RTL is frozen at commit dedc15f, the last commit that changed ``rtl/``.
The folder's tree object at that commit is
``183789d7e19455f3963fe38279800f955bc7a0ad``, and ``git rev-parse
HEAD:rtl`` gives the same value while the freeze holds.

The comb size is ``NUM_FINGERS = 8`` (``rtl/mrc_pkg.sv``), the smallest
that the specification allows, as run record Comb Size From the First
Synthesis explains.

2. Cell Counts
--------------

The synthesized counts of the frozen RTL are listed in the following table.
They come from ``scripts/cell_count.tcl`` on each level's synthesized
netlist (``make synth``), and match the sign-off size check.

===========  ======  ======  =======  ====  ======  =====================
Level        Cells   Logic   Buffers  Ties  Macros  Cell area (um2)
===========  ======  ======  =======  ====  ======  =====================
mrc_channel  22,141  22,133  6        2     2       367,407
mrc_top      46,029  46,018  9        2     4 + 4   761,469
===========  ======  ======  =======  ====  ======  =====================

The top holds four frame memories and the four channel
partitions. All levels together hold 134,593 synthesized cells.

3. What Called for the Last Changes
-----------------------------------

The whole sign-off run of the routed partition asked for no RTL change. Its
misses were in the layout (rows cut flush with the memories), in the
configuration (scan and the unread ``test_mode`` port not declared) and in
the bench, which judged the stream before the first reset in the gate-level
runs that start from all ones. The changes that these runs called for are
listed in ``signoff/pending`` while open.

Longer paths that the flow reported at placement (the code word from the
Doppler model, the broadcast counters, the drop counters) meet timing after
repair, so they were left as they are.

4. Later Changes
----------------

An RTL change after the freeze needs a reason from a report, a review
finding or a failing test, and is recorded here with it.
