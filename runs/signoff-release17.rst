==============================
Sign-off run of release 1.7
==============================

Run signoff-release17 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit 01ca368 in the workspace, with an empty build folder and an empty home folder. It built
every level from the mended RTL and took 116 minutes. It printed::

    SIGNOFF PASS khoper_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL khoper_eq_g156 (not signed off): 29 passed; failed: parasitics; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_sb512: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed on the base, revision 1 and the 512-word derivative, the grade's with one listed miss. The grade's floorplan
check listed its utilisation as a known miss (run g156-spares), and the compact derivative's
failed on its two lane read ports::

    FAIL tap.port0: 93.36 um straight to the first flops of lane 0 (174 reached, 359.82 um along
    the logic, 371.97 um of routed wire along it), limit 350 um of wire along the logic
    FAIL tap.port1: 109.08 um straight to the first flops of lane 1 (162 reached, 372.00 um along
    the logic, 373.19 um of routed wire along it), limit 350 um of wire along the logic

The routed DEFs::

    62eb436480033c5fb2743bfd07d34ca56e71383ad021d96a7c2f5640d2b0f3fa  build/khoper_eq/final.def
    b9c25f2c527818d35fe763897767b6638410d0014c843277c82a6b4cd1100a2f  build/khoper_eq_eco1/final.def
    e22564903b428ea68cfba9015a312b343430a25c850bcd26ce1f1f0b91f94570  build/khoper_eq_g156/final.def
    36d7aba22050b0f100c09f06d9d91c867097864f0b105eef7baabcae126d226b  build/khoper_eq_compact/final.def
    15c186e38ffa3ab6517e00a85af3b71ac63f764282b9e04cfddb0f3994e8365b  build/khoper_eq_sb512/final.def

The grade's parasitics
======================

The grade failed only its parasitics check, on one net at each corner::

    fail slow_1p08V_125C: 1 of 49151 loaded nets have no or partial parasitics (unrouted or
    open?): spare_105_low3

The net is a spare cluster's tie-low net, from ``spare_105_tielo3`` to four flop pins. In the
sign-off's SPEF the pin SCE of ``spare_105_flop_reset`` sits on a node of its own, apart from the
other four. The router reports the net whole, the sign-off's own LVS passes, and the layout
program's extraction joins all five pins, both on the routed database and on the DEF that the
sign-off reads. Only the sign-off's extractor, given the same DEF, splits it. The pending list
holds the check as a tool fault, and ``make parasitics-check GRADE=g156`` stands in for it: the
layout program's extraction read back by its timer finds no loaded net without parasitics or
with them in part, and the same reading of the sign-off's SPEF finds this one net in part. Its
negative run cuts one load off a net of a copy of the extraction and fails.

The compact derivative's read ports
===================================

Inside each 104 um lane fence, a fanout buffer of a read-port net stands at the fence's east
edge and the logic that it feeds near the west edge, so the way from the read-port flop to the
lane's first flops crosses the fence twice. A layout without the clusters in the soft-bit
channels gave 383.2 and 401.6 um, so the clusters are not the cause. Release 1.6's layout of
the unmended RTL had 338.4 um on lane 1. No placement change was tried, and both ports stand as
listed misses of the derivative's floorplan check and in the pending list.

Figures
=======

=============================== ========= ========= ========= ========= =========
figure                          base      rev. 1    grade     compact   512-word
=============================== ========= ========= ========= ========= =========
setup, func, slow (ns)          +0.709    +0.376    +0.170    +0.284    +0.810
setup, scan, slow (ns)          +1.141    +1.140    +0.370    +0.605    +1.037
hold, fast (ns)                 +0.072    +0.072    +0.061    +0.081    +0.090
clk_core skew, all pins (ns)    0.299     0.299     0.297     0.357     0.192
sign-off clock skew (ns)        0.284     0.284     0.283     0.339     0.182
power, cadence 33 (mW)          12.19     12.21     14.17     12.69     12.09
clock power (mW)                5.15      5.15      6.28      5.58      5.03
IR drop, VDD (%)                0.035     0.035     0.045     0.037     0.037
IR drop, VSS (%)                0.056     0.056     0.069     0.033     0.032
cells synthesized               35,435    35,405    36,374    35,405    35,105
cell area routed (um2)          869,277   869,277   894,343   862,618   871,072
spare clusters                  207       57 used   207       183       172
spare reach (um)                93.46     93.46     95.34     90.92     92.18
lane 0 read port (um of wire)   243       243       234       372       244
lane 1 read port (um of wire)   278       278       228       373       280
rtl points on random cycles     43        44        40        42        42
=============================== ========= ========= ========= ========= =========

The sign-off's own clock skew figure and the project's ``make clock-skew`` differ: the project's
takes every register clock pin at the slow corner on the sign-off's parasitics, which is the
figure the design plan holds the 512-word derivative to.

Later runs on the same layouts
==============================

After the release run, the testbench's read of each timeslot in its release cycle was made to
take a word that holds soft bits (run mutant31-read), because at 6.410 ns its random word had
held none and let the grade's mutant 31 survive. Run release17-rerun took the checks that the
new testbench and the new pending rows touch again on the release's own layouts, at commit
af1b266: bench, gatesim, mutants and coverage of every level, the grade's whole sign-off, its
parasitics check with the negative run and its floorplan check, and the compact derivative's
floorplan check with the read ports listed. Every bench run and every gate-level item passed
(22 of 22 on the base and the grade, 24 of 24 on the other three), and each level's mutant draw
passed with 26 of 30 caught by the testbench alone (the base's six survivors; the 512-word
derivative's 8, 12, 99, 106 and its own 20). The grade's whole run ended::

    SIGNOFF OPEN khoper_eq_g156 (not signed off): 30 passed; open: parasitics; not applicable:
    rebuilt, levels, faults

with its record check passing against the release run's record. Its own checks gave::

    PASS parasitics: 2508 drivers without parasitics, 2508 of them without a load; 0 with
    parasitics in part
    FAIL parasitics: 2508 drivers without parasitics, 2508 of them without a load; 1 with
    parasitics in part
    parasitics-check-negative: the cut load was caught
    floorplan check: 51 passed, 1 failed, 1 of them listed misses

and the compact derivative's floorplan check gave 50 passed and 2 failed, both listed misses.

Not run
=======

The kit's density rules, the power at the real-time cadence of 512, and the mutant proofs were
not run on the layouts or the RTL of this release.
