==========================================
Siracusa-MRC Specification
==========================================

Siracusa-MRC is the four-channel multiray Doppler-comb correlator of a LEO
weather satellite's radio-occultation receiver. It sits between the GNSS front
end and the DMA fabric. Each channel follows one setting or rising satellite
on the limb antenna in open loop, with a comb of correlator fingers at fixed
frequency offsets around a model Doppler that software loads as polynomial
coefficients. A shared FFT turns each finger's 32 prompt dumps into a power
spectrum, and a ray tracker reports up to four spectral peaks per frame and
recenters the comb when the energy drifts toward its edge. The block is built
in IHP SG13G2 for 115 MHz at the slow corner (1.08 V, 125 C) with end-of-life
derates for a 15-year orbit life.

Ports, registers and packet formats are given in the Siracusa-MRC Interface.
This document gives the function, bit for bit, and the physical plan.

1 Organization
==============

The block has two levels. ``mrc_channel`` is a hardened partition, placed
four times as ``u_chan0`` to ``u_chan3``. ``mrc_top`` holds the rest. The
comb size is ``NUM_FINGERS`` (``N``) in the package ``mrc_pkg``, accepted from
8 to 16 and set to 8, the value whose cell count is nearest the planned 80,000
cells (every value in the range exceeds it). A frame holds ``B = 32 N`` bins.

The units of the partition are listed in the following table.

====================  ================================================================
Unit                  Function
====================  ================================================================
``mrc_finger``        carrier NCO, carrier and code wipe-off, six sums (x ``N``)
``mrc_code_gen``      C/A code generator and half-chip code NCO
``mrc_doppler``       model Doppler by forward differences, comb offset, recenter
``mrc_dump``          epoch capture, dump record serializer, prompt writes
``mrc_pingpong``      two prompt buffers, bank state, ``buf_`` read port
``mrc_chan_regs``     channel registers on the ``cfg_`` bus
====================  ================================================================

The units of the top are listed in the following table.

====================  ================================================================
Unit                  Function
====================  ================================================================
``mrc_smp_fifo``      asynchronous sample FIFO, ``smp_clk`` to ``clk``
``mrc_bcast``         slot counter, epoch tagging, frame marking, broadcast registers
``mrc_fft``           32-point FFT, power and bin scaling
``mrc_frame_store``   four frame memories and their arbitration
``mrc_tracker``       peak search, centroid and spread, edge energy test, recenter
``mrc_stream``        packet builder and arbiter on ``m_axis_``, drop counters
``mrc_axil``          AXI4-Lite slave, global registers, register bus to the core
====================  ================================================================

The wrappers ``mrc_sram_512x32``, ``mrc_sram_512x64``, ``mrc_clk_gate``,
``mrc_clk_div2``, ``mrc_sync`` and ``mrc_rst_sync`` hold every SRAM, clock
gate and synchronizer.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The clocks are listed in the following table.

=============  ==========  =========  ====================================================
Clock          Frequency   Period     Source
=============  ==========  =========  ====================================================
``clk``        115 MHz     8.695 ns   port, from the chip clock generator
``aclk``       57.5 MHz    17.39 ns   ``clk`` gated by the registered ``aclk_phase``
``smp_clk``    16.368 MHz  61.09 ns   port, asynchronous to ``clk``
=============  ==========  =========  ====================================================

``mrc_clk_div2`` registers ``aclk_phase`` with no reset and enables its clock
gate with the inverted register, so the gate passes exactly the ``clk`` edges
on which the fabric's AXI clock rises. The divider runs through every reset.
In scan shift the gate's test enable holds it open, so ``aclk`` equals
``clk``.

2.2 Transfers Between Clocks
----------------------------

Paths between ``aclk`` and ``clk`` are synchronous and fully timed. Two rules
make them correct as well. A ``clk`` register that ``aclk`` logic reads is
loaded only in a ``clk`` cycle that does not end on an ``aclk`` edge, and then
holds for at least two cycles. A request from ``aclk`` logic into ``clk`` logic
is qualified by the phase, so it acts in exactly one ``clk`` cycle.

The only asynchronous crossing is ``smp_clk`` to ``clk``, in the sample FIFO.
Its pointers are Gray coded and pass through two-stage synchronizers, and its
words are read only once the synchronized write pointer shows them.

2.3 Resets
----------

``rst_n`` resets the core domain and all four partitions, ``aresetn`` the
``aclk`` domain and ``smp_rst_n`` the ``smp_clk`` domain. Each passes an
``mrc_rst_sync`` in the top, which releases it on the second edge of its
domain's clock.

``rst_n`` and ``aresetn`` are also asserted on that second edge, not at once.
The core and ``aclk`` domains read each other's registers while one of them
runs, so each must clear on a clock edge for those transfers to stay timed. A
register cleared asynchronously could be sampled half cleared by the domain
that is still running. The handshake outputs follow the port at once instead.
The AXI4-Lite ``READY`` and ``VALID`` outputs are gated by ``aresetn`` and
``m_axis_tvalid`` by ``rst_n``, so no transfer is made or answered while a
port reset is low. Requests from the ``aclk`` domain are blocked in the core
from the second ``clk`` edge after ``aresetn`` falls, before the ``aclk``
registers clear.

``smp_rst_n`` is asserted asynchronously, since ``smp_clk`` may stop, and is
released on the second ``smp_clk`` edge. Its domain reaches the core only
through the sample FIFO's synchronizers. In test mode each ``mrc_rst_sync``
passes its raw reset through a mux cell, so scan shift never resets the flops
it loads.

2.4 One Reset Alone
-------------------

