=====================
Designed clock tree
=====================

This run builds the clock trees of commit 5a88ced on the placement of the base build (commit
e1165b2, ``3_place.odb`` copied unchanged) and takes them through routing and the GDS, on 4
threads. It ran ``make cts``, ``make timing-cts``, ``make timing-route`` and ``make
clock-tree`` on ``4_cts.odb`` and ``6_final.odb``, then the sign-off with ``--only
slack,clocks,electrical,power``. The base figures come from the same reports on the base
build's own ``4_cts.odb`` and ``6_final.odb`` and from its whole sign-off run, which passed.

Sizes
=====

The sizes in ``flow/clock_tree.mk`` come from ``scripts/tree_figures.py`` on the slow
corner's Liberty, the platform's clock wire and the placed DEF:

* The rows are 3.78 um high. Counted in 50 um bins, as each register sees its own bin,
  the 6,988 registers stand at 2.80 per 1,000 um2 at the 10th percentile and 5.20 at the
  median, so 8 registers fill a square of 53.5 um (14 rows) where they are sparse and
  39.2 um where they are typical. Clusters of 8 may span 60 um.
* A full cluster loads its driver with 8 clock pins of 2.83 fF and about 160 um of wire,
  46 fF in all. At the slow corner that gives 158 ps of slew from ``sg13g2_buf_2``,
  154 ps from ``sg13g2_inv_2``, 97 and 89 ps from the drive 4 cells and 58 and 56 ps from
  the drive 8 cells. The tree builder aims leaves at 83.6 ps, so the tree uses cells of
  drive 4 and up.
* The platform's clock wire has 2.49 ohm and 0.145 fF per um, more resistive than the
  0.78 ohm and 0.126 fF that extraction gave the base's clock nets. Into a cell of its
  own kind, ``sg13g2_buf_8`` gives 57 ps at the end of 200 um, 79 ps at 300 um and 108 ps
  at 400 um, so buffers stand up to 300 um apart. ``sg13g2_buf_16`` reaches 310 um, which
  the wire sets. At the typical corner the 300 um stage gives 65 ps, against the
  sign-off's limit of 150 ps at clock pins.
* The root is an ``sg13g2_buf_16``, whose 15.9 fF input the constraints' ``sg13g2_buf_2``
  port driver takes easily.

Results
=======

The tree builder reported for clk_core::

    [INFO CTS-0102]  Path depth 12 - 15
    [INFO CTS-0901]  Latency 1501.9 - 1692.3 ps, skew 190.4 ps, largest slew at a register
    88.1 ps, wire 132414 um

Insertion and skew are the late arrivals at the register clock pins at the slow corner,
with the constraints' derates, from ``make clock-tree``. Hold after the tree is given from
that report's one-corner session and from ``timing-cts``, which loads both corners.

=============================================== ======================= =======================
figure                                          base, e1165b2           cts-designed, 5a88ced
=============================================== ======================= =======================
clk_core levels, port to registers              19 to 26 (mean 22.5)    12 to 15 (mean 13.7)
clk_core levels, port to SRAMs                  18 to 19                12
clk_core buffers and inverters                  1,556                   1,403
of them drive 1, trunk and leaf                 102 and 1               0
clk_fab buffers and inverters, levels, drive 1  68, 10, 8               60, 7, 0
insertion after the tree, min, mean, max (ns)   2.057, 2.132, 2.264     1.649, 1.702, 1.777
skew over the registers after the tree (ns)     0.207                   0.128
insertion routed, min, mean, max (ns)           2.016, 2.097, 2.275     1.582, 1.656, 1.771
skew over the registers routed (ns)             0.259                   0.190
skew routed at the fast corner (ns)             0.090                   0.055
``u_eq_gate.u_cell``: level, clock arrival      11, 0.775 ns            6, 0.528 ns
setup WNS after the tree, clk_core (ns)         +0.731                  +0.034
hold WNS after the tree, fast (ns)              +0.067 and +0.098       +0.101 and +0.101
setup WNS routed, clk_core (ns)                 +0.595                  +0.638
hold WNS routed, fast (ns)                      +0.066                  +0.092
hold buffers, tree step and global route        197 and 158             217 and 87
design area, cells and macros (um2)             1,340,165               1,327,016
sign-off setup and hold slack (ns)              +0.561 and +0.050       +0.432 and +0.077
sign-off clock latency, skew, slew              2.046 ns, 0.226 ns,     1.636 ns, 0.164 ns,
                                                60.3 ps                 54.6 ps
