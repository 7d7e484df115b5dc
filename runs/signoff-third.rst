=========================
Third whole sign-off run
=========================

Run signoff-third is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit ba4a0ff (RTL of
the freeze, dbe4cc6). It rebuilt the layout from the floorplan on (synthesis was unchanged),
wrote the hand-off views, ran the sign-off command whole and then the project's own checks of
the routed layout. It took 41 minutes on 8 threads, 38 of them in DRC.

Verdict
=======

::

    SIGNOFF OPEN khoper_eq (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_burst_cycles=4816 synth_cells=43146 ... power_mw=48.047 period_ns=7.211 setup_slack_ns=0.30436 hold_slack_ns=0.0631

Every check passed but goals, whose one item is the burst latency of 4,816 cycles against the
3,200 that the limits derive for four lanes (listed in ``signoff/pending``). The figures were
written to ``runs/signoff.csv`` with ``--record``, so the record check compared nothing this
time. The block is one flat level, so the sign-off timing below is the flat timing.

What changed since signoff-second
=================================

* The DFE term and its two read ports of the tap file are fenced on the west arm, and every
  scan chain ends on a flop with a reset (``place-dfe-region.rst``).
* The notch is free of drawn shapes. The old keep-out started 1 um inside the notch, and the
  routed block reached up to 0.625 um into it. Obstructions now lie exactly over the notch and
  the rows stop 1 um short of it. ``views-check`` reads 0.000 um in the GDS.
* The testbench catches a trellis left running by a core reset, and bounds every burst's
  latency (mutants 28 of 30 and 18 of 20, none caught by a hang).

Timing and power
================

Sign-off slack in ns, routed and extracted, with max RC at slow and min RC at fast:

====== ======== ======= =======
mode   corner   setup   hold
====== ======== ======= =======
func   slow     +0.304  +0.180
func   typical  +3.047  +0.124
func   fast     +3.747  +0.063
scan   slow     +0.464  +0.180
scan   typical  +2.029  +0.124
scan   fast     +2.901  +0.063
====== ======== ======= =======

Power on the workload run is 48.05 mW at the typical corner. The static IR drop is 0.063% on VDD
and 0.075% on VSS against 3%, fed at the 490 and 466 points where the assumed TopMetal2 straps
cross the TopMetal1 pins.

The project's own checks
========================

``make signoff-scripts`` passed every target:

::

    scan-shift: PASS 8 chains shifted at their flow lengths in 1 s
    four-state: PASS netlist, 10 control outputs known for 2000 core cycles after reset, 1 s
    PASS utilisation: 51.88 % of the L in 2_floorplan.odb (...), target 52 %; routed, 54.26 % in 6_final.odb (840417 um2 cells without fill)
    PASS tap.port2: 296.28 um straight to the first flops of the DFE term (743 reached, 462.96 um along the logic, 457.50 um of routed wire along it), limit 350 um
    PASS tap.port3: 300.06 um straight to the first flops of the DFE term (757 reached, 465.90 um along the logic, 462.70 um of routed wire along it), limit 350 um
    PASS gds.notch: drawn shapes reach 0.000 um into the notch on 0 layers (), clearance 0.000 um
    views-check: 0 failed

The stage timing of the routed database (``timing_route_func.tsv``, both corners in one
session, nominal extraction) gives clk_core +0.603 / +0.067 ns and clk_fab +1.947 / +0.081 ns
(setup at slow, hold at fast). The late clock arrival at the port registers spreads by at most
98 ps (status outputs, slow corner), 8 ps at the sample port and 40 ps at the fabric ports.

Before and after
================

================================ ===================== =====================
figure                           signoff-second        signoff-third
================================ ===================== =====================
checks passed                    24                    28
setup slack, all modes, corners  +0.361 ns             +0.304 ns
hold slack, all modes, corners   +0.040 ns             +0.063 ns
power, workload                  49.8 mW               48.05 mW
IR drop VDD / VSS                0.05% / 0.05%         0.063% / 0.075%
DFE read ports, straight         651 / 745 um          296 / 300 um
scan outputs after reset         5 unknown             all known
shapes in the notch              up to 0.625 um        none
================================ ===================== =====================

Not checked
===========

The routed wire along the logic from the DFE term's read ports is 458 and 463 um, which the
floorplan check of this run reported but did not judge. The check now judges that wire against
the 350 um, and tap.port2 and tap.port3 are listed misses (``flow/floorplan.misses`` and
``signoff/pending``). The rtl check rests 40 of
22,421 compare points on 20,000 random cycles instead of a proof. The hand-off views were read
back by our own check only, and nothing was timed flat against a chip.