The outcome of each reset asserted alone is listed in the following table.
Every reset must be low for at least 300 ns. This covers the two ``aclk``
edges of the AXI domain's synchronizer (35 ns), two ``smp_clk`` edges on both
sides of the sample FIFO (125 ns each way), and the longest access that the
core can hold when ``aresetn`` falls. A channel register access takes 14
``clk`` cycles. A frame memory read waits behind FFT writes and tracker reads,
which come at most every fourth cycle, and spectrum reads, at most every other
cycle. All three can meet on one memory after a long stall of the stream, and
then hold the read for up to 35 cycles, the span of one finger's eight FFT
writes. The core accepts an access at most 2 cycles after ``aresetn`` falls and
clears the read's response at most 42 cycles later, 383 ns after the fall. The
slave looks for the response to its next access no earlier than 10 cycles
after ``aresetn`` rises, 387 ns after the fall, so an old response is never
taken for a new access.

==============  ======================================================================
Reset           Outcome
==============  ======================================================================
``rst_n``       The core, the partitions and both sides of the sample FIFO are
                cleared. Sample, epoch and frame counts restart at 0, all channels
                become idle, and ``m_axis_tvalid`` is 0. The AXI4-Lite slave answers
                every core, channel or frame memory access with SLVERR and data 0,
                and completes one outstanding at the reset in the same way, except
                that one that the core finished before the second ``clk`` edge
                after the fall may complete normally. Global registers stay
                accessible and keep their values.
``aresetn``     The AXI4-Lite slave and the global registers are reset. The slave
                accepts nothing until ``aresetn`` rises. The core keeps running and
                uses the global registers' reset values from then on. An access that
                the core accepted before the reset is completed there while
                ``aresetn`` is still low, and its response is discarded, so it can
                never answer an access after the reset.
``smp_rst_n``   Both sides of the sample FIFO are cleared and FIFO_OVF falls. The
                core keeps running, and the samples that were in the FIFO are lost.
                The sample count is not reset.
==============  ======================================================================

After either reset that clears the FIFO, its read side stays empty until it
has seen both pointers at zero, so no stale or half-synchronized pointer
produces samples.

2.5 Modes
---------

There are two modes. In ``func`` the three clocks run at the periods of
section 2.1, ``test_mode`` is 0, and ``scan_en`` is 0. In ``shift``
``test_mode`` and ``scan_en`` are 1, and the tester drives ``clk`` and
``smp_clk`` at 25 MHz (40 ns).

3 Sample Path
=============

3.1 Sample FIFO
---------------

The sample FIFO holds 8 samples. It writes ``smp_data`` on every ``smp_clk``
edge while both ``smp_rst_n`` and ``rst_n`` are released and the FIFO is not
full. A sample that finds it full is dropped and sets FIFO_OVF.

3.2 Slots
---------

The core works in slots of exactly 7 cycles. A slot starts when the slot
counter is 0 and the FIFO is not empty. It then reads one sample and counts to
6 and back to 0. An empty FIFO delays the next slot start for all channels
together. With ``smp_clk`` at 61.09 ns this happens about once in 271 slots.

3.3 Epoch Tagging
-----------------

``epoch_ms`` is registered at the pin. Its pulse tags the first sample read
from the FIFO in a cycle after the pulse was registered. If no slot starts
before the next pulse, the two pulses tag the same sample and count as one
epoch. Let ``W`` be the number of samples written before the ``clk`` edge on
which ``epoch_ms`` is sampled high. The tagged sample's index then lies in
``[W - 9, W + 1]``, since the FIFO and its synchronizers hold at most 9
samples and one may be in flight.

Epochs are counted from 0 after the core reset. Epoch ``e`` belongs to frame
``F = e div 32`` at epoch slot ``j = e mod 32``. The first sample of epoch
``32 F`` carries the frame flag as well.

3.4 Broadcast
-------------

The FIFO read register at the west end of the strip is cycle 0. The first
broadcast register sits at the centre of the strip (cycle 1), and four copies
of the second sit by each partition's ``bc_`` pins (cycle 2). The partition's
input register is cycle 3, so every partition sees each sample and its flags
in the same cycle, 3 cycles after the FIFO read. Samples that arrive before
the first epoch after reset are counted but not used.

4 Channel Function
==================

4.1 Start and Stop
------------------

A channel is idle after reset. Writing CTRL.EN to 1 arms it, and it starts at
the next sample that carries the frame flag. At the start it loads the
"start" registers, loads the Doppler state from the shadow coefficients,
clears a pending commit, and sets the comb offset, the pending recenter
steps, every carrier phase and every sum to 0. The starting sample is the
first of the channel's first epoch.

At every later epoch flag the channel captures and dumps the epoch just
ended. If CTRL.EN is 0 at that flag, the channel then becomes idle and
accumulates no more. A frame that a stop cuts short is never marked full.

4.2 Doppler Model
-----------------

The Doppler state is four 48-bit registers ``D0`` to ``D3``, two's complement
with 16 fractional bits. Let ``D(e)`` be the state used in the channel's epoch ``e``,
counted from 0 at its start. At the start ``D(0)`` is the shadow set. At each later epoch flag,
if a commit is pending, ``D`` is loaded from the shadow registers and the
"start" registers are taken again. Otherwise it steps by forward differences,
with every sum using the old values and wrapping at 48 bits::

    D0 <= D0 + D1
    D1 <= D1 + D2
    D2 <= D2 + D3

The model carrier word of the epoch is ``f(e) = D0(e)[47:16]``, in units of
``2^-32`` of the sample rate per sample, signed. A commit leaves the code
generator's state alone, so CODE_INIT and CODE_PHASE act only at the start.

