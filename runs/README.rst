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
bench-first         76ea734 RTL simulation      n/a                    n/a     n/a    n/a       n/a   n/a
place-lanes4-plain  76ea734 placement           -1.65 / n/a            n/a     n/a    n/a       n/a   L 2,607,835
place-lanes4        76ea734 placement           -0.045 / +2.445        -0.045  n/a    n/a       n/a   L 2,607,835
place-lanes2        7a81a23 placement           +0.508 / +2.334        0       n/a    n/a       n/a   L 2,440,749,
                                                                                                      cells 782,317
route-lanes2-first  76ea734 GDS; sign-off       +0.626 / +2.088        0       +0.045 0         0     cells 836,547
                            stopped in DRC
route-lanes2        598d9fc GDS and whole       +0.403 / +2.021        0       +0.060 8 (Top-   0     cells 837,061
                            sign-off (FAIL,     (sign-off +0.361)                     Metal1,
                            24 checks passed)                                         cleared
                                                                                      by the
                                                                                      router)
signoff-second      dbe4cc6 GDS and whole       +0.361 / (sign-off)    0       +0.040 0         0     cells 837,061
                            sign-off (24        (route as above)
                            passed; IR 0.05%)
gatesim-mutants     c30c89f gate-level sim and  n/a                    n/a     n/a    n/a       n/a   n/a
                            mutants (22 of 22;
                            28/30, 17/20)
dfe-region-try1     9cc195f placement; port 3   n/a                    n/a     n/a    n/a       n/a   n/a
                    \*      still 745 um along
                            the logic
dfe-region-try2     9cc195f global route;       n/a                    n/a     n/a    13 tracks n/a   n/a
                    \*      overflow at the                                           (notch
                            notch corner                                              corner)
dfe-region-try4     9cc195f placement; region   -0.404 / n/a           n/a     n/a    n/a       n/a   n/a
                    \*      raised, taken back  (async -0.732)
place-dfe-region    9cc195f placement to GDS,   +0.407 / +1.905        0       +0.072 0         0     cells 835,903
                            own checks          (routed +0.660 /
                                                +1.727)
signoff-third       ba4a0ff GDS, views, whole   +0.304 / +1.947        0       +0.063 0         0     cells 840,417
                            sign-off (OPEN, 28  (sign-off / stage)                                        (routed, no fill)
                            passed) and own
                            checks (pass)
place-dfe-stage     fd74f4b placement, own      +0.071 / +1.957        0       n/a    n/a       n/a   cells 786,918
                            checks (tap.port0   (async -0.595)
                            fails by 17 um)
dfe-stage-try       fd74f4b placement, t1 out   +0.465 / +2.160        0       n/a    n/a       n/a   cells 786,918
                    \+      of the region;
                            ports pass
dfe-diamond         2bc420c placement; ports 2  +0.633 / +2.262        0       n/a    n/a       n/a   n/a
                    \*      and 3 at 539 and
                            499 um along the
                            logic
dfe-square-buffers  2bc420c placement; 453 and  +0.462 / +1.985        0       n/a    n/a       n/a   n/a
                    \*      469 um
route-dfe-stage     929c615 GDS, own checks     +0.548 / +1.865        0       +0.027 5 tracks  38    cells 849,589
                            (all four ports     (routed, stage                        at GRT,   (see  (routed, no fill)
                            pass routed)        timing)                               tap file  text)
pdn-metal5          dadc837 GDS; grid, power,   +0.684 / +1.869        0       +0.021 0         0     cells 839,577
                            IR, routing,        (sign-off +0.472)                                     (routed, no fill)
                            antenna, slack and
                            DRC sign-off
                            checks (pass)
signoff-clean1      26f73c3 GDS, views, whole   +0.561 / +1.883        0       +0.050 0         0     cells 856,121
                            sign-off from a     (sign-off / stage)                                    (routed, no fill)
                            clean clone (FAIL
                            on an LVS tool
                            crash, 28 passed)
signoff-final       fa97eab GDS, views, whole   +0.561 / +1.883        0       +0.050 0         0     cells 856,121
                            sign-off from a     (sign-off / stage)                                    (routed, no fill)
                            clean clone (PASS,
                            30 passed), own
                            checks (pass)
