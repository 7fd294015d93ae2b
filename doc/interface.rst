==========================================
Siracusa-MRC Interface
==========================================

This document specifies what is seen at the ports and registers of ``mrc_top``
and of its partition ``mrc_channel``. Behaviour inside the block is given in
the Siracusa-MRC Specification. ``N`` is ``NUM_FINGERS`` (8), and ``B = 32 N``
is the number of bins in a frame.

1 Top-Level Ports
=================

The ports of ``mrc_top`` are listed in the following table. All inputs are
sampled on the rising edge of their clock, and all outputs change only after it.

======================  =====  =========  ======================================
Port                    Dir    Clock      Description
======================  =====  =========  ======================================
``clk``                 in     (clock)    core clock, 115 MHz
``rst_n``               in     async      core reset, active low
``smp_clk``             in     (clock)    sample clock, 16.368 MHz
``smp_rst_n``           in     async      sample reset, active low
``smp_data[7:0]``       in     smp_clk    one complex sample of each antenna port
``epoch_ms``            in     clk        millisecond epoch, one cycle high
``aclk_phase``          in     clk        phase of the fabric's AXI clock
``aresetn``             in     async      AXI4-Lite reset, active low
``s_axi_*``             both   aclk       AXI4-Lite slave, 16-bit address, 32-bit data
``m_axis_tvalid``       out    clk        stream word valid
``m_axis_tready``       in     clk        stream word accepted
``m_axis_tdata[63:0]``  out    clk        stream word
``m_axis_tlast``        out    clk        last word of a packet
``test_mode``           in     static     1 in scan modes
``scan_en``             in     clk        scan shift enable
``scan_in[5:0]``        in     see 1.3    scan chain inputs
``scan_out[5:0]``       out    see 1.3    scan chain outputs
======================  =====  =========  ======================================

1.1 Samples
-----------

``smp_data`` carries one sample of antenna port A in bits [3:0] and one of
port B in bits [7:4]. Each port sample holds I in its low two bits and Q in its
high two bits. A sample is written into the block on every rising edge of
``smp_clk`` while ``smp_rst_n`` and ``rst_n`` are both high. The two bits of
each component encode four levels as listed in the following table.

=========  ==========
Bits       Value
=========  ==========
``00``     +1
``01``     +3
``10``     -1
``11``     -3
=========  ==========

1.2 Epoch and AXI Clock Phase
-----------------------------

``epoch_ms`` is high for one ``clk`` cycle at each millisecond. Consecutive
pulses must be at least 64 sample periods (3.91 us) and at most 32,768 sample
periods (2.00 ms) apart. Both limits are in time and also hold while
``smp_clk`` is stopped.

``aclk_phase`` is high in each ``clk`` cycle that ends on a rising edge of the
fabric's AXI clock, and low in the cycles between, so it alternates every
cycle. The block's ``aclk`` then rises on exactly those ``clk`` edges, and the
AXI4-Lite ports are timed on them. ``aclk_phase`` must alternate from before
``aresetn`` rises and must never stop while ``aresetn`` is high.

1.3 Test Ports
--------------

``test_mode`` is 0 in functional operation and 1 in scan shift. Chains 0 to 3
are ``clk`` chains, chain 4 is the ``aclk`` chain and chain 5 the ``smp_clk``
chain. Before scan insertion the ``scan_out`` bits are held at 0.

1.4 Reset Lengths
-----------------

Each reset must be held low for at least 300 ns while its clocks run. This
covers four ``smp_clk`` periods, which the sample FIFO needs to clear both of
its sides, and more than four ``aclk`` cycles. The outcome of each reset alone
is given in the Siracusa-MRC Specification, section 2.4.

``rst_n`` and ``aresetn`` take effect inside the block on the second edge of
their domain's clock after the port falls (``clk`` and ``aclk``). The
handshake outputs fall with the port at once: ``m_axis_tvalid`` while
``rst_n`` is low, and ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready`` and ``s_axi_rvalid`` while ``aresetn`` is low. ``smp_rst_n``
takes effect at once.

2 AXI4-Lite Slave
=================