4.3 Comb and Recenter
---------------------

The comb offset ``r(e)`` is a signed count of finger steps. It is 0 at the
start. Recenter commands add their steps into a pending sum that saturates at
-128 and 127. At each later epoch flag::

    r(e) = clamp(r(e-1) + pending, -RC_MAX, RC_MAX)

and the pending sum is cleared. A command in the same cycle as the flag is
included. At a commit the clamp uses the RC_MAX that the commit takes. With
``S = COMB_STEP`` (zero-extended), the carrier word of finger ``k`` (0 to
``N - 1``) in epoch ``e`` is, modulo 2^32::

    c(e)    = f(e) + r(e) * S
    w_k(e)  = c(e) + (k - N/2) * S

``c(e)`` is the comb centre word reported in each dump record.

4.4 Code Generator
------------------

The generator holds two 10-stage registers ``G1`` and ``G2`` (stage ``i`` in
bit ``i - 1``), a half bit ``h``, three chips ``E``, ``P`` and ``L``, and a
32-bit half-chip phase ``q``. The chip of a state is::

    chip = G1[10] ^ G2[TAP_A] ^ G2[TAP_B]

One code step shifts both registers toward stage 10 and feeds stage 1 with
``G1[3] ^ G1[10]`` and ``G2[2] ^ G2[3] ^ G2[6] ^ G2[8] ^ G2[9] ^ G2[10]``.
At the start ``G1`` and ``G2`` are loaded from CODE_INIT, ``q`` from
CODE_PHASE, ``h`` is 0, and ``E``, ``P`` and ``L`` are all the chip of the
loaded state.

Each sample uses the current ``E``, ``P`` and ``L``. After it, ``q`` advances
by the code word of its epoch::

    u(e) = CODE_RATE + (AID ? (f>>>10) + (f>>>12) + (f>>>14) + (f>>>16) : 0)

where ``f = f(e)`` and every term is a 32-bit signed value, summed modulo 2^32.
When the unsigned sum ``q + u(e)`` carries out of bit 31, a half-chip tick
occurs: ``L`` takes ``P`` and ``P`` takes ``E``. Then, if ``h`` is 1, the code
steps once and ``E`` takes the new chip. ``h`` toggles at every tick.

4.5 Finger
----------

Each sample selects antenna port A (CTRL.ANT = 0) or B, and maps its I and Q
bits to the levels of the Siracusa-MRC Interface, section 1.1. Finger ``k``
holds a 32-bit carrier phase ``phi``. For each sample, with
``p = phi[31:29]`` and the carrier tables::

    COS = { 2,  1, -1, -2, -2, -1,  1,  2 }
    SIN = { 1,  2,  2,  1, -1, -2, -2, -1 }

the wiped sample is::

    iw = I * COS[p] + Q * SIN[p]
    qw = Q * COS[p] - I * SIN[p]

Each chip gives ``+1`` for 0 and ``-1`` for 1. The six sums add ``iw`` and
``qw`` times the early, prompt and late chip values. The sums are 20 bits and
wrap. After the sample, ``phi`` advances by ``w_k(e)`` of the sample's epoch,
in one cycle. ``phi`` is 0 at the start and runs on across epochs.

4.6 Dump Record
---------------

At each epoch flag after the start, the six sums of every finger are captured
and cleared, and a dump record of the ended epoch is built with its first
sample index, sample count, ``r(e)``, ``c(e)`` and epoch index. The record
leaves on ``dmp_`` if the previous record has been sent, and is dropped and
counted otherwise.

4.7 Prompt Buffer
-----------------

Two banks of 512 words collect the prompt sums. The dump of epoch ``e``, in
frame ``F`` at slot ``j``, writes for each finger ``k`` the word::

    bank (F mod 2), address 32 k + j  <=  { sat16(PQ >>> PSHIFT), sat16(PI >>> PSHIFT) }

where ``sat16`` saturates to -32,768 and 32,767. The bank is chosen by the
dump's frame, not by the frame in progress, so the writes of slot 31, which
fall after the frame boundary, still land in their own frame. If a frame's
bank still holds an unreleased frame when the frame's slot-0 dump arrives,
the frame is dropped. The bank is marked full after the last write of slot
31. ``buf_full`` is high while a bank is full, reads go to the oldest full
bank, and the read of address ``32 N - 1`` releases it. A frame marked full
while the other bank is full lowers ``buf_full`` for one cycle, so every
complete frame shows as one rise of ``buf_full``.

5 Top Function
==============

5.1 FFT
-------

When a channel's ``buf_full`` is seen, the top transforms its frame. Each
rise of ``buf_full`` is one complete frame, and its index ``F`` is one less
than the frame in progress at the rise. The top keeps the indices of a
channel's two banks in the order they rose, which is the order in which the
partition reads them, and the oldest goes with the next transform of that
channel. Channels with a full bank are served in turn, starting after the
last one served. A channel is passed over while the frame memory slot
``F mod 4`` of its oldest frame holds its spectrum packet, waiting or being
sent.
For each finger ``k`` the top reads the 32 words ``x[n] = PI + j PQ`` at
addresses ``32 k + n`` and computes a radix-2 decimation-in-time FFT. With
``a[i] = x[bitrev5(i)]`` and the integer twiddles
``WR[t] = round(16384 cos(2 pi t / 32))`` and
``WI[t] = -round(16384 sin(2 pi t / 32))``, rounded half away from zero::

    for s = 1 to 5:  m = 2^s, h = m/2
      for each group g and t = 0 to h-1:
        u = a[g m + t],  v = a[g m + t + h],  q = t * 32/m
        pr = (v.re * WR[q] - v.im * WI[q]) >>> 14
        pi = (v.re * WI[q] + v.im * WR[q]) >>> 14
        a[g m + t]     = (u.re + pr, u.im + pi)
        a[g m + t + h] = (u.re - pr, u.im - pi)

