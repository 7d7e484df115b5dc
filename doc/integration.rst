=============================
Khoper-EQ integration
=============================

Khoper-EQ comes to the chip as one flat hard macro on IHP SG13G2, an L whose northeast corner is
left free for the chip's digital front end (DFE). This page tells the chip team how we expect the
block to be placed, powered, clocked and timed, and which views describe it. The ports and their
protocols are in the interface specification, and the floorplan is derived in the design plan.

All figures below come from ``make views`` and ``make views-check`` on the routed base layout of
run signoff-release17 (release 1.7), and from that run's sign-off, unless another run is named.
Those of the 156 MHz grade and the compact derivative come from run signoff-release18
(release 1.8), which left the other three layouts as they were.
Revision 1 (see below) has the same outline, pins and supplies.

Outline and placement
=====================

The abstract's SIZE is the bounding box of the L, which is also the block's die. The notch is cut
from the box's northeast corner at the ends of the block's rows. In the LEF the L is given as an
OVERLAP obstruction of two rectangles (the west arm at full height, and the part east of it below
the notch), so that a placer sees the real footprint and can put the DFE into the notch.

=============================== ==========================================================
figure                          value
=============================== ==========================================================
bounding box (SIZE)             1,709.76 x 1,746.36 um, origin at the southwest corner
notch                           from (1,024.80, 960.12) um to the northeast corner,
                                684.96 x 786.24 um
area of the L                   2,447,314 um2
=============================== ==========================================================

The notch is measured here from the die's northeast corner. The design plan's 680.16 x 782.46 um
is the core's width and height less the notch corner's coordinates, which mixes the core's origin
(4.8, 3.78) um with the die's. The abstract has no SYMMETRY statement, and the block is meant to
be placed in its north orientation with the notch at the northeast.

No drawn shape of the block enters the notch. The routing obstructions and the placement
blockage lie exactly over it, and the rows stop 1.0 um short of its west and south edges, so that
the Metal1 rails, which are centred on the rows' edges, and the cells' wells stay inside the L.
``make views-check`` measures the merged GDS against the notch's edges on every layer but the
outline layer (189/4), whose rectangle spans the whole box.

The block routes on Metal1 to TopMetal1 and obstructs those six layers over the whole L, so the
chip cannot route through it below TopMetal2. TopMetal2 is free over the whole block, and the
chip's signals and supply straps may cross it there.

Pins
====

Every signal pin lies on an edge of the L, on the layer and at the size that the layout drew. The
pins on the notch's edges stand wholly on the block's side of the edge, and the DFE reaches them
from inside the notch.

======================= ======= =============================== ==============================
edge                    layer   extent (um)                     ports
======================= ======= =============================== ==============================
notch, west edge        Metal3  x = 1,024.80,                   ``smp_*`` (30 pins, 2.52 um
                                y = 964.22 to 1,037.50          pitch)
notch, south edge       Metal2  y = 960.12,                     ``clk_core``, ``rst_core_n``,
                                x = 1,029.50 to 1,046.50        ``st_*``, ``irq`` (8 pins,
                                                                2.40 um)
south edge              Metal2  y = 0, x = 762.62 to 947.14     ``clk_fab``, ``rst_fab_n``,
                                                                ``reg_*``, ``sb_*`` (129 pins,
                                                                1.44 um)
west edge               Metal3  x = 0, y = 873.08 to 916.12     ``scan_*`` (18 pins, 2.52 um)
======================= ======= =============================== ==============================

Pins on the die edges are 0.20 x 0.72 um, and pins on the notch edges 0.20 x 1.00 um. The south
pins sit in the central gap between the two columns of soft-bit buffers, where the fabric-side
logic is placed. Each pin carries the antenna areas of its net (ANTENNAPARTIALMETALAREA,
ANTENNAGATEAREA and the rest), so the chip's antenna repair can count the block's side of a net.

Supplies
========

The supplies are VDD and VSS. Their pins are the block's TopMetal1 stripes, which run north to
south and are 2.4 um wide. VSS stripes are centred at x = 17.4 um and VDD stripes at x = 42.6 um,
both repeating every 50.4 um. The last VDD stripe is at 1,655.4 um and the last VSS stripe at
1,680.6 um. In the west arm the stripes run from about y = 3.6 um to 1,742.8 um, and east of
the notch's west edge they stop at y = 958.48 um.

