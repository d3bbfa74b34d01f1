Indialite-JRX specification
===========================

Indialite-JRX is the four-lane JESD204C receive link of a wideband RF
transceiver, built in ASAP7. Each lane brings one 66-bit block per forwarded
clock cycle at 398.4375 MHz (26.297 Gbps), and the block delivers 96 bits, three
complex 16-bit samples, in every core_clk cycle at 1.0625 GHz. Both sides carry
102 Gbps, so 3 lane cycles take exactly 8 core cycles and the sample bus is
valid in every core cycle once the link is released.

The ports and registers are given in the Indialite-JRX interface. This page
gives the link format, the behaviour of the units, the budgets and the
floorplan.

Link format
-----------

Link parameters
~~~~~~~~~~~~~~~

L = 4, M = 2, F = 2, S = 2, N = N' = 16, 64b/66b, E = 6. Lane 0 carries sample 0
of converter 0 in each frame, lane 1 sample 1 of converter 0, lane 2 sample 0 of
converter 1 and lane 3 sample 1 of converter 1. Converter 0 is I and converter 1
is Q. Frame f therefore holds I(2f) on lane 0, I(2f+1) on lane 1, Q(2f) on lane 2
and Q(2f+1) on lane 3.

A block carries four frames of one lane. In a payload word, bit 63 is the first
on the line, and the four 16-bit samples stand at bits [63:48], [47:32],
[31:16] and [15:0] in time order, most significant bit first. Word b of lane 0
thus holds I(8b), I(8b+2), I(8b+4) and I(8b+6).

A multiblock is 32 blocks and an extended multiblock 6 multiblocks, 192 blocks
or 512 core cycles.

Scrambling
~~~~~~~~~~

The payload is scrambled by the self-synchronous scrambler x^58 + x^39 + 1 in
line order, and the sync headers are not. For line bit n, s(n) = d(n) xor
s(n-39) xor s(n-58), and the descrambler computes d(n) = s(n) xor s(n-39) xor
s(n-58). CRC-12 and FEC cover the scrambled payload.

Sync-header stream
~~~~~~~~~~~~~~~~~~

The 32 sync headers of a multiblock carry 32 stream bits, bit 0 in block 0.

============ ================================ ====================================
Stream bits  CRC-12 mode                      FEC mode
============ ================================ ====================================
0 to 2       CRC[11:9] of the previous mb     parity bits 25 to 0 of the previous
3            1                                multiblock, bit 25 in stream bit 0
4 to 6       CRC[8:6]
7            1
8 to 10      CRC[5:3]
11           1
12 to 14     CRC[2:0]
15           1
16 to 18     command, sent 0, ignored
19           1
20 to 22     command, sent 0, ignored
23           1
24, 25       command, sent 0, ignored
26           EoEMB                            EoEMB
27 to 31     pilot 0, 0, 0, 0, 1              pilot 0, 0, 0, 0, 1
============ ================================ ====================================

EoEMB is 1 in the last multiblock of each extended multiblock and 0 in the
other five.

CRC-12
~~~~~~

The CRC uses x^12 + x^11 + x^3 + x^2 + x + 1 over the 2,048 scrambled payload
bits of a multiblock in line order, from a register of zeros, without a final
inversion. It is sent in the next multiblock, so the first multiblock after
alignment is not checked.

FEC
~~~

The code is the shortened cyclic code (2074, 2048) with the generator
g(x) = x^26 + x^21 + x^17 + x^9 + x^4 + 1 = (x^17 + 1)(x^9 + x^4 + 1). The
information is the 2,048 scrambled payload bits of a multiblock, the first on
the line as the coefficient of x^2073, and the parity is the remainder of the
information times x^26 divided by g(x). The parity is sent in the next
multiblock, so the first multiblock after alignment is not checked.

Code positions are counted in line order. Position q = 64j + b is bit b of word
j of the multiblock, counted from the first bit on the line (word bit 63 - b),
and position 2048 + i is stream bit i of the next multiblock. The code corrects
every burst of up to 9 bits over positions 0 to 2073, and every such burst gives
a distinct nonzero syndrome.

A burst is given by its first erroneous position q0 and a 9-bit pattern whose
bit i flips position q0 + i. Bit 0 of the pattern is always 1.

Lane partition
--------------

Capture and block alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixty-six flip-flops at the south pins capture the raw word on the rising edge
of the forwarded clock. A window of two words and a 66-position shifter present
one candidate block per cycle. The lane gains block lock after 64 consecutive
valid sync headers and, while unlocked, slips the candidate by one bit after
each invalid header. It loses block lock when 16 headers in a window of 64
blocks are invalid.

Multiblock and extended multiblock alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With block lock, the lane searches the stream for the pilot, four 0 bits
followed by a 1, and takes multiblock alignment when the pilot ends at the same
block of the 32-block cycle in 4 consecutive multiblocks. It loses multiblock
alignment when the pilot is missing at that block in 4 consecutive
multiblocks, or with block lock.

With multiblock alignment, the first multiblock with EoEMB = 1 gives a
candidate extended multiblock boundary, and the lane takes extended alignment
when the next EoEMB = 1 arrives exactly six multiblocks later. It loses
extended alignment when EoEMB disagrees with the expected value in 2
consecutive multiblocks, or with multiblock alignment. ``sts_mb_lock`` is 1
while both alignments hold.

CRC-12 check
~~~~~~~~~~~~

