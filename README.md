# Khoper-EQ

Khoper-EQ is the EDGE burst equalizer and blind USF detector of a multimode handset modem, built
as one flat hard macro on IHP SG13G2. It takes bursts from the digital front end one sample per
symbol, classifies each as GMSK or 8PSK from its training sequence, equalizes both halves with a
trellis of two branch-metric lanes around a flip-flop tap file, and writes 5-bit max-log soft bits
into four soft-bit buffers, one per receive timeslot. When a radio block of four bursts is
complete it posts the block's USF and hands the buffer to the channel decoder, which reads it on
its own 104 MHz clock. The core runs at 138.67 MHz, or at 156 MHz in the block's second speed
grade, which has the same footprint and pins. A compact derivative lays revision 1 of the block
out again at 138.67 MHz in a rectangle, a third smaller, for chips with a rectangular slot, and
a second derivative keeps its soft bits in two 512-word SRAMs instead of four 256-word ones, for
chips that take fewer and larger macros.

<img src="runs/route_release12.png" width="24%" alt="Routed layout of the 138.67 MHz base (run signoff-release12)"> <img src="runs/route_g156.png" width="24%" alt="Routed layout of the 156 MHz grade (run g156-fence)"> <img src="runs/route_compact.png" width="24%" alt="Routed layout of the compact derivative (run compact-margin)"> <img src="runs/route_sb512.png" width="24%" alt="Routed layout of the 512-word soft-bit derivative (run sb512-first)">

From left to right: the 138.67 MHz base (run signoff-release12), the 156 MHz grade (run
g156-fence, the layout that release 1.3 builds), the compact derivative (run compact-margin, the
layout that release 1.4 builds) and the 512-word soft-bit derivative (run sb512-first, the layout that release 1.5 builds), each
scaled to the same picture width. The compact's die is 1,630.08 x 1,198.26 um and the 512-word
derivative's 1,595.52 x 1,130.22 um, against the L's 1,709.76 x 1,746.36 um.

**Release 1.5** is commit b9c3ad8. It adds the 512-word soft-bit derivative: revision 1 with its
four soft-bit buffers merged into two 2P 512x32 SRAMs of two timeslots each (define
`KHOPER_SB512`), read on port A in two cycles, at the base's clocks in its own rectangle sized at
65% starting utilization, with a die of 1,803,289 um2 against its limit of 1,860,000 um2 (design
plan, 512-word soft-bit derivative). All five levels are **signed off**: run signoff-release15,
`make signoff THREADS=8 SIGNOFF_ARGS=--record` on a fresh clone of b9c3ad8 with an empty build
folder and an empty home folder, ended SIGNOFF PASS for the base, revision 1, the 156 MHz grade,
the compact derivative and the 512-word derivative (`signoff/khoper_eq_sb512.toml`) in 127
minutes, and the project's own checks of all five layouts passed in the same run. The clone
stood outside this workspace, so its lock check had nothing to compare with; the lock check of
all five configurations passed separately on b9c3ad8. The base's, revision 1's, the grade's and
the compact's routed DEFs are bit-identical to release 1.4's, and the 512-word derivative's to
run sb512-first's (sha256 eb564a50...). CI (`.ci/run`) passed on b9c3ad8 from a fresh clone with
an empty home folder in 17 minutes. The 512-word derivative's level also signs off alone from a
clean clone: its frozen start, the base's routed DEF, is now a prerequisite that the level's
make builds first, and run release15-confirm ended SIGNOFF PASS with the lock, frozen and record
checks all compared. Two later commits change code: bebee40 tidies the floorplan check, its
breaker and the two-cycle negative run's settings, and 996dfcc makes the USF delay check fail
a run that ends without a verdict. The release run's own checks ran the code before them; the
changed floorplan check was run again on the L's, the compact's and the 512-word layouts
(52, 52 and 49 passed) with its negative runs, and CI passed on 996dfcc from a fresh clone with
an empty home folder in 14 minutes. The other later commits change documents and run records
only.

**Release 1.4** is commit dca217f. It adds the compact derivative: revision 1 of the block
(ID 0x4B455131 and the MIXED interrupt) at the base's clocks, laid out in a rectangle sized at
65% starting utilization, with a die of 1,953,261 um2 against the L's 2,985,856 um2 (design
plan, Compact derivative). All four levels are **signed off**: run signoff-release14, `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a fresh clone of dca217f with an empty build folder, ended SIGNOFF PASS for the base, revision 1, the 156 MHz grade and the derivative (`signoff/khoper_eq_compact.toml`), and the project's own checks of all four layouts passed in the same run. The base's, revision 1's and the grade's routed DEFs are bit-identical to release 1.3's. CI (`.ci/run`) passed on 73a4af7, whose code is dca217f's, from a fresh clone with an empty home folder in 16 minutes. Of the commits after it, 06854a5 changes code: it drops a dead condition from the floorplan check's sample-pin rule of the rectangle, and the derivative's floorplan check and its negative run were run again on it, but CI was not. The other commits up to the next release change documents and run records only.

**Release 1.3** is commit e8a9e75, and it still rebuilds from its own commit. It adds the 156 MHz speed grade of the block: clk_core at
6.410 ns, laid out again from the same RTL in the base's outline with the base's pins, so that a
chip takes either layout without a change to its floorplan (design plan, 156 MHz speed grade).
All three levels are **signed off**: run signoff-release13, `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a fresh clone of e8a9e75 with an empty build folder, ended SIGNOFF PASS
for the base (`signoff/khoper_eq.toml`), revision 1 (`signoff/khoper_eq_eco1.toml`) and the
grade (`signoff/khoper_eq_g156.toml`), and the project's own checks of all three layouts passed
in the same run. The base's and revision 1's routed DEFs are bit-identical to release 1.2's
(sha256 89c83db8... and 6489038a...). CI (`.ci/run`) passed on e8a9e75 from a fresh clone with an
empty home folder in 17 minutes; it runs the grade's lock, design and early checks on the grade's
synthesized netlist, since placing it too would take CI past 20 minutes.