The slave follows AXI4-Lite. A write needs both its address and its data, in
either order or together, and is accepted with the later of the two. The slave
may accept a read and a write together and performs one access at a time, in
the order of acceptance. Of a read and a write accepted on the same edge, the
read goes first. An access starts at its acceptance, or at the response
handshake of the access before it if that is later. ``awprot``,
``arprot`` and ``wstrb`` are ignored, so every write stores a whole word, and
address bits [1:0] are ignored. The slave never accepts a transfer while
``aresetn`` is low, and never answers one.

An access to a core, channel or frame memory address that the core accepted
before ``aresetn`` fell is completed in the core within the minimum reset
length, and its response is discarded. A write that it carries takes effect.
An access counts as accepted by the core when ``aresetn`` falls at least one
``aclk`` cycle after it starts. A write that starts later may or may not take
effect.

2.1 Responses
-------------

The responses are listed in the following table. Read data is 0 with every
SLVERR.

==============================================  ===========
Access                                          Response
==============================================  ===========
global register                                 OKAY
core, channel or frame memory, core running     OKAY
core, channel or frame memory, core in reset    SLVERR
write to a read-only register or frame memory   SLVERR
any unmapped address                            SLVERR
==============================================  ===========

The core counts as in reset from the second ``clk`` edge after ``rst_n``
falls until up to six ``clk`` cycles after it rises. An access that arrives in that window completes either
with SLVERR or normally. An access to a core, channel or frame memory address
that is outstanding when ``rst_n`` falls completes with SLVERR, except that one
that the core finished before the second ``clk`` edge after the fall may
complete normally. A write that it carries may or may not have taken effect.

While ``aresetn`` is high, the slave answers every access within 44 ``clk``
cycles of its start, or within 48 if ``rst_n`` falls during the access. The
longest is a frame memory read that waits behind FFT writes, tracker reads and
spectrum readout on its memory (Siracusa-MRC Specification, section 2.4).

2.2 Address Map
---------------

The address map is listed in the following table.

===================  ====================================  ===========
Address              Contents                              Clock
===================  ====================================  ===========
0x0000 to 0x00FF     global registers                      ``aclk``
0x0100 to 0x01FF     core registers                        ``clk``
0x1000 + 0x400 c     channel c registers (c = 0 to 3)      ``clk``
0x8000 + 0x1000 c    channel c frame memory, 4 KB          ``clk``
===================  ====================================  ===========

Offsets that no register table lists are unmapped.

2.3 Global Registers
--------------------

The global registers are listed in the following table. They stay accessible
while the core is in reset, and they return to their reset values when
``aresetn`` is low. Fields not listed read 0 and ignore writes.

=======  ===========  ====  ========  =============================================
Offset   Name         Type  Reset     Fields
=======  ===========  ====  ========  =============================================
0x00     ID           RO    4D524301  block identifier
0x04     CONFIG       RO    00000308  [4:0] ``N``, [9:8] channels less one
0x08     GCTRL        RW    00000007  [0] DUMP_EN, [1] SPEC_EN, [2] RAY_EN,
                                      [7:4] RC_EN, one bit per channel
0x0C     SPEC_SHIFT   RW    00000010  [5:0] right shift of the bin power
0x10     PEAK_THR     RW    00000100  [15:0] peak threshold
0x14     RC_CTRL      RW    00020202  [2:0] RC_EDGE, [10:8] RC_SHIFT, [19:16] RC_STEP
0x18     STATUS       RO    see text  [0] CORE_RESET, [1] FIFO_OVF
0x1C     SCRATCH      RW    00000000  [31:0] free for software
=======  ===========  ====  ========  =============================================

CORE_RESET is 1 while the core counts as in reset. FIFO_OVF is 1 once the
sample FIFO has dropped a sample, and stays 1 until ``rst_n`` or ``smp_rst_n``
is asserted. A change of a global register takes effect in the core within
four ``clk`` cycles after the write response. This may fall inside a frame's
transform or tracking, which then uses the old value for part of the frame and
the new one for the rest.

2.4 Core Registers
------------------