cts-designed        5a88ced GDS; slack, clocks, +0.638 / +1.917        0       +0.077 4 tracks  38    cells 842,972
                            electrical and      (sign-off +0.432)                     at GRT    (see  (routed, no fill)
                            power sign-off                                                      text)
                            checks (pass)
gate-trellis        ca0079c placement, own      +0.542 / +2.338        0       n/a    n/a       n/a   cells 766,062
                            checks, equivalence
                            (pass); gate duty
power-base          e1165b2 GDS, views, whole   +0.561 / +1.883        0       +0.050 0         0     cells 856,121
                            sign-off (PASS, 30  (sign-off / stage)                                    (routed, no fill)
                            passed), power by
                            unit at cadence 33
                            and 512
signoff-gated1      0c972ad GDS, views, whole   +0.530 / (sign-off)    0       +0.072 0         0     cells 811,474
                            sign-off (PASS, 29                                                        (routed, no fill)
                            passed, record
                            written), 14.83 mW
cts-trunk8          0c972ad GDS; power and      +0.511 / n/a           0       +0.067 n/a       n/a   n/a
                    \*      slack sign-off
                            checks (pass)
place-lane-regions  6def2e8 GDS, floorplan      n/a                    n/a     n/a    n/a       n/a   n/a
                            check (lanes at 474
                            and 527 um, then at
                            294 and 289 um)
signoff-gated2      e754f89 GDS, views, whole   +0.300 / +1.539        0       +0.062 0         0     cells 810,643
                            sign-off (PASS, 29  (sign-off / stage)                                    (routed, no fill)
                            passed, record
                            written), 12.19 mW
signoff-release11   ed4e721 GDS, views, whole   +0.300 / +1.539        0       +0.062 0         0     cells 810,643
                            sign-off from a     (sign-off / stage)                                    (routed, no fill)
                            clean clone (PASS,
                            30 passed), own
                            checks (pass)
spares-first        3450a74 GDS and whole       +0.430 / +1.966        0       +0.200 0         n/a   cells 852,329
                            sign-off, stopped   (stage timing)                                        (routed, no fill)
                            in DRC (25 passed;
                            structure and
                            constrained fail
                            on spare flops)
eco1-route          3450a74 ECO 1's routing,    n/a                    n/a     n/a    n/a       38    n/a
                            seven trials of
                            layer ranges
signoff-release12a  c73386c GDS, views, whole   +0.277 / (sign-off)    0       +0.089 0         0     cells 860,640
                            sign-off of the                                                           (routed, no fill)
                            base (PASS, 29
                            passed), 16.64 mW;
                            lane 1's port at
                            353.5 um; ECO 1
                            stopped
density-base12      5d6649e kit density rules   n/a                    n/a     n/a    n/a       14 of n/a
                            (14 of 37 rules                                                     37
                            fail)                                                               rules
signoff-release12c  5d6649e GDS, views, whole   +0.298 / (sign-off)    0       +0.074 0         0     cells 860,165
                            sign-off of the     ECO 1: +0.093                                         (routed, no fill)
                            base and ECO 1
                            (both PASS), own
                            checks (pass)
signoff-release12   86704f0 GDS, views, whole   +0.298 / (sign-off)    0       +0.074 0         0     cells 860,165
                            sign-off of the     (func +0.448)                                         (routed, no fill)
                            base and ECO 1 from
                            a clean clone (both
                            PASS, record
                            written), own
                            checks (pass)
release12-confirm   f5049f8 GDS, views, whole   +0.298 / (sign-off)    0       +0.074 0         0     cells 860,165
                            sign-off of the     (func +0.448)                                         (routed, no fill)
                            base and ECO 1 from
                            a clean clone (both
                            PASS with the
                            record check), own
                            checks (pass)
g156-base-timed     c79f2ad the released layout -0.515 placed,         -27.58  n/a    n/a       n/a   as released
                            timed at 6.410 ns   -0.283 routed / n/a    placed,
                                                                       -4.41
                                                                       routed
