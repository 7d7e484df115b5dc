===========================================
DFE term region and reset-safe scan chains
===========================================

This run fixes two faults of the two-lane layout and carries the result to a routed GDS. It
is the flow of this record on commit 9cc195f, run with ``make place``, the checks, ``make gds``
and ``make timing-route`` on 4 threads. A placement takes 36 s and the tree, routing and GDS
about two minutes.

.. image:: place_dfe_region.png

The picture is ``place_units.png``, which ``make picture`` now writes beside ``place.png``.
The tap file is blue, the DFE term red, the lanes green and the merge purple. The read-port
flops of the DFE term are orange, and the regions are outlined in black.

Scan chain ends
===============

``make four-state-netlist`` failed on the placed netlist of the unchanged flow:

::

    scan_out: X or Z in the window, first at 122.604 ns, in 3500 of 3500 samples, 1xxx0xx0 at the end
    four-state: FAIL netlist, 1 of 10 control outputs unknown after reset, simulator exit 1

Chains 1, 2, 4, 5 and 6 ended on flops that have no reset in the RTL. Every scan flop of the
kit has ``RESET_B``, and synthesis ties it high on such a flop, so the flop and its chain's
``scan_out`` bit stay unknown after reset in functional mode. ``flow/scan_stitch.tcl`` already
moved the last flop that is no synchronizer first stage to the end of each chain. It now also
requires that flop's ``RESET_B`` to be driven by logic or a port and not by a tie cell. The
chain lengths and the serpentine order of the other flops are unchanged (964 flops in chains 0
to 5, 961 in chain 6, 192 in chain 7).

DFE term read ports
===================

The floorplan check measured the DFE term's two read ports 651 and 745 um straight from the
DFE term's first flops, against the specification's 350 um. The tap file sat on the west edge
at the height of the notch, with read ports 0 and 1 on its east side toward the lanes. Nothing
held the DFE term, so its terms ``h`` went north with ``h_prev`` toward the merge, which
consumes ``h_prev`` and returns the survivors. Read port 3 also feeds the register read-back,
and its flops spread toward the register bank.

``flow/regions.tcl`` now adds two placement regions on one centre, on the west edge of the core
halfway up the free span of the west arm. The small one (66 um) holds the flops of the last
two read ports, and the large one (274 um) holds the DFE term but for ``h_prev``. A read-port
flop and a first flop of the term can then be at most 340 um apart in x plus y. Both sizes
come from the placement density, the cells and the wire limit, and the centre comes from the
core and the macros, as ``flow/README.rst`` describes.

A region keeps every other cell out of its box. In the first try the region held only the
DFE term's named cells, and its adders and input muxes were placed outside the box. The
longest way along the logic from port 3 was then 745 um, and about 47,000 um2 of the box stayed empty.
The region now also takes every cell whose outputs go only to the term.

With the DFE term fenced, the second try routed with overflow at the notch's inner corner:

::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1022.4, 964.8) (1051.2, 993.6) um: 91% of what detailed routing can fill

The congestion report named the sample port's nets (``smp_i``, ``smp_ts``, ``smp_start``).
Their registers had gone up to 500 um north of the pins along the notch's west edge, so the
port nets ran north in the column of gcells that the notch's edge cuts. A third region now
holds the 30 sample port registers in a 57 um square next to their pins, 10 um back from the
notch to leave room for the port buffers. The final run had no global-route overflow.

A fourth try raised the DFE region 52.5 um to clear the scan pins on the west edge
(y = 879 to 922 um), which the box covers. The placement then missed by 0.404 ns on clk_core
(three endpoints in ``u_acs_merge.rho_i``) and by 0.732 ns in the asynchronous group, so that
change was taken back.

Results
=======

Placed figures are at the slow corner with ideal clocks. Routed figures come from
``make timing-route`` in functional mode. Before the change, the placed figures come from
``place-lanes2`` and from a placement of commit 9cc195f that gave the same read-port figures.
The routed figures come from ``route-lanes2``, and its routed wire from the extended floorplan
check run on that database.

