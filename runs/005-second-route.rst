Standing SRAMs and port buffers
===============================

The second routing run took the fixes of the first routing run and of the
first sign-off of the partition.

- Each SRAM stands mirrored (MY) at the west end of its lane column, so its
  pins, on its east edge, face the read side along the M4 tracks. R0 at the
  east end was tried first and stopped the grid generator (PDN-0179), because
  the rail along partition 0's north edge could then reach no M5 strap. The
  north band grew from 22.8 to 29.16 um.
- Every port that meets logic gets a buffer after the scan chains are
  stitched: 7 inputs and 52 outputs in the partition, 57 inputs and 18
  outputs at the top.
- No scan chain starts on a falling-edge flop. ``u_sysref/fall_sample`` is now
  the third flop of chain 0, after the rising-edge SYSREF flop.
- The partition's hold margin was raised from 10 to 15 ps, because detailed
  routing took 0.9 to 3.7 ps of it. A trial at 12 ps ended at 8.6 ps.

====================== ================= =================
Figure                 First route       Second route
====================== ================= =================
Top router violations  3,164             0
Top core_clk setup SS  -0.5 ps           +4.4 ps
Top hold FF            +11.2 ps          +10.0 ps
Partition hold FF      +7.7 ps           +14.1 ps
Partition utilization  61.7%             62.4%
Die                    168.1 x 76.4 um   169.8 x 82.9 um
====================== ================= =================

The project's own checks then passed, apart from utilization: the capture
budget lies between -23.2 and +9.8 ps at SS and between -11.4 and -2.5 ps at
FF in every lane, the clocks meet their skew and insertion limits, the scan
chains shift, no control output is unknown after reset, SLVT is 0.4% of all
cells and flat timing passes in both modes at SS and FF. The partition ends
at 62.4% against the 56% that the check holds every region to, because the
clock tree, the 330 capture delay cells, the hold buffers and the port
buffers add to its start of 55.9%.

The top's worst setup path is still the functional half-cycle path from
``sysref`` to the falling-edge SYSREF flop, at +4.4 ps in the flow and
+16.9 ps in the sign-off timing.