g156-first          4fb3f2f GDS and whole       +0.118 / (sign-off)    0       +0.076 191 at    0     cells 866,078
                            sign-off of the     (placed -0.031)                       grt, none       (routed, no fill)
                            grade (30 passed,                                         left
                            record missing);
                            read port 0 fails
g156-place-basenet  4fb3f2f placement, base's   -0.065 / +2.226        -0.171  n/a    n/a       n/a   n/a
                            netlist at 6.410 ns
g156-fence          e8a9e75 GDS, slack, clocks  +0.123 / (sign-off)    0       +0.075 as above  0     as g156-first
                            and frozen checks;
                            read port 0 passes
g156-rebuild        4fb3f2f GDS of the base and n/a                    n/a     n/a    n/a       n/a   DEFs bit-identical
                            of ECO 1 from a                                                           to release 1.2
                            clean clone
signoff-release13   e8a9e75 GDS, views, whole   +0.298 / (sign-off)    0       +0.074 0         0     cells 860,165
                            sign-off of the     (func +0.448);                                        (routed, no fill);
                            base, ECO 1 and the grade +0.123 /                                        grade 866,078
                            grade from a clean  (sign-off), hold
                            clone (all PASS,    +0.075
                            record written),
                            own checks (pass)
compact-first       54dfd68 GDS and whole       +0.231 / (sign-off)    0       +0.085 136 edges 0     cells 848,232
                            sign-off of the     (placed +0.245)                       over adj.       (routed, no fill);
                            rectangle (30                                             capacity,       rectangle
                            passed, record                                            none            1,940,936
                            missing); spare                                           over raw
                            reach 107.06 um
compact-spares72    ad62af4 GDS; spare reach    n/a                    n/a     n/a    150 edges 0     n/a
                    \*      111.17 um                                                 over adj.
compact-sample-edge ad62af4 GDS, own checks     -0.119 / (sign-off)    -0.119  +0.080 not kept  0     cells 854,884
                            (pass), slack                                                             (routed)
                            (1 endpoint fails)
compact-aim         ad62af4 GDS, slack (the     -0.119 / (sign-off)    -0.119  +0.080 172 edges 0     n/a
                    \*      same endpoint)                                            over adj.
compact-margin      8c250dd GDS, slack, own     +0.181 / (sign-off)    0       +0.079 172 edges 0     cells 864,518
                            checks (pass)                                             over adj.       (routed, no fill);
                                                                                      capacity,       rectangle
                                                                                      none over       1,953,261
                                                                                      raw
signoff-release14   dca217f GDS, views, whole   +0.181 / (sign-off)    0       +0.079 0         0     compact 864,518
                            sign-off of all     (compact)                                             (routed, no fill)
                            four levels from a
                            clean clone (all
                            PASS, record
                            written), own
                            checks (pass)