The core registers are listed in the following table. All are read-only, reset
by ``rst_n`` to 0, and wrap at 2^32.

=======  ===========  ============================================================
Offset   Name         Contents
=======  ===========  ============================================================
0x100    SAMPLES      samples read from the sample FIFO since reset
0x104    EPOCHS       epochs since reset, each counted when its first sample is
                      read
0x108    FRAMES       frames transformed, counted over all channels
0x10C    SPEC_DROP    spectrum packets dropped
0x110    RAY_DROP     ray packets dropped
=======  ===========  ============================================================

2.5 Channel Registers
---------------------

The channel registers are listed in the following table. The offset is from the
channel's base address. They are reset by ``rst_n``. A register marked "start"
is taken into the channel when it starts and at every commit, so writing it
while the channel runs has no effect until the next commit. The Doppler
coefficients are shadow registers that a commit loads. Fields not listed read
0 and ignore writes.

=======  ============  ====  ========  ======  ==========================================
Offset   Name          Type  Reset     Taken   Fields
=======  ============  ====  ========  ======  ==========================================
0x00     CTRL          RW    00000000  now     [0] EN, [1] ANT, [2] AID
0x04     STATUS        RO    00000000  now     [0] ACTIVE, [1] ARMED (EN is 1 and
                                               ACTIVE is 0), [2] BANK0_FULL,
                                               [3] BANK1_FULL, [4] COMMIT_PENDING
0x08     PRN_TAPS      RW    00000062  start   [3:0] TAP_A, [7:4] TAP_B (1 to 10)
0x0C     CODE_INIT     RW    000FFFFF  start   [9:0] G1 state, [19:10] G2 state
0x10     CODE_RATE     RW    20000000  start   [31:0] half-chip NCO increment
0x14     CODE_PHASE    RW    00000000  start   [31:0] half-chip NCO start phase
0x18     COMB_STEP     RW    00040100  start   [23:0] finger spacing
0x1C     DUMP_CTRL     RW    00002004  start   [3:0] PSHIFT, [14:8] RC_MAX
0x20     DOPP0_LO      RW    00000000  commit  [31:0] D0 bits [31:0]
0x24     DOPP0_HI      RW    00000000  commit  [15:0] D0 bits [47:32]
0x28     DOPP1_LO      RW    00000000  commit  D1 bits [31:0]
0x2C     DOPP1_HI      RW    00000000  commit  D1 bits [47:32]
0x30     DOPP2_LO      RW    00000000  commit  D2 bits [31:0]
0x34     DOPP2_HI      RW    00000000  commit  D2 bits [47:32]
0x38     DOPP3_LO      RW    00000000  commit  D3 bits [31:0]
0x3C     DOPP3_HI      RW    00000000  commit  D3 bits [47:32]
0x40     COMMIT        WO    -         -       any write requests a commit
0x44     RC_OFF        RO    00000000  now     [7:0] comb offset in force (signed)
0x48     EPOCH         RO    00000000  now     [15:0] epochs seen since reset
0x4C     DUMP_DROP     RO    00000000  now     dump records dropped
0x50     FRAME_DROP    RO    00000000  now     frames dropped
=======  ============  ====  ========  ======  ==========================================

A read of COMMIT returns 0. A write to a read-only channel register has no
effect and gets SLVERR.

2.6 Frame Memory
----------------

Channel c's frame memory holds four frame slots of 128 words of 64 bits. Word w
of slot s is read as two 32-bit registers, its low half at
``0x8000 + 0x1000 c + 8 (128 s + w)`` and its high half at the next word
address. Bin ``b`` of the frame in slot s is bits ``[16 (b mod 4) +: 16]`` of
word ``b div 4``. Words beyond ``B / 4`` in a slot are never written and read
as unspecified data. Frame F is stored in slot ``F mod 4``.

3 Output Stream
===============

The stream follows AXI4-Stream. ``m_axis_tdata`` and ``m_axis_tlast`` are
stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low, and
``m_axis_tvalid`` never falls before the word is accepted. Packets are never
interleaved, and each ends with ``m_axis_tlast``. Packets of one kind and one
channel leave in their own order. The order between packets of different
kinds or channels is free. Bits [63:60] of every first word give the packet
type and bits [59:58] the channel.

