===========================
Whole sign-off, release 1.1
===========================

This run is ``make signoff THREADS=8`` on a fresh clone of commit ed4e721 with an empty build
folder and an empty home folder. It took 24 minutes, 22 of them in the sign-off command, most of
that in DRC. Nothing was passed to ``--record``, so the record check compared the run with
``runs/signoff.csv``, which run signoff-gated2 had written from the same design (commit e754f89,
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the working tree, SIGNOFF PASS with 29
checks passed and the record written).

::

    PASS  mutants      2 of 2 items passed, 684 s
    PASS  drc          3 of 3 items passed, 1336 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS khoper_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff-scripts`` passed in the same run: scan shift of all eight chains, four-state on
the routed netlist, the floorplan check (49 of 49), stage timing with the port registers' clock
arrival, and the views check. The routed DEF is bit-identical to signoff-gated2's, and 83 of the
report's 87 figures are equal. Coverage and the full mutant draw differ, because this run also
had the TAPRF reset bench, which caught mutant 16.

======================================= ==================== ====================
figure                                  release 1.0          release 1.1
                                        (signoff-final)      (this run)
======================================= ==================== ====================
power at the workload, cadence 33       49.41 mW             12.19 mW
power at cadence 512 (power check only) 28.28 mW             5.72 mW
setup slack, worst mode and corner      +0.561 ns            +0.300 ns
hold slack, worst mode and corner       +0.050 ns            +0.062 ns
stage timing clk_core, setup / hold     +0.595 / +0.066 ns   +0.388 / +0.093 ns
stage timing clk_fab, setup / hold      +1.883 / +0.095 ns   +1.539 / +0.071 ns
skew over the registers (sign-off)      0.226 ns             0.252 ns
IR drop, VDD / VSS                      0.056% / 0.093%      0.051% / 0.070%
die                                     3,005,245 um2        2,888,913 um2
utilization first placed / routed       52.07% / 54.91%      51.98% / 55.20%
read ports, routed wire                 259, 316, 103, 171   294, 289, 56, 305 um
cells synthesized                       43,254               35,352
clock gates                             1                    232
mutants, full / control draw            28/30, 19/20         27/30, 17/20
coverage, lines / branches              98.68% / 97.76%      98.82% / 97.56%
======================================= ==================== ====================

The worst setup path runs from the register bank's request address to its read data, through
the read multiplexer of the configuration bank, which the repair after the tree rebuilds
differently from run to run (run cts-designed). The cadence-512 figure comes from ``signoff run
signoff/khoper_eq.toml --only power -D cadence=512 -D watchdog_us=25000`` on the same layout.

``make power-groups`` sorted this run's power at the workload (cadence 33, typical corner) by
kind of cell, against release 1.0's from run power-base:

=============================== ============ ============
kind                            release 1.0  release 1.1
=============================== ============ ============
flip-flops                      32.46 mW     4.86 mW
clock buffers and inverters     14.72 mW     4.61 mW
clock gates                     0.01 mW      0.53 mW
SRAMs                           0.04 mW      0.04 mW
other logic                     2.18 mW      2.15 mW
total                           49.41 mW     12.19 mW
=============================== ============ ============

A first start of this run, on commit fd19467, was stopped in its sign-off step: it had been
started before ``runs/signoff.csv`` held release 1.1's figures, so its record check would have
compared against release 1.0. The record was committed (ed4e721) and the run started again from
a fresh clone.

Not checked here: metal density (the DRC run leaves it out), flat timing against a chip, and
the power of the SRAMs' accesses, which the power check underestimates (run power-base).
