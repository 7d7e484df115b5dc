==========================
Metal5 in the core's grid
==========================

Run pdn-metal5 is the flow of commit dadc837 on the synthesized netlist of the two-lane design
(synthesis was not rerun), with ``make place``, ``make grt``, ``make route gds`` and ``make
timing-route`` on 4 threads. The old grid was rebuilt beside it from commit 2bc420c with the
same netlist and threads, and it gave the global-route and routed timing figures of run
signoff-third. The sign-off command then ran
``--only grid,power,ir,routing,antenna``, ``--only slack`` and ``--only drc``, each into its own
folder.

.. image:: place_pdn_metal5.png

The picture is ``place.png`` of the run, scaled to 600 pixels with ImageMagick's ``convert
-resize 600x600 -colors 256``. The red lines east to west are the Metal5 stripes, and the
TopMetal1 stripes run north to south.

Cause and change
================

The specification puts the grid on Metal5 and TopMetal1, but the core's grid joined the
Metal1 rails straight to the TopMetal1 stripes, and Metal5 carried stripes over the SRAMs only.
The floorplan check passed this, because the SRAM stripes and the Metal5 pads of the rail
stacks put Metal5 into its list of grid layers.

``flow/pdn.tcl`` now adds Metal5 stripes, 2 um wide every 75.6 um for each net, halfway between
two rails, joined to every TopMetal1 stripe of their net that they cross, and kept out of the
40 um macro halos. Two other arrangements of the stripes were tried first, on the
floorplan database alone. With the stripes over rails of the other net, the grid generator
stopped on channels it could not repair in the central gap. With the stripes over rails of
their own net and a Metal1 to Metal5 connection, it drew via stacks as long as the rails (one
of 1,700 um with 4,147 cuts on each layer), which would wall off Metal2 to Metal4. The layout
notes give the sizes and the reasons.

The floorplan check now also looks at the core's Metal5 stripes (``grid.metal5`` and
``grid.metal5_clear``). On the placed database of the old grid ``grid.metal5`` failed:

::

    FAIL grid.metal5: core Metal5 stripes: VDD 0 (0.00 um), VSS 0 (0.00 um)

On this run it passed, and the negative run caught the stripes it breaks:

::

    PASS grid.metal5: core Metal5 stripes: VDD 22 (19608.00 um), VSS 23 (20668.80 um)
    PASS grid.metal5_clear: of 45 core Metal5 stripes, 0 lie over a Metal1 rail and 0 reach a macro or its halo
    FAIL grid.metal5: core Metal5 stripes: VDD 24 (19808.00 um), VSS 0 (0.00 um)
    FAIL grid.metal5_clear: of 24 core Metal5 stripes, 1 lie over a Metal1 rail and 4 reach a macro or its halo
    check-floorplan-negative: the moved macro, the open supply and the Metal5 stripes were caught

Global routing
==============

Global routing counted 562,378 Metal5 tracks (after the layer adjustment) against 589,975 with
the old grid, 4.7 % fewer. Every gcell edge kept free tracks in both runs. The edges that
passed the adjusted capacity lie in two places:

====================================== ==================== ====================
place                                  old grid             new grid
====================================== ==================== ====================
tap file (x = 317 to 346 um,           1 edge, 1 track      7 edges, 1 track
y = 691 to 763 um), east to west                            each
notch's inner corner, the column of    2 edges, 1 track     3 edges, 4 tracks
gcells that the notch's edge cuts      each                 together
channel between the soft-bit rows      none                 none
====================================== ==================== ====================

Two of the seven edges at the tap file lie under a stripe (VDD at y = 708.75 um and VSS at
y = 754.11 um) and have 15 and 14 tracks against 19 to 20 on their neighbours. The other five
have the old capacity and come from the placement, which moved, since routability-driven
placement reads the stripes. The notch column carries the ``smp_*`` port nets north to south,
and no stripe reaches it. The channel between the soft-bit rows has no core stripe outside the
central gap, and no edge there passed its capacity.

