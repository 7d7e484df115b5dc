=======================================
156 MHz grade: redundant spare clusters
=======================================

Run g156-prune18 lays out the 156 MHz grade again from release 1.7's netlist at eight threads,
with the region buffer step of run compact-ports18 and the spare step of commit 78a2b12, both run
before they were committed. The layout took 78 s to GDS.

Cause
=====

The grade's netlist of the mended RTL is about 5,200 um2 larger at 6.410 ns than release 1.6's,
and with the 22 clusters along the sample port's fence and in the soft-bit channels (run
g156-spares) its 207 clusters started it at 53.02% of the L, over the 52% +-1 that the floorplan
check holds the L to::

    FAIL utilisation: 53.02 % of the L in 2_floorplan.odb+spares_of_3_3_place_gp.odb (801186 um2
    cells, 484044 um2 macros, 2424040 um2 L), target 52 %

Those 22 clusters cannot go, but they stand on top of a lattice that already reaches most of the
area around them. On release 1.7's routed grade, 37 clusters could be taken out one by one
while every register within 100 um of each kept another cluster within 80 um, and the farthest
register stayed 95.3 um from a cluster. Judged on the registers' places after global placement
instead, the same pruning left a soft-bit read flop 107.9 um from a cluster once it was
legalized: ``u_sb_buf2.a_rdata[9]`` moved 47.5 um from its global place into the channel, and
``u_sb_buf0.a_rdata[12]`` 101.1 um from over a macro to the edge of its halo. So the
registers' early places are no ground for leaving a cluster out.

Fix
===

The spare step now finds every cluster's place first, exactly as before, and then, on a level
that sets ``SPARE_PRUNE_REACH``, judges the rows rather than the registers. It takes a point every
two row heights along each row, less the macros with their halos and the hard blockages, counts
for each point the clusters within that reach, and leaves out each cluster whose points all have
another one, those with the fewest points first. The grade sets 90 um, 10 um inside the spare
target of 100 um. Every other level places the same clusters under the same names.

Result
======

::

    Spare cells: 20 of 207 clusters left out, each row point within 90.0 um of another
    Spare cells: 187 clusters of 17 cells, 48519 um2, pitch 80.0 um
    PASS utilisation: 52.81 % of the L in 2_floorplan.odb+spares_of_3_3_place_gp.odb (795997 um2
    cells, 484044 um2 macros, 2424040 um2 L), target 52 %
    PASS spares.reach: every register within 94.73 um (Manhattan) of a whole spare cluster,
    farthest u_trellis.g_lane\[1\].u_lane.diff_q\[8\]$_DFF_P_, limit 100 um

======================================== ================ ================
figure                                   release 1.7      g156-prune18
======================================== ================ ================
spare clusters                           207              187
spare cell area (um2)                    53,708           48,519
starting utilisation of the L            53.02%           52.81%
farthest register from a cluster (um)    95.34            94.73
lane read ports, routed wire (um)        234 and 228      211 and 228
DFE term read ports, routed wire (um)    134 and 257      128 and 220
floorplan check                          51 passed,       52 passed
                                         1 listed miss
setup, func, slow, flow's reading (ns)   +0.161           +0.136
setup, sign-off's slack check (ns)       +0.170           +0.138
hold, sign-off's slack check (ns)        +0.061           +0.067
sign-off's parasitics check              fail, 1 net      pass, 3 of 3
======================================== ================ ================

The region buffer step moved two buffers that joined the DFE term at placement and one that
joined lane 1 at global route. The sign-off (1.6d) still fails its parasitics check on release
1.7's grade, on the same tie net ``spare_105_low3`` at all three corners, and passes it on this
layout, where it notes that nothing fails under the pending row. The row is therefore gone. The
ECO capacity falls with the clusters: 187 clusters hold 20 fewer of each spare function than the
base's 207.