**Release 1.2** is commit 86704f0, and it still rebuilds from its own commit. Its base layout is release 1.1's block with 185 clusters of
spare cells, and on that layout ECO 1 makes revision 1 of the block (ID 0x4B455131 and the MIXED
interrupt, interface specification, Revision 1) by a change of metal and via masks alone. Both
are **signed off**: run signoff-release12, `make signoff` on a fresh clone of 86704f0 with an
empty build folder, ended SIGNOFF PASS for the base (`signoff/khoper_eq.toml`) and for revision 1
(`signoff/khoper_eq_eco1.toml`), and the project's own checks of both layouts passed in the same
run. A second clean run without `--record` (release12-confirm, commit f5049f8) built
bit-identical layouts and passed both levels with the record check. Later commits change
documents and run records, add an own check of the paths that ECO 1 touched (`make eco1-paths`),
let the scan chains' negative run in CI skip spare cells, and tidy the spare, ECO and timing
scripts; the layouts they build are bit-identical, and the tidied scripts' reports are unchanged.

**Release 1.1** is commit ed4e721, signed off by run signoff-release11, and **release 1.0** is
commit fa97eab, signed off by run signoff-final. Each still rebuilds from its own commit.

The RTL was frozen at commit dbe4cc6 (design plan, RTL freeze). Two changes followed it: the DFE
term's read stage for a failing floorplan check (release 1.0), and the clock gates of release
1.1. Both were reviewed as the design review record describes. Revision 1 leaves the committed
RTL as it is: its change is a patch in `eco/` that make applies to a copy. The block is one flat
level, so the sign-off timing is the flat timing.

## Targets

Base and revision 1 figures come from run signoff-release12 (commit 86704f0), whose layouts
releases 1.3 and 1.4 rebuild bit-identical, the grade's from run signoff-release13 (commit
e8a9e75), the compact derivative's from run signoff-release14 (commit dca217f) and the 512-word
derivative's from run signoff-release15 (commit b9c3ad8), unless the row names another run. Revision 1 is the layout of ECO 1 on the same base.