``>>>`` is an arithmetic shift, so it rounds toward minus infinity. No other
rounding or scaling occurs, and 23-bit signed values hold every result. The
twiddles are listed in the following table.

====  ======  ======  ====  ======  ======
t     WR      WI      t     WR      WI
====  ======  ======  ====  ======  ======
0     16384   0       8     0       -16384
1     16069   -3196   9     -3196   -16069
2     15137   -6270   10    -6270   -15137
3     13623   -9102   11    -9102   -13623
4     11585   -11585  12    -11585  -11585
5     9102    -13623  13    -13623  -9102
6     6270    -15137  14    -15137  -6270
7     3196    -16069  15    -16069  -3196
====  ======  ======  ====  ======  ======

Bin ``j`` (0 to 31) of finger ``k`` is frame bin ``b = 32 k + j`` and takes
``X = a[(j + 16) mod 32]``, so frequency rises with ``b`` across the whole
frame. Its value is::

    bin = min(65535, (X.re^2 + X.im^2) >> SPEC_SHIFT)

After the last finger the top releases the bank, and the frame is complete in
the frame memory slot ``F mod 4``.

5.2 Frame Store
---------------

Each channel's frame memory keeps the last four frames. FFT writes, tracker
reads, spectrum readout and AXI4-Lite reads share the memory's one port, in
that order of priority. None of them needs back-to-back reads.

5.3 Ray Tracker
---------------

When a frame is complete, the tracker reads its ``B`` bins ``p[b]`` and
computes the following.

Peaks. A bin with ``1 <= b <= B - 2`` is a peak when ``p[b] > PEAK_THR``,
``p[b] > p[b-1]`` and ``p[b] >= p[b+1]``. The four largest peaks are kept,
and of equal values the lower bin. For each, over the bins
``i = b-2 .. b+2`` that lie in the frame::

    S0 = sum p[i],  S1 = sum (i - b) p[i],  S2 = sum (i - b)^2 p[i]
    centroid = trunc(256 S1 / S0),  spread = trunc(256 S2 / S0)

where ``trunc`` rounds toward zero.

Edge energy. With ``E_k`` the sum of finger ``k``'s 32 bins, ``E_lo`` the sum
over the RC_EDGE lowest fingers, ``E_hi`` over the RC_EDGE highest, and
``E_tot`` over all::

    if E_lo > E_hi and E_lo > (E_tot >> RC_SHIFT):  steps = -RC_STEP
    if E_hi > E_lo and E_hi > (E_tot >> RC_SHIFT):  steps = +RC_STEP
    otherwise                                        steps = 0

If RC_EN is set for the channel and ``steps`` is not 0, the tracker sends one
recenter command with those steps. The ray packet reports the steps issued.

5.4 Stream
----------

Dump records from the partitions pass through a skid buffer of two beats
each. The top reads every record, also when DUMP_EN is 0, and notes the comb
offset of each one for the spectrum packet header. A record then leaves as a
dump packet with its channel inserted if DUMP_EN is 1. Each completed frame
gives a spectrum packet if SPEC_EN is 1 and a ray packet if RAY_EN is 1.
Packets are not interleaved, and the arbiter picks among waiting sources in a
fixed order: ray, dump, spectrum, and within each the lowest channel.

Each channel holds one waiting ray packet and one waiting spectrum packet. A
new one that finds the previous one of its kind waiting and not yet started is
dropped and counted. A tracker result that arrives while its channel's ray
packet is being sent waits until the packet's last beat, since the packet is
read from the registers that the result would load.

5.5 Rates
---------

A sample is read every 7 cycles. A frame takes 32 epochs, and the top
transforms, stores and tracks one frame of all four channels in at most
12,000 cycles at ``N = 16``. Epochs of at least 64 samples (448 cycles, or
14,336 cycles a frame) therefore keep one frame per channel per 32 epochs with margin. The
testbench workload uses 128-sample epochs.

6 Limits
========

The behaviour at each limit is listed in the following table.

================================  =====================================================
Limit                             Behaviour
================================  =====================================================
FIFO empty at a slot start        The slot waits, for all channels together.
FIFO full at a write              The sample is dropped, FIFO_OVF is set.
Stream back-pressure              Skid buffers fill, then ``dmp_ready`` falls. A
                                  partition drops a record that finds the previous
                                  one unsent. Spectrum and ray packets that find
                                  their channel's previous one waiting are dropped.
                                  A frame whose slot holds its channel's spectrum
                                  packet stays in its bank until the packet has
                                  been read, and later frames are dropped.
Frame bank not released           The next frame of that bank is dropped.
Comb offset at RC_MAX             The offset saturates. The tracker keeps issuing
                                  commands, and each dump shows the offset in force.
Epoch of over 43,690 samples      Sums may wrap. Epochs are limited to 32,768 samples.
Prompt sum beyond 16 bits         The prompt word saturates.
================================  =====================================================

7 Memories
==========

All twelve memories are single-port IHP macros behind the wrappers, with the
BIST inputs inactive, ``A_DLY`` at 1 and ``A_BM`` at all ones. Their
slow-corner clock-to-output is 6.42 to 6.56 ns, or 7.1 to 7.3 ns with the late
derates (1.06 x 1.05), which leaves 8.695 - 0.26 - 7.30 = 1.14 ns of the period
for the capture register's setup time and the skew. Every read data
bus therefore goes straight into a register placed at the macro pins, and the
macro's clock pin is driven from the same leaves as that register, with at
most 0.3 ns of local skew. Read data is used one cycle after that register.
The macros' input hold time is 0.9 to 1.2 ns even at the slow corner, so hold
is repaired at both corners.

