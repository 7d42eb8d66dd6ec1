Chivilcoy-FWU interface specification
=====================================

Chivilcoy-FWU takes one forward-flow vector per pixel of the current frame and returns, for the same pixel, the
previous frame's 64-channel feature vector sampled bilinearly at the pixel position plus the flow. It also
samples the previous frame's backward flow there, and when the two flows disagree the pixel is flagged occluded,
its features are zeroed and its confidence is set to 0. Otherwise the confidence is the previous frame's
confidence at the nearest pixel. The previous frame's features, backward flow and confidence are read from
memory in 8x8-pixel tiles over a 256-bit AXI4 read port.

This page gives everything that can be observed at the ports and registers of ``fwu_top``. The internal
structure is in the specification (Chivilcoy-FWU specification), which this page does not repeat.

Ports
-----

Everything except the AXI4-Lite port and scan runs on ``clk``. The AXI4-Lite port runs on ``lite_clk``, whose
rising edges coincide with every other rising edge of ``clk``. AXI IDs are not used.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===========================================================================
Port           Dir   Width Meaning
============== ===== ===== ===========================================================================
clk            in    1     core clock, 943 ps
lite_clk       in    1     register clock, 1,886 ps, rising edges aligned with ``clk``
rst_n          in    1     reset of the ``clk`` domain, active low, sampled on ``clk``
lite_rst_n     in    1     reset of the ``lite_clk`` domain, active low, sampled on ``lite_clk``
scan_en        in    1     scan shift enable (1 in shift mode)
scan_in        in    45    chain inputs: [14:0] top ``clk`` chains, [15] top ``lite_clk`` chain,
                           [21:16] slice 0, [27:22] slice 1, [33:28] slice 2, [39:34] slice 3,
                           [44:40] consistency unit
scan_out       out   45    chain outputs, same order
============== ===== ===== ===========================================================================

