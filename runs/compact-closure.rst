=========================================
Compact derivative: the rectangle at 65%
=========================================

These runs lay revision 1 out in the rectangle of the design plan (Compact derivative), from the
first floorplan to a layout that passes the sign-off and every own check. Each one ran the whole
flow to GDS, which takes about 70 s for this block on 8 threads, and was judged first at global
route. Timing is the sign-off's unless a line says otherwise.

Run compact-first (commit 54dfd68)
----------------------------------

The rectangle as planned: 1,630.08 x 1,190.70 um, the soft-bit columns flush with the core's
edges, the burst buffers and the sample pins on the north edge, spare lattice at 80 um and a
placement density of 0.72. Placed, the flow's own timing met by +0.245 ns. Global routing used
32.67% of the resources and left 136 gcell edges over their adjusted capacity by 179 tracks, all
with free tracks, so no real overflow. The L of release 1.2 used 26.32% at global route, with 164
edges over the adjusted capacity by 201 tracks and none over the raw capacity::

    Total          1113838        363876           32.67%             3 /  7 / 226
    [INFO GRT-9011] Tightest area (360.0, 619.2) (388.8, 648.0) um: 106% of what detailed
    routing can fill; 0.2% of the die is above 100%.

The crowded gcells sit at the tap file's read muxes and lane 0's read port, where the L has its
own (``congestion_compact_first.png``: orange is one track over, red more). Detailed routing
ended with no violation. The whole sign-off passed 30 checks and failed only the record, which
had no row for the level yet (setup +0.231 ns, hold +0.085 ns, power 12.43 mW, IR drop 0.041%).
This run decided the floorplan, and the later ones keep it.

The floorplan check failed one own target: a register of the ACS merge in the top row, at
(1,385.8, 1,183.1) um, lay 107.06 um from a whole spare cluster against 100 um, between two
lattice points 169 um apart (133 clusters).

Run compact-spares72 (working copy of ad62af4)
----------------------------------------------

A spare pitch of 72 um, with the outline sized again for the larger estimate (140 clusters,
1,630.08 x 1,198.26 um). The flow placed 157 clusters, but the farthest register moved to the
sample port's capture registers, 111.17 um from a cluster. They stand in the pocket between the
second burst buffer's halo and the sample port's fence, which takes no spares and kept lattice
points out of it.

Run compact-sample-edge (commit ad62af4)
----------------------------------------

The sample port's fence gets lattice points along its sides, as the lanes' fences do. 162
clusters, farthest register 90.72 um, utilization 65.37% as first placed. Every own check
passed, but the sign-off's slack check failed at one endpoint::

    fail setup/func/slow_1p08V_125C: -0.11947 ns (at least 0),
      u_regs.addr[4]$_DFF_P_/Q to u_regs.bus_rdata[10]$_DFF_PP0_/D; 1 of 14638 endpoints miss

The flow's own report read the same layout at +0.28 ns. The path is the register bank's read
mux, where drive-1 gates (nand4_1, nor3_1) drive 25 to 35 fF of wire with 0.5 to 0.74 ns slews.
The sign-off reads such wires with its own corners and the coupling of their neighbours, which
the flow's estimate leaves out, so the flow repaired nothing there.

Run compact-aim (no commit)
---------------------------

The place-and-route program's option that aims its repairs at the sign-off's reading was passed
to every stage. The layout changed (172 instead of 150 crowded gcell edges) but the failing path
did not: same cells and the same -0.11947 ns. The change was taken back.

Run compact-margin (commit 8c250dd)
-----------------------------------

Setup repair after the tree and at global route keeps 0.45 ns in hand (the flow's
SETUP_SLACK_MARGIN), which covers the 0.40 ns between the flow's reading and the sign-off's on
that path. With the larger margin the repair after the tree placed and sized the read mux
differently, and that path now meets::

    PASS  slack        39 of 39 items passed
    figures: period_ns=7.211 setup_slack_ns=0.18147 hold_slack_ns=0.078825

Global routing used 32.71% and left 172 edges over their adjusted capacity by 207 tracks, all
with free tracks (``congestion_compact.png``), and detailed routing ended with no violation.
Cell area grew from 854,884 to 864,518 um2 routed (69.39% to 69.89% of the core with the
macros). Every own check passed on it: floorplan (52 of 52), scan shift (8 chains), four-state,
stage timing, views with their negative run, power-up on revision 1 and gate duty (228 of 228).
No ECO after routing was needed.

The 0.45 ns margin was sized on that one path, and the sign-off's +0.181 ns is the figure that
binds. Lane 1's read port has 338.4 um of routed wire against its 350 um, a margin of 11.6 um.

============================ ============ ============ ========== ========== ============ ==========
run                          setup (ns)   hold (ns)    GR usage   GR edges   spare reach  clusters
                                                                  over       (um)
============================ ============ ============ ========== ========== ============ ==========
compact-first                +0.231       +0.085       32.67%     136        107.06       133
compact-spares72             not run      not run      n/a        150        111.17       157
compact-sample-edge          -0.119       +0.080       not kept   not kept   90.72        162
compact-aim                  -0.119       +0.080       n/a        172        not run      162
compact-margin               +0.181       +0.079       32.71%     172        90.72        162
============================ ============ ============ ========== ========== ============ ==========

Not run or not kept: the sign-off of compact-spares72, the global-route figures of
compact-sample-edge (its logs were overwritten by the next run), and the floorplan check of
compact-aim. The flow runs of compact-first were made with the spare pitch of 80 um, whose
outline is no longer in the repository. The kit's density rules were not run on the derivative.
