==============================================
512-word soft-bit derivative: the first layout
==============================================

Run sb512-first is the first layout of the derivative (design plan, 512-word soft-bit
derivative): revision 1 with ``KHOPER_SB512`` in its rectangle of 1,595.52 x 1,130.22 um, the
two soft-bit macros flush with the core's west and east edges on the south edge, the burst
buffers and the sample pins on the north edge, a spare lattice of 72 um and a placement density
of 0.72. The flow's estimates took the sign-off's wire corners (``flow/layer_rc.tcl``) and a
setup margin of 0.35 ns, as run compact-correlation proposed. The flow to GDS took about 80 s
on 8 threads. It ran on the working copy that became commit 06ac172, and the DEF rebuilt from
that commit is bit-identical (sha256 eb564a50...).

Global route
------------

Placed, the flow's own estimate met by +0.40 ns after the tree and at global route. Global
routing used 32.36% of the resources and left 86 gcell edges over their adjusted capacity by
102 tracks, all with free tracks, so no overflow::

    Total          1053612        340936           32.36%             4 /  4 / 143
    [INFO GRT-9010] 86 gcell edges exceed the adjusted capacity by 102 tracks; all have free tracks.

The crowded edges lie at the tap file's read muxes, between x = 367 and 425 um and y = 504 and
612 um, as in the compact derivative and the L (``congestion_sb512.png``), and none is in the
central gap. The plan expected about 34% from the compact's 32.7% and the smaller area outside
the macros. Detailed routing ended with no violation and no antenna fault.

Sign-off
--------

The whole sign-off passed 30 checks and failed only the record, which had no row for the level
yet::

    figures: bench_burst_cycles=4816 synth_cells=34960 die_area_um2=1.8033e+06 ...
      power_mw=11.897 period_ns=7.211 setup_slack_ns=0.87801 hold_slack_ns=0.091983 ...
      multicycles=3
    SIGNOFF FAIL khoper_eq_sb512 (not signed off): 30 passed; failed: record; not applicable:
      rebuilt, levels, faults

======================================== =================== ===================
figure                                   compact-margin      sb512-first
======================================== =================== ===================
setup, func, slow                        +0.181 ns           +0.878 ns
setup, scan, slow                        +0.728 ns           +1.126 ns
hold, fast                               +0.079 ns           +0.092 ns
worst clk_fab endpoint                   (not listed)        +1.191 ns, sb_rd_data
die                                      1,953,261 um2       1,803,289 um2
utilization first placed / routed        65.37% / 69.89%     65.73% / 71.00%
power at cadence 33 / 512                12.07 / 5.33 mW     11.90 / 5.23 mW
IR drop, VDD / VSS                       0.034% / 0.035%     0.037% / 0.029%
======================================== =================== ===================

The worst setup path is the channel estimator's (``u_chan_est.pipe[4][10]`` to ``e_q[14]``).
The register bank's read mux, which bound the compact at +0.181 ns, is no longer among the
worst, since the repairs now saw its wires at the sign-off's capacitance. The worst clk_fab
endpoint is port B's read into the read port (``u_sb_port.sb_rd_data[21]``, +1.191 ns), the
path that the 512x32's slower clock-to-output shortens, against the 2.1 ns that the plan's
arithmetic left before wire and select. The own checks all passed on the routed layout: scan
shift of the eight chains, four-state, the floorplan check (49 of 49, read ports 276, 322, 182
and 270 um, spare reach 89.69 um), stage timing, views, power-up and gate duty.

The power check gives the SRAMs 0.038 mW at cadence 33 in the compact's layout (run
compact-margin) and 0.033 mW in this one (run signoff-release15, the same layout). That is the
energy that the kit's Liberty gives per toggle of each macro pin, of the order of 0.01 pJ, and
it leaves out most of the array's access energy (run power-base), so neither figure tells which
store draws less.

Correlation on its own layout
-----------------------------

``make timing-correlation DERIVATIVE=sb512`` compares the flow's readings with the sign-off's
on the derivative's own routed layout (``sb512-correlation.csv``). With the corner's
capacitance the estimate at global route, which the repairs read, became pessimistic on most
endpoints, and its optimistic tail shrank:

=============================== ========= ========= ========= ========= =========
flow minus sign-off, ns         mean      median    95%       99%       max
=============================== ========= ========= ========= ========= =========
clk_core, estimate, compact     +0.103    +0.062    +0.617    +0.862    +1.120
clk_core, estimate, sb512       -0.369    -0.523    +0.396    +0.486    +0.561
clk_core, routed, sb512         +0.052    +0.023    +0.324    +0.349    +0.362
clk_fab, estimate, sb512        -0.078    -0.064    +0.012    +0.065    +0.107
=============================== ========= ========= ========= ========= =========

The routed reading still extracts at nominal, so it keeps the wire corner's share, 0.325 ns at
95% on clk_core. Of the estimate's tail, the endpoints above +0.35 ns are long paths (the
difference follows the path's routed wire, r = +0.86) whose global routes are shorter than their
detailed ones. They all had over 0.8 ns of sign-off slack, so the 0.35 ns margin was not tested
at its edge in this run.

Benches on the slow macro model
-------------------------------

After the review found that an early capture passes every bench on the kit's model (design
review, S512-1), the level's sign-off benches take a model that gives port A's data 9.0 ns
after the edge. The bench, gatesim, coverage and mutant checks were run again on it
(``--only bench,gatesim,coverage,mutants,macros``): all pass, and the mutants are 27 of 30 and
18 of 20 caught. Mutant 18, which inverts ``u_sb_pair1.a_read_issued`` and survived on the
kit's model, is now caught. The survivors are 9, 13, 98 and 105 of this draw, which are the
other levels' 9, 13, 99 and 106, and 20, which holds the port A timeslot select on the
correlator's timeslot. The packer's write timeslot is its registered copy of the same timeslot,
which changes only between bursts, long after the packer's last write, so no input sequence
tells the two apart. Survivor 20 is not proved, and ``make mutant-proofs`` does not cover it.

The slow model follows the kit's model in function. Beyond the level's benches passing on both,
the two models were not compared cycle by cycle.

Not checked
-----------

The kit's density rules were not run on the derivative. The 0.35 ns margin rests on the
compact's table and this layout's own, and no endpoint came near it.
