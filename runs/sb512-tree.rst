=====================================
Clock tree of the 512-word derivative
=====================================

These runs design the core clock tree of the 512-word derivative (design plan, Clock tree of the
512-word derivative). Each took the level from its floorplan to the merged GDS with ``make gds
DERIVATIVE=sb512 THREADS=8``, which rebuilds the placement of release 1.5 unchanged, about two
minutes a run. Skew is read by ``make clock-skew`` on the routed database with the sign-off's
own parasitics, written by ``signoff run signoff/khoper_eq_sb512.toml --only parasitics`` (slow:
extracted capacitance times 1.12). It is the spread of the late arrival over all 7,089 register
clock pins of clk_core, with the constraints' derates. Hold, setup and power come from ``signoff
run ... --only parasitics,slack,clocks,electrical,power`` on the same layout. The last run is the
released tree, commit 8ef76bc, whose routed DEF has sha256 f1939c7da07c9fa9...; tree1 is commit
295f931, tree8 commit e87950e and tree10 commit 6ab35b3, and the others were made on working
copies between them, with the settings given.

Runs
====

========= ============================================= ======== ======= ======= ======= =======
run       tree                                          skew     skew    hold    setup   power
                                                        slow     fast    fast    slow    cad. 33
========= ============================================= ======== ======= ======= ======= =======
release   the builder's tree (run sb512-first)          0.468    0.191   +0.092  +0.878  11.90
1.5
tree1     balancing after the tree on the flow's        0.242    0.105   +0.090  +0.793  12.07
          estimate: fence join, late gates moved,
          buffers on early leaves (window 0.10 ns,
          ceiling T + 0.02 ns), commit 295f931
tree2     tree1 and a trim on the routed layout (leaf   0.204
          cells resized, fenced buffers taken out)
tree3     tree1 with a non-default rule on every clock  0.216
          net (``CTS_NDR=full``)
tree4     tree3 and the routed trim                     0.185    0.116   +0.063  +0.731  12.07
tree5     tree1 with each early gate's delay at the     0.214            +0.090  +0.818  12.07
          gate where its leaves' buffers would switch
          more
tree6     tree5 on estimates that foretell the          0.211            +0.094  +0.882  12.19
          extraction (``CTS_ESTIMATE_RULES=1``)
tree7     tree6, ceiling T + 0.03 ns, reach 300 um,     0.185            +0.085  +0.651  12.18
          fine steps of leaf drive
tree8     tree7 with ceiling T + 0.04 ns (commit         0.157    0.084   +0.099  +0.926  12.18
          e87950e)
tree9     tree8 with early leaf cells made weaker       0.160            +0.082  +0.802  12.03
          before any buffer
tree10    tree8 with the repairs after the tree back    0.172            +0.069  +0.849  12.18
          on the flow's own estimates (commit 6ab35b3)
tree11    tree10 with hold repaired to 0.13 ns,         0.163    0.084   +0.118  +0.815  12.19
          released (commit 8ef76bc)
========= ============================================= ======== ======= ======= ======= =======

All figures are in ns and mW. A blank was not read. clk_fab kept 0.043 to 0.057 ns of skew in
every run. Three more settings were tried on tree5 and tree6 and dropped: a window of 0.08 ns
(0.331 ns routed), a target at the 98th percentile (0.265 ns, 12.42 mW) and the non-default
rule on tree6 (0.362 ns, the tap file's fenced leaves ending 0.2 ns late). Making the ungated
trunk's cells smaller before balancing was tried on the estimate only: 34 cells took a smaller
drive, the spread grew from 0.38 to 0.40 ns and balancing needed 1,240 buffers, so it was not
routed.

Cause and fix
=============

Release 1.5's spread has three parts, read from the insertion histogram and the worst pins. The
80 fenced read-port flops of the tap file came 0.2 ns after the rest (2.01 to 2.11 ns), since
their leaf cells stood up to 174 um away outside the full fences. The gated branches' means
ranged over 0.2 ns, because the builder sets gates at different depths. The ungated registers
came 0.08 ns early (``u_sb_port`` synchronizers at 1.646 ns).

Tree1 fixed the first part by joining the leaf cells to their fences, and the second by moving
four late gates up the trunk and buffering early leaves. The estimate after balancing read
0.196 ns, but the routed layout 0.242 ns. Comparing the two register by register showed why.
The routed arrival missed the estimate by -0.095 ns on average with 0.018 ns of standard
deviation, and almost all of that miss was shared by a gate's whole branch (0.016 ns between
gates, 0.005 ns inside one). It follows the trunk: gates far from the port, in the west, came
0.04 ns later than the rest. The flow's estimate prices the trunk's wires by the platform's
resistance and capacitance, not by what extraction will find.

