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
