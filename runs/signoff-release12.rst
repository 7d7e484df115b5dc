===========================
Whole sign-off, release 1.2
===========================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 86704f0
with an empty build folder, in 50 minutes. It builds the base from the RTL to GDS and its views,
signs it off, runs the project's own checks on it, then builds ECO 1 on the base's routed
database, signs revision 1 off with its own configuration and runs the same own checks on its
layout. Both levels pass, and so does every own check of both layouts::

    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS khoper_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       10 of 10 items passed
            note: clock_tree: frozen.except allows 2 changes
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS khoper_eq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record was written for both levels (``runs/signoff.csv``, 14 figures each), so the record
check itself was not compared in this run. The own checks were scan shift of all eight chains,
four-state on the routed netlist, the floorplan check (52 of 52 on each layout), stage timing
and the views check.

======================================= ==================== ==================== ====================
figure                                  release 1.1          release 1.2 base     revision 1
                                        (signoff-release11)
======================================= ==================== ==================== ====================
setup slack, func, slow                 +0.300 ns            +0.448 ns            +0.448 ns
setup slack, worst mode and corner      +0.300 ns            +0.298 ns (scan)     +0.298 ns (scan)
hold slack, worst mode and corner       +0.062 ns            +0.074 ns            +0.074 ns
stage timing clk_core, setup / hold     +0.388 / +0.093 ns   +0.493 / +0.084 ns   +0.493 / +0.084 ns
stage timing clk_fab, setup / hold      +1.539 / +0.071 ns   +2.017 / +0.092 ns   +2.017 / +0.092 ns
power at the workload, cadence 33       12.19 mW             12.33 mW             12.35 mW
IR drop, VDD / VSS                      0.051% / 0.070%      0.044% / 0.100%      0.044% / 0.100%
die                                     2,888,913 um2        2,985,856 um2        unchanged
utilization first placed / routed       51.98% / 55.20%      52.28% / 55.45%      unchanged
read ports, routed wire                 294, 289, 56, 305    320, 331, 87, 136    unchanged
spare clusters, farthest register       none                 185, 98.07 um        57 spares in use
cells synthesized                       35,352               35,352               35,309
mutants, full / control draw            27/30, 17/20         27/30, 17/20         27/30, 17/20
coverage, lines / branches              98.82% / 97.56%      98.82% / 97.56%      98.82% / 97.56%
gate-level items                        22 of 22             22 of 22             24 of 24
rtl points on random cycles             37 of 22,595         36 of 22,595         37 of 22,601
cells added / moved / removed / resized n/a                  n/a                  0 / 0 / 0 / 0
nets rerouted                           n/a                  n/a                  129
======================================= ==================== ==================== ====================

The frozen check compares ECO 1's layout with the base's routed DEF: ports, pins, pin order,
outline, placement, base layers and the clock tree are unchanged but for the two spare flops
that move to leaves of the free core clock, and TopMetal1 and TopVia1 are unchanged. ECO 1's
mapping used 37 spare gates, 18 spare buffers as taps and 2 spare flops from the base's clusters
(``eco_map.tsv`` of the ECO's results) and routed 123 changed nets, 14 of them extended from
wire on Metal4 or Metal5; the router moved six other nets.

=============================================== ==============================================
ECO 1                                           value
=============================================== ==============================================
spare gates used                                37 (9 nand2, 8 nor2, 6 inv, 6 oai21, 4 aoi21,
                                                3 or2, 1 and2)
spare buffers used as taps of register outputs  18
spare flops used                                2 (INT_STATUS and INT_MASK bit 5)
farthest gate from the middle of its loads      162 um (mean 66 um)
nets rerouted (frozen check)                    129
layers changed                                  Metal1 to Metal5 and Via1 to Via4
layers held                                     TopMetal1 and TopVia1 (frozen check), and
                                                every layer below Metal1
setup slack, base and revision 1                +0.448 ns in func mode, +0.298 ns over both
                                                modes, equal in both
hold slack, base and revision 1                 +0.074 ns in both
power at the workload, base / revision 1        12.33 / 12.35 mW
DRC, LVS and antennas                           pass, 0 markers, 0 opens and 0 shorts
=============================================== ==============================================

ECO 1 thus changes nine of the eleven metal and via masks that the block uses. The two new flops
take the clock and reset nets of the other INT_STATUS and INT_MASK bits, which are on the free
core clock (design plan, Spare cells and ECOs). Neither is on a scan chain.

The core clock's skew over its sinks is 0.30 ns, the spare flops included, where the tree
builder is asked for 0.2 ns. Every timing check passes with it. Hold is +0.074 ns at
the fast corner, which is thin against the 50 ps of hold uncertainty already counted in it.

``make power-groups`` sorted the base's power at the workload (cadence 33, typical corner) by
kind of cell. The real-time figure comes from the power check alone with ``-D cadence=512 -D
watchdog_us=25000`` on the base layout of this run, rebuilt in the working tree:

=============================== ============ ============
kind                            release 1.1  release 1.2
=============================== ============ ============
flip-flops                      4.86 mW      4.99 mW
clock buffers and inverters     4.61 mW      4.68 mW
clock gates                     0.53 mW      0.53 mW
SRAMs                           0.04 mW      0.04 mW
other logic                     2.15 mW      2.09 mW
total at cadence 33             12.19 mW     12.33 mW
total at cadence 512            5.72 mW      5.76 mW
=============================== ============ ============

The 370 spare flops sit on the gated clocks around them and draw 0.11 mW at the workload,
together with the tree that reaches them. On the free core clock the base drew 16.64 mW (run
signoff-release12a). Revision 1 draws 12.35 mW.

The release's density run (run density-base12) is outside this run, and the sign-off's DRC
leaves density out in both configurations.

``make eco1-paths``, which came after this run, reports the slack of the paths that ECO 1
touched. It was run on the working tree's ECO layout, whose DEF is bit-identical to this run's::

    path    register                     corner  setup_ns  hold_ns
    into    mixed (spare_73_flop_reset)  slow    2.491     1.021
    into    mask (spare_84_flop_reset)   slow    2.896     1.225
    into    u_regs.bus_rdata[0]          slow    1.320     1.492
    into    u_regs.bus_rdata[5]          slow    1.035     1.167
    into    u_regs.irq                   slow    2.114     1.008
    into    mixed (spare_73_flop_reset)  fast    5.211     0.392
    into    mask (spare_84_flop_reset)   fast    5.350     0.468
    into    u_regs.bus_rdata[0]          fast    4.707     0.570
    into    u_regs.bus_rdata[5]          fast    4.581     0.441
    into    u_regs.irq                   fast    5.062     0.380

These are the func mode's; in scan mode every setup slack is larger and the hold slacks are the
same. ``make eco1-paths-negative`` gives the same report with the core clock cut to 1.5 ns and
passes because it finds negative slack.

A second run, ``make signoff THREADS=8`` without ``--record`` on a fresh clone of commit f5049f8
(run release12-confirm, 50 minutes), built the same layouts, bit-identical DEFs of the
base and of revision 1, and compared its figures with the record of this run::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS khoper_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed
    SIGNOFF PASS khoper_eq_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its own checks of both layouts passed too (floorplan 52 of 52 on each, scan shift, four-state
and views).