Tree2 and tree4 trimmed the routed layout instead. The two ends of the spread came in by a few
hundredths of a ns, but only by taking out the balancing buffers of the fenced read ports, which
made them launch earlier into the DFE term: hold fell to +0.063 ns on ``u_tap_rf.rd_data`` to
``u_dfe_term.entry_a``. With a hold guard the trim kept almost nothing, and undoing a round
never restored the layout exactly. It stays in the flow as a setting that is off
(``ROUTE_TRIM=1``). The non-default rule (tree3) narrowed the trunk's miss to 0.0165 ns and
gained 0.026 ns on its own, but not with the later settings.

Tree6 gave the estimator the platform's extraction rules, with which the layout program
foretells extraction. Its miss against the routed layout fell to 0.010 ns (0.009 ns between
gates), and the routed skew now followed the estimate (0.213 against 0.211 ns). The limit then
was the balancing itself. A ``sg13g2_buf_1`` ahead of a leaf cell adds 0.12 to 0.14 ns, more than
the window of 0.10 ns plus the ceiling of 0.02 ns, so many early leaves were refused their buffer
and stayed early. A ceiling of 0.04 ns lets one step land (tree8), and the estimate read 0.141 ns
and the routed layout 0.157 ns.

Tree8 failed two of the project's own checks. The extraction rules stayed in force for the
repairs after the tree, which then found 973 setup misses instead of 2,428 and restructured
lane 1's read-port logic, so the floorplan check read 401 um along the logic against 350 um.
Setting the level's wire values again after balancing drops the rules (tree10), and the lane's
port came back to 342.66 um along the logic and 316.61 um of routed wire. And the ownership
assertions fired in the power-up bench, whose resets start at random; they now wait for the
reset ports as well. Tree10's hold then read +0.069 ns in scan mode at the fast corner, from
``scan_in[4]`` to its chain's first flop, which the flow's hold margin of 0.1 ns had seen met.
With the level's hold repair at 0.13 ns (tree11) it reads +0.118 ns, for 866 hold buffers
against release 1.5's 479.

Insertion histogram at the slow corner, registers of clk_core by 25 ps bins::

    ns               release 1.5   tree11
    1.625 to 1.650         9          0
    1.650 to 1.675        15          0
    1.675 to 1.700        94          0
    1.700 to 1.725       457          0
    1.725 to 1.750       718         62
    1.750 to 1.775      1372        794
    1.775 to 1.800      1731       1624
    1.800 to 1.825      1351       1392
    1.825 to 1.850       689       1611
    1.850 to 1.875       350       1226
    1.875 to 1.900       167        375
    1.900 to 1.925        56          5
    2.000 to 2.125        80          0

``make clock-skew`` on the released tree::

    PASS clk_core: 7089 registers, insertion 1.739 to 1.902 ns, skew 0.163 ns (earliest
    u_chan_est.u_derotate.out_i[0]$_DFFE_PP_/CLK, latest
    u_trellis.g_lane[1].u_lane.g_soft_min[2].minimum[4]$_DFFE_PP_/CLK); macros 1.550 to 1.626 ns,
    limit 0.200 ns
    PASS clk_fab: 206 registers, insertion 1.328 to 1.383 ns, skew 0.055 ns

The balancing step's log of the released tree::

    clock balance: 148 leaf cells joined the fence of their registers
    clock balance: 1 gates moved along the trunk, 418 buffers kept (31 at gates), 2 taken out again
    clock balance fine steps: clk_core registers 7089, insertion 1.717 to 1.858 ns, skew 0.141 ns

The pictures show each register and the wire from its leaf cell, coloured from blue at 1.6 ns to
red at 2.15 ns (``make tree-picture DERIVATIVE=sb512``): release 1.5 in
``runs/tree_sb512_release15.png``, where the fenced read ports west of the centre stand out in
red, and the released tree in ``runs/tree_sb512.png``.

Tree figures
============