=================  ==================================  =====  ===================
Level              Macro                               Count  Size (um)
=================  ==================================  =====  ===================
``mrc_channel``    RM_IHPSG13_1P_512x32_c2_bm_bist     2      416.64 x 191.34
``mrc_top``        RM_IHPSG13_1P_512x64_c2_bm_bist     4      784.48 x 191.34
=================  ==================================  =====  ===================

8 Floorplan
===========

8.1 Arrangement
---------------

The die is a 2:1 rectangle. The four partitions stand in a row along the
north edge, ``u_chan0`` at the west, separated by plain channels of 40 um that
hold no cells. The top's logic and memories fill a strip along the south edge.
The four frame memories lie in a row along the south edge, one below each
partition, mirrored so that their pins face north. The logic band above them
runs from west to east: reset synchronizers, sample FIFO and FIFO read
register, then the FFT and the first broadcast register at the centre, then
the tracker, stream packer and AXI4-Lite slave. The second broadcast registers
sit below each partition's ``bc_`` pins. ``clk`` enters on the west edge just
above the memory row, within 250 um of the southwest corner. Samples enter on
the west edge, and AXI4-Lite and the stream sit on the east edge.

Each partition stacks its two buffer memories at its north edge. The upper one
is in R0 with its pins facing south, and the lower one is mirrored (MX) with
its pins facing north, across a shared channel of at least 60 um that holds
both memories' address, data and read registers. The fingers fill the rest.
The interface pins are on the south edge in pin order: test ports at the west,
``bc_``, ``cfg_`` and ``rc_`` near the centre, ``dmp_`` and ``buf_`` toward
the east. The clock pin is at the centre of the south edge.

8.2 Sizes
---------

The plan estimated about 16,000 cells in each partition and 16,000 in the top
of its own, for about 80,000 placed cells. The first synthesis of the frozen
RTL (``NUM_FINGERS = 8``) gave the counts in the following table, macros
included.

===========  ========  ========  ==================  =======================
Level        Planned   Measured  Cell area (um2)     Macros
===========  ========  ========  ==================  =======================
mrc_channel  16,000    22,141    367,407             2 buffer memories
mrc_top      16,000    46,029    761,469             4 frame memories
All levels   80,000    134,593
===========  ========  ========  ==================  =======================

Both estimates are low by a factor of about 1.4 in the partition and 2.9 at
the top. In the sizing synthesis, made before the carry architecture was
chosen by level, the partition held 26,707 cells at ``N = 8``. A finger took
about 2,190 of them, 332 flip-flops for its six running sums, their epoch
capture, the prompt hold and the carrier phase and word, and the rest of the
partition about 9,200. The FFT is about
21,000 of the top's cells, because the library has no full-adder cell and one
butterfly a cycle needs eight 12 x 16 partial products. Every comb size from
8 to 16 exceeds the plan, so the smallest is built. Scan then takes every
flip-flop from 49 to 64 um2, and the top's 46,029 synthesized cells became
64,457 once scan, the clock tree, repair and antenna cells were added (run
top10_signoff_fixes).

The clock gating of release 1.1 removed the feedback multiplexers of the
gated banks, and the partition's handling of epochs of one or two samples
added 116 flip-flops. The synthesis of the current RTL (run ``mend02``) gave
the counts in the following table.

===========  ========================  ==================  ==================
Level        Synthesized cells         Cell area (um2)     Change in cells
===========  ========================  ==================  ==================
mrc_channel  16,690                    336,983             -24.6%
mrc_top      37,356                    684,203             -18.8%
All levels   104,116
===========  ========================  ==================  ==================

8.3 Outline
-----------

Utilization is the standard-cell area of the netlist that the floorplan step
reads, plus macro area, over the placeable core area. Both levels start at
52%. At the top the placeable area is the strip below the partition row. The
outline step (``flow/common/outline.tcl``) counts every flip-flop at the size
of its scan twin and every tie load as a tie cell, since the floorplan step
adds both before it measures. The areas at 52% of the current netlists
(run ``mend02``) are derived in the following table.

=====================  ======================================  ================
Item                   Arithmetic                              Result (um2)
=====================  ======================================  ================
partition, cells       netlist with scan twins and 243 ties    399,152
partition, macros      2 x 416.64 x 191.34                     159,440
partition core         (399,152 + 159,440) / 0.52              1,074,214
strip, cells           netlist with scan twins and 5,703 ties  794,054
strip, macros          4 x 784.48 x 191.34                     600,410
strip                  (794,054 + 600,410) / 0.52              2,681,661
=====================  ======================================  ================

The partition core is ``w`` wide and 1,074,214 / ``w`` tall, with margins of
4.80 and 3.78 um on each side. The row of four partitions and three 40 um
channels is 4 (``w`` + 9.60) + 120 um wide, and the strip is 2,681,661 um2
over that width tall. Setting the die width to twice its height gives
``w`` = 910.08 um. Rounded up to the 4.80 um width step and to whole 3.78 um
rows, the partition core is 912.00 x 1,179.36 um (312 rows) and the outline
921.60 x 1,186.92 um, at 51.93%. The row is 4 x 921.60 + 120 = 3,806.40 um,
and the strip 2,681,661 / 3,806.40 = 704.51 um, rounded up to 187 rows
(706.86 um), at 51.83%. The core is then 1,893.78 um tall. The die is
3,825.60 um wide, with 9.60 um of margin at the west and east sides, and
1,912.80 um tall, exactly 2:1, which leaves 7.56 um under the core and
11.46 um above it. The floorplan check allows 52% +- 1%.
Release 1.0.4's outlines, from the netlists of the RTL freeze, were
945.60 x 1,217.16 um and 3,921.60 x 1,960.80 um, and the locked die-area
goals hold them as maxima.

