=================================
Routed layout with the read stage
=================================

This run takes the RTL with the DFE term's read stage (run place-dfe-stage) through the tree,
routing and GDS on commit 929c615, which also leaves ``t1`` out of the term's region and keeps
the term's repair buffers inside it. It ran ``make place``, ``make grt``, ``make gds``,
``make timing-route`` and the routed floorplan check on 4 threads, and then the sign-off's
``placement``, ``grid``, ``antenna`` and ``routing`` checks.

Results
=======

The routed floorplan check passed 46 of 46::

    PASS tap.port0: ... 277.98 um along the logic, 280.55 um of routed wire along it
    PASS tap.port1: ... 327.36 um along the logic, 311.06 um of routed wire along it
    PASS tap.port2: ... 122.10 um along the logic, 109.02 um of routed wire along it
    PASS tap.port3: ... 163.86 um along the logic, 164.94 um of routed wire along it

=============================================== ================== ==================
figure                                          signoff-third      route-dfe-stage
=============================================== ================== ==================
read ports, routed wire along the logic (um)    295, 217, 458, 463 281, 311, 109, 165
clk_core setup slow / hold, stage timing (ns)   +0.603 / +0.067    +0.548 / +0.027
clk_fab setup slow / hold, stage timing (ns)    +1.947 / +0.081    +1.865 / +0.097
utilization routed, without fill                54.26 %            54.64 %
=============================================== ================== ==================

Global routing ended with 5 gcell edges over the adjusted capacity by 5 tracks, all with free
tracks, the tightest at the tap file (201.6, 705.6 um). The router reached 0 violations. Its
last pass, after the antenna diodes, listed 38 zero-width shorts where the pins on the notch's
edges touch the obstruction over the notch, and the sign-off's routing check passed (6 of 6),
as did placement, grid and antenna.

Not run on this layout: the rest of the sign-off (it ran on the merged design in run
signoff-clean1), gate-level simulation and the views.
