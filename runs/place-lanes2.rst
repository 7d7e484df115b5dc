======================
Placement at two lanes
======================

This is the first placement of the committed design (``make ci-flow``, commit 7a81a23, four
threads, 74 s for the whole flow and its checks).

.. image:: place_lanes2.png

The L is 1,700.16 x 1,750.14 um (die 1,709.76 x 1,757.70 um). The notch is 675.36 x 782.46 um
(39.7% of the width and 44.7% of the height), so the L covers 2,440,749 um2. The cell area as
first placed is 782,317 um2 with 6,937 scan flops, and the six SRAMs take 484,044 um2, so the L
starts at 51.88%.

======== ========= ======= ================= ==================================================
clock    WNS (ns)  TNS     failing endpoints worst path
======== ========= ======= ================= ==================================================
clk_core +0.508    0       0                 the shared path is the scan_mode reset bypass
                                             into a register-bridge flop's recovery check,
                                             +0.124 ns (asynchronous group)
clk_fab  +2.334    0       0
======== ========= ======= ================= ==================================================

The floorplan check passed 44 of 46 items. The lanes' read ports of the tap file lie 177 and
175 um from their lanes' first flops, within the 350 um of the specification. The DFE term's two
read ports lie 651 and 745 um away, because nothing keeps its first flops near the tap file.
Both are listed misses in ``flow/floorplan.misses`` and stay open. The equivalence check proved
the placed netlist, with scan flops and stitched chains, equal to the RTL. The sign-off early
run on the placed DEF passed lock, exceptions, constrained and sdc.

Not run: global routing (so no overflow figure), the clock tree, hold, routing, DRC and IR drop.
