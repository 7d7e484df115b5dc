====================================
156 MHz grade: from the base to met
====================================

These runs take the block from the released layout to a layout of its own at 6.410 ns. Timing is
at the slow corner with 5% derates and the grade's uncertainty; "placed" reports use ideal
clocks and estimated wires, "routed" ones the tree and the project's own extraction
(``scripts/path_classes.tcl``, which groups the setup endpoints by launching and capturing unit).

Run g156-base-timed (commit c79f2ad)
------------------------------------

The released layout of the base, timed with the grade's constraints. Placed, 163 endpoints of
clk_core fail, worst -0.515 ns. Routed, 56 fail, worst -0.283 ns::

    class                                               failing  worst_ns  worst path
    reg:u_trellis.g_lane[1] -> reg:u_trellis.g_lane[1]  3        -0.283    diff_i[3] -> energy[21]
    reg:u_chan_est -> reg:u_chan_est                    19       -0.219    d_count[1] -> e_i[14]
    sram:u_sb_buf3 -> reg:u_sb_buf3                     16       -0.157    A_DOUT[9] -> a_rdata[9]
    sram:u_sb_buf0 -> reg:u_sb_buf0                     13       -0.121    A_DOUT[7] -> a_rdata[7]
    reg:u_trellis -> reg:u_trellis.u_acs_merge          1        -0.117    forward -> soft_diff[19]
    reg:u_ctrl -> reg:u_trellis.u_sample_feed           1        -0.064    eq_buf -> ic_1/qc_1[21]
    sram:u_sb_buf2 -> reg:u_sb_buf2                     2        -0.050    A_DOUT[21] -> a_rdata[21]
    reg:u_trellis.g_lane[0] -> reg:u_trellis.g_lane[0]  1        -0.004    diff_q[3] -> energy[21]

Run g156-first (commit 4fb3f2f)
-------------------------------

The released flow with the grade's constraints throughout: synthesis at 6.410 ns (35,788 cells)
and placement, tree and repair at the grade's period. Placed, 9 endpoints fail, all soft-bit
buffer reads (worst -0.031 ns); after the tree +0.059 ns; routed, no class within 0.157 ns of
failing. Its whole sign-off passed every check but the record, which had no row for the grade
yet::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       4 of 4 items passed
    figures: ... power_mw=13.198 period_ns=6.41 setup_slack_ns=0.11787 hold_slack_ns=0.076276
    SIGNOFF FAIL khoper_eq_g156 (not signed off): 30 passed; failed: record

The own floorplan check failed on one item::

    FAIL tap.port0: 125.64 um straight to the first flops of lane 0 (174 reached, 370.62 um
         along the logic, 362.52 um of routed wire along it), limit 350 um of wire along the logic

The worst way ran from ``rd_data[9]`` through ``fanout25467`` and ``fanout25617``, two buffers
that the repair after global routing had added at (304.8, 888.3) and (304.3, 892.1), south of
lane 0's fence (y from 898.8 um). They joined no region, as the tree stage's repair buffers do.

Run g156-place-basenet (commit 4fb3f2f)
---------------------------------------

The base's netlist, synthesized at 7.211 ns, placed and repaired at 6.410 ns, to tell the
measures apart. Placed worst -0.065 ns at 4 endpoints (controller into the sample feed and the
channel estimator's derotator), with the estimator at +0.049 ns and lane 1 at +0.142 ns. So
placement and repair at the grade's period close most of the gap, and synthesis at the period
closes the controller paths.

Run g156-fence (commit e8a9e75)
-------------------------------

The global-route stage of the grade now ends by letting repair buffers on a fenced path join its
region (``flow/global_route_post.tcl``, set in ``flow/grade_g156.mk`` only). Three buffers joined
lane 0, and the read port passes::

    Region lane0: 3 repair buffers joined
    PASS tap.port0: 125.64 um straight to the first flops of lane 0 (174 reached, 347.94 um
         along the logic, 347.11 um of routed wire along it), limit 350 um of wire along the logic

Setup, clocks and the frozen check still pass on it, with +0.123 ns of setup over both modes and
+0.075 ns of hold. The margin on the read port is 2.9 um. The step is set for the grade alone and
is not in the base's flow, so that the base's layout stays bit-identical to its release.

Release 1.3 builds this layout bit-identical (run signoff-release13). ``make power-groups``
sorted its power at the workload (cadence 33, typical corner) by kind of cell, against the
release 1.2 base. The real-time figure comes from the power check alone with ``-D cadence=576
-D watchdog_us=30000``, one sample every 576 core cycles at 156 MHz:

=============================== ================= =================
kind                            release 1.2 base  156 MHz grade
=============================== ================= =================
flip-flops                      4.99 mW           5.61 mW
clock buffers and inverters     4.68 mW           4.68 mW
clock gates                     0.53 mW           0.60 mW
SRAMs                           0.04 mW           0.04 mW
other logic                     2.09 mW           2.26 mW
total at cadence 33             12.33 mW          13.19 mW
total at real time              5.76 mW (512)     5.91 mW (576)
=============================== ================= =================

Run g156-rebuild (commit 4fb3f2f)
---------------------------------

A fresh clone rebuilt the base and ECO 1 after the constraints moved their periods into
``constraints/periods.sdc`` and the modes moved into ``signoff/khoper_eq.modes.toml``. Both
routed DEFs are bit-identical to release 1.2's::

    89c83db8d5f8ec809c5e4da6d0f66cd1c04215220c1485643d244908181dcbd7  build/khoper_eq/final.def
    6489038af45bf73427ff1aa2852b7f9381c09ea3e07e6786f54267d1f4cd57bd  build/khoper_eq_eco1/final.def

The base's stage timing reports of its routed layout are byte-identical with the new
constraints in both modes.

Not run
-------

No ECO stage was needed after routing, so none was run on the grade. Useful skew and a tree of
the grade's own were not tried; the core tree's skew is 0.50 ns at the slow corner (``make
clock-tree``).