============ ======== ======================================================================
net          stripes  joined by the assumed straps (``make views-check``)
============ ======== ======================================================================
VDD          33       490 vias, every stripe joined
VSS          34       466 vias, every stripe joined
============ ======== ======================================================================

The chip joins the stripes from TopMetal2, which the block does not use. We assume straps that
run east to west across the block, 2.0 um wide, alternating between VDD and VSS every 50.4 um,
so that each net has a strap every 100.8 um. VDD straps are centred from y = 25.2 um and VSS
straps from y = 75.6 um above the block's south edge. These are the feed points of the sign-off
configuration, and ``make views-check`` builds them in a scratch chip with OpenROAD's grid
generator (a macro grid with only ``add_pdn_connect`` between TopMetal1 and TopMetal2). The
obstruction on TopMetal1 covers the stripes too, as the layout program's own abstracts do, and
the grid generator still placed a via at every crossing.

The sign-off configuration takes one feed point where each stripe crosses a strap of its own
net, at the crossings where the scratch chip has its vias. With these feed points, run
signoff-release17 measured 12.19 mW at the workload and a static drop of 0.035% on VDD and
0.056% on VSS (0.42 and 0.67 mV at 1.2 V). The specification's 3% per rail is shared
between the block and the chip, because their drops add. The block uses under 0.1% of it, so the
chip's grid down to the TopMetal1 pins may take up to 2.9% on each rail. If the chip's
straps land elsewhere, the block's drop must be checked again with the real feed points.

Inside the block, Metal1 rails follow the rows and horizontal Metal5 stripes (2.0 um, VSS every
75.6 um from y = 73.71 um and VDD 30.24 um above each) join the TopMetal1 pins over the logic.
Metal5 stripes also cross the SRAMs' Metal4 supply pins. None of this is a pin, and the chip
needs to know it only as the obstruction that covers it.

Power
=====

The block gates the clock of every register group that changes rarely (design plan, Power and
clock tree), so its power follows its work. The sign-off's power check gives, at the typical
corner (1.2 V, 25 C) with the testbench's workload run on the routed netlist:

=========================================== ============ ============ ============ ============
workload                                    release 1.0  release 1.1  release 1.2  release 1.7
=========================================== ============ ============ ============ ============
back-to-back bursts, a sample every 33       49.41 mW     12.19 mW     12.33 mW     12.19 mW
core cycles (the fastest the buffers take)
real time, a sample every 512 core cycles   28.28 mW     5.72 mW      5.76 mW      5.56 mW
=========================================== ============ ============ ============ ============

The first row is the sign-off's figure and goal (at most 32.0 mW). The second comes from the same
check with ``-D cadence=512 -D watchdog_us=25000``, and has no goal. Release 1.2's was run on the
base layout of the release run, rebuilt in the working tree, and release 1.7's on the layout
files of run signoff-release17 in a clone of its commit. Releases 1.3 to 1.6 rebuilt the base of
release 1.2 bit-identical. At real time the clock trunk (2.0 mW in release 1.1) and the gates' own
clock pins (0.5 mW) are nearly half of what is left. Release 1.7 draws 0.14 mW less than release
1.2 at the workload and 0.20 mW less at real time. Revision 1 draws 12.21 mW at the workload.

Every power figure is an estimate in one respect. The SRAMs' Liberty models carry access energy
(33.4 pJ for a write and 26.0 pJ for a read at the typical corner) as internal power of the clock
pin under conditions on the enable pins, and the power check weighs each condition with the
product of the pins' static probabilities, as if the enables were independent. For these rare
and correlated enables it reports 0.04 mW (run signoff-release17), where the access counts of the
workload at cadence 33 give about 0.54 mW (run power-base). Leakage is 0.01 mW.

Clocks
======

The block has two clocks, asynchronous to each other, and both trees are built inside it. The
insertion delay below lies between each clock pin and the block's registers, so the chip's tree
must count it when it balances the block against its own sinks.

