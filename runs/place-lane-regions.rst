===========================
Lane read ports fenced
===========================

After the fabric and wrapper gates and the reset terms were merged (commit 370f636), the first
layout failed the floorplan check on the lanes' read ports, which had passed on the first gated
design (run signoff-gated1) without a region of their own::

    FAIL tap.port0: 450.78 um straight to the first flops of lane 0 (165 reached, 495.06 um along
         the logic, 474.21 um of routed wire along it), limit 350 um of wire along the logic
    FAIL tap.port1: 487.92 um straight to the first flops of lane 1 (173 reached, 537.48 um along
         the logic, 527.47 um of routed wire along it), limit 350 um of wire along the logic

The read-port flops had stayed where they were (centroid at y = 978 um against 1,039 before),
but placement had drawn the lanes' first flops, the difference registers ``diff_i`` and
``diff_q``, down from y = 950 to 1,066 um to y = 775 to 930 um, next to the branch metrics.
Nothing held them to their read ports but the nets, and the smaller die and the changed logic
were enough to move them.

Each lane's read port now has a region with its first flops and the logic that feeds only them
(``flow/regions.tcl``). The first try put both lanes in one square of half the wire limit less
10 um. That passed at 283 and 337 um, too close to the limit. One square a lane at the placement
density (112 um) failed lane 1 at 355 um: the read-port flop sat in a corner, 107 um from the
first gate of a 12-cell carry chain. With the read-port flops in a small square at the centre of
each lane's square, as for the DFE term, and repair buffers of a fenced path joining its region
(``flow/region_buffers.tcl``):

======== ================== =================== ============= ===================
port     signoff-gated1     370f636, no region  one square    a square a lane,
                                                for both      ports at the centre
======== ================== =================== ============= ===================
lane 0   272 um             474 um              283 um        294 um
lane 1   316 um             527 um              337 um        289 um
DFE 2    66 um              118 um              94 um         56 um
DFE 3    222 um             188 um              202 um        305 um
======== ================== =================== ============= ===================

All figures are routed wire along the logic, from ``make check-floorplan`` on the routed layout.
The same layouts also failed ``scan.enable`` (7,227 of 6,995 scan enables on scan_en), because
the clock gates' test pins, now on scan_en, share the pin name of the scan flops' enables. The
check now counts the two apart and holds every gate to scan_en (``scan.gates``), and its negative
run takes one gate off it (commit 01acd03).