| target | specification | base | revision 1 | 156 MHz grade | compact derivative | 512-word derivative | state |
|---|---|---|---|---|---|---|---|
| core clock | 7.211 ns (138.67 MHz), slow corner, 5% OCV | setup slack +0.448 ns in func mode, +0.298 ns over both modes (scan enable path) | +0.448 ns in func mode, +0.298 ns over both modes | 6.410 ns (156.0 MHz) in the grade: setup slack +0.123 ns in func mode, +0.123 ns over both modes | setup slack +0.181 ns in func mode, +0.181 ns over both modes | setup slack +0.878 ns in func mode, +0.878 ns over both modes | met |
| fabric clock | 9.615 ns (104 MHz) | met at every corner in both modes | met | met at every corner in both modes | met at every corner in both modes | met at every corner in both modes | met |
| hold | at slow and fast, 50 ps uncertainty | +0.074 ns (fast corner) | +0.074 ns | +0.075 ns (fast corner) | +0.079 ns (fast corner) | +0.092 ns (fast corner) | met |
| modes | functional and scan shift at 50 MHz | scan setup +0.298 ns, hold +0.074 ns | the same | scan setup +0.215 ns (scan_en under the crossing bound of 6.410 ns) | scan setup +0.728 ns, hold +0.079 ns | scan setup +1.126 ns, hold +0.092 ns | met |
| port budgets | 2.6, 2.9 and 4.3 ns against the mean clock arrival | sdc, clocks and slack checks pass; port registers' clock arrival spreads by 86 ps in func mode | the same | sdc, clocks and slack checks pass; port registers' clock arrival spreads by up to 0.53 ns (register port, slow corner), sign-off port skew 0.38 ns | sdc, clocks and slack checks pass; port registers' clock arrival spreads by up to 0.51 ns (register port, slow corner, the project's report); sign-off port skew 0.06 ns in func mode and 0.34 ns in scan mode | sdc, clocks and slack checks pass; sign-off port skew 0.23 ns (clk_core) and 0.02 ns (clk_fab) | met |
| outline | L, NE notch of about 0.4 W x 0.45 H; die at most 3,006,000 um2 | die 1,709.76 x 1,746.36 um (2,985,856 um2), core 1,700.16 x 1,738.80 um, notch 680.16 x 782.46 um from the core's corner; no drawn shape in the notch | unchanged (frozen check) | the base's (frozen check: ports, pins, pin order and outline) | its own limit, a rectangle with a die of at most 2,000,000 um2: die 1,630.08 x 1,198.26 um (1,953,261 um2), core 1,620.48 x 1,190.70 um; ports the base's (frozen check) | its own limit, a rectangle with a die of at most 1,860,000 um2: die 1,595.52 x 1,130.22 um (1,803,289 um2), core 1,585.92 x 1,122.66 um; ports the base's (frozen check) | met |
| starting utilization | 52% | 52.28% over the L as first placed, spares counted; 55.45% routed (without fill) | unchanged | 52.57% first placed, spares counted; 55.70% routed | its own target, at least 65%: 65.37% of the core as first placed, spares counted; 69.89% routed | its own target, at least 65%: 65.73% as first placed, spares counted; 71.00% routed | met |
| layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | Metal1 rails, Metal5 stripes over the logic and the SRAMs, TopMetal1 stripes; no shape on TopMetal2 | the same | the same; LEF abstract equal to the base's but for antenna figures | the same; supply stripes over the whole height | the same; supply stripes over the whole height | met |
| static IR drop | 3% per rail | 0.044% on VDD, 0.100% on VSS | 0.044% on VDD, 0.100% on VSS | 0.065% on VDD, 0.055% on VSS | 0.034% on VDD, 0.035% on VSS | 0.037% on VDD, 0.029% on VSS | met |
| read port to lane | 350 um of wire | routed wire along the logic: lanes 320 and 331 um, DFE term 87 and 136 um | unchanged | lanes 347 and 302 um, DFE term 130 and 254 um | lanes 266 and 338 um, DFE term 109 and 197 um | lanes 276 and 322 um, DFE term 182 and 270 um | met |
| DRC, LVS, antennas | clean, no waiver | DRC, LVS and antennas pass; the kit's density rules, which the DRC leaves out, fail 14 of 37 (run density-base12) | DRC, LVS and antennas pass | DRC, LVS and antennas pass; density not run | DRC, LVS and antennas pass; density not run | DRC, LVS and antennas pass; density not run | met, density open |
| burst latency | 64 / N_LANES + 7 cycles a step, at most 5,000 cycles at two lanes | 4,816 cycles | 4,816 cycles | 4,816 cycles (30.9 us at 156 MHz) | 4,816 cycles | 4,816 cycles; the USF L cycles later (at most 36) | met |
| power (project goal) | at most 32.0 mW at the workload (cadence 33), typical corner | 12.33 mW | 12.35 mW | 13.19 mW | 12.07 mW | 11.91 mW | met |
| size | about 31,000 cells, 2 to 8 lanes; ceiling 62,000 | 35,352 cells synthesized at two lanes, and 185 spare clusters (3,145 cells) | 35,309 cells resynthesized from the patched RTL | 35,788 cells synthesized at 6.410 ns, and 185 spare clusters | 35,309 cells, revision 1 synthesized afresh, and 162 spare clusters | 34,960 cells, revision 1 with the 512-word store, and 172 spare clusters | met |
| bit-exact results | against the model | every bench run passes; coverage 98.8% of lines and 97.6% of branches with the TAPRF reset bench, 98.6% and 97.3% by the testbench alone | every run of the revision-1 bench passes, the new `+test=mixed` too; the same coverage | every bench run passes at 6.410 ns; coverage 98.8% of lines, 97.6% of branches | every run of the revision-1 bench passes, `+test=mixed` too; coverage 98.8% of lines, 97.6% of branches | every run of the revision-1 bench passes, `+test=mixed` too; coverage 98.8% of lines, 97.6% of branches | met |
| gate level | bench on the synthesized and routed netlists | 22 of 22 items pass | 24 of 24 items pass | 22 of 22 items pass | 24 of 24 items pass | 24 of 24 items pass | met |
| mutants | 85% of 30, 70% of 20 | 27 of 30 and 17 of 20 caught (26 of 30 by the testbench alone); 6 survivors, each answered below | the same draw and result on the patched RTL | the same draw at 6.410 ns: 27 of 30 and 17 of 20 caught (26 of 30 by the testbench alone), the same six survivors | the revision-1 draw: 27 of 30 and 17 of 20 caught, the same six survivors | its own draw: 27 of 30 and 18 of 20 caught; survivors 9, 13, 98 and 105 of its draw, the other levels' 9, 13, 99 and 106, and one new, 20 of its draw, which holds the port A timeslot mux on the correlator's timeslot, the same as the packer's in every reachable state | met, survivors listed |
| equivalence | netlist equal to the RTL | equiv and rtl checks pass (36 of 22,595 points rest on random cycles) | equiv against the resynthesized netlist and rtl against the patched RTL pass (37 of 22,601 points on random cycles) | equiv and rtl checks pass (40 of 22,595 points rest on random cycles) | equiv and rtl checks pass (37 of 22,601 points rest on random cycles) | equiv and rtl checks pass (43 of 21,855 points rest on random cycles) | met |
| scan and reset | chains shift; no control output unknown after reset | 8 chains (six of 972 flops, one of 971 and one of 192) shift; four-state passes on the routed netlist | the same chains shift; the two new flops are on no chain | 8 chains (972 x 6, 971, 192) shift; four-state and power-up pass | 8 chains (973 x 6, 967, 192) shift, revision 1's two flops on chain 2; four-state and power-up (revision 1) pass | 8 chains (966 x 6, 963, 192) shift, revision 1's two flops on chain 3; four-state and power-up (revision 1) pass | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views` and read back by `make views-check` | built from ECO 1's database by `make eco1-views` and read back | built by `make views GRADE=g156` and read back | built by `make views DERIVATIVE=compact` and read back | built by `make views DERIVATIVE=sb512` and read back | met |
| spare cells (project target) | a whole cluster within 100 um of every register | 185 clusters, 48,000 um2; farthest register 98.07 um | 57 spares in use | 185 clusters; farthest register 97.30 um | 162 clusters, 42,032 um2; farthest register 90.72 um | 172 clusters, 44,627 um2; farthest register 89.69 um | met |
| ECO goals (revision 1) | no cell added or moved; metal and vias only | | cells added 0, moved 0, removed 0, resized 0; ports, pins, outline, placement, base layers, clock tree (but the two new sinks), TopMetal1 and TopVia1 unchanged | not applicable; ECO 1 is not applied to the grade | not applicable; revision 1 synthesized and laid out afresh | not applicable; revision 1 synthesized and laid out afresh | met |

## ECO 1

ECO 1 maps the change of revision 1 onto spare cells of the base layout (design plan, Spare
cells and ECOs). `make eco1-gds` starts from the base's routed database, which make builds from
the committed files, maps the patch onto the spares, routes the changed nets, mends antennas
with metal alone and streams the GDS. The frozen check of its sign-off compares the layout with
the base's routed DEF.

| figure | value |
|---|---|
| spares used | 37 gates (9 nand2, 8 nor2, 6 inv, 6 oai21, 4 aoi21, 3 or2, 1 and2), 18 buffers as taps of register outputs, 2 flops (INT_STATUS and INT_MASK bit 5) |
| farthest gate from the middle of its loads | 162 um (mean 66 um) |
| nets rerouted | 129 (frozen check) |
| layers changed | Metal1 to Metal5 and Via1 to Via4 |
| layers held | TopMetal1 and TopVia1 (frozen check), and every layer below Metal1 (base layers) |
| setup slack, base / revision 1 | +0.448 / +0.448 ns in func mode, +0.298 / +0.298 ns over both modes |
| hold slack, base / revision 1 | +0.074 / +0.074 ns |
| paths that ECO 1 touched (`make eco1-paths`) | setup at least +1.035 ns (into `bus_rdata[5]`, slow corner), hold at least +0.380 ns (into `irq`, fast corner), both modes; into and out of the two new flops setup +2.491 ns and hold +0.392 ns at worst |
| power at the workload, base / revision 1 | 12.33 / 12.35 mW |
| DRC, LVS, antennas | pass (0 markers, 0 opens, 0 shorts) |

The new flops' clock and reset nets are those of the other INT_STATUS and INT_MASK bits, which
are on the free core clock: INT_MASK has no write gate, since its bits load under a hold
multiplexer on the free clock, so the new bit takes that clock too. Neither new flop is on a
scan chain.

## 156 MHz grade

The grade is the base's RTL (revision 0) laid out again with clk_core at 6.410 ns. It needed no
RTL change and no ECO after routing. Synthesis at the grade's period and placement, tree and
repair at it closed every class of failing path, and one added flow step keeps lane 0's read
port inside its limit (runs in `runs/g156-closure.rst`).

Worst setup path of each class at the slow corner, before (the released layout timed at
6.410 ns, run g156-base-timed) and after (the grade's own layout, run g156-first), both routed
and extracted by the project's own timing report:

| class | before | after | measure that moved it |
|---|---|---|---|
| lane 1, diff_i to energy | -0.283 ns | +0.270 ns | placement and repair at 6.410 ns |
| channel estimator, d_count to e_i | -0.219 ns | +0.157 ns | placement and repair, then synthesis at 6.410 ns |
| soft-bit buffer reads, A_DOUT to a_rdata | -0.157 ns | +0.159 ns | placement and repair, then the tree |
| trellis to ACS merge, forward to soft_diff | -0.117 ns | +0.162 ns | placement and repair |
| controller to sample feed, eq_buf | -0.064 ns | above +0.3 ns | synthesis at 6.410 ns |
| lane 0, diff_q to energy | -0.004 ns | above +0.3 ns | placement and repair |

The grade's sign-off figures below come from run signoff-release13 (slacks in ns), and the
tree figures from `make clock-tree GRADE=g156` on the same layout.

| figure (grade) | value |
|---|---|
| setup slack, func, slow / typical / fast | +0.123 / +2.388 / +2.795 |
| setup slack, scan, slow / typical / fast | +0.215 / +1.554 / +2.320 |
| hold slack, func, slow / typical / fast | +0.277 / +0.164 / +0.075 |
| hold slack, scan, slow / typical / fast | +0.277 / +0.164 / +0.075 |
| cells, cell area | 35,788 synthesized, 866,078 um2 routed (without fill) |
| power at cadence 33 / at real time (576 cycles a sample) | 13.19 mW / 5.91 mW |
| core clock tree, slow corner (`make clock-tree`) | 3,166 cells, 15 to 18 levels, register insertion 1.879 to 2.374 ns, skew 0.50 ns |
| fabric clock tree, slow corner | 83 cells, 6 to 7 levels, register insertion 1.005 to 1.093 ns, skew 0.09 ns |
| sign-off clock skew and latency | 0.52 ns, 2.00 ns |
| frozen check against the base | ports, pins, pin order and outline unchanged; cells added 8,156, moved 40,474, removed 7,288, resized 22,977, nets rerouted 52,738 (a new layout, so only the four kept items bind) |

## Compact derivative

The derivative is revision 1 at the base's clocks in a rectangle at 65% starting utilization.
Its first floorplan routed with no overflow and met timing; a denser spare lattice with points
along the sample port's fence brought every register within 100 um of a spare cluster, and a
setup margin of 0.45 ns in the repairs closed the register bank's read mux, which the flow's
estimate read 0.4 ns more optimistic than the sign-off. No RTL change and no ECO after routing
were needed (runs in `runs/compact-closure.rst`).

<img src="runs/congestion_compact.png" width="49%" alt="Global-route congestion of the compact derivative (run compact-margin)">

The gcells that global routing left over their capacity (orange by one track, red by more) over
the placed derivative, run compact-margin: all at the tap file's read muxes and lane 0, none in
the central gap.

| figure | base (L) | compact derivative |
|---|---|---|
| die | 1,709.76 x 1,746.36 um, 2,985,856 um2 | 1,630.08 x 1,198.26 um, 1,953,261 um2 |
| core | L of 2,424,040 um2 in a 1,700.16 x 1,738.80 um box | 1,620.48 x 1,190.70 um, 1,929,506 um2 |
| utilization first placed, spares counted / routed | 52.28% / 55.45% | 65.37% / 69.89% |
| cell area, routed, without fill | 860,165 um2 | 864,518 um2 |
| global route usage, gcell edges over adjusted capacity | 26.32%, 164 edges by 201 tracks, none over the raw capacity | 32.71%, 172 edges by 207 tracks, none over the raw capacity |
| worst setup slack, func / both modes | +0.448 / +0.298 ns | +0.181 / +0.181 ns |
| worst hold slack | +0.074 ns | +0.079 ns |
| power at cadence 33 / 512 | 12.33 / 5.76 mW | 12.07 / 5.33 mW |

The derivative's sign-off figures below come from run signoff-release14 (slacks in ns), the tree
figures from `make clock-tree DERIVATIVE=compact` and the real-time power from the power check
alone with `-D cadence=512 -D watchdog_us=25000`, both on the same layout.

| figure (derivative) | value |
|---|---|
| setup slack, func, slow / typical / fast | +0.181 / +2.919 / +3.385 |
| setup slack, scan, slow / typical / fast | +0.728 / +2.171 / +2.951 |
| hold slack, func, slow / typical / fast | +0.251 / +0.145 / +0.079 |
| hold slack, scan, slow / typical / fast | +0.251 / +0.145 / +0.079 |
| cells, cell area | 35,309 synthesized, 864,518 um2 routed (without fill) |
| power at cadence 33 / 512, IR drop | 12.07 mW / 5.33 mW, 0.034% on VDD and 0.035% on VSS |
| core clock tree, slow corner | 3,095 cells, 12 to 15 levels, register insertion 1.791 to 2.250 ns, skew 0.46 ns |
| fabric clock tree, slow corner | 108 cells, 13 to 14 levels, register insertion 1.377 to 1.417 ns, skew 0.04 ns |
| sign-off clock skew and latency | 0.48 ns, 1.90 ns |
| scan chains | 973 flops each on chains 0 to 5, 967 on chain 6 (clk_core), 192 on chain 7 (clk_fab); INT_STATUS and INT_MASK bit 5 on chain 2 |
| frozen check against the base | ports unchanged; cells added 8,121, moved 40,478, removed 7,406, resized 22,044, nets rerouted 52,966 (a new layout, so only the ports bind) |

## 512-word soft-bit derivative

The derivative is revision 1 with its soft-bit store in two 2P 512x32 SRAMs of two timeslots
each (design plan, 512-word soft-bit derivative), selected by the define `KHOPER_SB512`, in its
own rectangle at 65% starting utilization. The macro's port A clock-to-output of up to 6.86 ns
leaves no room in a 7.211 ns cycle, so port A is read in two cycles under a multicycle path,
which assertions at the correlator and at the macro, a macro model with late read data and two
hand-made mutants hold, and the USF comes L core cycles later. The flow's estimates take the
sign-off's wire corners with a setup margin of 0.35 ns, from the correlation of the compact's
routed layout (`runs/compact-correlation.rst`). Its first layout met every limit (run
sb512-first, `runs/sb512-first.rst`), with no RTL change and no ECO after routing.

<img src="runs/congestion_sb512.png" width="49%" alt="Global-route congestion of the 512-word soft-bit derivative (run sb512-first)">

The gcells that global routing left over their capacity over the placed derivative, run
sb512-first: all at the tap file's read muxes, none in the central gap.

| figure | compact derivative | 512-word derivative |
|---|---|---|
| soft-bit store | four 2P 256x32 | two 2P 512x32 |
| macro area, six and four SRAMs | 484,043 um2 | 400,277 um2 |
| die | 1,630.08 x 1,198.26 um, 1,953,261 um2 (limit 2,000,000) | 1,595.52 x 1,130.22 um, 1,803,289 um2 (limit 1,860,000) |
| utilization first placed, spares counted / routed | 65.37% / 69.89% | 65.73% / 71.00% |
| cells synthesized, cell area routed | 35,309, 864,518 um2 | 34,960, 863,850 um2 |
| global route usage, gcell edges over adjusted capacity | 32.71%, 172 edges by 207 tracks | 32.36%, 86 edges by 102 tracks |
| worst setup slack, func, and its path | +0.181 ns, the register bank's read mux (`u_regs.addr[0]` to `bus_rdata[9]`) | +0.878 ns, the channel estimator (`u_chan_est.pipe[4][10]` to `e_q[14]`) |
| worst hold slack | +0.079 ns | +0.092 ns |
| power at cadence 33 / 512 | 12.07 / 5.33 mW | 11.91 / 5.23 mW |
| SRAMs' share at cadence 33 | 0.038 mW | 0.033 mW |

The SRAMs' share is what the power check counts: the energy that the kit's Liberty gives per
toggle of each macro pin, of the order of 0.01 pJ, which leaves out most of the array's access
energy (see the power section), so neither figure says which store draws less. The slack gain
comes from the corner-true estimates: the repairs saw the sign-off's wire capacitance, and the
read mux that bound the compact closed with room. On the derivative's own routed layout the
flow's estimate at global route now reads clk_core's 200 worst endpoints at a mean of
-0.369 ns against the sign-off (pessimistic), 95% at +0.396 ns and at most +0.561 ns
(`runs/sb512-correlation.csv`).

The figures below come from run signoff-release15 (slacks in ns), whose layout is run
sb512-first's bit for bit, the tree figures from `make clock-tree DERIVATIVE=sb512` and the
real-time power from the power check alone with `-D cadence=512 -D watchdog_us=25000`, on the
same layout.

| figure (512-word derivative) | value |
|---|---|
| setup slack, func, slow / typical / fast | +0.878 / +3.185 / +3.607 |
| setup slack, scan, slow / typical / fast | +1.126 / +2.426 / +3.131 |
| hold slack, func, slow / typical / fast | +0.309 / +0.175 / +0.092 |
| hold slack, scan, slow / typical / fast | +0.309 / +0.175 / +0.092 |
| power at cadence 33 / 512, IR drop | 11.91 mW / 5.23 mW, 0.037% on VDD and 0.029% on VSS |
| core clock tree, slow corner | 2,892 cells, 12 to 14 levels, register insertion 1.627 to 2.050 ns, skew 0.42 ns; SRAMs 1.525 to 1.617 ns |
| fabric clock tree, slow corner | 85 cells, 9 to 10 levels, register insertion 1.318 to 1.362 ns, skew 0.04 ns |
| sign-off clock skew and latency | 0.45 ns, 1.70 ns |
| scan chains | 966 flops each on chains 0 to 5, 963 on chain 6 (clk_core), 192 on chain 7 (clk_fab); INT_STATUS and INT_MASK bit 5 on chain 3 |
| frozen check against the base | ports unchanged; cells added 11,042, moved 36,588, removed 11,296, resized 22,257, nets rerouted 54,113 (a new layout, so only the ports bind) |

## Power

The sign-off's power check at the typical corner, sorted by `make power-groups` (runs power-base,
signoff-release11, signoff-release12 and, for the grade, g156-fence, whose layout release 1.3
builds bit-identical). The real-time row comes from the power check alone
with `-D cadence=512 -D watchdog_us=25000` (the grade: `-D cadence=576 -D watchdog_us=30000`), on
each release's layout. The SRAM figures leave out
most of their access energy (see below).

| kind, cadence 33 | 1.0 | 1.1 | 1.2 base | 1.3, 156 MHz grade |
|---|---|---|---|---|
| flip-flops | 32.46 mW | 4.86 mW | 4.99 mW | 5.61 mW |
| clock buffers and inverters | 14.72 mW | 4.61 mW | 4.68 mW | 4.68 mW |
| clock gates | 0.01 mW | 0.53 mW | 0.53 mW | 0.60 mW |
| SRAMs | 0.04 mW | 0.04 mW | 0.04 mW | 0.04 mW |
| other logic | 2.18 mW | 2.15 mW | 2.09 mW | 2.26 mW |
| total | 49.41 mW | 12.19 mW | 12.33 mW | 13.19 mW |
| total at real time (cadence 512, at the grade 576) | 28.28 mW | 5.72 mW | 5.76 mW | 5.91 mW |

The 370 spare flops of release 1.2 sit on the gated clocks around them and draw 0.11 mW at the
workload, with the tree that reaches them. On the free core clock the base drew 16.64 mW (run
signoff-release12a). Revision 1 draws 12.35 mW.

## What is closed and what is open

Closed: the specification (the design plan, the interface specification with revision 1, and
the integration notes in `doc/`), the design review record, the bit-exact model and its vectors,
the RTL at two lanes with its clock gates, the testbench and revision 1's, constraints for the
func and scan modes, the flow to GDS with spare cells, ECO 1, the 156 MHz grade, the compact and
512-word soft-bit derivatives and the hand-off views of all five layouts. All five routed
layouts meet timing in both modes at every corner, the DRC, antenna, IR-drop and power limits, and the floorplan,
read-port, scan, four-state, power-up, gate-duty and spare checks.

Open, each listed in `signoff/pending`:

- The backward 8PSK half has an error floor on channels that decay from h[0] (design plan, Tap
  sets for the two halves). The model's self-check shows it and stays failing.
- Six mutant survivors of the final draw are not proved to change no port. Four of them (9,
  13, 92 and 99) only leave a clock gate open more often, which `make gate-duty-negative`
  catches. Mutant 20 changes only the burst buffer's enable pins, and 106 loads a survivor entry
  that nothing reads before the bank swap. The proofs end undecided or compare the SRAMs only as
  boxes (`make mutant-proofs`). The proofs' negative run on mutant 94 ends not equivalent, as it
  must (`make mutant-proof-negative`). `tests/mutants/README.rst` gives each argument. Revision 1
  has the same draw and the same survivors. The 512-word derivative's own draw leaves five: the
  other levels' 9, 13, 99 and 106 (numbered 9, 13, 98 and 105 there) and a new one, its 20,
  which holds the port A timeslot select on the correlator's timeslot. That equals the packer's
  registered timeslot whenever the packer writes, so no test can tell them apart, but it is not
  proved and `make mutant-proofs` does not cover it (run signoff-release15).

Open, not a sign-off item:

- Revision 1 at 156 MHz. ECO 1 was made on the base's layout only, so the grade is revision 0.

- Metal density. The kit's density rules fail 14 of 37, all minimum densities: the block draws
  no metal fill, and the deck counts the notch as area (run density-base12). The sign-off
  configurations leave `decks.density` unset, and the integration notes ask the chip to fill the
  block's area.

Weaknesses that fail no check:

- The derivative's benches take the project's own model of the 2P 512x32 SRAM, which gives port
  A's data 9.0 ns after the edge, slower than the kit's Liberty, so that a capture on the first
  edge fails. Its functions follow the kit's model; it was not compared with the kit's model
  cycle by cycle beyond the level's benches passing on both.
- The derivative's ports A and B of one macro may be busy in the same cycle on different
  halves (packer writes one timeslot while the decoder reads the other). This relies on the
  two-port macro allowing it, which was not checked against the kit's documentation.
- The derivative reads the identifier 0x4B455131 like revision 1, so software cannot tell it
  from the compact derivative, whose USF comes L cycles sooner.
- The testbench checks every USF result but not when it comes; the delay of L cycles is checked
  on the correlator alone against the base's (`make usf-delay`), not at the block's ports.
- The derivative's 0.35 ns setup margin rests on the compact's correlation table and its own;
  its worst endpoint had +0.878 ns at sign-off, so the margin was not tested at its edge. Its
  lane 1 read port has 321.7 um along the logic against 350 um.
- The kit's density rules were not run on the 512-word derivative.

- The compact derivative's lane 1 read port has 338.4 um of routed wire against 350 um, a
  margin of 11.6 um (run compact-margin).
- The derivative's repairs keep 0.45 ns of setup slack in hand against the flow's own estimate,
  which read its register bank's read mux 0.4 ns more optimistic than the sign-off. The margin
  was sized on that one path; the sign-off's +0.181 ns is the figure that binds.
- In the project's stage-timing report the derivative's register-port registers, on both clocks
  together, get their clock up to 0.51 ns apart at the slow corner; the sign-off's port skew, a
  clock at a time, is 0.06 ns in func mode. Its sign-off clock skew is 0.48 ns (0.30 ns in the
  base), against the 0.2 ns that the tree builder is asked for.
- The kit's density rules were not run on the derivative.
- The compact derivative's level was not run alone again. Its frozen start, the base's routed
  DEF, is now a prerequisite of the level, which run release15-confirm showed for the 512-word
  derivative; an existing base DEF is not remade from another level, so after a change to the
  base its own level must run first, as `make signoff` does.
- ECO 1's own checks run power-up and gate duty on the committed RTL, which is revision 0,
  since its level leaves the RTL as it is. Revision 1's RTL is checked by them only in the
  derivative's run, with the power-up bench's identifier patched (`eco/eco1/power_up.patch`).

- Lane 0's read port in the grade has 347.1 um of routed wire against 350 um, a margin of
  2.9 um, after the global-route stage's repair buffers were put back into the lane's fence
  (run g156-fence).
- The grade's core tree has 0.50 ns of skew at the slow corner and a sign-off port skew of
  0.38 ns, against 0.30 and 0.20 ns in the base, and the register port's registers get their
  clock up to 0.53 ns apart. Every check passes with it; a tree of the
  grade's own and useful skew were not tried.
- The testbench's check of register-access length is written for the base's periods, so it does
  not run at 6.410 ns. The rest of the bench runs at the grade's period and passes.
- The grade's density was not run (`make density` was run on the base only).
- The grade's own region step after global routing is not in the base's flow, which keeps the
  base bit-identical to its release.

- ECO 1 changes nine of the eleven metal and via masks that the block uses. The 14 base nets
  that it taps with wire on Metal4 or Metal5 are extended there; holding those layers too would
  take a route of their new branches apart from the old wire, which was not tried (run
  eco1-route).
- In ECO 1's layout the two flops of revision 1 are on no scan chain, so its scan patterns do
  not test them. The compact derivative has them on chain 2.
- A register-bank change takes many spares: the patch rebuilds every address compare from the
  address flops, and ECO 1 took its gates from clusters up to 162 um from their loads.
- Every power figure is an estimate. The SRAMs' Liberty models carry their access energy under
  conditions on the enable pins, which the power check weighs as if the enables were
  independent, so it reports 0.04 mW where the workload's access counts give about 0.54 mW
  (run power-base).
- The wrappers' read-data gates rely on the SRAM holding its output between reads, as the kit's
  model does. The macro itself was not checked for it.
- Skew over the core clock's sinks is 0.30 ns, the spare flops included; the tree builder is
  asked for 0.2 ns. Every timing check passes with it.
- Hold slack is +0.074 ns at the fast corner (+0.075 ns in the 156 MHz grade), thin against the
  50 ps uncertainty already in it.
- The reset test for a trellis left running assumes that a TAPRF read runs the gated clock for
  seven cycles (testbench notes, Tolerances and limits).
- The rtl check rests 36 of 22,595 compare points on random cycles (37 of 22,601 for revision 1,
  40 of 22,595 for the 156 MHz grade).
- The hand-off SPEF is a nominal extraction, and the kit's extraction rules are nominal only
  (the sign-off takes max and min RC as 1.12 and 0.88 times the capacitance).
- The IR figure assumes the chip's TopMetal2 straps described in the integration notes, and
  nothing has been timed flat against a chip.
- The router lists 38 zero-width shorts where the pins on the notch's edges touch the routing
  obstruction over the notch. The sign-off's routing, DRC and LVS checks find nothing there.

## Using it

The tools are the sign-off command `signoff`, which judges the design and is needed for CI,
the synthesis, layout and equivalence programs named in the tool notes under `tools/`, a Verilator build for
simulation, OpenROAD for pictures, and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI run, which calls `make ci` |
| `make ci` | sign-off lock, design, bench, mutants and coverage; synthesis through placement with its checks, the equivalence proof and the scan shift; four-state, power-up, gate duty and TAPRF reset checks, each with its negative run; sign-off early checks on the placed DEF; revision 1's bench, equivalence and early checks (`make eco1-ci`); the lock, design and early checks of the 156 MHz grade and of both derivatives on their synthesized netlists (`make level-ci`); the 512-word derivative's two-cycle-read and USF-delay checks with their negative runs |
| `make sizing` | synthesis at 2, 4 and 8 lanes with cell counts |
| `make place` | the layout through placement, its timing and its picture |
| `make gds` | clock trees, routing, fill and the merged GDS, copied to `build/khoper_eq/` |
| `make clock-tree` | cells, levels, insertion and skew of each clock tree, and slack, at both corners (`TREE_ODB` names the layout) |
| `make power-groups` | the sign-off's power by kind of cell and by unit |
| `make route-picture` | the routed picture at the top of this page (OpenROAD, then ImageMagick's `convert`) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants against the RTL (with `mutant-proof-negative`) |
| `make signoff` | the whole build from the RTL to GDS and the views, the whole sign-off run and `make signoff-scripts`, then the same for ECO 1 (`make eco1-signoff`), for the 156 MHz grade (`make signoff-level GRADE=g156`) and for the compact and 512-word derivatives (`make signoff-level DERIVATIVE=compact`, `DERIVATIVE=sb512`) |
| `make ... GRADE=g156` | any step of the base's flow and checks for the 156 MHz grade, into `build/khoper_eq_g156/` (for example `make gds views GRADE=g156`) |
| `make ... DERIVATIVE=compact` | any step of the flow and checks for the compact derivative, into `build/khoper_eq_compact/`, after `make eco1-sources` (for example `make gds views DERIVATIVE=compact`, or `make outline DERIVATIVE=compact` for its outline) |
| `make ... DERIVATIVE=sb512` | any step for the 512-word soft-bit derivative, into `build/khoper_eq_sb512/`, after `make eco1-sources` and `make derivative-sources DERIVATIVE=sb512`, which write its sources and design description |
| `make two-cycle-read-negative DERIVATIVE=sb512` | revision 1 with the define on two mutants of the two-cycle read (read enable held, capture one edge early), each of which the benches must stop |
| `make usf-delay`, `make usf-delay-negative` | the derivative's USF correlator against the base one: the same results min(L, 36) cycles later, and the negative run on a short issue |
| `make timing-correlation` | the flow's setup slack against the sign-off's for each clock's 200 worst endpoints on a signed-off layout, into `runs/` |
| `make level-ci GRADE=g156`, `make level-ci DERIVATIVE=compact` | a level's lock, design and early checks on its synthesized netlist, as CI runs them |
| `make congestion-picture` | the placed layout with the gcells that global routing left over capacity (`build/.../layout/congestion.png`) |
| `make eco1-gds`, `make eco1-views` | ECO 1 on the base's routed database: the patched sources, the resynthesized netlist, the patch on the spares, its routing, GDS and views in `build/khoper_eq_eco1/` |
| `make eco1-signoff` | the sign-off of ECO 1 with `signoff/khoper_eq_eco1.toml`, then the own checks of its layout (`make eco1-signoff-scripts`) |
| `make eco1-paths` | setup and hold at both corners in both modes on the paths that ECO 1 touched (with `eco1-paths-negative`) |
| `make eco1-equivalence`, `make eco1-bench-negative`, `make eco1-fanout-negative` | the resynthesized netlist against the patched RTL (with `-negative`), the revision-1 bench on the base RTL, which must fail, and the ECO's fanout guard on a limit of 2, which must stop |
| `make signoff-scripts` | the project's own checks of the routed layout: scan shift, four-state, floorplan and read ports, stage timing with port-register clock arrival, views check, power-up and gate duty |
| `make density` | the kit's density rules on `build/khoper_eq/final.gds` (or `DENSITY_GDS`), with a table by layer in `build/density/table.txt`; fails on any marker or unread report |
| `make views`, `make views-check` | the hand-off views in `build/khoper_eq/views/`, and their read-back (with `views-check-negative`) |
| `make scan-shift`, `make four-state` | the scan-shift and four-state simulations (each with a `-negative` run) |
| `make power-up` | power-up with both resets low from time 0, eight random two-state starts, every register with a reset value read back (with a `-negative` run) |
| `make activity` | each register's change rate in the workload run, from toggle coverage of the RTL |
| `make gate-duty` | the duty of every gated clock in the workload run against `tests/gates/duty_limits.txt` (with a `-negative` run) |
| `make reset-taprf-negative` | the TAPRF reset bench on the RTL, which must pass, and on sign-off mutant 16, which must fail |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |
| `python3 model/gen_cases.py --check` | the model's self-checks |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | design plan, interface, review record |
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `tb/` | testbench and its notes |
| `model/` | reference model and vector generator |
| `tests/cases/` | generated vectors |
| `constraints/` | SDC by mode and interface, and the clock periods of each speed grade |
| `flow/` | floorplan, pins, grid, scan, spare-cell, placement and ECO scripts and settings |
| `eco/` | ECO 1: its patches of the RTL and the bench, the change as logic between the base's registers, its hookup and make rules |
| `scripts/` | checks, cell counts, outline, pictures |
| `signoff/` | sign-off limits, the configurations of the base, ECO 1, the 156 MHz grade and the two derivatives, their shared settings, modes and power feed points, and the pending list |
| `tools/` | everything specific to the synthesis, layout and equivalence programs |
| `runs/` | table and records of the runs |