========= ============ =========== ===========================================================
clock     period       scan mode   insertion delay, pin to sinks (slow / typical / fast)
========= ============ =========== ===========================================================
clk_core  7.211 ns     20 ns       1.354-1.725 / 0.859-1.101 / 0.583-0.746 ns
clk_fab   9.615 ns     20 ns       0.711-0.880 / 0.454-0.572 / 0.308-0.389 ns
========= ============ =========== ===========================================================

The insertion delays are the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at
a sharp edge on the pin, as ``make views-check`` reads them. The models give them against the
clock's slew at the pin. The early end of clk_core is at the SRAMs and the spare flops, which the
tree reaches first. The fabric tree also reaches 8 spare flops in the central gap. The slow
model gives the clock pins a load of 45.3 fF on ``clk_core`` and 25.4 fF on ``clk_fab``.

Port budgets
============

Each functional interface works on one clock. The block's constraints leave the chip a share of
the cycle at each port, counted from the mean clock arrival at the block's registers. The outside
delay runs from 0 ns for hold to the maximum below for setup.

======================== ========== ============================== ===============================
interface                clock      inputs (outside delay, max)    outputs (outside delay, max)
======================== ========== ============================== ===============================
sample port              clk_core   2.6 ns                         none
status and interrupt     clk_core   none                           2.9 ns
soft-bit read port       clk_fab    4.3 ns                         4.3 ns
register port            clk_fab    4.3 ns                         4.3 ns
scan, functional mode    clk_core   2.6 ns (chain 7 on clk_fab,    2.9 ns (chain 7 on clk_fab,
                                    4.3 ns)                        4.3 ns)
scan, scan mode          both       6.0 ns, ``scan_en`` 2.6 ns     6.0 ns
======================== ========== ============================== ===============================

The budgets assume a ``sg13g2_buf_2`` driving each input and 10 fF on each output. Every output
comes from a flip-flop. The models give the block's side of each port instead, as setup and hold
arcs at the input pins and clock-to-output arcs at the output pins, all counted from the clock
pin, so that they already hold the insertion delay:

================= ======== ======== ========
output            slow     typical  fast
================= ======== ======== ========
``sb_rd_data[0]`` 1.401 ns 0.896 ns 0.600 ns
``reg_rdata[0]``  1.553 ns 0.997 ns 0.669 ns
``st_busy``       2.365 ns 1.490 ns 0.997 ns
``irq``           2.104 ns 1.328 ns 0.891 ns
================= ======== ======== ========

These are the late arcs, the larger of rise and fall, at a sharp clock edge and the smallest
load of each table (``make views-check``). At every output the typical arc is shorter than the
slow one and the fast arc shorter than the typical one.

Resets
======

``rst_core_n`` and ``rst_fab_n`` are asserted asynchronously and released through the block's own
synchronizers in each clock domain, so the chip needs no synchronizer of its own. Each reset must
stay low for at least two cycles of both clocks, as the interface specification says, and both
must be asserted together at power-up. The constraints bound each reset pin's path to the
synchronizers of both domains at 7.211 ns and set no hold or removal check, so the models carry
setup arcs from each reset pin to both clocks and no hold arcs.

Scan
====

The block has eight scan chains, seven on clk_core and chain 7 on clk_fab, with the ports
``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and ``scan_mode``. In functional mode the chip
holds ``scan_mode`` and ``scan_en`` low. In scan mode ``scan_mode`` is held high, which takes
both reset pins straight to the reset trees, and the tester shifts through the chip's pads with
both clocks at 20 ns. ``scan_en`` opens every clock gate while it shifts. In capture the gates
follow their functional enables, so the patterns must set the registers that drive them. Every
chain ends on a flop with a reset, so every ``scan_out`` pin is known after reset in functional
mode. In the base of release 1.7, chains 0 to 5 hold 973 flops each, chain 6 holds 972 and
chain 7 holds 192.

Views
=====

``make views`` writes the views into ``build/khoper_eq/views/`` from the routed database in the
layout flow's results folder, and rebuilds each view when the layout changes. Like ``make gds``
it first brings the layout up to date. To take views of an existing layout without that, name
its GDS as old (``make -o $PWD/build/layout/results/ihp-sg13g2/khoper_eq/base/6_final.gds
views``). Note that make then also ignores changes of that GDS, so the views folder must be
removed before views of a newer layout are taken this way.

