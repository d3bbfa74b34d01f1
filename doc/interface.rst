Indialite-JRX interface
=======================

Indialite-JRX receives one four-lane JESD204C link (L = 4, M = 2, F = 2, S = 2,
N = N' = 16, E = 6, 64b/66b) and delivers three complex 16-bit samples in every
core_clk cycle once the link is released. This page gives what you see at the
ports and in the registers of ``jrx_top``, and at the ports of the lane
partition ``jrx_lane``. The link format, the budgets and the floorplan are in
the Indialite-JRX specification.

Clocks and resets
-----------------

========== ============ =========== ==================================================
Clock      Period       Edge used   Relation
========== ============ =========== ==================================================
core_clk   941.176 ps   rising      main clock
cfg_clk    1882.353 ps  rising      core_clk divided by 2, rising edges coincide
lane_clk0  2509.804 ps  rising      forwarded by SerDes lane 0, asynchronous
lane_clk1  2509.804 ps  rising      forwarded by SerDes lane 1, asynchronous
lane_clk2  2509.804 ps  rising      forwarded by SerDes lane 2, asynchronous
lane_clk3  2509.804 ps  rising      forwarded by SerDes lane 3, asynchronous
========== ============ =========== ==================================================

The lane clocks run at exactly 8/3 of the core_clk period. A testbench must
keep that ratio exactly, because the buffer absorbs no drift.

In scan shift every clock runs at 10 ns.

Every reset input is active low and passes a reset synchronizer in its own
clock domain. The synchronizer takes the pin at once when it falls and
releases two edges after it rises, and the registers behind it are reset at
that clock's edges. The core domain's outputs are cleared at the first
core_clk edge after ``core_rst_n`` falls, and the cfg domain's at the first
cfg_clk edge after ``cfg_rst_n`` falls, while its AXI ready outputs fall with
the pin. Every output of lane K, its event toggles included, is cleared at
the second lane_clkK edge after ``lane_rst_nK`` falls, because the lane resets
its datapath from a register of the synchronized reset. You must keep a reset
asserted for at least two cycles of its clock with that clock running. Each
reset acts on its own domain only:

=============== ============ ===========================================================
Reset           Domain       What a reset of this domain alone does
=============== ============ ===========================================================
``core_rst_n``  core_clk     Clears the boundary counter, the SYSREF alignment, the
                             release, the read sides, the event counters, the arrival
                             registers and the sticky flags. ``sample_valid`` is 0
                             from the first core_clk edge of the reset. The registers
                             keep their values. After the reset the link waits for a
                             SYSREF edge that follows a low SYSREF sample. A lane
                             event or word 0 counts, and is taken, only if the lane's
                             synchronized ``MB_LOCK`` is 1 in the cycle in which the
                             core domain sees it and in the two cycles after, so one
                             that reaches the core domain during the reset, or before
                             that ``MB_LOCK`` is 1 again after it, is not counted and
                             not taken. A later one is taken with the counter as it
                             runs, before any alignment.
``cfg_rst_n``   cfg_clk      Returns CTRL and RELEASE to their reset values, so every
                             lane is disabled and the link drops its release. The
                             event counters, ARRIVAL and FLAGS belong to core_clk and
                             keep their values. No AXI request is accepted while the
                             reset lasts.
``lane_rst_nK`` lane_clkK    Clears lane K's lock, alignment and buffer writes, and its
                             ready flag, so the link drops its release. The other lanes
                             and the registers are not touched.
=============== ============ ===========================================================

A lane reset ends at its release edge, the second lane_clkK edge after the pin
rises. An enabled lane starts its block search from that edge. If a block
starts at bit 64 of the raw word, the first candidate is right, and the lane
takes block lock at the 70th lane_clkK edge after the release edge.

Ports of jrx_top
----------------

Every input is driven by a BUFx4_ASAP7_75t_R cell and every output drives 4 fF.

====================== ====== ========== =================================================
Port                   Dir    Clock      Function
====================== ====== ========== =================================================
``lane_clkK``          in     own        forwarded clock of lane K (K = 0 to 3)
``lane_dataK[65:0]``   in     lane_clkK  raw 66-bit word, bit 65 first on the line
``lane_rst_nK``        in     async      lane K reset
``core_clk``           in     own        core clock
``core_rst_n``         in     async      core reset
``sysref``             in     core_clk   SYSREF, sampled on the edge that ``CTRL.SYSREF_EDGE`` selects
``sample_data[95:0]``  out    core_clk   I0, Q0, I1, Q1, I2, Q2 from bit 0 upwards, 16 bits each
``sample_valid``       out    core_clk   ``sample_data`` carries samples of a released link
``cfg_clk``            in     own        register clock
``cfg_rst_n``          in     async      register reset
``s_axi_awaddr[11:0]`` in     cfg_clk    AXI4-Lite write address
``s_axi_awvalid``      in     cfg_clk
``s_axi_awready``      out    cfg_clk
``s_axi_wdata[31:0]``  in     cfg_clk    write data
``s_axi_wstrb[3:0]``   in     cfg_clk    byte strobes
``s_axi_wvalid``       in     cfg_clk
``s_axi_wready``       out    cfg_clk
``s_axi_bresp[1:0]``   out    cfg_clk    always OKAY (0)
``s_axi_bvalid``       out    cfg_clk
``s_axi_bready``       in     cfg_clk
``s_axi_araddr[11:0]`` in     cfg_clk    AXI4-Lite read address
``s_axi_arvalid``      in     cfg_clk
``s_axi_arready``      out    cfg_clk
``s_axi_rdata[31:0]``  out    cfg_clk    read data
``s_axi_rresp[1:0]``   out    cfg_clk    always OKAY (0)
``s_axi_rvalid``       out    cfg_clk
``s_axi_rready``       in     cfg_clk
``scan_en``            in     static     scan shift enable, 0 in functional mode
``test_mode``          in     static     bypasses reset synchronizers, 0 in functional mode
``scan_in[19:0]``      in     per chain  chains 0 to 2 core_clk, 3 cfg_clk, 4K+4 to 4K+7 lane K
``scan_out[19:0]``     out    per chain  as ``scan_in``
====================== ====== ========== =================================================

Sample bus
----------

Once the link is released, ``sample_valid`` is 1 in every core_clk cycle and
``sample_data`` carries three complex samples. Cycle c after release carries the
complex samples 3c, 3c+1 and 3c+2 of the extended multiblock that is read, so
``sample_data[15:0]`` is I(3c) and ``sample_data[95:80]`` is Q(3c+2). Converter 0
is I and converter 1 is Q. The first valid cycle carries I0, Q0 to I2, Q2 of
the first word of an extended multiblock in every lane.

While ``sample_valid`` is 0, ``sample_data`` is 0. ``sample_valid`` falls in the
cycle after the release is dropped and never shows a sample whose descrambler
history was not loaded.

Every sample leaves the output register at most 6 core_clk cycles after its
word's read address was registered.

Lane data
---------

Each lane carries one 66-bit block per forwarded clock cycle, but the raw word
on ``lane_dataK`` need not start on a block boundary. Bit 65 of the raw word is
the first on the line and bit 0 the last, and the stream continues with bit 65
of the next word. The lane finds the block boundary itself. A block is a 2-bit
sync header (first bit on the line first) and 64 payload bits. Sync header 01
carries a stream bit 1 and 10 a stream bit 0, as in JESD204C. 00 and 11 are
invalid. Each still carries the value of its second bit (00 a 0, 11 a 1), also
where the stream bit is a CRC-12 or parity bit.

The format of the sync-header stream, the scrambler, CRC-12 and FEC are given
in the specification under "Link format".

The data bits of a lane are valid from 450 ps before to 450 ps after each rising
edge of the forwarded clock at the pins, and are captured on that edge.

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses. The low two address
bits are ignored, so an access to 0x005 reaches ``CTRL``. Bits that are not
listed read 0 and ignore writes, and you should write them as 0, because a
later release can give them a function (CTRL bit 4 was such a bit in release
1.0). A read of an address that is not listed
returns 0, and a write to it is ignored. Both get an OKAY response.
``s_axi_wstrb`` selects the bytes that a write changes. Every register reads
as it stands at the cfg_clk edge that accepts the read.

======= ================ ====== ==================================================================
Address Name             Access Fields
======= ================ ====== ==================================================================
0x000   ID               RO     [31:0] 0x4A525843
0x004   CTRL             RW     [3:0] LANE_EN, one bit a lane; [4] FEC_DETECT (1 locate and count
                                bursts, correct none); [8] FEC_MODE (1 FEC, 0 CRC-12);
                                [12] SYSREF_EDGE (0 rising, 1 falling edge of core_clk)
0x008   RELEASE          RW     [8:0] OFFSET, boundary count at which the link releases
0x00C   RESYNC           WO     [0] a write of 1 drops the release and the SYSREF alignment
0x010   STATUS           RO     [3:0] READY per lane; [7:4] BLOCK_LOCK; [11:8] MB_LOCK;
                                [16] ALIGNED; [17] ARMED; [18] RELEASED
0x014   FLAGS            W1C    [0] SYSREF_PHASE; [1] WINDOW; [7:4] LANE_DROP per lane
0x018   BOUNDARY         RO     [8:0] boundary counter
0x020   ARRIVAL0         RO     [8:0] COUNT; [31] SEEN
0x024   ARRIVAL1         RO     as ARRIVAL0, lane 1
0x028   ARRIVAL2         RO     as ARRIVAL0, lane 2
0x02C   ARRIVAL3         RO     as ARRIVAL0, lane 3
0x030   CRC_ERRORS0      RO     [15:0] multiblocks with a CRC-12 mismatch, lane 0
0x034   CRC_ERRORS1      RO     lane 1
0x038   CRC_ERRORS2      RO     lane 2
0x03C   CRC_ERRORS3      RO     lane 3
0x040   FEC_CORRECTED0   RO     [15:0] multiblocks with a correctable burst, lane 0
0x044   FEC_CORRECTED1   RO     lane 1
0x048   FEC_CORRECTED2   RO     lane 2
0x04C   FEC_CORRECTED3   RO     lane 3
0x050   FEC_FAILED0      RO     [15:0] multiblocks with an uncorrectable error, lane 0
0x054   FEC_FAILED1      RO     lane 1
0x058   FEC_FAILED2      RO     lane 2
0x05C   FEC_FAILED3      RO     lane 3
0x060   COUNT_CLEAR      WO     [0] a write of 1 clears every event counter
======= ================ ====== ==================================================================

Reset values are 0. The event counters saturate at 0xFFFF. ``FEC_CORRECTED``\ K
counts the multiblocks in which lane K located a correctable burst, whether
``FEC_DETECT`` let the read side correct it or not, and ``FEC_FAILED``\ K those
with an uncorrectable error, in either state of the bit. A lane's events
count only while its ``MB_LOCK`` holds, so a lane reset, which clears the
lane's event toggles with its alignment, adds no count and takes no arrival.
``ARRIVAL``\ K and lane K's counters change at the third core_clk edge after
the core domain sees the lane's toggle change, which is 4 to 5 cycles after
the lane changes it.

CTRL
  ``LANE_EN`` bit K enables lane K. A disabled lane holds its lock and
  alignment cleared and writes nothing. ``FEC_MODE`` reaches a lane only while
  its enable is 0, because the lane samples it only then, and ``WINDOW`` judges
  a release by the window of ``FEC_MODE`` as it reads. Change ``FEC_MODE`` only
  while every ``LANE_EN`` bit is 0. ``SYSREF_EDGE`` takes effect at the next
  SYSREF alignment. Change it only while no SYSREF edge comes (as in bring-up
  step 1), because a change while an edge passes the capture stages can lose
  that edge or take it twice.

  ``FEC_DETECT`` set to 1 stops burst correction in the read sides. The lanes
  still locate every burst, and the FEC counters count exactly as with the bit
  at 0, but the samples carry the received bits, so that you can measure a
  lane's raw error rate. Each wrong bit then shows in three bits of the
  descrambled stream (at its own position and 39 and 58 bits later on the
  line). The descrambler runs on the stream as read, corrected or not, and
  keeps its history across a change of the bit. After a change from 1 to 0 the
  first corrected words can therefore still show the last uncorrected word's
  wrong bits at those later positions.

  The bit acts on the read sides directly, also while the link is released.
  A word whose read reaches the SRAM at the first core_clk edge after the CTRL
  write edge, or later, is read in the new mode, and every earlier word in the
  old one. The write edge is the cfg_clk edge at which the write's response
  becomes valid (``s_axi_bvalid`` rises, or stays 1 because ``s_axi_bready`` was
  1). Each lane reads its words on its own schedule (see Link control), so the
  lanes 0 and 2 and the lanes 1 and 3 can switch one word apart, and an output
  cycle can then carry samples of both modes. A burst whose head and tail lie
  in two words read on either side of the change is corrected in one of the
  two words only. In CRC-12 mode the bit has no effect, because the lanes set
  no correction record.

  ``FEC_DETECT`` shares byte 0 with ``LANE_EN``, so change it by a read, a
  modify and a write of that byte. A write of 0x10 alone clears every
  ``LANE_EN`` bit and drops the release. The reset value 0 gives the behaviour
  of release 1.0 to software that writes bit 4 as 0. Release 1.0 ignored that
  bit, so software written for it that writes a 1 there now turns correction
  off.

RELEASE
  ``OFFSET`` is the boundary count at which a released link reads word 0 of an
  extended multiblock. The specification derives the window of offsets for
  each mode from the ``ARRIVAL`` registers. A write while the link is released
  takes effect at the next release.

STATUS
  ``READY`` bit K is 1 while lane K has written word 0 of an extended
  multiblock, keeps its alignment and its clock runs. ``ALIGNED`` is 1 once a
  SYSREF edge has aligned the boundary counter since the last core reset,
  resync or release drop. ``ARMED`` is 1 while ``ALIGNED`` is 1, all four lanes
  are enabled and every lane is ready. ``RELEASED`` is 1 while
  ``sample_valid`` is 1.

  ``BLOCK_LOCK`` and ``MB_LOCK`` pass a two-flop synchronizer on core_clk, so
  they follow a lane more than one and at most two core_clk cycles after it
  changes them. ``READY`` passes one more register, which joins the lane's
  clock watchdog, and follows 2 to 3 cycles after the lane.

FLAGS
  ``SYSREF_PHASE`` is set by a SYSREF edge, seen while released, that does not
  fall on the counter's own phase. ``WINDOW`` is set at release when the offset
  lies outside the mode's window for any lane, judged on the ``ARRIVAL``
  counts as they stand. ``LANE_DROP`` bit K is set when
  lane K drops ready while the link is released. Clearing a ``LANE_EN`` bit
  drops the release first and sets no ``LANE_DROP`` bit. Writing 1 clears a
  bit. A write of 1 in the same cycle as a new event leaves the bit set.

ARRIVAL
  The boundary count at the cycle in which the core domain sees lane K write
  word 0 of an extended multiblock, renewed at every such write. ``SEEN`` is 1
  once a count has been taken since the last core reset. After an alignment
  that moves the counter, ``ARRIVAL``\ K keeps the count taken under the old
  phase until lane K next writes word 0, up to 512 cycles later, and
  ``WINDOW`` judges a release in that time on the old count.

Link control
------------

SYSREF is sampled on the selected edge of core_clk. An edge is a 1 sample
after a 0 sample, and the first 0 sample must come after the core reset ends,
so that a SYSREF that is high at reset is not taken for an edge.

While the link is not released, every SYSREF edge aligns the boundary counter,
a 9-bit count of core_clk cycles that wraps at 511, and sets ``ALIGNED``.
The counter changes to 0 at the third rising core_clk edge after the edge that
samples the first 1. SYSREF periods must be multiples of 512 core_clk cycles.

The link is armed while ``ALIGNED`` is 1, all four ``LANE_EN`` bits are 1 and
all four lanes are ready. When the counter equals ``OFFSET`` while armed, the
link releases and the read of every lane's buffer starts in the next cycle.

Once released, a SYSREF edge does not move the counter. It only sets
``SYSREF_PHASE`` when the counter would not have changed to 0 at that third
edge.

The release drops, and ``ALIGNED`` with it, when any lane stops being ready,
any ``LANE_EN`` bit is cleared, a 1 is written to ``RESYNC``, or a core reset
arrives. The link then waits for a new SYSREF alignment. A lane counts as not
ready when its clock has stopped for more than 8 core_clk cycles, even if its
ready flag last read 1. The release drops at most 16 core_clk cycles after a
lane's last clock edge, and at most 40 after its lane reset is asserted.

After a lane clock stops, assert ``lane_rst_nK`` (or clear its ``LANE_EN`` bit)
before the lane is used again. A lane whose clock stops and starts again
without a reset misses the blocks sent meanwhile, keeps its alignment over
them and shows ``READY`` again as soon as its clock runs. The next release then
reads that lane's words from a stream shifted by the missed blocks, with
``WINDOW`` 0, until the lane loses its alignment to the missing pilots. In the
cycles before the release drops, the read side can also reach words that the
stopped lane never wrote. This happens only with D(K) below 9, which the CRC-12
window allows and the FEC window does not, and then in at most 9 - D(K) output
cycles with ``sample_valid`` 1. A lane reset or a loss of alignment drops ready
with the lane's last write, so no such sample leaves.

A block whose sync header is invalid still passes its payload to the buffer,
and only counts towards the loss of block lock.

At release, ``WINDOW`` is set if the distance D(K) = (``OFFSET`` - ``ARRIVAL``\ K)
mod 512 lies outside the mode's window for any lane K:

========== ============== ==============================================
Mode       Window of D(K) Bound
========== ============== ==============================================
CRC-12     2 to 162       word written before it is read, and read
                          before it is overwritten
FEC        119 to 162     correction record seen before the word is read,
                          and read before it is overwritten
========== ============== ==============================================

The word 0 read of a released link reaches the SRAM at the clock edge where
the boundary counter changes to ``OFFSET`` + 3. Call that edge W0. Word 3g + i
after it (i = 0, 1, 2) reaches the SRAM at edge W0 + 8g + 0, 2 or 5 in lanes 0
and 2, and W0 + 8g + 0, 3 or 5 in lanes 1 and 3, and its first sample leaves
the output register 3 edges later. ``ARRIVAL``\ K is taken 1 to 2
core cycles after lane K writes word 0. The specification derives the windows
and the lane skew that they support.

Requests that meet
------------------

========================================== =====================================================
Case                                       Outcome
========================================== =====================================================
Write address and write data apart         Accepted in either order, each as it comes. The
                                           register is written at the cfg_clk edge at which
                                           the write's response becomes valid, once both are
                                           held: ``s_axi_bvalid`` rises, or stays 1 because
                                           ``s_axi_bready`` was 1.
Write to RESYNC, COUNT_CLEAR or FLAGS      Acts in the core_clk cycle that starts at that
                                           edge. An event in the next core_clk cycle, the
                                           second of the cfg_clk cycle, counts after it.
Read and write of one register together    The read returns the value before the write.
Read and write requests in one cycle       Both are accepted. The order between them is the
                                           case above.
Counter read while it counts               The read returns the count before or after the
                                           event, never a mix of the two.
COUNT_CLEAR with an event in one cycle     The counter reads 0 afterwards, and the event is lost.
FLAGS write of 1 with a new event          The flag stays set.
``FEC_MODE`` write with a lane enabled     Not allowed (see CTRL).
``FEC_DETECT`` write while released        Takes effect in the read sides from the word whose
                                           read reaches the SRAM at the next core_clk edge.
                                           A burst across that word boundary can be
                                           corrected in one of its two words only.
SYSREF while released                      Checks the phase only, as above.
RESYNC with a SYSREF edge near it          An edge sampled at the second rising
                                           core_clk edge before the write edge is not
                                           used. An earlier one aligns the counter, and
                                           the RESYNC then clears ``ALIGNED``. A later
                                           one aligns it after the RESYNC.
Access in the first cycle after cfg reset  Accepted and answered as usual.
Access during cfg reset                    Not accepted: the ready outputs are 0.
========================================== =====================================================

Lane partition ports
--------------------

``jrx_lane`` is placed four times as ``u_lane0`` to ``u_lane3``. Its outputs
all change on ``lane_clk``.

========================== ====== ==========================================================
Port                       Dir    Function
========================== ====== ==========================================================
``lane_clk``               in     forwarded clock
``lane_rst_n``             in     lane reset, acting at lane_clk edges (see Clocks and resets)
``lane_data[65:0]``        in     raw word
``cfg_enable``             in     lane enable from cfg_clk, asynchronous
``cfg_fec_mode``           in     1 FEC, 0 CRC-12, sampled while the lane is disabled
``sts_ready``              out    word 0 of an extended multiblock written, still aligned
``sts_block_lock``         out    sync-header lock
``sts_mb_lock``            out    multiblock and extended multiblock alignment
``sts_emb_toggle``         out    toggles when word 0 of an extended multiblock is written
``sts_crc_toggle``         out    toggles for each multiblock with a CRC-12 mismatch
``sts_fec_fixed_toggle``   out    toggles for each multiblock with a correctable burst
``sts_fec_failed_toggle``  out    toggles for each multiblock with an uncorrectable error
``ebuf_wen``               out    buffer write enable
``ebuf_waddr[5:0]``        out    buffer write address
``ebuf_wdata[63:0]``       out    scrambled payload word, first bit on the line in bit 63
``corr_valid[1:0]``        out    record of buffer half H is held (H = 0, 1)
``corr_word[9:0]``         out    bits [5H+4:5H], word of the multiblock where the burst starts
``corr_bit[11:0]``         out    bits [6H+5:6H], first burst bit, counted from bit 63 down
``corr_pattern[17:0]``     out    bits [9H+8:9H], bit I flips the I-th line bit of the burst
``scan_en``                in     scan shift enable
``test_mode``              in     test mode
``scan_in[3:0]``           in     scan chain inputs
``scan_out[3:0]``          out    scan chain outputs
========================== ====== ==========================================================

A block's payload is on ``ebuf_wdata`` with ``ebuf_wen`` at the fifth lane_clk
edge after the edge that captures its last bit, or the sixth when the block
starts at bit 65 of the raw word. In FEC mode it comes 16 edges later.

A record of half H is set only for a burst with at least one payload bit, and
its fields are stable while ``corr_valid[H]`` is 1. The lane clears
``corr_valid[H]`` when it writes address 32H + 31, which is after the last
permitted read of that multiblock, and sets it again only for a later
multiblock of the same half. It also clears both records whenever it does not
write: on a loss of extended alignment, a disable or a reset, except that a
record found at the edge of the last write stays valid for one more lane cycle.

Deep-buffer derivative
----------------------

``jrx_top_deep`` has exactly ``jrx_top``'s ports, clocks, resets, register map
and reset values, and behaves as described above in every respect but the
release window. Its lane buffers hold 128 words, so the window of D(K) is
wider:

========== ============== ==============================================
Mode       Window of D(K) Bound
========== ============== ==============================================
CRC-12     2 to 258       word written before it is read, and lanes one
                          extended multiblock apart reported
FEC        119 to 333     correction record seen before the word is read,
                          and read before it is overwritten
========== ============== ==============================================

``WINDOW`` is set at release when D(K) lies outside this window for any lane.
An offset chosen for release 1.4's windows lies inside these and releases
with the same latency. The read timing from ``OFFSET`` + 3 and the sample
order are those given under Link control and Sample bus.

``jrx_lane_deep`` is placed four times as ``u_lane0`` to ``u_lane3``. Its ports
are ``jrx_lane``'s, with a 7-bit write address and four correction records:

========================== ====== ==========================================================
Port                       Dir    Function
========================== ====== ==========================================================
``sts_emb_toggle``         out    toggles when word 0 of an extended multiblock is written,
                                  and its level gives the half of the buffer where that
                                  word lies (0 at address 0, 1 at address 64)
``ebuf_waddr[6:0]``        out    buffer write address
``corr_valid[3:0]``        out    record of buffer quarter Q is held (Q = 0 to 3)
``corr_word[19:0]``        out    bits [5Q+4:5Q], word of the multiblock where the burst starts
``corr_bit[23:0]``         out    bits [6Q+5:6Q], first burst bit, counted from bit 63 down
``corr_pattern[35:0]``     out    bits [9Q+8:9Q], bit I flips the I-th line bit of the burst
========================== ====== ==========================================================

The lane clears ``corr_valid[Q]`` when it writes address 32Q + 31, four
multiblocks after the record's own, and sets it again only for a later
multiblock of the same quarter. It clears all four records whenever it does
not write, except that a record found at the edge of the last write stays
valid for one more lane cycle.
