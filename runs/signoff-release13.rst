===========================
Whole sign-off, release 1.3
===========================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit e8a9e75
with an empty build folder, in 89 minutes. It builds and signs off three levels in turn:
the base from the RTL, ECO 1 on the base's routed database, and the 156 MHz grade from the RTL
with its own constraints, each followed by the project's own checks of its layout (scan shift,
four-state, floorplan, stage timing, views, power-up and gate duty)::

    SIGNOFF PASS khoper_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    figures: ... power_mw=13.192 period_ns=6.41 setup_slack_ns=0.12308 hold_slack_ns=0.074876
    SIGNOFF PASS khoper_eq_g156: 30 passed; not applicable: rebuilt, levels, faults, record

The record was written for all three levels (``runs/signoff.csv``), so the record check itself
was not compared in this run.

The base's and ECO 1's routed DEFs are bit-identical to those of release 1.2::

    89c83db8d5f8ec809c5e4da6d0f66cd1c04215220c1485643d244908181dcbd7  build/khoper_eq/final.def
    6489038af45bf73427ff1aa2852b7f9381c09ea3e07e6786f54267d1f4cd57bd  build/khoper_eq_eco1/final.def

The grade's routed DEF is bit-identical to that of run g156-fence (sha256 cfbb62a98e1c8161f9b90e20bf7fe2bf4c7f72c461e5640674948ea516550b30), whose
picture is ``route_g156.png``. Its LEF abstract was compared with the base's, line by line without
the antenna statements, and no line differs.

======================================= ==================== ==================== ====================
figure                                  base                 revision 1           156 MHz grade
======================================= ==================== ==================== ====================
clk_core period                         7.211 ns             7.211 ns             6.410 ns
setup slack, func, slow                 +0.448 ns            +0.448 ns            +0.123 ns
setup slack, scan, slow                 +0.298 ns            +0.298 ns            +0.215 ns
hold slack, worst mode and corner       +0.074 ns            +0.074 ns            +0.075 ns
stage timing clk_core, setup / hold     +0.493 / +0.084 ns   +0.493 / +0.084 ns   +0.152 / +0.091 ns
power at the workload, cadence 33       12.33 mW             12.35 mW             13.19 mW
IR drop, VDD / VSS                      0.044% / 0.100%      0.044% / 0.100%      0.065% / 0.055%
utilization first placed / routed       52.28% / 55.45%      unchanged            52.57% / 55.70%
read ports, routed wire                 320, 331, 87, 136    unchanged            347, 302, 130, 254
spare clusters, farthest register       185, 98.07 um        57 spares in use     185, 97.30 um
cells synthesized                       35,352               35,309               35,788
port registers' clock spread, slow      86 ps                not read             up to 527 ps
======================================= ==================== ==================== ====================

The base and revision 1 columns repeat release 1.2's figures, which this run's layouts, being
bit-identical, reproduce; the record written here holds them unchanged. The grade's sign-off
figures equal those of its whole run on the layout of run g156-fence in every figure but the
simulation's run time. The grade's own checks gave 52 of 52 on the floorplan, eight chains
shifted, four-state, views, eight power-up seeds and 228 gate duties passing.

The grade's sign-off figures by corner, from this run (slacks in ns), with the clock trees from
``make clock-tree GRADE=g156`` on the same layout:

=========================================== ==================================================
figure (156 MHz grade)                      value
=========================================== ==================================================
setup slack, func, slow / typical / fast    +0.123 / +2.388 / +2.795
setup slack, scan, slow / typical / fast    +0.215 / +1.554 / +2.320
hold slack, func, slow / typical / fast     +0.277 / +0.164 / +0.075
hold slack, scan, slow / typical / fast     +0.277 / +0.164 / +0.075
cells synthesized, cell area routed         35,788, 866,078 um2 without fill
core clock tree, slow corner                3,166 cells, 15 to 18 levels, register insertion
                                            1.879 to 2.374 ns, skew 0.50 ns
fabric clock tree, slow corner              83 cells, 6 to 7 levels, register insertion 1.005
                                            to 1.093 ns, skew 0.09 ns
sign-off clock skew and latency             0.52 ns and 2.00 ns
sign-off port skew                          0.38 ns
rtl points on random cycles                 40 of 22,595
frozen check against the base               ports, pins, pin order and outline unchanged
=========================================== ==================================================

Because the grade is a new layout, only those four items of the frozen check bind. The check
also counts 8,156 cells added, 40,474 moved, 7,288 removed and 22,977 resized, and 52,738 nets
rerouted. The grade's core tree has 0.50 ns of skew at the slow corner against the base's
0.30 ns, its sign-off port skew is 0.38 ns against the base's 0.20 ns, and the register port's
registers get their clock up to 0.53 ns apart. Every check passes with it. Hold at the fast
corner is +0.075 ns, as thin as the base's against the 50 ps of hold uncertainty.

Not run here: the kit's density rules on the grade, and the power at the grade's real-time
cadence, which ran on its own (``signoff run signoff/khoper_eq_g156.toml --only power -D
cadence=576 -D watchdog_us=30000``) on the layout of run g156-fence, which is bit-identical, and
gave 5.91 mW.