=============================== =================================================================
file                            content
=============================== =================================================================
``khoper_eq.lef``               abstract with the L outline, pins and supply stripes
``khoper_eq.gds``               merged GDS of the block, SRAMs and cells included
``khoper_eq.v``                 final netlist, without fill cells
``khoper_eq.pg.v``              the same with VDD and VSS connections
``khoper_eq_func.sdc``          functional mode, standalone
``khoper_eq_scan.sdc``          scan mode, standalone
``khoper_eq_slow.lib``          timing model at the slow corner, with its ``khoper_eq_slow.spef``
``khoper_eq_typ.lib``           timing model at the typical corner, with ``khoper_eq_typ.spef``
``khoper_eq_fast.lib``          timing model at the fast corner, with ``khoper_eq_fast.spef``
=============================== =================================================================

``logs/`` holds each step's log, and ``work/model.sdc`` the constraints that the models were
written from. ``make views-check`` reads the views back with OpenROAD. It loads the LEF into a
scratch database and checks its size against the die, the notch against every obstruction and
pin, the obstructions over the L, the pins against the netlist's ports and the supply pins. It
reads each model with ``read_liberty``, compares its pins with the ports and the clock-to-output
arcs between the corners, joins the supplies in the scratch chip, and reads each SDC on the
final netlist at the fast corner alone. A KLayout script measures the GDS in the notch.
``make views-check-negative`` runs the same checks on broken copies (a narrower abstract without
``irq``, with a VDD stripe out of the straps' reach and an obstruction in the notch, a GDS with a
Metal2 wire 10 um inside the notch, a fast model written with the slow libraries loaded, and a
func SDC that names a missing port) and passes only when each of them is caught.

Corners
=======

======== ========================= =========================== ======================
corner   cells                     SRAMs                       parasitics
======== ========================= =========================== ======================
slow     1.08 V, 125 C             1.08 V, 125 C               ``khoper_eq_slow.spef``
typical  1.20 V, 25 C              1.20 V, 25 C                ``khoper_eq_typ.spef``
fast     1.32 V, -40 C             1.32 V, -55 C               ``khoper_eq_fast.spef``
======== ========================= =========================== ======================

Each model was written in a session of its own, which loaded only that corner's Liberty and that
corner's SPEF, so that nothing of another corner can reach it. The models' constraints are the
functional SDC without its ``set_driving_cell`` lines, so that no arc carries the delay of an
assumed driver. The standalone SDCs keep the drivers, by cell name only, so that they read at any
single corner.

Each SPEF was extracted from the routed database with the flow platform's rules
(``rcx_patterns.rules`` of the IHP SG13G2 platform, the same file as the kit's own OpenRCX
rules), the rules that timing after routing uses. They hold a single nominal model, so the three
files are the same extraction. The sign-off timing spreads the extracted RC to a maximum at the
slow corner and a minimum at the fast one, and these views do not.

What the views leave out
========================

* The max-RC and min-RC spread. Both models are therefore somewhat optimistic, the slow one for
  setup, whose wires are slower at max RC, and the fast one for hold, whose wires are faster at
  min RC.
* On-chip variation. The models' delay arcs carry no derate, so the chip applies its own. Only
  the minimum pulse width and the minimum period on each clock pin include the block's 5%.
* Path exceptions with ``-through`` or ``-to``, which the model writer does not carry. In the
  functional SDC these are the crossing bounds and hold exceptions between the two clocks, which
  lie inside the block.
* Scan mode, which has no model. Scan timing at the chip takes ``khoper_eq_scan.sdc`` with the
  netlist and a SPEF.
* Power. The models hold no leakage or internal power, and their ``area`` is the sum of the
  cells and SRAMs (2,134,676 um2), not the footprint.
* Fill cells, which the netlists leave out. Antenna diodes stay in.
* Routing through the block. Every layer up to TopMetal1 is obstructed over the whole L.