In CRC-12 mode, every multiblock that is received whole with multiblock
alignment is checked against the CRC in the stream of the next multiblock. A
mismatch toggles ``sts_crc_toggle``.

FEC check and burst locator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In FEC mode the lane computes the parity of each multiblock 64 bits a cycle and
adds the 26 received parity bits as they arrive, so that the syndrome of
multiblock n exists in the cycle after block 25 of multiblock n + 1, about 58
blocks after word 0 of multiblock n arrived.

A zero syndrome ends the check. A syndrome that is itself a burst of up to 9
bits lies in the parity alone, which needs no correction and counts as
corrected. Otherwise the burst locator traps the error, W = ``BURST_POSITIONS``
starting positions per cycle in line order, from position 0 in the cycle after
the syndrome. A burst that starts at position q0 is therefore found at most
2 + floor(q0 / W) cycles after the syndrome, and its record is set then. A
search that finds no burst ends as uncorrectable after ceil(2048 / W) cycles,
at most 32 for every W from 66 to 132, so that the locator keeps pace with the
multiblocks. Because W is at least 64, the search front passes each word faster
than the read side consumes words.

Each multiblock ends in one of three results: clean, corrected
(``sts_fec_fixed_toggle``) or uncorrectable (``sts_fec_failed_toggle``).

Correction records
~~~~~~~~~~~~~~~~~~

The lane holds one record for each buffer half, so two records never share a
register. A record gives the word, the first bit and the pattern of a
correctable burst that touches the payload, and ``corr_valid`` for its half. The
lane sets the record when the burst is found and clears ``corr_valid`` when it
writes address 32H + 31 of that half again, one multiblock pair later. That
write follows the latest permitted read of the multiblock, and precedes the
next record of the half by at least 13 lane cycles. A record for a multiblock
that is never read therefore expires by itself and never reaches a later
multiblock.

Skew reserve and buffer write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In FEC mode the payload passes a delay of 16 blocks (the skew reserve) before
the write port, and in CRC-12 mode it bypasses it. After extended alignment the
lane writes the word before the next extended multiblock boundary at address 63,
word 0 of the extended multiblock at address 0, and every later word at the next
address modulo 64. Because 192 is a multiple of 64, every extended multiblock
starts at address 0 and every multiblock at address 0 or 32. The lane raises
``sts_ready`` and toggles ``sts_emb_toggle`` when it writes word 0 of an extended
multiblock, and drops ``sts_ready`` with extended alignment. Once ready, it
writes in every lane cycle.

Configuration
~~~~~~~~~~~~~

``cfg_enable`` passes a two-flop synchronizer. The lane takes ``cfg_fec_mode``
into its own register only while the synchronized enable is 0, so a change
while the lane runs never reaches it half made. A disabled lane holds its
datapath in reset.

Top
---

SYSREF capture and boundary counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One flop samples ``sysref`` on the rising edge of core_clk and one on the
falling edge. ``SYSREF_EDGE``, taken at each alignment, selects one of them, and
both are retimed to the rising edge with equal latency, so the counter phase
does not depend on the choice beyond the half cycle. An edge counts only after
a 0 sample taken since the core reset ended. The link control is given in the
Indialite-JRX interface.

Release
~~~~~~~

The compare of the boundary counter with ``OFFSET`` is registered once, and that
register drives the read enables of all four buffers in the next cycle: one
cycle from the compare to four SRAM read enables up to 170 um apart.

Read side and gearbox
~~~~~~~~~~~~~~~~~~~~~

Each lane's read side stands beside its buffer. At release it first reads
address 63, only to load the descrambler history, and then reads address 0, 1,
2 and so on, three words in every 8 cycles. The read cycles within each group
of 8 are 0, 2 and 5 for lanes 0 and 2, and 0, 3 and 5 for lanes 1 and 3, counted
from the cycle in which word 0 is read. The history read is in cycle -1.

============ ============================================================== =======
Cycle        Stage                                                          Register
============ ============================================================== =======
0            read address registered                                        address
1            SRAM read, burst correction and descrambling                   word
2            lane share of each output cycle, carried east                  share
3            de-mapper                                                      output
============ ============================================================== =======

A word's first sample leaves the output register 4 cycles after its read
address was registered, and its last sample 2 cycles later, so no sample takes
more than 6 cycles. The 4-word pattern below shows which cycle carries which
samples of lane 0 and lane 1, counted from the first output cycle. Lanes 2 and
3 carry the Q samples alike.

====== =================== ===================
Cycle  Lane 0 (I, even)    Lane 1 (I, odd)
====== =================== ===================
0      I0, I2 (word 0)     I1 (word 0)
1      I4 (word 0)         I3, I5 (word 0)
2      I6 (word 0), I8     I7 (word 0)
3      I10 (word 1)        I9, I11 (word 1)
4      I12, I14 (word 1)   I13 (word 1)
5      I16 (word 2)        I15 (word 1), I17
6      I18, I20 (word 2)   I19 (word 2)
7      I22 (word 2)        I21, I23 (word 2)
====== =================== ===================

Burst correction uses the record of the half that the read address selects
while its synchronized ``corr_valid`` is 1, and flips the pattern bits that fall
in the word being read, including the tail of a burst that started in the
previous word.

Release window
~~~~~~~~~~~~~~

Word j of multiblock n must be read after its record can exist and before the
write of multiblock n + 2 overwrites it. The derivation, the windows of
``OFFSET`` - ``ARRIVAL`` in each mode and the lane skew that each supports are
given under "Budgets".

Budgets
-------

(Derived in the sections below.)