3.1 Dump Packet
---------------

A dump packet carries one epoch of one channel, in ``2 + 2 N`` words. Its
fields are listed in the following table. The sums are 20-bit two's
complement. The first sample index counts samples read from the FIFO since
the core reset, starting at 0.

=========  ===========  ========================================================
Word       Bits         Field
=========  ===========  ========================================================
0          [63:60]      type, 1
0          [59:58]      channel
0          [55:48]      comb offset in force for the epoch (signed)
0          [47:32]      epoch index since reset, modulo 2^16
0          [31:0]       index of the epoch's first sample
1          [63:32]      carrier word of the comb centre for the epoch
1          [31:0]       number of samples in the epoch
2 + 2 k    [63:60]      finger k
2 + 2 k    [59:40]      early I sum
2 + 2 k    [39:20]      early Q sum
2 + 2 k    [19:0]       prompt I sum
3 + 2 k    [63:60]      finger k
3 + 2 k    [59:40]      prompt Q sum
3 + 2 k    [39:20]      late I sum
3 + 2 k    [19:0]       late Q sum
=========  ===========  ========================================================

Bits [57:56] of word 0 are 0.

3.2 Spectrum Packet
-------------------

A spectrum packet carries one frame of one channel, in ``1 + B / 4`` words. Its
header is listed in the following table. Words 1 to ``B / 4`` are the frame
memory words of the frame in order, four bins each, bin 4w in bits [15:0].

=========  ===========  ========================================================
Word       Bits         Field
=========  ===========  ========================================================
0          [63:60]      type, 2
0          [59:58]      channel
0          [55:48]      comb offset of the frame's first dump record that
                        reaches the top (signed)
0          [47:40]      comb offset after the frame's first change, else equal
                        to [55:48]
0          [39:32]      epoch slot (0 to 31) of the record that shows that
                        change, else 0xFF
0          [31:16]      frame index, modulo 2^16
0          [15:0]       number of bin words, ``B / 4``
=========  ===========  ========================================================

Bits [57:56] of word 0 are 0. Bits [55:32] are taken from the frame's dump
records that have reached the top when the packet is queued, and a change is a
record whose offset differs from the first one. With no such record they are
0, 0 and 0xFF.

3.3 Ray Packet
--------------

A ray packet carries the tracker's result for one frame of one channel, in
``1 + P`` words for P peaks (0 to 4). The header and the peak words are listed
in the following table. Peaks come in order of decreasing value, equal values
in order of increasing bin.

=========  ===========  ========================================================
Word       Bits         Field
=========  ===========  ========================================================
0          [63:60]      type, 3
0          [59:58]      channel
0          [57:55]      number of peaks P
0          [54:50]      recenter steps issued (signed), 0 for none
0          [47:32]      frame index, modulo 2^16
0          [31:0]       frame energy ``E_tot``
1 + i      [63:48]      peak bin power
1 + i      [47:32]      peak bin index b
1 + i      [31:16]      centroid offset, signed, 8 fractional bits
1 + i      [15:0]       spread, unsigned, 8 fractional bits
=========  ===========  ========================================================

Bits [49:48] of word 0 are 0.

4 Partition Ports
=================

The ports of ``mrc_channel`` are listed in the following table. Every input
except ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in`` goes first
into a register, and every output except ``scan_out`` comes straight from a
register. A cycle count below is counted at the partition's pins.