The standalone SDCs name register clock pins inside the block (``-reference_pin``), so they read
only together with the block's netlist. Nothing here has been timed flat against the chip yet, and
the feed points remain an assumption until the chip's grid is known.

Revision 1
==========

Revision 1 is the block after ECO 1 (interface specification, Revision 1). It has the same
outline, pins, supply stripes, cells and placement as the base of release 1.7, so the chip
places either with one abstract. Only metal and vias differ. In run signoff-release17, ECO 1
wires 37 spare gates, two spare flops and 18 spare buffers (taps on the base registers that it
reads), and moves the D pins of three base registers. The sign-off's frozen check finds
TopMetal1, TopVia1 and every layer below Metal1 as the base has them (design plan, Spare cells
and ECOs). Its views are made the same way from its own routed database by ``make eco1-views``
into ``build/khoper_eq_eco1/views/``. Its LEF is the base's, byte for byte. Its timing models
keep the base's clock insertion, and their clock-to-output arcs differ from the base's at the
status outputs and ``irq``, by at most 29 ps at the slow corner (``st_usf_valid``), and by 15 ps
at ``irq`` (2.119 against 2.104 ns).

The two registers that ECO 1 adds, INT_STATUS and INT_MASK bit 5, are not on a scan chain, so
the chip's scan patterns for the base serve revision 1 unchanged and do not test those two
flops.

Speed grades
============

The block comes in two speed grades with one footprint. The base runs clk_core at 7.211 ns
(138.67 MHz) and the 156 MHz grade at 6.410 ns (156.0 MHz, six times the 26 MHz reference).
clk_fab, the scan clocks, the port budgets, the outline, the pins and the supply stripes are the
same in both, and the grade's sign-off holds its ports, pins, pin order and outline to the
base's routed layout. The two LEF abstracts differ in their antenna figures only, so the chip
places either grade with one floorplan. The grade is revision 0 of the block; ECO 1 has not been
applied to it.

To choose the grade, the chip takes the grade's own views, built by ``make views GRADE=g156``
into ``build/khoper_eq_g156/views/``:

* the GDS, LEF, netlist and SPEF of the grade's layout, whose cells and wires are its own;
* the Liberty models at the three corners, whose arcs and clock insertion are the grade's;
* the grade's SDCs, with clk_core at 6.410 ns.

The chip then runs clk_core and the DFE's sample clock at 156 MHz, since the sample port is
timed against clk_core, and makes its scan patterns from the grade's netlist, whose chain order
is its own. The modem's real-time rate at the grade is one sample every 576 core cycles.

In run signoff-release18 the grade draws 13.79 mW at the workload, and its models give these
insertion delays (pin to sinks, from ``make views-check``):

========= ========================================================
clock     insertion delay, pin to sinks (slow / typical / fast)
========= ========================================================
clk_core  1.498-1.744 / 0.945-1.110 / 0.639-0.744 ns
clk_fab   1.070-1.210 / 0.682-0.770 / 0.469-0.528 ns
========= ========================================================

The slowest clock-to-output of a functional output at the slow corner is 2.659 ns on
``st_overrun`` (``st_busy`` 2.249 ns), which leaves 3.75 ns of the 6.410 ns period to the chip,
more than the 2.9 ns that the constraints give it. Its scan chains have the base's lengths. The
grade carries 187 spare clusters against the base's 207, so an ECO on it has fewer spares near
each register, though every register still has a whole cluster within 100 um.

Compact derivative
==================

The compact derivative is revision 1 of the block at the base's clocks in a rectangle, for a
chip whose slot has no room for the L (design plan, Compact derivative). Its ports are the
base's, every name, direction and width, but its footprint, its pin edges and its cells are its
own, so a chip takes it with a floorplan of its own. Its views come from
``make views DERIVATIVE=compact`` into ``build/khoper_eq_compact/views/``, the same set as the
L's: GDS, LEF, netlist, SPEF at three corners, Liberty at the slow, typical and fast corners, and
the SDCs of the func and scan modes.

The LEF's SIZE is 1,630.08 x 1,198.26 um, and its OVERLAP and routing obstructions on Metal1 to
TopMetal1 each cover the whole rectangle. There is no notch, so no edge of the block is inside
its bounding box.

