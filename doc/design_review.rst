Indialite-JRX design review
===========================

The plan of Indialite-JRX was reviewed before any design work began, from the
requirements and the plan alone. The review worked concrete cases through the
plan, recomputed its budgets and kept only faults that it could show with a
failing case. Findings R1 to R11 came from that review, and C1 to C5 from a
second reading of the plan. C6 came from the first routing of the top and C7
from reasoning on the RTL. The plan carries the fix of every finding. The
change that C6 made to the floorplan was checked against the same cases of
area, routing and timing by the flow's runs, not by a separate review.

The rate arithmetic, the link configuration and sample order, the lane port
delays, the AXI and sample port budgets and the SRAM read path were recomputed
and found sound.

Bench runs named below are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With E = 3 an extended multiblock is 96 words, so its starts alternate
       between buffer addresses 0 and 32. Lanes that align one extended
       multiblock apart sit 32 words apart at release, and I and Q come out a
       multiblock apart with ``sample_valid`` high.
     - serious
     - E = 6, which is 192 blocks and 512 core cycles, with a 9-bit boundary
       counter, so every extended multiblock starts at address 0. A lane is
       ready once word 0 of an extended multiblock is written, and losing
       ready disarms the link.
     - Bench runs lock (lanes aligning in different extended multiblocks),
       reset_lane, and sysref (same latency over bring-ups with different
       skews).
   * - R2
     - A bank of SRAMs at the east end sent about 110 wires a lane east in an
       11 um band, 440 at lane 3 against 279 to 401 M4 and M6 tracks.
     - serious
     - Lane columns with each SRAM above its lane. Only the lane shares run
       east, about 190 wires.
     - Global route of the top at the first placement, with its overflow and
       the band's cut count in a run record.
   * - R3
     - The first outline gave the top 44% utilization instead of 52%, and had
       no rows for the lane port buffers.
     - serious
     - Outline derived again, with rows under the partitions.
     - Floorplan check script, and electrical sign-off at the top.
   * - R4
     - The read sides of two lanes did not fit between facing SRAMs (82%
       before hold buffers, 144% after halos), and the east column was
       overfull.
     - serious
     - Read side in each lane column. Every region is sized from the
       synthesized areas at no more than 56%.
     - Density of each region from the floorplan check at the first
       placement.
   * - R5
     - The descrambler has no history at release, so bits 0 to 57 of each
       lane's first word are garbled while ``sample_valid`` is high.
     - serious
     - The lane also writes address 63, and the read side reads it first. No
       sample is valid without its history.
     - Every bench run, which checks every valid sample from the first one
       after each release.
   * - R6
     - A core reset alone restarts the counter at an arbitrary phase, and the
       link releases before any SYSREF. A SYSREF that is high when the reset
       ends gives a false edge.
     - serious
     - Release only after a SYSREF alignment since the last core reset. An
       edge counts only after a low sample taken since the reset.
     - Bench run reset_core, with periodic and one-shot SYSREF and with
       SYSREF high as the reset ends.
   * - R7
     - At W = 66 a full search with its overhead could exceed 32 block
       cycles, and two records could change within 2 lane cycles. A record
       that names only a half could apply to the wrong multiblock.
     - serious
     - One record register for each half. Bursts in the parity alone are
       decided without a search, every search takes at most 32 cycles at
       every W from 66 to 132, and a record is cleared when its half is
       written again.
     - Unit test of the burst locator at W = 66 and 132. Bench run fec
       (consecutive multiblocks, an uncorrectable multiblock followed by a
       clean one, bursts in word 0, across two words and in the parity
       field).
   * - R8
     - A periodic SYSREF, or a change of the edge select, after release moves
       the counter, so a read slot is skipped or repeated.
     - serious
     - Once released, SYSREF only checks the counter's phase and sets a flag.
       The edge select acts at the next alignment after a resync.
     - Bench run sysref.
   * - R9
     - Four SRAMs in one corner at 2.0 mW each gave about 3.75 W/mm2 and 3 to
       6% drop at the top with a split of 2.0% top and 1.0% partition.
     - serious (estimate)
     - SRAMs spread over the lane columns, split of 2.5% top and 0.5%
       partition, feed points densest over the SRAMs.
     - Sign-off ir at both levels on the workload's power. Not yet run, due at
       the first full pass.
   * - R10
     - The falling-edge SYSREF path leaves about 20 ps at SS.
     - minor
     - Input buffer and flop at the pin in a fast threshold. If that is short,
       a later clock at the flop, listed as a timing offset.
     - Placed timing of that path, in the first placement's run record.
   * - R11
     - Multi-bit lane configuration synchronized bit by bit can be seen half
       changed.
     - minor
     - Lane configuration changes only while the lane is disabled, qualified
       by the synchronized enable.
     - Bench run regs (``FEC_MODE`` written to a running lane has no effect
       until the lane is disabled and enabled again).
   * - C1
     - An old FEC correction record, set while a lane waits for the others
       before release and never cleared by its toggle, corrupts clean data
       after release. Descrambling spreads each wrong bit to three.
     - serious
     - A valid level for each half, set with the record and cleared by the
       lane when the half's last address is written again. That write follows
       the multiblock's latest permitted read and precedes the half's next
       record. The read side corrects only while the level is set.
     - Bench run fec (bursts injected before release while one lane waits).
   * - C2
     - A stopped lane clock leaves the lane's ready flag at 1, because its
       synchronous reset needs an edge, and stale samples stay valid. At
       power-up a lane whose clock never started may show ready.
     - serious
     - The top watches the synchronized ``ebuf_waddr[0]``, which toggles on
       every write, and treats the lane as not ready when it has not changed
       for more than 8 core cycles.
     - Bench run lock (forwarded clock stopped in mid-traffic).
   * - C3
     - The link could release with some or all lanes disabled, because arming
       looked at the enabled lanes only.
     - serious
     - Arm only with all four lanes enabled and ready. Clearing any
       ``LANE_EN`` bit drops the release.
     - Bench run regs (lanes enabled one at a time).
   * - C4
     - You cannot find a valid FEC offset, and a wrong one is not detected.
       An offset that reads word 0 before its record exists sends bursts out
       uncorrected.
     - serious
     - ``ARRIVAL`` registers latch the boundary count when each lane writes
       word 0 of an extended multiblock. ``WINDOW`` is set at release when
       the offset lies outside the mode's window for any lane. The windows
       are derived in the Indialite-JRX specification, Budgets.
     - Bench runs skew_fec and skew_crc (an offset outside the window sets
       ``WINDOW``).
   * - C5
     - The five-cycle read path took seven cycles for the last sample of each
       word, because a word spans three output cycles, and eight for lane 1's
       second word if all lanes read at once.
     - serious
     - Four cycles to a word's first sample, with lane share and transport
       joined in one stage, so the share register in the lane column drives
       the de-mapper's output register directly. Reads are staggered at cycles
       0, 2 and 5 for lanes 0 and 2, and 0, 3 and 5 for lanes 1 and 3.
     - RTL assertions, checked in every bench run.
   * - C6
     - Found at the first routing of the top. Turned R90, each SRAM's M4
       pins (0.024 um squares, 0.096 um apart) lie along a horizontal edge
       and can only be reached from M5. The pin and via hold less than M4's
       minimum area, and any patch long enough breaks spacing to the next
       pin: 3,164 router violations, nearly all on the SRAM pin rows.
     - serious
     - Each SRAM stands unrotated in its lane column, with its pin edge
       facing the lane's read side and its pins on the M4 tracks. The north
       band grows to the SRAM's height of 28 um, which lowers the top's
       utilization.
     - Detailed routing of the top (router violations) and sign-off routing
       and DRC at the top, in the run records.
   * - C7
     - Found by reasoning on the RTL. A lane reset alone clears the lane's
       event toggles with its alignment, so the top would count one false
       CRC or FEC event and take one false ``ARRIVAL``.
     - minor
     - The top counts a lane's events and takes its arrival only while that
       lane's synchronized ``MB_LOCK`` holds across the event.
     - Bench run reset_lane (counters and registers checked after a lane
       reset).