Results
=======

Timing is at the slow corner for setup and the fast corner for hold, func mode. The stage
figures come from the flow's reports (placement, global route) and from ``make timing-route``
(routed). The sign-off figures cover every mode and corner.

====================================== ===================== =====================
figure                                 old grid              new grid
====================================== ===================== =====================
Metal5 capacity in global routing      589,975               562,378
edges over the adjusted capacity       3 (3 tracks)          10 (11 tracks)
edges without a free track             0                     0
global-route wire length               3,718,809 um          3,745,839 um
setup WNS, placement, clk_core / fab   +0.459 / +1.971 ns    +0.368 / +2.183 ns
setup worst slack, global route        +0.45 ns              +0.58 ns
router violations, by iteration        358, 28, 8, 3, 3,     367, 6, 1, 1, 1,
                                       3, 0                  0, 0, 0
setup WNS, routed, clk_core / fab      +0.603 / +1.947 ns    +0.684 / +1.869 ns
hold WNS, routed, clk_core / fab       +0.067 / +0.081 ns    +0.036 / +0.027 ns
sign-off setup / hold slack            +0.304 / +0.063 ns    +0.472 / +0.021 ns
sign-off routing and antenna           pass, 0 violations    pass, 0 violations
sign-off DRC (862 rules of the kit)    pass                  pass
IR drop VDD / VSS                      0.063 % / 0.075 %     0.050 % / 0.062 %
power, workload                        48.05 mW              49.85 mW
====================================== ===================== =====================

The old grid's sign-off figures are those of run signoff-third. The new IR drop peaks at
0.605 mV on VDD and 0.746 mV on VSS, against the specification's 3 %, with the same 490 and
466 feed points, since the TopMetal1 pins did not move. The sign-off command reported:

::

    PASS  grid         7 of 7 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  routing      6 of 6 items passed, 390 s
    PASS  power        4 of 4 items passed, 471 s
    PASS  ir           2 of 2 items passed, 752 s
    PASS  slack        39 of 39 items passed, 269 s
    figures: period_ns=7.211 setup_slack_ns=0.47206 hold_slack_ns=0.020542
    PASS  drc          3 of 3 items passed, 2579 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Weaknesses and what was not checked
===================================

* Hold is thinner. The worst hold path at sign-off is now ``u_sb_port.b_addr[1]`` into
  ``u_sb_buf2``'s ``B_ADDR[1]`` at the fast corner, +0.021 ns. It passes, but with less than a
  third of the old margin. The clock trees differ with the placement (1,210 buffers on
  clk_core against 1,436), and we did not trace how much of the change the grid causes.
* Workload power rose by 1.8 mW, 1.74 mW of it in the clock network (15.27 against 13.53 mW),
  although the tree has fewer buffers. The cause was not found.
* After antenna repair the router's last pass leaves 38 entries in its report in both runs.
  Each is a ``smp_*`` pin on Metal3 that touches the notch's obstruction at x = 1,024.8 um
  along a 0.002 um edge. The sign-off routing and DRC checks read the layout and not this
  report.
* The VSS stripes of ``u_burst_buf0`` lost their via to the TopMetal1 stripe that overhangs
  the SRAM's east edge (six vias, the layout notes say why). They keep the other eight.
* The DFE term's read port 2, a listed miss, now has 489 um of routed wire along the logic to
  the term's first flops (458 um in run signoff-third), port 3 has 459 um (463 um), against
  350 um. The floorplan check of the routed database passed everything else, with 54.23 % of
  the L routed (839,577 um2 of cells without fill).
* The DRC check did not judge metal density, so the Metal5 density with the new stripes is
  unchecked, and the SRAMs were read as black boxes.
* No whole sign-off ran. LVS, the gate-level simulation, the views and the scan and four-state
  simulations of the routed netlist were not run on this layout.
