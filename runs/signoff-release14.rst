===========================
Whole sign-off, release 1.4
===========================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit dca217f
with an empty build folder and an empty home folder, in 116 minutes. It builds and signs off four
levels in turn: the base from the RTL, ECO 1 on the base's routed database, the 156 MHz grade
from the RTL with its own constraints, and the compact derivative from the patched sources of
revision 1, each followed by the project's own checks of its layout (scan shift, four-state,
floorplan, stage timing, views, power-up and gate duty)::

    SIGNOFF PASS khoper_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_g156: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       1 of 1 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS khoper_eq_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The record was written for all four levels (``runs/signoff.csv``), which added the derivative's
rows and left the other three levels' rows as they were, so the record check itself was not
compared in this run.

The routed DEFs of the three released levels are bit-identical to those of run
signoff-release13, and the derivative's to that of run compact-margin::

    89c83db8d5f8ec809c5e4da6d0f66cd1c04215220c1485643d244908181dcbd7  build/khoper_eq/final.def
    6489038af45bf73427ff1aa2852b7f9381c09ea3e07e6786f54267d1f4cd57bd  build/khoper_eq_eco1/final.def
    cfbb62a98e1c8161f9b90e20bf7fe2bf4c7f72c461e5640674948ea516550b30  build/khoper_eq_g156/final.def
    38471766c45642853ecc21bb33b0606e865ec3ea011bf732a0aa9a39bb1dbf9a  build/khoper_eq_compact/final.def

======================================= ========================
figure                                  compact derivative
======================================= ========================
setup slack, func, slow / typ / fast    +0.181 / +2.919 / +3.385 ns
setup slack, scan, slow / typ / fast    +0.728 / +2.171 / +2.951 ns
hold slack, both modes, slow / typ /    +0.251 / +0.145 / +0.079 ns
fast
power at the workload, cadence 33       12.07 mW
IR drop, worst rail                     0.035%
utilization first placed / routed       65.37% / 69.89%
read ports, routed wire                 266, 338, 109, 197 um
spare clusters, farthest register       162, 90.72 um
cells synthesized, cell area routed     35,309, 864,518 um2
port registers' clock spread, slow      up to 509 ps
frozen check against the base           ports pass; cells added 8,121, moved 40,478
======================================= ========================

The derivative's clock trees, from ``make clock-tree DERIVATIVE=compact`` on the same layout,
and the sign-off's clock figures:

=========================================== ==================================================
figure (compact derivative)                 value
=========================================== ==================================================
core clock tree, slow corner                3,095 cells, 12 to 15 levels, register insertion
                                            1.791 to 2.250 ns, skew 0.46 ns
fabric clock tree, slow corner              108 cells, 13 to 14 levels, register insertion
                                            1.377 to 1.417 ns, skew 0.04 ns
sign-off clock skew and latency             0.48 ns and 1.90 ns (the base has 0.30 ns of skew)
sign-off port skew                          0.06 ns in func mode, 0.34 ns in scan mode
frozen check against the base               ports unchanged
=========================================== ==================================================

The derivative is a new layout, so only its ports bind in the frozen check, which also counts
8,121 cells added, 40,478 moved, 7,406 removed and 22,044 resized, and 52,966 nets rerouted.
In the project's stage-timing report the register port's registers, on both clocks together,
get their clock up to 0.51 ns apart at the slow corner. The sign-off takes one clock at a time
and reads the port skew above. The clock skew of 0.48 ns is over the 0.2 ns that the tree
builder is asked for, and every check passes with it.

The derivative's own checks gave 52 of 52 on the floorplan, eight chains shifted at their flow
lengths, four-state, views, eight power-up seeds on revision 1 and 228 gate duties passing. The
other levels' figures equal release 1.3's.

Not run here: the kit's density rules on the derivative, and its power at the real-time cadence,
which ran on its own (``signoff run signoff/khoper_eq_compact.toml --only power -D cadence=512
-D watchdog_us=25000``) on the layout of run compact-margin, which is bit-identical, and gave
5.33 mW.

Run release14-confirm
---------------------

The derivative's level alone, ``make eco1-sources`` and then ``make signoff-level
DERIVATIVE=compact THREADS=8`` without ``--record``, on a fresh clone of b8cfc0c with an empty
build folder and an empty home folder. It built the same routed DEF (sha256 38471766...), the
record check compared the figures with ``runs/signoff.csv`` and passed (16 of 16), and the own
checks passed. The frozen check could not run, since the base's routed DEF, which it compares
against, is built only by the base's level::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/khoper_eq/final.def
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL khoper_eq_compact (not signed off): 30 passed; failed: frozen

So the derivative's sign-off needs the base built first, as ``make signoff`` does.