================================ ================================================ ========
pins                             place                                            layer
================================ ================================================ ========
smp_* (30)                       north edge, 2.40 um apart from x = 930.24 um      Metal2
clk_core, rst_core_n, st_*, irq  north edge, 2.40 um apart from x = 1,004.64 um    Metal2
clk_fab, rst_fab_n, sb_*, reg_*  south edge, 1.44 um apart, in the central gap     Metal2
                                 between x = 707.63 and 922.08 um
scan_*                           west edge, 2.52 um apart from halfway up          Metal3
VDD, VSS                         TopMetal1 stripes every 50.4 um for each net,     TopMetal1
                                 over the whole height, 32 of each
================================ ================================================ ========

The chip joins the supply stripes from TopMetal2 as for the L, and the views check finds all
32 stripes of each net joined by straps every 100.8 um (384 vias each). Within an interface the
pins keep the base's order, so the bit order of every bus is the L's.

The Liberty models carry the derivative's own arcs and clock insertion (slow / typical / fast,
pin to sinks, from ``make views-check``):

========= ========================================================
clock     insertion delay, pin to sinks (slow / typical / fast)
========= ========================================================
clk_core  1.352-1.751 / 0.860-1.117 / 0.589-0.754 ns
clk_fab   0.934-1.071 / 0.590-0.685 / 0.404-0.466 ns
========= ========================================================

The constraints and port budgets are the base's. The slowest clock-to-output of a functional
output at the slow corner is 2.653 ns on ``st_busy``, which leaves 4.56 ns of the 7.211 ns period
to the chip, more than the 2.9 ns that the constraints give it. The derivative is revision 1:
register ID reads 0x4B455131, and INT_STATUS and INT_MASK have bit 5, MIXED (see the interface
specification). Software that checks the identifier must accept it.

Its scan chains are its own, stitched by location: chains 0 to 5 hold 974 flops each, chain 6
holds 968 (all on clk_core) and chain 7 holds 192 (on clk_fab). The chip makes the derivative's
patterns from its own netlist, since neither the order nor the lengths match the L's.

512-word soft-bit derivative
============================

The 512-word soft-bit derivative is revision 1 of the block with its four soft-bit buffers
merged into two 2P 512x32 SRAMs, for a chip that takes fewer and larger macros (design plan,
512-word soft-bit derivative). It has the base's ports, every name, direction and width, in the
compact derivative's pin places, and a rectangle of its own. Its views come from
``make views DERIVATIVE=sb512`` into ``build/khoper_eq_sb512/views/``, the same set as the
other levels'.

A chip that takes it in place of the compact derivative changes the following:

* The slot: the LEF's SIZE is 1,595.52 x 1,130.22 um, 34.56 um narrower and 68.04 um lower than
  the compact's, with OVERLAP and obstructions on Metal1 to TopMetal1 over the whole rectangle.
* The pins keep their edges and order, but their places follow the narrower core: the sample
  port starts at x = 930.24 um on the north edge as before, and the fabric side lies on the
  south edge in the gap between x = 690.29 and 904.80 um (the compact's 707.63 to 922.08 um).
* Supply straps: 31 VDD and 32 VSS TopMetal1 stripes every 50.4 um, joined from TopMetal2 by
  341 and 352 vias at a strap pitch of 100.8 um, all of which the views check finds joined.
* The USF comes later. ``st_usf_valid``, the USF_RESULT registers, INT_STATUS bits 1 and 5,
  ``irq`` and the hand-over of a complete block move by L core cycles, where L is the USF length
  of the block's family (at most 36), see the interface specification (512-word soft-bit
  derivative). Software that waits for the USF with a time-out of its own must allow for it.
  The identifier reads 0x4B455131 as in revision 1, so software cannot tell the two apart.
* Scan patterns come from the derivative's own netlist: chains 0 to 5 hold 967 flops, chain 6
  holds 964 and chain 7 holds 192.
* The macro count and kind in the chip's memory list and test plan: two
  RM_IHPSG13_2P_512x32_c2_bm_bist and two RM_IHPSG13_1P_256x32_c2_bm_bist. The block ties
  their BIST ports inactive as in the base.

