==========================================
Whole sign-off from a clean clone, first
==========================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 26f73c3
with an empty build folder, so synthesis, the layout, the views and every check were made from
the committed files alone. It took 59 minutes, about 50 of them in the sign-off command,
most of that in DRC. It is the first whole run with the DFE term's read stage (runs place-dfe-stage and
route-dfe-stage) and with Metal5 stripes over the logic (run pdn-metal5).

.. image:: route_signoff_final.png

The picture comes from ``make route-picture`` on this run's routed layout.

Result
======

::

    PASS  goals        2 of 2 items passed
    ERROR lvs          5 of 6 items passed, 710 s
            error run: magic exited with -11: Switching to BOX tool.
    SIGNOFF FAIL khoper_eq (not signed off): 28 passed; failed: lvs; not applicable: frozen,
      rebuilt, levels, faults, record

Every other check passed, and ``make signoff-scripts`` passed: scan shift of all eight chains,
four-state on the routed netlist, the floorplan check (48 of 48), stage timing and the views
check. The record check had nothing to compare, because ``--record`` renewed
``runs/signoff.csv`` in this run.

The run was started without a home folder, to be sure that nothing of the user's setup
entered it. The layout extractor that the LVS check starts crashes in that case, before it
reads the GDS. The same extractor with an empty home folder runs, and the LVS check alone on
this run's layout (``signoff run --only lvs``, 13 minutes) passed all 11 items. The Makefile
now sets a home folder under the build folder when none is set. That is a fault of the run's
set-up, not of the layout, but this run does not sign the block off.

Figures
=======

Sign-off slack in ns, routed and extracted, with max RC at slow and min RC at fast:

====== ======== ======= =======
mode   corner   setup   hold
====== ======== ======= =======
func   slow     +0.561  +0.152
func   typ      +2.993  +0.108
func   fast     +3.588  +0.050
scan   slow     +0.654  +0.152
scan   typ      +2.149  +0.108
scan   fast     +2.984  +0.050
====== ======== ======= =======

=============================================== ================== ==================
figure                                          signoff-third      signoff-clean1
=============================================== ================== ==================
setup / hold slack, worst (ns)                  +0.304 / +0.063    +0.561 / +0.050
stage timing clk_core, setup slow / hold fast   +0.603 / +0.067    +0.595 / +0.066
stage timing clk_fab, setup slow / hold fast    +1.947 / +0.081    +1.883 / +0.095
workload power                                  48.05 mW           49.41 mW
IR drop VDD / VSS                               0.063 / 0.075 %    0.056 / 0.093 %
synthesized cells                               43,146             43,254
utilization as first placed / routed            51.88 / 54.26 %    52.07 / 54.91 %
die area                                        3,005,245 um2      3,005,245 um2
read ports along the logic, routed (um)         295, 217, 458, 463 259, 316, 103, 171
burst latency                                   4,816 cycles       4,816 cycles
mutants                                         28/30, 18/20       28/30, 19/20
coverage, lines / branches                      98.7 / 97.8 %      98.68 / 97.76 %
DRC, LVS                                        pass, pass         pass, extractor crash
=============================================== ================== ==================

The worst VSS drop, 1.12 mV, lies at a port buffer of the sample port next to the notch,
where the core's Metal5 stripes end at their last TopMetal1 stripe. The port registers' clock
arrival spreads by 55 ps at most (sample port, slow corner). The clock insertion delay of the
timing models is 1.812 to 2.058 ns for ``clk_core`` and 0.680 to 0.798 ns for ``clk_fab`` at the
slow corner.
