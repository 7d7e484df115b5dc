=====================================
Spare cells, first whole run
=====================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 3450a74,
the first base layout with spare cells (166 clusters on an 80 um lattice, lanes taking clusters
inside their fences). In that commit every input of a spare was tied, the flops' clock pins
included. The run was stopped during DRC, once the two failures below had shown their cause.

::

    FAIL  structure    5 of 6 items passed, 25 s
            fail undriven: 332 undriven nets and pins not listed under [[allow]] what = "undriven":
            spare_0_flop.CLK, spare_0_flop_reset.CLK, spare_100_flop.CLK, ...
    FAIL  constrained  16 of 19 items passed, 252 s
            fail clock/func: 332 register clock pins have no clock: spare_0_flop/CLK, ...
            fail registers: 332 registers are clocked in no mode: spare_0_flop/CLK, ...

The spare script tied only pins of signal use, and the flops' clock pins are of clock use in the
cell library, so they were left open, which the structure check reads as undriven. A tied clock
would have failed the same way in the constrained check, which wants every register clocked in
some mode. The other 25 checks that had run passed: bench, coverage, mutants, equivalence, rtl,
crossings, slack, power, routing, LVS and IR among them.

The fix (commit c73386c) puts the spare flops' clock pins on a clock before the tree is built, so
that the tree builder takes them as sinks. The next run (signoff-release12a) put them on the free
core clock, which cost power, and the release puts them on the gated clock of their nearest
registers.
