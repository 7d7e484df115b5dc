==============================
Sign-off run of release 1.6
==============================

Run signoff-release16 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit 8ef76bc in the workspace, with an empty build folder and an empty home folder. It took
129 minutes and printed::

    SIGNOFF PASS khoper_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_g156: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_sb512: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks of every layout passed. The base's, revision 1's, the grade's and the
compact derivative's routed DEFs are bit-identical to release 1.5's (doc/releases.rst gives the
hashes). ``runs/signoff.csv`` took the 512-word derivative's new figures.

The 512-word derivative
=======================

=================================== ======================== ========================
figure                              release 1.5              release 1.6
=================================== ======================== ========================
setup, func, slow / typ / fast      +0.878 / +3.185 / +3.607 +0.815 / +3.155 / +3.598
setup, scan, slow / typ / fast      +1.126 / +2.426 / +3.131 +1.105 / +2.403 / +3.124
hold, slow / typ / fast             +0.309 / +0.175 / +0.092 +0.366 / +0.215 / +0.118
sign-off clock skew, latency        0.445 ns, 1.70 ns        0.155 ns, 1.73 ns
port skew clk_core (scan), clk_fab  0.233 ns, 0.018 ns       0.079 ns, 0.016 ns
clk_core skew, all registers        0.468 ns (slow),         0.163 ns (slow),
(``make clock-skew``)               0.191 ns (fast)          0.084 ns (fast)
clk_fab skew                        0.047 ns                 0.055 ns
clock slew at the pins (typical)                             54.9 ps
power at cadence 33 / 512           11.91 / 5.23 mW          12.19 / 5.42 mW
clock power (buffers and gates)     4.77 mW                  5.03 mW
IR drop VDD / VSS                   0.037% / 0.029%          0.039% / 0.032%
cell area routed, utilization       863,850 um2, 71.00%      864,845 um2, 71.06%
read ports, routed wire             276, 313, 182, 256 um    268, 319, 190, 261 um
spare reach                         89.69 um                 89.69 um
mutants, coverage                   27/30, 18/20; 98.8% and  27/30, 18/20; 98.8% and
                                    97.6%                    97.6%
frozen ports                        0 changes                0 changes
=================================== ======================== ========================

The read ports are the floorplan check's routed wire along the logic, lanes 0 and 1 and the
DFE term's two. The clock skew of the other levels, which ``make clock-skew`` reports without a
limit, is 0.317 ns (base and revision 1), 0.550 ns (the grade) and 0.501 ns (the compact
derivative) at the slow corner.

Not met against release 1.5: power (pending list), the routed utilization (+0.06 points), lane
1's read port (+6 um) and the DFE term's (+8 and +5 um), all within their limits.
