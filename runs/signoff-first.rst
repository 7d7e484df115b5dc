=========================
First whole sign-off run
=========================

The sign-off command ran whole on the routed layout of route-lanes2 (RTL of commit 76ea734,
layout flow of commit 598d9fc, eight jobs, 49 minutes, of which DRC with the extra rules took 42).
The verdict::

    SIGNOFF FAIL khoper_eq (not signed off): 24 passed; failed: mutants, gatesim, power, ir,
    record; open: goals; not applicable: frozen, rebuilt, levels, faults

Every layout, timing and deck check passed: placement, grid, antenna, routing (no router
violation), macros, parasitics, electrical (19 of 19), slack (39 of 39), corners, clocks, sdc,
constrained, exceptions, DRC (3 of 3) and LVS (11 of 11). So did lock, design, size, bench,
coverage, structure, crossings, equiv and rtl. Its figures:

======================================== ====================
figure                                   value
======================================== ====================
setup slack, all modes and corners       +0.361 ns (func, slow)
hold slack, all modes and corners        +0.040 ns (fast)
clock skew, port skew                    123 ps, 72 ps
clock slew at registers (typical)        59 ps
logic cells (synthesized)                39,987
cell area (placed, no fill)              837,061 um2
wire length                              2,770,007 um
coverage, lines and branches             98.7%, 97.7%
======================================== ====================

What failed:

* gatesim: 2 of 22 runs pass. On both the synthesized and the routed netlist the soft-bit reads
  return zero where the RTL returns the model's words::

      fail final/test=gmsk: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
      ERROR at 522567.049 ns: soft-bit read of ts 0 word 0: got 00000000, expected 346c1f25

* mutants: the check stops before drawing a mutant, because the bench fails on the RTL as the
  check's front end reads it (``test=gmsk``: irq rose with DISCARD set). The burst sequencer
  wrote the expected burst number through a part-select with a variable base, which that front
  end mapped to timeslot 0 only, so bursts 1 of timeslots 1 to 3 were discarded. The assignment
  is now written for each timeslot in turn; the routed layout was not rebuilt from it.
* power and ir: the run named a workload that the bench had renamed after the configuration was
  read. Run again with the right name, both stop on the same netlist failure as gatesim.
* record: ``runs/signoff.csv`` has no row yet.
* goals (open): ``bench_burst_cycles`` is 4,816 against 3,200, derived for four lanes.

Not checked: static IR drop (the flow's own report, with its default feed and activity, read
0.39% and 0.30%, which is only an indication), and anything on the current RTL, which differs
from the routed one in the sequencer fix.