release14-confirm   b8cfc0c the derivative's    +0.181 / (sign-off)    0       +0.079 as         0     as compact-margin
                            level alone from a                                        compact-
                            clean clone (record                                       margin
                            passes; frozen
                            cannot run without
                            the base's DEF)
compact-correlation 800560d timing only: the    +0.181 / +1.616        0       n/a    n/a       n/a   as compact-margin
                    \*      flow's readings of  (sign-off); flow
                            compact-margin's    +0.556 / +1.786
                            routed layout       (routed reading)
                            against the
                            sign-off's
sb512-first         06ac172 GDS, whole sign-off +0.878 / +1.191        0       +0.092 86 edges  0     cells 863,850
                    \*      (30 passed, record  (sign-off)                            by 102
                            to be written), own                                       tracks,
                            checks (pass)                                             none over
                                                                                      raw
sb512-model         0a224f7 bench, gatesim,     n/a                    n/a     n/a    n/a       n/a   n/a
                            coverage, mutants
                            on the slow macro
                            model (pass;
                            mutants 27/30,
                            18/20, mutant 18
                            now caught)
signoff-release15   b9c3ad8 GDS, views, whole   +0.878 / (sign-off)    0       +0.092 0         0     sb512 863,850
                            sign-off of five
                            levels (all PASS),
                            own checks (pass)
release15-confirm   5f44841 the 512-word        +0.878 / (sign-off)    0       +0.092 0         0     as sb512-first
                            level alone from a
                            clean clone, the
                            base's DEF built
                            first (PASS, lock,
                            frozen and record
                            checked)
sb512-tree          8ef76bc GDS; parasitics,    +0.815 / (sign-off)    0       +0.118 0         0     cells 864,845
                    \*      slack, clocks,      (sign-off)                                            (routed, no fill)
                            electrical, power;
                            clk_core skew
                            0.163 ns (eleven
                            trees, the first
                            0.242 ns)
density-sb512       8ef76bc the kit's density   n/a                    n/a     n/a    n/a       n/a   n/a
                            rules on the GDS
                            (11 of 37 fail)
signoff-release16   8ef76bc GDS, views, whole   +0.815 / (sign-off)    0       +0.118 0         0     sb512 864,845
                            sign-off of five
                            levels (all PASS,
                            lock included), own
                            checks (pass)
mutants-mend        aecaf60 mutant checks of    n/a                    n/a     n/a    n/a       n/a   n/a
                            the base and the
                            512-word derivative
                            (27/30, 17/20 and
                            27/30, 18/20)
rtl-mends17         d89d37e RTL and split reset n/a                    n/a     n/a    n/a       n/a   n/a
                            benches; each of
                            the five faults'
                            tests fails before
                            its mend, passes
                            after
g156-spares         780e57c placement and       +0.26 / (flow, base)   0       n/a    n/a       n/a   base 207 clusters,
                            floorplan check of                                                        53,708 um2
                            the base and grade;
                            reach 93.51 um, the
                            grade at 53.02%
                            (listed miss)
mutant31-read       3b87e0d RTL simulation;     n/a                    n/a     n/a    n/a       n/a   n/a
                            mutant 31 fails the
                            gmsk run at 7.211
                            and 6.410 ns; the
                            grade's mutant
                            check (26/30,
                            17/20)
setup-margin17      57c6251 sign-off slack of   -0.087 / (sign-off)    -0.087  +0.072 0         0     n/a
                            the base, rev. 1,
                            grade (-0.087,
                            -0.142, +0.014 ns);
                            with 0.45 ns margin
                            +0.709, +0.376,
                            +0.170 ns
signoff-release17   01ca368 GDS, views, whole   +0.709 / (sign-off)    0       +0.072 0         0     base 869,277
                            sign-off of five
                            levels (four PASS,
                            the grade FAIL on
                            parasitics, a tool
                            fault); own checks
                            (the compact's read
                            ports fail)
release17-rerun     af1b266 bench, gatesim,     n/a                    n/a     n/a    n/a       n/a   n/a
                            mutants, coverage
                            of every level with
                            the new release
                            read; the grade's
                            whole sign-off
                            (OPEN, parasitics)
compact-ports18     1a70b1d GDS, floorplan      +0.394 / +1.659        0       +0.093 290 (1.7: 0     cells 864,660
                    \*      check, sign-off     (sign-off +0.039)                     409)            (routed, no fill)
                            slack; lane ports
                            238.6 and 276.1 um
g156-prune18        1a70b1d GDS, floorplan      +0.136 / +2.070        0       +0.067 294 (1.7: 38    cells 895,298
                    \*      check, sign-off     (sign-off +0.138)                     319)            (routed, no fill)
                            slack and
                            parasitics; 187
                            clusters, 52.81%
signoff-release18   37c3262 GDS, views, whole   +0.709 / (sign-off)    0       +0.072 0         0     grade 895,298,
                            sign-off of five    (base); grade                                         compact 864,660
                            levels (all PASS),  +0.138, compact                                       (routed, no fill)
                            own checks (pass);  +0.039; hold grade
                            base, rev. 1 and    +0.067, compact
                            512-word DEFs as    +0.093
                            in release 1.7
=================== ======= =================== ====================== ======= ====== ========= ===== ================

Rows marked \* ran the flow files of the record on top of that commit, before they were
committed; ``place-dfe-region.rst`` describes each try. The route-lanes2 runs use the RTL of commit 76ea734. Their commit column gives the flow.
The sign-off hold slack of route-lanes2 and signoff-second is +0.040 ns over all modes and
corners. The hold of pdn-metal5 and cts-designed is the sign-off's, over all modes and corners. signoff-second uses the RTL of dbe4cc6 with the same flow. bench-first ran the RTL before it was
committed, and gatesim-mutants is described at the end of ``signoff-second.rst``.
In cts-trunk8 the row marked \* ran on that commit with the buffer list given on the command
line, as its record says.
The row marked + ran a change of ``flow/regions.tcl`` that was not committed, as
``place-dfe-stage.rst`` describes.
In compact-ports18 and g156-prune18 the overflow is the total of global routing's final
congestion report, beside release 1.7's of the same level, the hold is the sign-off's slack
check at the fast corner, and g156-prune18's 38 are the zero-width shorts at the notch's edge
pins described below.

Records:

* ``sizing.rst``: the lane count.
* ``place-lanes4.rst``: timing-driven global placement.
* ``place-lanes2.rst``: the first placement of the chosen design, with its layout picture
  (``place_lanes2.png``).
* ``bench-first.rst``: the first testbench runs, which found the missing outermost GMSK bits.
* ``route-lanes2.rst``: clock trees, routing and the bare scan ports, with the routed picture
  (``route_lanes2.png``).
* ``signoff-first.rst``: the first whole sign-off run.
* ``signoff-second.rst``: the second whole run, with power and IR drop, recorded in
  ``signoff.csv``.
* ``place-dfe-region.rst``: the DFE term's region and the scan chains' ends, with the placed
  units in colour (``place_dfe_region.png``).
* ``signoff-third.rst``: the third whole run, on the frozen RTL with the views and the
  project's own checks, recorded in ``signoff.csv``, with the routed picture
  (``route_signoff_third.png``).
* ``place-dfe-dataflow.rst``: the second placement attempt at the DFE term's read ports, a
  diamond-shaped region and repair buffers kept in it.
* ``place-dfe-stage.rst``: the DFE term's read stage and the placement it gave, with the placed
  units in colour (``place_dfe_stage.png``).
* ``route-dfe-stage.rst``: the routed layout with the DFE term's read stage, where all four
  read ports pass.
* ``pdn-metal5.rst``: Metal5 stripes over the logic in the core's grid, with IR drop and
  power from the sign-off command and the placed picture (``place_pdn_metal5.png``).
* ``signoff-clean1.rst``: the first whole run from a clean clone, with the DFE term's read stage
  and the new grid, recorded in ``signoff.csv``, with the routed picture
  (``route_signoff_final.png``).
* ``signoff-final.rst``: the whole run of release 1.0, which signs the block off.
* ``cts-designed.rst``: clock trees built from derived sizes, against the base's, with the
  figures the sizes come from.
* ``power-base.rst``: where release 1.0's power goes, by kind of cell and by unit, at the
  workload's cadence and at real time.
* ``gate-trellis.rst``: the first clock gates of the trellis at placement.
* ``signoff-gated1.rst``: the first whole run of the gated design.
* ``cts-trunk8.rst``: a clock trunk without drive-16 cells, not kept.
* ``place-lane-regions.rst``: the lanes' read ports fenced with their first flops.
* ``signoff-release11.rst``: the whole run of release 1.1, which signs the block off, with the
  routed picture (``route_release11.png``).
* ``spares-first.rst``: the first whole run with spare cells, whose flops had no clock.
* ``eco1-route.rst``: the trials of layer ranges for ECO 1's routing.
* ``signoff-release12a.rst``: the first whole run of release 1.2, with the lanes' clusters and
  the spare flops on the free clock.
* ``density-base12.rst``: the kit's density rules on the base of release 1.2.
* ``signoff-release12c.rst``: the second whole run of release 1.2, both levels passing, and
  ECO 1's thin setup slack.
* ``signoff-release12.rst``: the whole run of release 1.2, which signs off the base and
  revision 1, with the routed picture of the base (``route_release12.png``), and the run
  release12-confirm that checked its record.
* ``g156-closure.rst``: the 156 MHz grade from the released layout timed at 6.410 ns to a layout
  of its own, the read port that failed and its fix, and the rebuild of the base and ECO 1.
* ``signoff-release13.rst``: the whole run of release 1.3, which signs off the base, revision 1
  and the 156 MHz grade, with the grade's routed picture (``route_g156.png``).
* ``signoff-release14.rst``: the whole run of release 1.4, which signs off all four levels.
* ``compact-closure.rst``: the compact derivative from its first floorplan to a layout that
  passes, with the congestion pictures of the first and last runs (``congestion_compact_first.png``,
  ``congestion_compact.png``) and the routed picture (``route_compact.png``).
* ``signoff-release15.rst``: the whole run of release 1.5, which signs off all five levels, and
  the 512-word derivative's level alone from a clean clone (release15-confirm).
* ``sb512-first.rst``: the 512-word soft-bit derivative's first layout, which met every limit,
  its correlation table on its own layout (``sb512-correlation.csv``), the congestion and
  routed pictures (``congestion_sb512.png``, ``route_sb512.png``) and the benches on the slow
  macro model.
* ``signoff-release16.rst``: the whole run of release 1.6, which signs off all five levels with
  the 512-word derivative's new layout.
* ``sb512-tree.rst``: the 512-word derivative's designed clock tree, its eleven runs with their
  skew, hold, setup and power, the pictures of release 1.5's tree and the new one
  (``tree_sb512_release15.png``, ``tree_sb512.png``) and the flow against the sign-off on the new
  layout (``sb512-tree-correlation.csv``).
* ``density-sb512.rst``: the kit's density rules on the 512-word derivative's new layout.
* ``mutants-mend.rst``: the mutant draws of the base and the 512-word derivative on the mended
  RTL, with the gmsk run's read in the release cycle that catches the new survivor 31.
* ``rtl-mends17.rst``: the five RTL faults mended in release 1.7 (the EDGE 8PSK bit mapping, the
  forward offset, a release meeting a take-back, and the two reset crossings), each with the test
  that fails before its mend, and the reviewed overrun fix.
* ``g156-spares.rst``: the spare reach of the layouts of the mended RTL, the clusters along the
  sample port's fence and in the soft-bit channels, and the grade's starting utilisation.
* ``mutant31-read.rst``: why the gmsk run's release-cycle read missed mutant 31 at the grade's
  clock (its random word held no soft bits), and the read of a nonzero word that catches it at
  both clocks.
* ``setup-margin17.rst``: the register bank's read path that failed the sign-off on the L's first
  layouts of the mended RTL, and the setup repair margin of 0.45 ns that closed it.
* ``signoff-release17.rst``: the whole run of release 1.7, the grade's parasitics check that the
  sign-off's extraction fails, the compact derivative's read ports, the figures of all five
  levels, and the checks run again on the same layouts (release17-rerun).
* ``compact-ports18.rst``: the compact derivative's lane read-port buffers that legalization
  took to the far edge of their fences, and the placement at the median of driver and loads that
  mends it.
* ``g156-prune18.rst``: the 156 MHz grade's spare clusters that the others make redundant, left
  out so that the grade starts within 52% +-1 of the L, and the sign-off's parasitics check on
  the new layout.
* ``signoff-release18.rst``: the whole run of release 1.8, in which every level signs off, the
  unchanged DEFs of the base, revision 1 and the 512-word derivative, the figures of the grade
  and the compact derivative against release 1.7's, and their routed pictures
  (``route_g156_release18.png``, ``route_compact_release18.png``).
* ``compact-correlation.rst``: the flow's setup slack against the sign-off's on the derivative's
  routed layout, endpoint by endpoint (``compact-correlation.csv``), its cause and the settings
  it proposes for the next derivative.

In route-dfe-stage the router's last pass, after the antenna diodes, counts 38 shorts of
zero width on Metal2 and Metal3. Each is a sample or status pin on the notch's edge touching
the routing obstruction over the notch, at x = 1,024.80 um or y = 967.68 um. The sign-off's
routing check passed on that layout (6 of 6 items).
