====
Runs
====

Each row is a run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and the specification's uncertainty. Before the clock tree, clocks are ideal and wires
are estimated, so hold is not yet meaningful there and is given as n/a. The records beside this
file give the cause and the fix.

=================== ======= =================== ====================== ======= ====== ========= ===== ================
run                 commit  stage reached       WNS core / fab (ns)    TNS     hold   overflow  DRC   area (um2)
=================== ======= =================== ====================== ======= ====== ========= ===== ================
sizing              76ea734 synthesis, 2/4/8    n/a                    n/a     n/a    n/a       n/a   686,161 cells at
                            lanes                                                                     2 lanes
place-lanes4-plain  76ea734 placement           -1.65 / n/a            n/a     n/a    n/a       n/a   L 2,607,835
place-lanes4        76ea734 placement           -0.045 / +2.445        -0.045  n/a    n/a       n/a   L 2,607,835
place-lanes2        7a81a23 placement           +0.508 / +2.334        0       n/a    n/a       n/a   L 2,440,749,
                                                                                                      cells 782,317
=================== ======= =================== ====================== ======= ====== ========= ===== ================

Global routing, the clock tree, detailed routing and a whole sign-off run have not been run on
the committed design yet.

Records:

* ``sizing.rst``: the lane count.
* ``place-lanes4.rst``: timing-driven global placement.
* ``place-lanes2.rst``: the first placement of the chosen design, with its layout picture
  (``place_lanes2.png``).
* ``bench-first.rst``: the first testbench runs, which found the missing outermost GMSK bits.