=============================================== ========================== ==========================
figure                                          before                     after
=============================================== ========================== ==========================
clk_core / clk_fab setup WNS, placed            +0.508 / +2.334 ns         +0.407 / +1.905 ns
asynchronous group, placed                      +0.124 ns                  -0.132 ns
read ports 0 to 3, straight, placed             177, 175, 651, 745 um      179, 183, 285, 296 um
read ports 0 to 3, straight, routed             177, 175, 653, 813 um      179, 183, 279, 312 um
read ports 0 to 3, routed wire along the logic  227, 216, 664, 915 um      275, 263, 503, 801 um
utilization of the L as first placed            51.88 %                    51.88 %
utilization of the L, routed, without fill      54.13 %                    54.08 %
global-route overflow                           8 tracks, TopMetal1        0
router violations, last iteration               0                          0
clk_core / clk_fab setup WNS, routed, slow      +0.403 / +2.021 ns         +0.660 / +1.727 ns
clk_core / clk_fab hold WNS, routed, fast       +0.060 / +0.066 ns         +0.072 / +0.076 ns
floorplan check, placed                         44 passed, 2 listed misses 46 passed
four-state on the placed netlist                FAIL (scan_out)            PASS
=============================================== ========================== ==========================

In scan mode every routed setup slack is over 11.7 ns, and hold equals the functional one. TNS
is 0 at both corners in both modes. The routed check reads:

::

    PASS utilisation: 51.88 % of the L in 2_floorplan.odb (782317 um2 cells, 484044 um2 macros,
      2440749 um2 L), target 52 %; routed, 54.08 % in 6_final.odb (835903 um2 cells without fill)
    PASS tap.port2: 279.24 um straight to the first flops of the DFE term (750 reached, 491.64 um
      along the logic, 502.75 um of routed wire along it), limit 350 um
    PASS tap.port3: 311.82 um straight to the first flops of the DFE term (705 reached, 779.10 um
      along the logic, 801.01 um of routed wire along it), limit 350 um

``make scan-shift`` shifted all eight chains at their flow lengths, and ``scan-shift-negative``
and ``check-floorplan-negative`` still caught their bad inputs. ``make equivalence`` proved the
placed netlist equal to the RTL, and ``check-constraints`` passed with its negative run caught. The routed part of the floorplan
check failed as it should on a copy of the routed database with the wire of
``u_tap_rf.rd_data[79]`` removed (``4 links without a routed wire``). A rebuild of the final run
from the final flow files gave the same placed and routed DEF files.

Open points
===========

* The routed wire along the longest logic path from the DFE term's read ports is 503 and
  801 um. The floorplan check judges the straight distance, which meets the 350 um, and only
  reports the routed wire. On port 3 the longest path runs through a buffer that timing repair
  put on the read-back branch, outside the region, and back. If the specification's 350 um is
  meant as routed wire along the logic, ports 2 and 3 miss it.
* The placed asynchronous group misses by 0.132 ns, on the recovery check of
  ``u_reg_bridge.ack_level`` from ``scan_mode`` through the scan reset bypass (2.6 ns of port
  budget and 20 buffers). ``timing_place.tsv`` lists the clocks only, so this shows in the path
  report alone. The routed recovery slack is +3.955 ns in functional mode and +4.210 ns in scan
  mode at the slow corner.
* The DFE region covers the landing of the scan pins on the west edge. Their port buffers are
  kept out of it, and the router left no violation there.
* The tap file lands south of the DFE region, 550 to 860 um up, and not in the middle of the
  west arm as the design plan places it. The estimator and the sample feed land north of it,
  toward the burst buffers. No region holds either, so a later placement may differ.

Not run on this layout: the sign-off command, DRC, LVS, IR drop, gate-level simulation and the
four-state simulation of the routed netlist.