power, all and clock buffers and inverters      49.41 and 14.72 mW      48.98 and 14.33 mW
=============================================== ======================= =======================

Setup and hold are clk_core's, the worst group in both. clk_fab went from +1.883 to +1.917
ns of setup and from +0.095 to +0.128 ns of hold, routed. Global routing ended with 4 gcell
edges over the adjusted capacity, all with free tracks, and the router with the same 38
entries at the notch's pins as the base.

Cause and fix
=============

A first tree with drive 2 cells in the list (the same sizes otherwise) had 1,721 buffers and
inverters and 1,394 leaves of 4.9 registers on average, 853 of them ``sg13g2_buf_2``. The
tree above has 1,133 leaves of about 6. The leaf figures above took drive 2 out.

With the tree alone, routed hold at the fast corner fell to +0.030 ns, at
``u_sb_buf3.u_sram/A_BM[20]``. The tree was not the cause: the SRAM's clock arrived 0.018 ns
after the launching register's, where the base had 0.085 ns. Hold repair works on estimated
wires, and extraction reads hold at the SRAM inputs 0.09 ns worse than the estimate at the
median pin and 0.15 to 0.18 ns worse at one pin in ten, in both layouts. The new tree needed
fewer hold buffers at the estimate, so more SRAM inputs ended near the margin. The layout
flow now times the SRAM clock pins with 0.1 ns of hold uncertainty in place of 0.05, which
brought routed hold to +0.092 ns for 77 more hold buffers (commit 5a88ced).

Setup after the tree read +0.034 ns (``u_chan_est.pipe[4][6]`` to ``e_q[13]``), and at
sign-off +0.432 ns (``u_regs.addr[3]`` to ``bus_rdata[9]``), where the base read +0.731 and
+0.561 ns. Neither comes from the tree. Before the timing repair after the tree, the
``u_chan_est`` path had +0.723 ns with the new tree and +0.706 ns with the base's, and its
launch and capture arrive within 0.03 ns of each other in both. The repair rebuilds and
resizes logic until no endpoint fails, and left it near zero. On the ``u_regs`` path the
clocks favour the new tree by 0.04 ns, but the repair rebuilt the read multiplexer so that
an ``sg13g2_a221oi_1`` drives 67 fF with 1.36 ns of slew, which makes the data 0.77 ns
slower than in the base and suffers most from the sign-off's maximum RC. The same placement
and tree gave +0.204 ns after the tree with the base's hold settings, so this varies from
repair to repair. It is left as it is and listed below.

Two settings change nothing with this tree builder. ``-balance_levels`` gave the same
database with and without it (LPN-0012 says that gated branches are always balanced), and
the builder places each clock gate itself. ``u_eq_gate.u_cell`` moved from (1033.4, 725.8)
to (429.6, 907.2) um in the base tree. ``flow/cts_gates.tcl`` moved it 946 um to its 3,833
registers' centroid at (457.9, 1096.2) um, and the builder then placed it at (569.3, 1058.4)
um, as it did without the hook. Both are kept, because the stock builder of the flow
balances levels only when asked and leaves the gates where they are.

Not run or left weak
====================

* The whole sign-off was not run on this layout, only slack, clocks, electrical and power.
  DRC, LVS, antennas, routing, the IR drop and the logic checks are unchecked here.
* Setup at sign-off is 0.129 ns below the base's, through the post-tree repair of the
  ``u_regs`` read multiplexer described above.
* The gated RTL with 100 to 250 gates is not in yet, so the gate hook and the gated branches
  were seen on one gate of 3,833 registers only.
* Clock power fell by 0.39 mW only. Most of the tree's power lies in the leaf nets, which
  the same 6,796 clock pins set.