The partition is 1,186.92 / 921.60 = 1.29 times as tall as it is wide
(1.287 in release 1.0.4), and the 2:1 die sets this. Square partitions of
1,074,214 um2 (a core side of 1,036.4 um) would make the row 4,304.2 um
wide, the die 2,161.7 um tall and the strip 1,102.6 um tall, which would
hold its 1,394,464 um2 at 29.4%. The partitions are therefore as near square as the
two targets allow.

8.4 Channels
------------

The plain channels between partitions are 40 um wide, 10 um inside the limit
of 50 um. No partition pin faces them, since every pin is on the south edge,
and they hold no cells. Each holds one pair of TopMetal1 straps, 2.20 um
wide and 10.0 um apart (14.4 um in all), centred, which leaves 12.8 um to each
partition. Only there do the TopMetal2 straps over the partition row meet the
strip's grid (run record Flow 04). The TopMetal1 pitch is a twenty-sixth of
the partition repeat of 945.60 + 40 = 985.60 um (37.91 um), so the pair lines
up in every channel.

The register channel between the two buffer memories was planned at 60 um or
more. With 16 rows (60.48 um) the trial global route overflowed on 117 edges
at its west mouth, which carries every net of both memories, and with 20 rows
(75.60 um) it had none (run record Flow 06). Each memory stands 0.60 um off
its row boundary. The Metal1 rail on the boundary is 0.44 um wide and
reaches 0.22 um past it, and the memory's Metal1 along its pin edge is wider
than 0.3 um too, so rule M1.e asks 0.22 um between them; the rail stands
0.38 um from the memory. The memory's n-well reaches 0.225 um past its pin
edge and the row's 0.39 um past the boundary, so the two overlap by
0.015 um and merge; apart, rule NW.b1 would ask 1.8 um of p-well between
them (run record Mends 03). The channel is therefore 75.60 + 2 x 0.60 = 76.80 um, 16.80 um
over the plan.

8.5 Memory Placement
--------------------

In the partition the fingers take a sample from the ``bc_`` pins in every
slot, while the buffers take one prompt write per finger in each epoch and
give 32 ``N`` = 256 reads a frame. The buffer stack therefore stands in the
north-east corner, away from the ``bc_`` pins and on the side of the ``buf_``
and ``dmp_`` pins, and the fingers fill the rest. The stack is 416.64 um wide
and 2 x 191.34 + 76.80 = 459.48 um tall, and leaves 912.00 x 719.04 um of
the core below it and 495.36 um of the core's width beside it.

At the top the frame memories are written by the FFT at the strip centre and
read by the tracker, the stream and the AXI4-Lite slave, all in the logic
band, so their pins face north into it. Each is centred under its partition,
80.64 um from the partition's west edge on the site grid. The four take
4 x 784.48 = 3,137.92 um of the 3,902.40 um row, which leaves
945.60 + 40 - 784.48 = 201.12 um between neighbours and about 80 um at each
end, against the plan's minimum of 20 um. The memory row takes 51 rows
(192.78 um), so the logic band is 725.76 - 192.78 = 532.98 um tall, and the
``clk`` pin at y = 209.16 um is 8.82 um above the row. Each memory's 75
address, data, write and enable registers stand in the rows just beyond its
read registers, so the long wire from the FFT ends at a register by the pins.
Before that, a repair buffer 225 um away drove one data input to 0.633 ns of
slew against the memory's limit of 0.595 ns (run top10_signoff_fixes). With
the registers at the pins no memory input is driven by a buffer (run record
Top 02, section 3).

9 Clock Structure
=================

The ``clk`` trunk runs with a non-default rule of twice minimum width on
Metal4 (vertical) and Metal5 (horizontal), from the pin north into the logic
band, east to the centre of the strip, and then as a balanced tree to the
quarter points and to the centre of each partition's south edge. The top's
first-level buffers hang on the same branch points. Trunk segments never cross
a memory, since Metal5 over the memories carries their power straps.

The insertion delay budget of 5.1 ns is shared out as 2.0 ns for the trunk,
2.0 ns for the partition tree and 1.1 ns of margin for repeaters that the
clock slew rule adds. Skew across the hierarchy is at most 0.7 ns. Clock slew
is at most 0.35 ns on every clock net at the slow corner, and register clock
pins are held to 150 ps at the typical corner, about 0.23 ns at the slow
corner, so trees are sized for the tighter figure. The Liberty fanout limit of
8 binds clock buffers too. The top's own leaf trees are delayed to match the
partition latency.

Trunk repeaters stand every 500 um. At 300 um they brought the partition
pins to 2.4 ns, over the trunk's 2.0 ns, and the clock's OCV on that length
took about 0.45 ns from the long top paths. At 500 um the pins came to
2.0 ns (run record Top 01, clock trunk, on placement parasitics).

The budgets are set against the routed hierarchy in the following table.
The flat figures come from ``make check-flat`` on the sign-off extraction of
runs be12_trunk_drawn and top12_trunk_drawn (run record Checks 02, section
3), at the slow corner, as late arrivals with the derates.