Flow stream (AXI4-Stream slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ======================================================================
Port                Dir   Width Meaning
=================== ===== ===== ======================================================================
s_axis_flow_tvalid  in    1
s_axis_flow_tready  out   1     see below
s_axis_flow_tdata   in    32    [15:0] fx, [31:16] fy, each signed with 6 fraction bits
s_axis_flow_tuser   in    1     1 on the first pixel of a frame
=================== ===== ===== ======================================================================

``s_axis_flow_tready`` comes from registers. It is high only when all of these hold: neither reset is in
progress, ``CTRL.ENABLE`` is 1, the flow queue is not full, no frame's first beat is waiting for the pipeline to
empty, and either the queue is empty or the pipeline is frozen (by a miss or by output back-pressure). After a
freeze, ``tready`` stays low until the queue has drained.

Warped output (AXI4-Stream master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ======================================================================
Port                Dir   Width Meaning
=================== ===== ===== ======================================================================
m_axis_warp_tvalid  out   1
m_axis_warp_tready  in    1     may be held low for any time
m_axis_warp_tdata   out   512   channel c at [8c+7:8c], INT8, all zero when the pixel is occluded
m_axis_warp_tuser   out   10    [7:0] confidence, [8] occluded, [9] first pixel of the frame
m_axis_warp_tlast   out   1     last pixel of the frame
=================== ===== ===== ======================================================================

Refill read port (AXI4 master, AR and R channels only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ===== ===================================================================
Port                   Dir   Width Meaning
====================== ===== ===== ===================================================================
m_axi_refill_arvalid   out   1
m_axi_refill_arready   in    1
m_axi_refill_araddr    out   40    byte address, see Memory layout
m_axi_refill_arlen     out   8     0, 1 or 15
m_axi_refill_arsize    out   3     always 3'd5 (32 bytes)
m_axi_refill_arburst   out   2     always 2'b01 (INCR)
m_axi_refill_rvalid    in    1
m_axi_refill_rready    out   1     see Refill reads
m_axi_refill_rdata     in    256
m_axi_refill_rresp     in    2     anything but OKAY sets ``STATUS.READ_ERROR``
m_axi_refill_rlast     in    1     must be 1 on exactly the last beat of each burst
====================== ===== ===== ===================================================================

Register port (AXI4-Lite slave, ``lite_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================== ===== ====== ================================
Port                                                Dir   Width  Meaning
=================================================== ===== ====== ================================
s_axil_awvalid, s_axil_wvalid, s_axil_bready        in    1
s_axil_awready, s_axil_wready, s_axil_bvalid        out   1
s_axil_awaddr                                       in    8      byte address, [1:0] ignored
s_axil_wdata                                        in    32
s_axil_wstrb                                        in    4      byte enables
s_axil_bresp                                        out   2      always OKAY
s_axil_arvalid, s_axil_rready                       in    1
s_axil_arready, s_axil_rvalid                       out   1
s_axil_araddr                                       in    8      byte address, [1:0] ignored
s_axil_rdata                                        out   32
s_axil_rresp                                        out   2      always OKAY
=================================================== ===== ====== ================================

The write address and write data may arrive in either order. A write of a configuration register takes effect
at the second ``lite_clk`` edge after the one at which both AW and W have been taken, which is the first edge at
which its response can be taken. A read whose address is taken before that edge returns the old value, because a
read returns each register as it is at the first ``lite_clk`` edge after its address handshake. A first beat
taken at or before that edge samples the old configuration, and ``s_axis_flow_tready`` follows ``CTRL.ENABLE``
one ``clk`` cycle later.
The block handles one write and one read at a time: ``awready`` and ``wready`` stay low from the write's
completion until its ``bvalid`` has been taken, and ``arready`` stays low until ``rvalid`` has been taken.

Frame and pixel order
---------------------

A frame is ``WIDTH`` x ``HEIGHT`` pixels, both from 16 to 2048. Pixels arrive in 8x8 tile order: the tiles in
raster order, and the pixels of each tile in raster order. A tile at the right or bottom edge of a frame whose
size is not a multiple of 8 holds only the pixels that exist, still in raster order. The output leaves in the
same order, one output beat per input beat.

For example, a 20 x 12 frame has three tile columns (the last one 4 pixels wide) and two tile rows (the last one
4 pixels high). Its 240 beats are (0,0) to (7,0), (0,1) to (7,1), ... (7,7), then tile (1,0) from (8,0), then
tile (2,0) as (16,0) to (19,0), (16,1) ... (19,7), then tile (0,1) as (0,8) ... (7,11), and so on to (19,11).

The block counts coordinates itself. A beat with ``tuser`` = 1 starts a new frame at (0,0), and so does the beat
after the last pixel of a frame, whatever its ``tuser``. A ``tuser`` = 1 in the middle of a frame abandons the
rest of that frame: its pixels already taken are still warped and sent, the last of them without ``tlast``. The
first beat of a frame is taken at once, and ``FRAME_SIZE``, the three bases, ``ALPHA``, ``BETA`` and
``PREFETCH.RESERVE`` are sampled in that handshake cycle. The whole frame uses these values. The beat then waits
inside the block, with ``tready`` low, until every earlier pixel has left the output register. Software may
change the registers at any time, and a change takes effect with the next first beat taken after it. Enabling
the block with a write of 0x1 to CTRL leaves the reserve as it was.

The output marks the frame's first pixel with ``tuser[9]`` = 1 and its last with ``tlast`` = 1.

Formats
-------

============== ================================================================================
Quantity       Format
============== ================================================================================
flow f         fx, fy: signed 16 bits with 6 fraction bits (1/64 pixel), -512 to +511.98 pixels
feature        64 channels, INT8 signed
backward flow  bx, by: same format as the flow
confidence     unsigned 8 bits
ALPHA          unsigned 16 bits, a fraction of 65536
BETA           unsigned 32 bits, in units of 1/4096 pixel squared
============== ================================================================================

Arithmetic
----------

The block is bit exact. For a pixel (X, Y) with flow (fx, fy), per axis (shown for x, y is the same with
``HEIGHT``):

#. ``pos_x = (X << 6) + fx``, a signed value. If ``pos_x`` lies outside ``[0, (WIDTH-1) << 6]`` it is clamped
   to the nearer end and ``clamped_x`` = 1. The sample is *out of frame* when ``clamped_x | clamped_y``.
#. ``x0 = pos_x >> 6`` and ``ax = pos_x & 63``, after the clamp.
#. The neighbors are n0 = (x0, y0), n1 = (x0+1, y0), n2 = (x0, y0+1), n3 = (x0+1, y0+1), with the 13-bit weights
   ``w0 = (64-ax)(64-ay)``, ``w1 = ax(64-ay)``, ``w2 = (64-ax)ay``, ``w3 = ax*ay``. They add up to 4096.
#. A neighbor is *needed* when its weight is not zero: n0 always, n1 when ax != 0, n2 when ay != 0, n3 when both.
   Every needed neighbor lies inside the frame, and only the tiles of needed neighbors are fetched.
#. Each feature channel is ``(w0*p0 + w1*p1 + w2*p2 + w3*p3 + 2048) >>> 12``, with p_n the INT8 value at
   neighbor n. The result always fits INT8, so no saturation exists. Halves round up (toward +infinity): a sum of
   -1.5 x 4096 gives -1.
#. The backward flow bx, by is interpolated the same way from the 16-bit components.
#. ``sx = fx + bx`` and ``sy = fy + by`` (17-bit signed). ``fb = sx*sx + sy*sy`` (35 bits) and
   ``ff = fx*fx + fy*fy + bx*bx + by*by`` (33 bits), both in 1/4096 pixel squared.
#. ``threshold = ((ALPHA * ff) >> 16) + BETA`` (34 bits), and the pixel is occluded when ``fb > threshold``,
   compared at full width. In revision A1 an out-of-frame sample is occluded as well (see Revisions).
#. The nearest neighbor is ``n* = {ay >= 32, ax >= 32}`` (n = 2*dy + dx), which is always needed. The
   confidence is 0 for an occluded pixel and otherwise the previous confidence byte at n*.
#. The output features are the interpolated channels, or all zero for an occluded pixel.

Worked example: pixel (100, 37) with fx = +208 (3.25 px) and fy = -96 (-1.5 px) in a 1920 x 1080 frame.
``pos_x`` = 6608, so x0 = 103 and ax = 16; ``pos_y`` = 2272, so y0 = 35 and ay = 32. The weights are 1536, 512,
1536 and 512, all four neighbors are needed, and they lie in tiles (12,4) and (13,4). With a channel of
10, 20, 30 and -40 at n0 to n3 the sum is 51,200 and the output is (51,200 + 2048) >>> 12 = 13. The nearest
neighbor is n2 = (103, 36).

Memory layout
-------------

The three maps of the previous frame are stored tile by tile, each tile at a fixed place given by its tile
coordinates (tx, ty) = (X >> 3, Y >> 3). A tile is always fetched whole, so the buffers must hold every tile that
the frame touches, edge tiles included. The contents of pixels outside the frame are read but never used.

=============== ======== ===================================================== ==============================================
Map             Tile     Tile address                                          Byte offset of pixel (x, y) in its tile, x, y = 0..7
=============== ======== ===================================================== ==============================================
features        4,096 B  FEAT_BASE + (ty << 20) + (tx << 12)                   channel c: 512y + 128(x>>1) + 32(c>>4) + 16(x&1) + (c&15)
backward flow   256 B    BFLOW_BASE + (ty << 16) + (tx << 8)                   16q + 4b, q = {y[2:1], x[2:1]}, b = {y[0], x[0]}; bx then by, little endian
confidence      64 B     CONF_BASE + (ty << 14) + (tx << 6)                    8y + x
=============== ======== ===================================================== ==============================================

So a 32-byte feature beat holds 16 channels of two horizontally adjacent pixels (the even pixel in bytes 0 to 15),
a backward-flow beat holds two 2x2 quads, and a confidence beat holds four rows of the tile. The bases are
aligned to their tile sizes (4 KiB, 256 B and 64 B), so no burst crosses a 4 KiB boundary.

Refill reads
~~~~~~~~~~~~

Each tile is read as 14 bursts, always in this order (F, B and C are the tile addresses above):

===== ====== ================ ======= ===================================
Order Burst  araddr           arlen   Contents
===== ====== ================ ======= ===================================
1     B0     B + 0            1       backward flow, quads 0 to 3
2     F0     F + 0            15      features, rows y = 0
3     B1     B + 64           1       backward flow, quads 4 to 7
4     F1     F + 512          15      features, y = 1
5     B2     B + 128          1       quads 8 to 11
6     F2     F + 1024         15      y = 2
7     B3     B + 192          1       quads 12 to 15
8     F3     F + 1536         15      y = 3
9     C0     C + 0            0       confidence, y = 0 to 3
10    F4     F + 2048         15      y = 4
11    C1     C + 32           0       confidence, y = 4 to 7
12    F5     F + 2560         15      y = 5
13    F6     F + 3072         15      y = 6
14    F7     F + 3584         15      y = 7
===== ====== ================ ======= ===================================

That is 138 beats per tile. For example, with ``FEAT_BASE`` = 0x10_0000_0000 the feature tile (13,4) is at
0x10_0040_D000, and its burst F5 is at 0x10_0040_DA00.

Tiles are read in the order they were allocated. At most eight bursts are outstanding, and the responses must
come back in request order. ``rready`` is a register: it is high on every feature beat, and it may be low on a
backward-flow or confidence beat for a cycle or more while the consistency unit drains its one-beat buffer. It
is also low while ``rst_n`` or its internal reset is asserted.

A beat with ``rresp`` other than OKAY sets ``STATUS.READ_ERROR``. Its data is used as received, the tile is
completed and used as usual, and no read is repeated.

Registers
---------

All registers are 32 bits wide, at byte offsets on the AXI4-Lite port. Offsets that are not listed read 0 and
ignore writes. Every access gets OKAY. Byte enables (``wstrb``) apply to every writable field. Reserved bits
read 0.

======= ============= ========== ====== ===== ==============================================================
Offset  Register      Bits       Access Reset Meaning
======= ============= ========== ====== ===== ==============================================================
0x00    CTRL          [0]        RW     0     ENABLE: accept flow beats
0x04    FRAME_SIZE    [10:0]     RW     0     WIDTH_M1: frame width - 1 (15 to 2047)
\                     [26:16]    RW     0     HEIGHT_M1: frame height - 1 (15 to 2047)
0x08    FEAT_BASE_LO  [31:12]    RW     0     FEAT_BASE[31:12]; bits [11:0] read 0
0x0C    FEAT_BASE_HI  [7:0]      RW     0     FEAT_BASE[39:32]
0x10    BFLOW_BASE_LO [31:8]     RW     0     BFLOW_BASE[31:8]; bits [7:0] read 0
0x14    BFLOW_BASE_HI [7:0]      RW     0     BFLOW_BASE[39:32]
0x18    CONF_BASE_LO  [31:6]     RW     0     CONF_BASE[31:6]; bits [5:0] read 0
0x1C    CONF_BASE_HI  [7:0]      RW     0     CONF_BASE[39:32]
0x20    ALPHA         [15:0]     RW     0     fraction of \|f\|^2 + \|b\|^2 in the threshold
0x24    BETA          [31:0]     RW     0     offset of the threshold
0x28    STATUS        [0]        W1C    0     READ_ERROR: a refill beat had ``rresp`` other than OKAY
\                     [1]        W1C    0     FRAME_DONE: set by the output handshake of the pixel with ``tlast``.
                                              An abandoned frame (``tuser`` = 1 in mid-frame) does not set it
\                     [2]        W1C    0     REFILL_QUEUE_FULL: a demand miss found the refill queue full (A1; reserved in A0, reads 0)
\                     [3]        RO     0     BUSY: a pixel is in the pipeline or the output FIFO
0x2C    OOF_COUNT     [21:0]     RO     0     out-of-frame samples of the running frame
0x30    OOF_LAST      [21:0]     RO     0     OOF_COUNT of the last frame whose last pixel was counted. An
                                              abandoned frame leaves it as it was
0x34    REFILL_COUNT  [31:0]     RO     0     tiles refilled since ``rst_n`` (demand and prefetch), wraps
0x38    PREFETCH      [2:0]      RW     4     RESERVE: prefetch allocates only while more than this many of the
                                              eight refill-queue entries are free (0 to 7)
======= ============= ========== ====== ===== ==============================================================

The configuration registers (0x00 to 0x24, and PREFETCH at 0x38) belong to the ``lite_clk`` domain. STATUS and
the three counters are kept in the ``clk`` domain. A write of 1 to a W1C bit clears it exactly once. The clear
acts at the third ``clk`` edge after the one at which both AW and W have been taken. A last pixel taken by the
output at that edge or later, or an error beat taken at the edge before it or later, sets its bit again.
``OOF_COUNT`` restarts from 0 with the first sample of each frame, and ``OOF_LAST`` takes its final value when
the frame's last sample has been counted, before that pixel leaves the block. ``REFILL_COUNT`` counts tiles
whose slot turned valid, so a fill that was cancelled at a frame start does not count.

Resets
------

=============== ============================ ============================================================
Reset           Minimum length               What it does alone
=============== ============================ ============================================================
rst_n           16 ``clk`` cycles            Clears all ``clk`` state: pipeline, cache slots, refill queue, output
                                             FIFO, STATUS bits and counters. The frame in progress is lost, and the
                                             next beat starts a new frame (its ``tuser`` should be 1). The NoC's
                                             refill port must be reset from the same ``rst_n`` and drop every
                                             outstanding read. The AXI4-Lite port keeps working, and reads of
                                             STATUS and the counters return their reset values.
lite_rst_n      4 ``lite_clk`` cycles        Returns every register to its reset value and drops the AXI4-Lite
                                             handshakes. Pixels already taken complete with the frame's snapshot.
                                             ``CTRL.ENABLE`` = 0 then holds ``tready`` low until software sets it
                                             again, and the frame then goes on with its original snapshot.
=============== ============================ ============================================================

From the first edge that samples ``rst_n`` low until the internal reset ends (at most three ``clk`` cycles after
``rst_n`` rises), ``s_axis_flow_tready``, ``m_axis_warp_tvalid``, ``m_axi_refill_arvalid`` and
``m_axi_refill_rready`` are low. In the same way ``s_axil_awready``, ``wready``, ``arready``, ``bvalid`` and
``rvalid`` are low from the first ``lite_clk`` edge that samples ``lite_rst_n`` low until two ``lite_clk``
cycles after it rises. ``s_axis_flow_tready`` is low at every ``clk`` edge after the one that samples
``lite_rst_n`` low, because a first beat is staged with the registers' values, and ``CTRL.ENABLE`` = 0 then keeps
it low after the reset. A transfer offered in the first cycle after a reset ends simply waits for its ready.
The two resets may be asserted together, in either order, or overlapping.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A partition read and a refill write on one SRAM bank in one cycle
     - The read goes first and the write waits in the slice's beat buffer. A slice lands a beat two or three cycles after its strobe, at the latest in the cycle in which its tile completes.
   * - A STATUS write of 1 in the cycle its sticky bit is set (READ_ERROR, FRAME_DONE, and REFILL_QUEUE_FULL in A1)
     - The set wins: the bit reads 1 afterwards, so the event is never lost.
   * - AXI4-Lite read and write of one register in one cycle
     - Both are served. The read returns the value from before the write.
   * - Counter increment in the cycle a read samples it
     - The read returns the value before the increment.
   * - First beat of a frame while the last frame drains
     - The beat is taken and the configuration sampled, then it waits (``tready`` low) until the pipeline is empty.
   * - Demand miss and prefetch on one tile
     - Exactly one slot is allocated. The later of the two finds the tile already present (filling or valid) and uses that slot.
   * - Two needed neighbors of one sample in one tile
     - One slot, one refill.
   * - A demand miss that finds the refill queue full: a needed tile of a sample is still absent at the second compare of its allocation while all eight refill-queue entries are taken (possible only with ``PREFETCH.RESERVE`` below 4)
     - The pipeline stays frozen and the miss waits. An entry is free from the cycle in which its tile's slot turns valid, not in the cycle before, and the first entry to free goes to the miss. No prefetch is allocated until the miss has its entry. Its reads follow the queued tiles in allocation order. In A0 the wait shows at no port or register (``STATUS[2]`` reads 0), so it is checked only by a white-box cover on the tile cache's register ``demand_miss_waiting``.
   * - The refills of one sample's tiles
     - The order in which a sample's tiles are allocated is free, and so is their order on AR. Tiles are read in allocation order, each as its 14 bursts in the order of section Refill reads.
   * - Lookahead requests
     - Which tiles the lookahead fetches ahead and which it drops is free, within the reserve. A prefetched tile is read like any other and counts in ``REFILL_COUNT``.
   * - A lookahead request while a demand miss waits
     - The request waits and is not dropped. Once the missing sample's tiles are all allocated, its tiles are allocated while more than ``PREFETCH.RESERVE`` entries are free, and the rest of the request is dropped at the first tile that finds ``PREFETCH.RESERVE`` or fewer free.
   * - A prefetch of another tile chosen in the cycle in which a missing sample is first compared, with one refill-queue entry free (``PREFETCH.RESERVE`` = 0)
     - The prefetch is allocated first and takes the entry, one cycle before the demand miss tries. The demand miss then waits for the next entry.
   * - A refill beat with ``rresp`` other than OKAY
     - READ_ERROR is set, the data is used as received.
   * - ``tuser`` = 1 in the middle of a frame
     - The frame ends there, without ``tlast``. The beat is a first beat and starts a new frame.
   * - Configuration write during a frame
     - Takes effect with the next first beat taken after the write.

Throughput and latency
----------------------

================================================= ===================================================
Figure                                            Value
================================================= ===================================================
Cycles per pixel on hits                          16/LANES, so 4 with LANES = 4
Hit latency, input handshake to output ``tvalid`` at most 24 cycles (23 in the pipeline's count)
Refill of one tile, from its first AR to its      at most L + 146 cycles, and L + 149 when the next
slot turning valid (counted in ``REFILL_COUNT``)  tile's first backward-flow beat follows at once
Freeze for one sample's misses, from its compare  at most (12 - R) x 142 + L + 13 cycles, R being
to the first advancing cycle                      ``PREFETCH.RESERVE``
================================================= ===================================================

The hit figures hold in steady state, with every needed tile resident and ``m_axis_warp_tready`` high. L is the
time in cycles from a tile's first AR to that burst's first beat, so it includes the beats of earlier tiles
still ahead of it on R. The refill and freeze figures take a memory that accepts
every AR at once, returns a beat in every cycle with ``rready`` high and has L of at most 54 cycles. A miss
holds the pipeline until the tile has arrived. With general motion a new row of output tiles needs about two
new input tiles per output tile, so the sustained rate is set by the refill bandwidth rather than by the lanes.

Revisions
---------

Revision A1 differs from A0 in two places only.

An out-of-frame sample is flagged occluded. The occlusion bit becomes ``(fb > threshold) | clamped``, with
all the consequences above: the features are zeroed and the confidence is 0. ``clamped`` is the sample's own
clamp flag, so the flag and the compare result always belong to the same pixel, and the pixels around it are
unaffected. ``OOF_COUNT`` and ``OOF_LAST`` count the same samples as in A0.

``STATUS[2]`` becomes REFILL_QUEUE_FULL, a sticky W1C bit in the ``clk`` domain with a reset value of 0. With
``PREFETCH.RESERVE`` at 4 or more a demand miss never finds the queue full, so the bit reads 0. Below 4 a frame
can set it (see Where requests meet).

============================== ==============================================================================
Event                          Outcome
============================== ==============================================================================
set                            A demand miss finds all eight refill-queue entries taken. The bit is 1 from the
                               second ``clk`` cycle after the allocation that failed, and a read whose address
                               handshake comes later returns 1.
clear                          A write to STATUS with ``wdata[2]`` = 1 and ``wstrb[0]`` = 1 clears it once,
                               like the other W1C bits. A write with ``wdata[2]`` = 0 leaves it as it is.
set and clear in one cycle     The set wins, and the bit reads 1 afterwards.
clear while a miss waits       The bit is set again in every cycle in which the miss still waits, so a clear
                               holds only once the wait has ended.
``rst_n``                      Clears it. ``lite_rst_n`` alone leaves it as it is.
============================== ==============================================================================
