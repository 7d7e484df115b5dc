==============================
Sign-off run of release 1.8
==============================

Run signoff-release18 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit 37c3262 in the workspace, with an empty build folder and an empty home folder. It built
every level from the RTL and took 132 minutes, with CI running beside it for the first 22. It
printed::

    SIGNOFF PASS khoper_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_g156: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_sb512: 30 passed; not applicable: rebuilt, levels, faults, record

and the project's own checks passed on every level (``make signoff`` ended with status 0). The
floorplan checks of the grade and the compact derivative passed 52 of 52 items with no listed
miss::

    PASS utilisation: 52.81 % of the L in 2_floorplan.odb+spares_of_3_3_place_gp.odb (795997 um2
    cells, 484044 um2 macros, 2424040 um2 L), target 52 %; routed, 56.90 % in 6_final.odb
    PASS tap.port0: 93.36 um straight to the first flops of lane 0 (174 reached, 247.98 um along
    the logic, 238.59 um of routed wire along it), limit 350 um of wire along the logic
    PASS tap.port1: 109.08 um straight to the first flops of lane 1 (162 reached, 280.68 um along
    the logic, 276.12 um of routed wire along it), limit 350 um of wire along the logic

The grade's parasitics check, which failed on release 1.7's layout, passed 3 of 3 items.

With the misses files gone, the same floorplan check fails on release 1.7's layouts of the two
levels (run from commit 2d1a69c on the layouts of run signoff-release17), the grade with 51
passed and 1 failed, the compact derivative with 50 passed and 2 failed::

    FAIL utilisation: 53.02 % of the L in 2_floorplan.odb+spares_of_3_3_place_gp.odb (801186 um2
    cells, 484044 um2 macros, 2424040 um2 L), target 52 %
    FAIL tap.port0: 93.36 um straight to the first flops of lane 0 (174 reached, 359.82 um along
    the logic, 371.97 um of routed wire along it), limit 350 um of wire along the logic
    FAIL tap.port1: 109.08 um straight to the first flops of lane 1 (162 reached, 372.00 um along
    the logic, 373.19 um of routed wire along it), limit 350 um of wire along the logic

Layouts
=======

The flow of this release changes two steps (runs compact-ports18 and g156-prune18). The base,
revision 1 and the 512-word derivative came out byte for byte as in release 1.7, and the grade's
and the compact derivative's layouts as in those two runs::

    62eb436480033c5fb2743bfd07d34ca56e71383ad021d96a7c2f5640d2b0f3fa  build/khoper_eq/final.def
    b9c25f2c527818d35fe763897767b6638410d0014c843277c82a6b4cd1100a2f  build/khoper_eq_eco1/final.def
    7bcd0b4dc7918ee75d2db283d7b3f04f2b89c3e7b45362fd496e103262b6bb71  build/khoper_eq_g156/final.def
    129958efbc70d12e609171a689d4fcb66862cfeb53772f24c63381fd1dc409d7  build/khoper_eq_compact/final.def
    15c186e38ffa3ab6517e00a85af3b71ac63f764282b9e04cfddb0f3994e8365b  build/khoper_eq_sb512/final.def

The record (``runs/signoff.csv``) changed in the grade's and the compact derivative's rows only.
The routed pictures of the two new layouts are ``route_g156_release18.png`` and
``route_compact_release18.png``.

Figures
=======

The base, revision 1 and the 512-word derivative keep every figure of run signoff-release17.

=============================== =================== ===================
figure                          grade (1.7 / 1.8)   compact (1.7 / 1.8)
=============================== =================== ===================
setup, func, slow (ns)          +0.170 / +0.138     +0.284 / +0.039
setup, scan, slow (ns)          +0.370 / +0.328     +0.605 / +0.658
hold, fast (ns)                 +0.061 / +0.067     +0.081 / +0.093
clk_core skew, all pins (ns)    0.297 / 0.226       0.357 / 0.382
sign-off clock skew (ns)        0.283 / 0.214       0.339 / 0.364
sign-off port skew (ns)         0.14 / 0.11         0.24 / 0.26
power, cadence 33 (mW)          14.17 / 13.79       12.69 / 12.71
clock power (mW)                6.28 / 5.98         5.58 / 5.58
IR drop, VDD (%)                0.045 / 0.0425      0.037 / 0.037
IR drop, VSS (%)                0.069 / 0.057       0.033 / 0.033
cell area routed (um2)          894,343 / 895,298   862,618 / 864,660
spare clusters                  207 / 187           183 / 183
spare reach (um)                95.34 / 94.73       90.92 / 90.92
starting utilisation            53.02% / 52.81%     65.74% / 65.74%
lane 0 read port (um of wire)   234 / 211           372 / 239
lane 1 read port (um of wire)   228 / 228           373 / 276
rtl points on random cycles     40 / 44             42 / 42
=============================== =================== ===================

The compact derivative's setup slack fell by 0.245 ns on the register bank's read, a path that
the read-port mend does not touch (run compact-ports18). It meets the clock with 39 ps to spare.
Every bench run, 22 of 22 gate-level items on the grade and 24 of 24 on the compact derivative,
the mutant draws (27 of 30 and 17 of 20, 26 of 30 by the testbench alone, the base's six
survivors), the coverage, the scan shift of all eight chains (the grade 973 x 6, 972 and 192;
the compact 974 x 6, 968 and 192, revision 1's two flops on chain 3), the four-state, power-up
and gate-duty checks and the views check passed on both.

CI
==

``env HOME= bash .ci/run`` on a fresh clone of 37c3262 ended ``ci: 1 passed, 0 failed`` in
21 minutes 44 seconds, beside the release run on eight threads.

Not run
=======

The kit's density rules, the power at the real-time cadence of 512, and the mutant proofs were
not run on the layouts or the RTL of this release.