=====================  =====  ==========================================================
Port                   Dir    Description
=====================  =====  ==========================================================
``clk``, ``rst_n``     in     core clock, synchronized core reset
``bc_valid``           in     one sample, at most once in 7 cycles
``bc_sample[7:0]``     in     the sample, as ``smp_data``
``bc_epoch``           in     with ``bc_valid``, the sample is an epoch's first
``bc_frame``           in     with ``bc_epoch``, the epoch is a frame's first
``cfg_valid``          in     register request
``cfg_write``          in     1 for a write
``cfg_addr[7:0]``      in     word offset (byte offset divided by 4)
``cfg_wdata[31:0]``    in     write data
``cfg_ready``          out    1 when requests are accepted
``cfg_rvalid``         out    one-cycle completion, 2 cycles after ``cfg_valid``
``cfg_rdata[31:0]``    out    read data with ``cfg_rvalid``, 0 for a write
``dmp_valid``          out    dump record word valid
``dmp_data[63:0]``     out    dump record word, as the dump packet with channel 0
``dmp_last``           out    last word of a record
``dmp_ready``          in     word accepted
``buf_rd``             in     prompt buffer read request
``buf_addr[8:0]``      in     ``32 k + j`` for finger k and epoch slot j
``buf_rvalid``         out    read data valid, 4 cycles after ``buf_rd``
``buf_rdata[31:0]``    out    prompt Q in [31:16], prompt I in [15:0]
``buf_full``           out    a bank holds a complete frame, one rise per frame
``rc_valid``           in     recenter command
``rc_steps[4:0]``      in     signed finger steps
``test_mode``          in     1 in scan modes
``scan_en``            in     scan shift enable
``scan_in[3:0]``       in     scan chain inputs
``scan_out[3:0]``      out    scan chain outputs
=====================  =====  ==========================================================

A ``cfg_`` request is accepted in each cycle in which ``cfg_valid`` is high
while ``cfg_ready`` was high in the cycle before. ``cfg_ready`` is low during
reset and in the first cycle after it. Every word sent with ``dmp_valid`` is
transferred. The partition registers ``dmp_ready`` and sends a word only in a
cycle after the one in which that register was high, so a receiver that
lowers a registered ``dmp_ready`` must still take two words. The buffer read
path has a register at each memory's pins and the bank select after it, hence
its four cycles. A read of the prompt buffer while
``buf_full`` is low returns unspecified data. The read of address ``32 N - 1``
releases the bank being read, and ``buf_full`` then shows the other bank within
three cycles. A frame that completes while the other bank is full lowers
``buf_full`` for one cycle, so a receiver counts complete frames by the rises
of ``buf_full``.

5 Meeting Requests
==================

Where two requests can meet on one address or resource, the outcome is listed
in the following table.

=========================================  ================================================
Requests                                   Outcome
=========================================  ================================================
AXI read of a frame memory word and an     The read returns the old or the new word. Both
FFT write, tracker read or spectrum        proceed. Software reads a slot only after that
readout on the same memory                 frame's spectrum or ray packet has left.
Shadow coefficient write while a commit    The commit loads the shadow values present at the
is pending                                 epoch that applies it.
COMMIT write and an epoch                  A commit applies at the first ``bc_epoch`` that
                                           reaches the partition at least 2 cycles after
                                           the commit's ``cfg_valid``. While the channel
                                           is idle or armed, a commit stays pending until
                                           the start clears it.
"start" register written while running     No effect until the next commit or start.
CTRL.EN cleared and set again between two  No effect; EN is sampled at each epoch.
epochs
``rc_valid`` and ``bc_epoch`` in the       The recenter applies at that epoch.
same cycle
Several ``rc_valid`` between two epochs    Their steps add up, saturating at -128 and 127,
                                           and apply together.
``rc_valid`` while the channel is idle,    Ignored.
or with the starting epoch
Dump record ready while the previous       The new record is dropped from ``dmp_`` and
record is still being sent                 counted in DUMP_DROP. Its prompt words are
                                           still written.
A frame's first prompt write while its     The whole frame is dropped and counted in
bank still holds an unreleased frame       FRAME_DROP.
New spectrum or ray packet of a channel    The new packet is dropped and counted in
while its previous one of that kind has    SPEC_DROP or RAY_DROP.
not started
Frame ready for the FFT while its frame    The frame stays in its bank, with ``buf_full``
memory slot holds the channel's spectrum   high, until the packet's last word has been
packet, waiting or being sent              read. Frames that then find no free bank are
                                           dropped and counted in FRAME_DROP, so a
                                           spectrum packet always carries the bins of
                                           the frame in its header.
Sample written while the FIFO is full      The sample is dropped and FIFO_OVF is set.
=========================================  ================================================