The Liberty models carry the derivative's own arcs and clock insertion (``make views-check``):

========= ========================================================
clock     insertion delay, pin to sinks (slow / typical / fast)
========= ========================================================
clk_core  1.406-1.795 / 0.891-1.149 / 0.607-0.784 ns
clk_fab   0.731-0.952 / 0.465-0.609 / 0.320-0.413 ns
========= ========================================================

The constraints and port budgets are the base's, with one multicycle path inside the block
(port A of the soft-bit macros), which the chip does not see. The slowest clock-to-output of a
functional output at the slow corner is 2.713 ns on ``st_overrun`` (``st_busy`` 2.616 ns), and
2.029 ns on ``sb_rd_data`` (bit 4). The derivative's core clock tree is balanced (design plan,
Clock tree of the 512-word derivative). In run signoff-release17 it draws 12.09 mW at the
workload.

Metal density
=============

The block draws no metal fill. The kit's density rules, which the sign-off's DRC leaves out,
were run once on the base of release 1.2 (run density-base12, ``make density``), and 14 of
their 37 rules fail, all minimum densities. Over the die box the block has 21.3% of Metal1,
11.3 to 13.3% of Metal2 to Metal5 and 9.3% of TopMetal1, against minima of 35% and 25%, and
26.4% of Activ against 35%. GatPoly (16.9% against 15%), every maximum and every slit rule
pass. Over the L alone the figures are about a fifth higher, and the Activ windows pass. The
chip must therefore fill the block's area with metal on Metal1 to TopMetal1, which changes no
cell or wire of the block, and check density over the whole die, where the DFE fills the notch.
TopMetal2 is the chip's. The density rules were not run on the layouts of release 1.7.

Release 1.8
===========

Release 1.8 lays out the 156 MHz grade and the compact derivative again, with the RTL of release
1.7. The base, revision 1 and the 512-word derivative have release 1.7's layouts, and their LEF,
Liberty and netlist views are release 1.7's byte for byte. A chip that took release 1.7's views of
the grade or the compact derivative changes the following.

* Views. The GDS, netlists, SPEF, Liberty models and SDCs are new. The LEF differs from release
  1.7's in its antenna figures only, so the floorplan stays.
* Timing. The clock insertion and the clock-to-output arcs are new (the tables above and below),
  so the chip's timing must be run again with the new models.
* Scan patterns. The chains were stitched again on the new placement with the same lengths
  (the grade 973 each / 972 / 192, the compact derivative 974 each / 968 / 192, revision 1's two
  flops on chain 3), and the patterns must be made again from each level's new netlist.

Release 1.7
===========

Release 1.7 changes the RTL of every level and lays every level out again. A chip that took
release 1.6's views changes the following.

* The decoder's 8PSK labels. The three soft bits of an 8PSK symbol now follow the bit mapping
  of 3GPP TS 45.004 (8PSK modulation, symbol mapping), and the equalizer takes the tail symbols
  as +1, m = 0 with the bits 111 (design plan, Symbols and bits). Release 1.6 labelled symbol m with
  m xor (m >> 1), which differs from the standard by a rotation of three places and two inverted
  bits. The decoder must therefore map the 8PSK soft bits with the TS 45.004 labels. Their places
  in the buffer words, their width and their sign (a positive value favours bit 0) are as before,
  and the GMSK soft bits are unchanged.
* The forward 8PSK half skips its weak leading taps by an offset F, as the backward half does by
  D, so 8PSK bursts whose energy arrives late now decode in both halves. Register 0x05 still
  reports D, and no port or register is added.
* Resets. A core reset now clears ``reg_ack``, ``reg_rdata`` and ``sb_rd_data`` at once, as it
  already cleared ``sb_ready``, so the master and the decoder see these pins fall asynchronously.
  A read whose data is due after the reset returns zero, and a register transfer whose
  ``reg_ack`` the reset clears before the master has seen it is carried out again after the
  reset, because the master still holds ``reg_req``. After ``rst_fab_n`` rises, the core counts
  the fabric as in reset until the fourth ``clk_core`` edge, so a block whose hand-over falls due
  by then is dropped (interface specification, Resets).