=========================================== ===================== =====================
figure (slow corner unless named)           release 1.5           tree11 (released)
=========================================== ===================== =====================
clk_core cells, buffers and inverters        2,668 and 224 gates   3,086 and 224 gates
of them balancing buffers (``sg13g2_buf_1``) 0                     418
register levels                              12 to 14              11 to 15
register insertion, min, mean, max           1.646, 1.790, 2.114   1.739, 1.819, 1.902
register skew, slow and fast                 0.468 and 0.191       0.163 and 0.084
SRAM port A clock pins                       1.542 to 1.640        1.550 to 1.626
clk_fab skew                                 0.047                 0.055
clock buffers and inverters, cadence 33      4.24 mW               4.50 mW
clock gates, cadence 33                      0.53 mW               0.53 mW
hold buffers (``hold*``), their power        479, 0.045 mW         866, 0.062 mW
total power, cadence 33                      11.90 mW              12.19 mW
total power, cadence 512                     5.23 mW               5.42 mW
=========================================== ===================== =====================

The SRAMs' clock pins keep the builder's early arrival, 0.11 to 0.35 ns before the registers,
as the plan sets out.

Flow against sign-off on the new layout
=======================================

The flow's routed reading now times the slow corner at 1.12 times the extracted capacitance and
the fast one at 0.88, as the sign-off does, for every level that sets ``WIRE_CORNER_SCALES``
(this one). ``make timing-correlation DERIVATIVE=sb512`` on tree11 compared it with the
sign-off's slack for each clock's 200 worst endpoints, func mode, slow corner
(``sb512-tree-correlation.csv``; ``sb512-correlation.csv`` keeps release 1.5's layout read
at nominal)::

    clk_core: 200 endpoints, sign-off slack +0.815 to +1.480 ns
      flow routed - sign-off             mean -0.050 median -0.055 p95 +0.000 p99 +0.027 min -0.128 max +0.038
      global-route estimate - sign-off   mean -0.392 median -0.502 p95 +0.003 p99 +0.187 min -0.787 max +0.359
      flow's wire corner (its SPEF scaled vs x1.0) mean -0.092 median -0.100 p95 +0.000
      extraction (flow SPEF vs sign-off nominal)   mean -0.042 median -0.046 p95 +0.001
      sign-off's wire corner (C x1.0 vs x1.12)     mean +0.087 median +0.094 p95 +0.155
    clk_fab: 200 endpoints, sign-off slack +1.232 to +6.387 ns
      flow routed - sign-off             mean -0.014 median -0.005 p95 +0.008 p99 +0.014 min -0.080 max +0.030

Read at nominal, the same comparison on release 1.5's layout gave a mean of +0.052 ns and a
maximum of +0.362 ns on clk_core, with 149 of the 200 endpoints optimistic. At the wire corner
the flow is at most +0.038 ns optimistic, against the +0.026 ns that run compact-correlation
foresaw, and 0.050 ns pessimistic on average. The pessimism is the flow's own extraction, which
finds more capacitance than the sign-off's (-0.042 ns at nominal) and which the 1.12 then scales
too, and it grows with the stages of a path (r -0.74). The worst endpoint reads +0.757 ns in the
flow against +0.815 ns at sign-off.

What missed and what was not run
================================

* Clock power went up, not down: 5.03 mW for the buffers, inverters and gates against 4.77 mW,
  and 12.19 mW in all against the 11.91 mW asked (5.42 against 5.23 mW at cadence 512, from
  ``signoff run ... --only power -D cadence=512 -D watchdog_us=25000``). The 418 balancing buffers draw 0.43 mW, while
  the builder's own cells fell by 0.17 mW with the fenced leaves back at their flops. Three
  ways were tried: delay at the leaves behind the gates (tree1, 12.07 mW), at a gate where its
  leaves' buffers would switch more (tree5, 12.07 mW), and weaker leaf cells before any buffer
  (tree9, 12.03 mW, but hold +0.082 ns). The ungated trunk, 2.44 mW in 166 cells, was left as
  the builder made it, since resizing it broke its balance.
* Only tree1, tree8, tree10 and tree11 rebuild from a commit; the other runs were made on
  working copies.
* Hold, setup and power were not read on tree2 and tree3. The trim and the non-default rule
  were not tried on the final settings.
* The per-register comparison of the estimate with the routed layout was made on tree1, tree6
  and tree8 only.
* The correlation table was read on tree11 in func mode at the slow corner only.