================================  =======  ========  =======  ===============================
Figure                            Budget   Measured  Margin   Source
================================  =======  ========  =======  ===============================
insertion delay, latest register  5.1 ns   2.730 ns  2.37 ns  Checks 02, section 3
partition tree, latency           2.0 ns   1.014 ns  0.99 ns  Sign-Off Run of mrc_channel
trunk to the partition pins       2.0 ns   1.72 ns   0.28 ns  2.730 - 1.014, an estimate
skew across the hierarchy         0.7 ns   0.321 ns  0.38 ns  Checks 02, section 3
partition's own skew              -        0.191 ns  -        Sign-Off Run of mrc_channel
memory to read register skew      0.3 ns   0.04 ns   0.26 ns  Back End 01, partition, global
                                                              route
register clock slew, typical      150 ps   37.9 ps   112 ps   Sign-Off Run of mrc_channel
================================  =======  ========  =======  ===============================

The 1.1 ns kept for slew repeaters was not needed, so the whole insertion
margin is 2.37 ns. The top's own registers read 38.6 ps of clock slew at the
typical corner (Sign-Off Run of mrc_top, section 2).

9.1 Clock Gating
----------------

Registers that load on an enable are clocked through a clock gate
(``mrc_clk_gate``, the kit's latch-based ``sg13g2_slgcp_1``), and their
feedback multiplexer is removed. A bank gets a gate of its own when at least
16 flops share one load enable and the bank idles in at least half of the
workload's cycles. The gate's enable is the bank's own load enable, so banks
whose load enables differ have separate gates. The following rules apply to
every functional gate:

- the enable comes from a register through at most a few levels of logic,
  since the gate's clock pin is earlier than its flops by its own subtree;
- the test enable is ``scan_en``, with no logic in between, so every gate
  is open in scan shift and follows its enable in capture;
- every gated flop keeps its asynchronous reset, which acts with the gate
  closed;
- registers at the ports of both levels, the top's registers at the
  partitions' ports (the stream's dump buffer and the frame notes, which
  load straight from ``dmp_data``), the sample FIFO, the broadcast
  registers and the slot counter stay on the ungated clock.

The gate of ``mrc_clk_div2`` keeps ``test_mode`` as its test enable, so
``aclk`` equals ``clk`` in test. The gated banks of the partition are listed
in the following table, for one partition.

====================  ==============================================  =====  ==============================================
Unit                  Bank                                            Flops  Enable
====================  ==============================================  =====  ==============================================
``mrc_finger`` (x8)   carrier word                                    32     carrier-word transfer addressed to the finger
``mrc_finger`` (x8)   carrier phase, wiped sample, chips, restart     46     sample token (``token_accumulate``)
``mrc_finger`` (x8)   each of the six sums, one gate each             20     sum step of that sum while running
``mrc_finger`` (x8)   dump records                                    120    record capture or chain shift
``mrc_doppler``       polynomial state, previous step size            168    coefficient take or epoch update
``mrc_doppler``       third difference, step size, limit              79     coefficient take
``mrc_doppler``       carrier-word accumulators, one gate each (2)    64     that word sequencer running
``mrc_code_gen``      taps and rate                                   40     coefficient take
``mrc_code_gen``      code NCO phase                                  32     start or code advance
``mrc_code_gen``      G1 and G2 registers                             20     start or chip advance
``mrc_dump``          sample count                                    32     sample
``mrc_dump``          epoch count and first sample                    48     epoch
``mrc_dump``          record header                                   88     record accepted
``mrc_dump``          comb centre word                                32     record token at the centre finger
``mrc_dump``          short-epoch prompt delay line                   13     a short prompt word in the line
``mrc_chan_regs``     code and comb registers (four gates)            108    write to the register's address
``mrc_chan_regs``     Doppler shadow terms (eight gates)              192    write to the register's address
``mrc_chan_regs``     dump and frame drop counters (two gates)        64     a drop
====================  ==============================================  =====  ==============================================

The six sums of a finger stay in place and are read through a multiplexer
in front of the shared adder, so each is clocked once a slot. Tokens reach
a finger at least 7 cycles apart, so the sums are read for a record or a
prompt only between rotations, and every dump is bit-exact with the
rotating form. The comb centre word of the dump header is the centre
finger's carrier word, taken as the record token reaches that finger. The
delay line has ``N - 7`` stages of 13 flops. A partition has 98 gates over
3,524 of its 4,283 flops.

The gated banks of the top are listed in the following table.

=====================  ==============================================  =====  ==============================================
Unit                   Bank                                            Flops  Enable
=====================  ==============================================  =====  ==============================================
``mrc_fft``            working registers, one gate per word (32)       1472   write-back or buffer load of that word
``mrc_fft``            operand, product and sum stages (3)             594    that stage's valid
``mrc_fft``            power, bin and word stages (5)                  120    that stage's valid
``mrc_fft``            store, frame and transform state (9)            328    its own load event
``mrc_tracker``        frame read, bins, window and energy (5)         246    frame start, word taken or feed valid
``mrc_tracker``        candidate and peak slots (13)                   420    centre valid, or insertion in that slot
``mrc_tracker``        divider and result (4)                          113    divide steps, decide, frame start
``mrc_stream``         prefetch words (4)                              256    a read into that entry
``mrc_stream``         spectrum and ray records, per channel (9)       1140   a result taken while the channel is free
``mrc_stream``         drop counters (2)                               64     a drop
``mrc_frame_store``    write data and read register, per memory (8)    512    grant to the FFT, or a read owned
``mrc_axil``           global registers on ``aclk`` (2)                48     a write to the register
``mrc_axil``           core request on ``aclk`` (1)                    52     access forwarded to the core
``mrc_axil``           channel bus request and response (2)            75     request accepted, response phase
=====================  ==============================================  =====  ==============================================

