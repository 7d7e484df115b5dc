===========================
DFE term with a read stage
===========================

This run places the RTL of commit fd74f4b, in which the DFE term registers its read data
before any logic, with the flow of that commit (``make ci-flow`` on 4 threads). The "before"
column is a placement of commit 2bc420c with the same flow and the same command, and the try
column is described under Open points.

.. image:: place_dfe_stage.png

The picture is ``place_units.png`` from ``make picture``, in the colours of
``place-dfe-region.rst``.

Cause and fix
=============

The floorplan check of run signoff-third measured 458 and 463 um of routed wire along the
logic from the DFE term's read ports to its first flops, against 350 um. Between the read-port
flops and the term's registers lay the negation, the three-way adds into ``h`` and the load
enables of ``t1`` and ``t2``, about 350 first flops with their adders, and the region could
not bring all of them close enough.

The term now takes ``data_a`` and ``data_b`` into 40 flops every cycle with no logic in
front, and its sums and loads follow a cycle later. To keep the prologue's timing, the start
of a half reads T[2] first, then the history term, then T[1] (design plan, Lanes). The lanes,
the merge and the step length are unchanged, and so is the burst latency (4,816 cycles in the
workload run).

Results
=======

The floorplan check now reads::

    PASS tap.port2: 114.60 um straight to the first flops of the DFE term (26 reached, 114.60 um
      along the logic), limit 350 um of wire along the logic (listed as a known miss, which can now go)
    PASS tap.port3: 136.92 um straight to the first flops of the DFE term (26 reached, 136.92 um
      along the logic), limit 350 um of wire along the logic (listed as a known miss, which can now go)
    FAIL tap.port0: 207.54 um straight to the first flops of lane 0 (174 reached, 366.78 um along
      the logic), limit 350 um of wire along the logic

Placed figures are at the slow corner with ideal clocks and estimated wires.

=============================================== ================ ================ ================
figure                                          before           after            try
=============================================== ================ ================ ================
cells, synthesized                              43,146           43,254           43,254
registers                                       6,937            6,988            6,988
utilization of the L as first placed            51.88 %          52.07 %          52.07 %
instances in the DFE term's region              2,044            2,139            1,813
clk_core / clk_fab setup WNS, placed            +0.459 / +1.971  +0.071 / +1.957  +0.465 / +2.160
asynchronous group, placed                      +0.485 ns        -0.595 ns        +0.09 ns 
read ports 0 to 3, straight, placed (um)        217, 180,        208, 175,        220, 241,
                                                296, 300         115, 137         122, 165
read ports 0 to 3, along the logic, placed (um) 284, 229,        367, 349,        278, 334,
                                                456, 462         115, 137         122, 191
floorplan check, placed                         44 passed,       45 passed,       46 passed
                                                2 listed misses  1 failed
=============================================== ================ ================ ================

After the change ``check-constraints`` passed and its negative run was caught, the negative
floorplan check caught the moved macro and the open supply, and ``make equivalence`` proved the
placed netlist equal to the RTL (EQUIVALENT, exit 0). ``make signoff-bench`` passed its
design, bench, coverage and mutant checks. Coverage was 98.68 % of lines (1,573 of 1,594) and
97.76 % of branches (741 of 758). The mutants scored 28 of 30 and 18 of 20, with the same four
survivors as before, and the one mutant drawn in the DFE term (``read_target[1]`` stuck at 1)
was caught.

Every run of the testbench also passed in the simulator on copies of the RTL at 4 and 8 lanes
(``N_LANES`` changed in the copy's top), and ``make synth`` elaborated and synthesized both
(48,586 and 59,360 cells). A copy of the new RTL with the old order of the start-of-half reads
failed the 8psk and channels runs at 2 and 8 lanes on soft bits and USF results, so the
testbench sees that hazard.

Open points
===========

* Lane 0's read port now misses the 350 um along the logic by 17 um as placed, and lane 1's
  has 1 um to spare. The DFE term's region still holds ``t1``, which went there as a first
  flop of the term. It now loads from the term's own flops and feeds only the merge, and the
  merge's ``rho_q`` path through the ``t1`` mux sets the placed WNS of +0.071 ns. In the
  picture the merge sits against the region, and the lanes are split between the merge and
  the tap file.
* In the try, ``flow/regions.tcl`` of this commit was run with ``t1`` left out of the region,
  as ``h_prev`` already is. All four read ports passed and the placed WNS came back to +0.465
  ns. That change is not committed here, and ``flow/floorplan.misses`` still lists ports 2
  and 3. One try does not show how much margin the lanes' ports keep.
* The asynchronous group misses by 0.595 ns as placed, on the recovery check of
  ``u_reg_bridge.ack_level`` from ``scan_mode``, the path that ``place-dfe-region.rst``
  describes. ``timing_place.tsv`` lists the clocks only.

Not run on this layout: the clock tree, routing, the routed floorplan check, the sign-off
command beyond its bench checks, gate-level simulation, scan shift and the four-state
simulations.
