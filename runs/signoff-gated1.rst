==============================
First whole run, gated design
==============================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the first gated RTL: the 219
gates of the register bank, controller, correlator, capture, estimator, packer and trellis
(commits 17b4002, ac3df06 and 38a4635), the outline derived again from its netlist and the
designed clock tree (commit 6fdbc71, with the flow of 0c972ad). It ended

::

    PASS  power        4 of 4 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 654 s
    SIGNOFF PASS khoper_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every project check of the routed layout passed (floorplan 48 of 48, read ports 272, 316, 66
and 222 um of routed wire). The record check wrote the figures instead of comparing them, because
they changed on purpose.

======================================== =============== ===============
figure                                   power-base      this run
======================================== =============== ===============
power at cadence 33 (mW)                 49.41           14.83
power at cadence 512 (mW)                28.28           8.62
flip-flops / clock buffers (mW)          32.46 / 14.72   6.26 / 5.99
setup / hold slack (ns)                  +0.561 / +0.050 +0.530 / +0.072
skew over the registers (ns, sign-off)   0.226           0.347
cells synthesized                        43,254          35,431
die (um2)                                3,005,245       2,895,376
mutants caught                           28/30, 19/20    28/30, 18/20
======================================== =============== ===============

The gates took the flops from 32.46 to 6.26 mW and the clock buffers from 14.72 to 5.99 mW.
``make power-groups`` put the largest remaining parts in the lanes and the trellis's busy groups
(4.0 mW with their logic), the clock trunk (3.0 mW), the soft-bit port (1.1 mW, all on the free
fabric clock) and the SRAM wrappers' read-data registers (0.2 to 0.3 mW each, also on a free
clock). Those last two became the gates of the fabric side and the wrappers.

A reading of the plan and the RTL by a reader with no part in them found the faults G1 to G7 of
the design review record in the same hours. The RTL then changed for G1 (scan_en alone as test
enable) and G2 (the reset term on every gate over reset flops), so this run's figures are not
the release's. Mutant survivors were 15, 20, 98 and 105 in this draw.