* The core raises no take-back of a timeslot in a cycle in which the answer to a release of that
  timeslot arrives, and the new block's first burst then starts without one (interface
  specification, Soft-bit ownership).
* Views. Every level's GDS, LEF, netlists, SPEF and Liberty models are new, and so are its SDCs,
  which are written from the new netlist. The size, the pin edges and extents and the supply
  stripes in each level's LEF are those of release 1.6, so a floorplan made for release 1.6
  still fits.
* Scan patterns. The chains of every level were stitched again on the new placement, and their
  lengths changed, so the patterns must be made again from each level's new netlist. Revision 1
  keeps the base's chains.

===================== ================================== ==================================
level                 release 1.6, chains 0-5 / 6 / 7    release 1.7, chains 0-5 / 6 / 7
===================== ================================== ==================================
base and revision 1   972 each / 971 / 192               973 each / 972 / 192
156 MHz grade         972 each / 971 / 192               973 each / 972 / 192
compact derivative    973 each / 967 / 192               974 each / 968 / 192
512-word derivative   966 each / 963 / 192               967 each / 964 / 192
===================== ================================== ==================================

The clock insertion and the clock-to-output arcs change at every level, so the chip's timing must
be run again with the new models. At the slow corner (the tables above give every corner):

=================================== ================ ================ =============
level, release                      clk_core         clk_fab          ``st_busy``
=================================== ================ ================ =============
base, release 1.6                   1.379-1.746 ns   1.181-1.319 ns   2.568 ns
base, release 1.7                   1.354-1.725 ns   0.711-0.880 ns   2.365 ns
revision 1, release 1.7             1.354-1.725 ns   0.711-0.880 ns   2.367 ns
156 MHz grade, release 1.7          1.492-1.844 ns   1.153-1.311 ns   2.372 ns
156 MHz grade, release 1.8          1.498-1.744 ns   1.070-1.210 ns   2.249 ns
compact derivative, release 1.6     1.486-2.041 ns   1.082-1.253 ns   2.790 ns
compact derivative, release 1.7     1.347-1.731 ns   0.942-1.080 ns   2.700 ns
compact derivative, release 1.8     1.352-1.751 ns   0.934-1.071 ns   2.653 ns
512-word derivative, release 1.6    1.327-1.679 ns   1.002-1.197 ns   2.425 ns
512-word derivative, release 1.7    1.406-1.795 ns   0.731-0.952 ns   2.616 ns
=================================== ================ ================ =============

The insertion columns are the models' range from pin to sinks, and the last column the
clock-to-output arc of ``st_busy``. These notes gave no model figures of revision 1 or the grade
for release 1.6.

Open items
==========

These are open at hand-off, and the README lists them with their figures:

* Each 8PSK half has an error floor on some channels: the backward half where the energy decays
  from the first tap, and the forward half where it rises from a small first tap (design plan,
  Tap sets for the two halves).
* Six mutants of the RTL survive the testbench and the TAPRF reset bench, and no proof shows
  that they change no port. Four of them only leave a clock gate open more often, which the
  duty check of the gated clocks catches.
* The block draws no metal fill and fails the kit's minimum densities (see Metal density).
* Hold slack at the fast corner is +0.072 ns in the base and revision 1, +0.067 ns in the
  156 MHz grade, +0.093 ns in the compact derivative and +0.090 ns in the 512-word derivative (run
  signoff-release18), thin against the 50 ps of hold uncertainty already counted in it.
* The compact derivative meets the core clock with +0.039 ns of setup slack on the register
  bank's read (run signoff-release18), which leaves little for a chip that times it with other
  parasitics than the sign-off's.
* The power figures leave out most of the SRAMs' access energy (see Power).
* The two registers of revision 1 are on no scan chain.
* The SPEF is nominal, the IR feed points are assumed, and nothing has been timed flat with the
  chip.
* Revision 1 exists for the base only. At 156 MHz the register-access length check of the
  testbench is written for the base's periods and does not run.
* A hand-over that falls due at the third or fourth ``clk_core`` edge after ``rst_fab_n`` rises
  is dropped (see Release 1.7), and no test places one there.