The top has 99 functional gates over 5,440 flops. The gates on ``aclk``
take ``aclk`` at their clock pin.

9.2 Workload Power
------------------

The workload power of release 1.1 is held to 20% under that of release
1.0.4 at the typical corner, with the activity of the testbench's workload
run: at most 29.16 mW a partition (36.45 mW before) and at most 164.14 mW
at the top with its four partitions (205.18 mW before). With four
partitions at their target, the top's own logic is held to 47.5 mW
(59.4 mW before). Run record Power 01 gives the breakdown of release 1.0.4
by group, unit and bank, from which the gated banks were chosen.

10 Power Grid
=============

The partition grid has Metal1 followpins, Metal5 straps that also cross the
memories' Metal4 supply pins, and TopMetal1 straps, which carry its supply
pins. The top grid has Metal1 followpins, TopMetal1 and TopMetal2, with a
Metal5 grid over each frame memory, and joins each partition's TopMetal1 pins
from TopMetal2. There is no core ring. The static drop limit of 3% is shared
out as 1.5% inside the partition and 1.5% at the top, since the two drops add.
At the slow corner's 1.08 V this is 16.2 mV for each level.

The drops that the sign-off IR analysis measured are listed in the following
table. It feeds each level from its straps at 1.2 V with the power of the
testbench's workload, so the percentages are of 1.2 V, and the margin is
taken in millivolts against the stricter 16.2 mV.

===========  ===================  ===================  ========  ===============================
Level        ``VDD`` drop         ``VSS`` drop         Margin    Source
===========  ===================  ===================  ========  ===============================
partition    2.58 mV (0.22%)      0.77 mV (0.06%)      13.6 mV   release 1.1, partition's
                                                                 release run
top          0.51 mV (0.04%)      0.47 mV (0.04%)      15.7 mV   release 1.1, top's release run
both         3.09 mV (0.26%)      1.24 mV (0.10%)      29.3 mV   sum of the two levels
===========  ===================  ===================  ========  ===============================

The figures are those of run record Release 1.1, from the ``ir`` check of
each level's release run. The top's grid was sized by the flow's own IR report, which uses
the flow's default activity. With TopMetal1 straps 75.8 um apart it read
2.55% on ``VDD``, all at the west end of the strip, over the 1.5% share. With
the straps at half that pitch it read 1.03%, against 0.11% in the sign-off
analysis of the same run (run record Top 01, runs top08 and top09).

11 Timing
=========

Every path is timed at the slow corner with 5% OCV, a further 6% late derate
on cell delays, 0.26 ns setup uncertainty and the scan flops in. At the fast
corner capture clocks carry a further 4% late derate, and hold uncertainty is
50 ps. Maximum transition is 0.8 ns on data and 0.35 ns on clocks, and
capacitance is held to 80% of the Liberty limits.

The port budgets are listed in the following table. They count from the mean
clock arrival at the registers.

====================  ============  ==============  ==============
Ports                 Clock         Input (max)     Output (max)
====================  ============  ==============  ==============
``s_axi_*``           ``aclk``      7.0 ns          7.0 ns
``m_axis_*``          ``clk``       3.9 ns          3.9 ns
``smp_data``          ``smp_clk``   27 ns           -
``epoch_ms``          ``clk``       4.3 ns          -
``aclk_phase``        ``clk``       4.3 ns          -
scan ports, shift     40 ns clock   10 ns           10 ns
partition ports       ``clk``       2.6 ns          2.6 ns
====================  ============  ==============  ==============

Because the budgets count from the mean clock arrival, the chip's clock tree
must deliver the clock of the logic outside each port at the block's mean
insertion delay, which the integration notes give from the routed block. The
block's insertion delay then takes nothing from a port budget. The registers
on port paths are held within 0.3 ns of that mean. The stream's output
registers therefore keep 8.695 - 3.9 - 0.26 = 4.53 ns less their offset from
the mean, at least 4.2 ns, for their clock-to-output and output buffer. The
partition's port registers read 0.149 ns of skew (Sign-Off Run of
mrc_channel).

Each budget's minimum is 0 ns. The hard paths are the finger's one-cycle phase
accumulate, the memory read into its pin register, the broadcast stages of at
most 1.7 mm of repeated wire, and the partition boundary, which is registered
on both sides with the top register within 200 um of the pin.

12 Scan
=======

Every flop is scanned, and chains never cross clock domains. Each partition
has four ``clk`` chains. The top threads each of its four ``clk`` chains
through the matching chain of all four partitions, and has one ``aclk`` chain
and one ``smp_clk`` chain of its own. The gated flops stay in their chains,
which are stitched by location. ``scan_en`` drives the test enable of every
functional clock gate, so the gates are open in shift, and in capture the
gated flops follow their enables, which tests the enable logic. The test
enable of the ``aclk`` gate is driven by ``test_mode``, the reset
synchronizers are bypassed in test mode, and no chain ends on a
synchronizer's first stage.

13 Verification
===============

A bit-exact reference model in SystemVerilog comes before the RTL. The
self-checking top-level testbench is written from this specification and the
Siracusa-MRC Interface and checks the stream against the model, with the
partitions tested where they stand. It aligns the model on the first sample
index and count of each dump record and checks the index against the window of
section 3.3. Its workload run drives ``smp_clk`` at seven core periods with
128-sample epochs for at least two full frames on every channel, and prints
``FIGURE sample_cycles`` (the worst channel's core cycles between its first
and last dump over the samples those dumps report) and ``FIGURE frame_epochs``
(epochs between consecutive frames of one channel on the stream), both taken
from the stream alone.
