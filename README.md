# Khoper-EQ

Khoper-EQ is the EDGE burst equalizer and blind USF detector of a multimode handset modem, built
as one flat hard macro on IHP SG13G2, so its sign-off timing is the flat timing. It takes bursts
from the digital front end one sample per symbol and classifies each as GMSK or 8PSK from its
training sequence. A trellis of two branch-metric lanes around a flip-flop tap file equalizes
both halves and writes 5-bit max-log soft bits into four soft-bit buffers, one per receive
timeslot. When a radio block of four bursts is complete, the block posts its USF and hands the
buffer to the channel decoder, which reads it on its own 104 MHz clock.

Five levels are built and checked. The base (`khoper_eq`) runs its core at 138.67 MHz in an L. Revision 1
(`khoper_eq_eco1`) is ECO 1 on the base's layout, in metal and vias only. The 156 MHz grade
(`khoper_eq_g156`) is the base's RTL laid out again with the same footprint and pins. The compact
derivative (`khoper_eq_compact`) is revision 1 at 138.67 MHz in a rectangle about a third smaller,
for chips with a rectangular slot. The 512-word soft-bit derivative (`khoper_eq_sb512`) is
revision 1 with its soft bits in two 512-word SRAMs instead of four 256-word ones, for chips that
take fewer and larger macros.

<img src="runs/route_release17.png" width="35%" alt="Routed layout of the 138.67 MHz base (run signoff-release17)">

The routed base, 1,709.76 x 1,746.36 um with the notch for the front end at the northeast (run
signoff-release17). The [runs table](runs/README.rst) lists the pictures of the other levels.

## Targets

A level is signed off only when the machine's `signoff` command ends SIGNOFF PASS on it and the
project's own checks pass. The figures come from run signoff-release18 (commit 37c3262), the
release run of release 1.8, in which every level ended SIGNOFF PASS and every own check passed.
All five levels are signed off. The base, revision 1 and the 512-word derivative have release
1.7's layouts, byte for byte, and the same figures as in run signoff-release17. The design plan in
`doc/` derives each level, and the run records under `runs/` give every figure with the reports
it came from.

| target | specification | `khoper_eq` | `khoper_eq_eco1` | `khoper_eq_g156` | `khoper_eq_compact` | `khoper_eq_sb512` | state |
|---|---|---|---|---|---|---|---|
| core clock | 7.211 ns (138.67 MHz), slow corner, 5% OCV | setup slack +0.709 ns in func mode and over both modes | +0.376 ns in func mode and over both modes (register bank read data) | 6.410 ns (156.0 MHz), setup slack +0.138 ns in func mode and over both modes | setup slack +0.039 ns in func mode and over both modes (register bank read data) | setup slack +0.810 ns in func mode and over both modes | met |
| fabric clock | 9.615 ns (104 MHz) | met at every corner in both modes | met | met at every corner in both modes | met at every corner in both modes | met at every corner in both modes | met |
| hold | at slow and fast, 50 ps uncertainty | +0.072 ns (fast corner) | +0.072 ns | +0.067 ns (fast corner) | +0.093 ns (fast corner) | +0.090 ns (fast corner) | met |
| core clock skew (design plan) | 0.2 ns over every register clock pin, slow corner, the sign-off's parasitics (`make clock-skew`) | 0.299 ns (0.123 ns fast), not held to it | 0.299 ns, not held to it | 0.226 ns (0.102 ns fast), not held to it | 0.382 ns, not held to it | 0.192 ns (0.099 ns fast), held to it | met for the 512-word derivative |
| modes | functional, and scan shift at 50 MHz | scan setup +1.141 ns, hold +0.072 ns | scan setup +1.140 ns, hold +0.072 ns | scan setup +0.328 ns, hold +0.067 ns | scan setup +0.658 ns, hold +0.093 ns | scan setup +1.037 ns, hold +0.090 ns | met |
| port budgets | 2.6, 2.9 and 4.3 ns against the mean clock arrival | sdc, clocks and slack checks pass, sign-off port skew 0.06 ns in func mode and 0.17 ns in scan mode (clk_core) | the same | sdc, clocks and slack checks pass, sign-off port skew 0.11 ns | sdc, clocks and slack checks pass, sign-off port skew 0.26 ns | sdc, clocks and slack checks pass, sign-off port skew 0.10 ns | met |
| outline | L with a NE notch of about 0.4 W x 0.45 H, die at most 3,006,000 um2 | die 1,709.76 x 1,746.36 um (2,985,856 um2), core 1,700.16 x 1,738.80 um, notch 680.16 x 782.46 um from the core's corner, no drawn shape in the notch | unchanged (frozen check) | the base's (frozen check of ports, pins, pin order and outline) | own limit of a rectangle with a die of at most 2,000,000 um2, die 1,630.08 x 1,198.26 um (1,953,261 um2), core 1,620.48 x 1,190.70 um, the base's ports (frozen check) | own limit of a rectangle with a die of at most 1,860,000 um2, die 1,595.52 x 1,130.22 um (1,803,289 um2), core 1,585.92 x 1,122.66 um, the base's ports (frozen check) | met |
| starting utilization | 52% | 52.54% over the L as first placed with spares, 55.83% routed without fill | unchanged | 52.81% first placed with spares, 56.90% routed | own target of at least 65%, 65.74% of the core as first placed with spares, 69.90% routed | own target of at least 65%, 65.87% as first placed with spares, 71.41% routed | met |
| layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | Metal1 rails, Metal5 stripes over the logic and the SRAMs, TopMetal1 stripes, no shape on TopMetal2 | the same | the same | the same, supply stripes over the whole height | the same, supply stripes over the whole height | met |
| static IR drop | 3% per rail | 0.035% on VDD, 0.056% on VSS | 0.035% on VDD, 0.056% on VSS | 0.0425% on VDD, 0.057% on VSS | 0.037% on VDD, 0.033% on VSS | 0.037% on VDD, 0.032% on VSS | met |
| read port to lane | 350 um of wire | routed wire along the logic, lanes 243 and 278 um, DFE term 119 and 206 um | unchanged | lanes 211 and 228 um, DFE term 128 and 220 um | routed wire along the logic, lanes 239 and 276 um, DFE term 105 and 212 um | routed wire along the logic, lanes 244 and 280 um, DFE term 107 and 222 um | met |
| DRC, LVS, antennas | clean, no waiver | pass; the kit's density rules, which the DRC leaves out, were not run on this layout (release 1.2's base failed 14 of 37, run density-base12) | pass | pass, density not run | pass, density not run | pass, density not run (release 1.6's layout failed 11 of 37, run density-sb512) | met, density open |
| burst latency | 64 / N_LANES + 7 cycles a step, at most 5,000 cycles at two lanes | 4,816 cycles | 4,816 cycles | 4,816 cycles (30.9 us at 156 MHz) | 4,816 cycles | 4,816 cycles, and the USF L cycles later (at most 36) | met |
| power (project goal) | at most 32.0 mW at the workload (cadence 33), typical corner | 12.19 mW | 12.21 mW | 13.79 mW | 12.71 mW | 12.09 mW | met |
| size | about 31,000 cells, 2 to 8 lanes, ceiling 62,000 | 35,435 cells synthesized at two lanes, and 207 spare clusters (3,519 cells) | 35,405 cells resynthesized from the patched RTL | 36,374 cells synthesized at 6.410 ns, and 187 spare clusters | 35,405 cells, revision 1 synthesized afresh, and 183 spare clusters | 35,105 cells, revision 1 with the 512-word store, and 172 spare clusters | met |
| bit-exact results | against the model | every bench run passes, the EDGE mapping and late-path cases against the sent bits too; coverage 98.8% of lines and 97.8% of branches with the TAPRF reset bench, 98.8% and 97.6% by the testbench alone | every run of the revision-1 bench passes, `+test=mixed` too, with the same coverage | every bench run passes at 6.410 ns, with the same coverage | every run of the revision-1 bench passes, `+test=mixed` too, with the same coverage | every run of the revision-1 bench passes, `+test=mixed` too, with the same coverage | met |
| gate level | bench on the synthesized and routed netlists | 22 of 22 items pass | 24 of 24 items pass | 22 of 22 items pass | 24 of 24 items pass | 24 of 24 items pass | met |
| mutants | 85% of 30, 70% of 20 | 27 of 30 and 17 of 20 caught (26 of 30 by the testbench alone), survivors 8, 12, 20, 93, 100 and 107, each listed below | the same draw and result on the patched RTL | 27 of 30 and 17 of 20 caught (26 of 30 by the testbench alone), the base's six survivors | the revision-1 draw, 27 of 30 and 17 of 20 caught (26 of 30 by the testbench alone), the base's six survivors | its own draw, 27 of 30 and 18 of 20 caught (26 of 30 by the testbench alone), survivors 8, 12, 99 and 106 (the base's 8, 12, 100 and 107) and its own 20, which holds the port A timeslot mux on the correlator's timeslot, equal to the packer's in every reachable state | met, survivors listed |
| equivalence | netlist equal to the RTL | equiv and rtl checks pass (43 of 22,616 points rest on random cycles) | equiv against the resynthesized netlist and rtl against the patched RTL pass (44 of 22,622 points on random cycles) | equiv and rtl checks pass (44 of 22,616 points on random cycles) | equiv and rtl checks pass (42 of 22,622 points on random cycles) | equiv and rtl checks pass (42 of 21,876 points on random cycles) | met |
| scan and reset | chains shift, no control output unknown after reset | 8 chains (six of 973 flops, one of 972 and one of 192) shift, four-state passes on the routed netlist | the same chains shift, the two new flops are on no chain | 8 chains (973 x 6, 972, 192) shift, four-state and power-up pass | 8 chains (974 x 6, 968, 192) shift with revision 1's two flops on chain 3, four-state and power-up (revision 1) pass | 8 chains (967 x 6, 964, 192) shift with revision 1's two flops on chains 4 and 5, four-state and power-up (revision 1) pass | met |
| reset crossings | each access once, no flop of a domain reached through logic by the other domain's reset assertion (interface specification, Resets) | the split reset bench passes, and fails on the three unmended copies (`make reset-split-negative`); the sign-off's crossings check passes | the same RTL | the same RTL, crossings check passes | the same RTL, crossings check passes | the same RTL, crossings check passes | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views` and read back by `make views-check` | built from ECO 1's database by `make eco1-views` and read back | built by `make views GRADE=g156` and read back | built by `make views DERIVATIVE=compact` and read back | built by `make views DERIVATIVE=sb512` and read back | met |
| spare cells (project target) | a whole cluster within 100 um of every register | 207 clusters, 53,708 um2, farthest register 93.46 um | 57 spares in use | 187 clusters, 48,519 um2, farthest register 94.73 um | 183 clusters, 47,481 um2, farthest register 90.92 um | 172 clusters, 44,627 um2, farthest register 92.18 um | met |
| ECO goals (revision 1) | no cell added or moved, metal and vias only | | cells added 0, moved 0, removed 0, resized 0, 132 nets rerouted, and ports, pins, outline, placement, base layers, clock tree (but the two new sinks), TopMetal1 and TopVia1 unchanged | not applicable, ECO 1 is not applied to the grade | not applicable, revision 1 synthesized and laid out afresh | not applicable, revision 1 synthesized and laid out afresh | met |

## Current release

Release 1.8 is commit 37c3262. It changes two steps of the layout flow and lays out the 156 MHz
grade and the compact derivative again, with the RTL of release 1.7. A repair buffer that joins a
fence from outside it is now placed at the median of its driver and loads before legalization,
which took the compact derivative's lane read ports from 372 and 373 um of routed wire to 239 and
276 um ([run compact-ports18](runs/compact-ports18.rst)). The grade leaves out the spare clusters
whose every point of the rows within 90 um is also within 90 um of another cluster, which takes it
from 207 to 187 clusters and from 53.02% to 52.81% of the L ([run
g156-prune18](runs/g156-prune18.rst)). The base, revision 1 and the 512-word derivative come out
byte for byte as in release 1.7. No ECO or metal change of an earlier layout is left unused, and
ECO 1 runs on the base's layout as before.

Run signoff-release18, `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a fresh clone with an empty
build folder and home folder, built every level from the RTL in 132 minutes and ended SIGNOFF PASS
for all five levels, and every own check passed ([run signoff-release18](runs/signoff-release18.rst)).
The grade's parasitics check, which the sign-off failed on one tie net of release 1.7's grade, passes
on the new layout. CI passed on 37c3262 from a fresh clone with an empty home folder in 21 minutes
44 seconds, beside the release run, and on 2d1a69c, run alone, in 18 minutes 12 seconds. The later
commits change documents and records only.
[Khoper-EQ releases](doc/releases.rst) gives every release with its run and the hashes of its DEFs.

## What is closed and what is open

Closed: the design plan, the interface specification with revision 1, the integration notes, the
design review record, the bit-exact model and its vectors, the RTL at two lanes with its clock
gates, the testbenches, the constraints of the func and scan modes, the flow to GDS with spare
cells, and all five levels with their hand-off views. Every routed layout meets timing in both
modes at every corner, the DRC, antenna, IR-drop and power limits, and the read-port, scan,
four-state, power-up, gate-duty, split-reset and spare checks, but for the items below.

Open items listed in `signoff/pending`, the project's own rows, under which no sign-off check fails:

- Each 8PSK half has an error floor on some channels, the backward half on channels that decay from h[0] and the forward half on channels that rise from a small h[0], and the model's self-check stays failing on 7 of 14 noiseless bursts ([design plan, Tap sets for the two halves](doc/plan.rst#tap-sets-for-the-two-halves)).
- Six mutant survivors (8, 12, 20, 93, 100 and 107) are not proved to change no port, and the 512-word derivative leaves five, among them its own 20, whose proof against the derivative's RTL in `make mutant-proofs` ends undecided on the checker's budget. The proofs ran on release 1.1's RTL and were not run again on the mended RTL ([hand-made mutants, Survivors](tests/mutants/README.rst#survivors), [run sb512-first](runs/sb512-first.rst#benches-on-the-slow-macro-model)).

Open, not sign-off items:

- The 512-word derivative's balanced tree costs power: 12.09 mW at cadence 33 and 5.03 mW in the clock's buffers, inverters and gates, against release 1.5's 11.91 and 4.77 mW on the earlier RTL, listed in `signoff/pending` ([run sb512-tree](runs/sb512-tree.rst#what-missed-and-what-was-not-run)).
- Revision 1 exists at 138.67 MHz only, since ECO 1 was made on the base's layout and the grade is revision 0 ([design plan, 156 MHz speed grade](doc/plan.rst)).
- Metal density. The levels draw no fill, and the chip must fill their area. The kit's density rules were not run on the layouts of releases 1.7 and 1.8; release 1.2's base failed 14 of the 37 rules and release 1.6's 512-word derivative 11 ([run density-base12](runs/density-base12.rst), [run density-sb512](runs/density-sb512.rst)).

Weaknesses that fail no check:

- A core reset clears `reg_ack`, `reg_rdata` and `sb_rd_data` at once, as it clears `sb_ready`, so the master and the decoder see an asynchronous edge at those ports ([interface specification, Resets](doc/interface.rst#resets)).
- The split reset bench gives one reading flop the old value and the others the new one, for two groups of signals only, models no metastable output, and its take-back sweep starts from a hand-over deposited into the ownership flops; its second fabric reset needs `clk_fab` held low. No test places a hand-over at the third or fourth core edge after a fabric reset ([run rtl-mends17](runs/rtl-mends17.rst#not-checked)).
- The testbench's model of the forward tap file applies F, but every case's last burst has F = 0, so that part of the model was never seen to fail ([run rtl-mends17](runs/rtl-mends17.rst#not-checked)).
- The 512-word derivative's benches take a slow model of its SRAM, which was not compared with the kit's model cycle by cycle ([run sb512-first](runs/sb512-first.rst#benches-on-the-slow-macro-model)).
- The 512-word derivative's ports A and B of one macro may be busy in one cycle on different halves. The kit's datasheet gives the two ports no conflict handling, and the ownership rule that keeps them off the same word is asserted in simulation only, not proved ([interface specification, Soft-bit ownership](doc/interface.rst#soft-bit-ownership)).
- The 512-word derivative reads the identifier 0x4B455131 like the compact derivative, whose USF comes L cycles sooner ([integration notes, 512-word soft-bit derivative](doc/integration.rst#word-soft-bit-derivative)).
- The USF's delay of L cycles is checked on the correlator alone, not at the block's ports ([design plan, Read path](doc/plan.rst#read-path)).
- The 512-word derivative's clock skew is 0.192 ns against its 0.2 ns, on a tree balanced on estimates and trimmed by settings found over the eleven layouts of release 1.6, which were not tuned again on the mended RTL ([run sb512-tree](runs/sb512-tree.rst)).
- The 512-word derivative's 0.35 ns setup margin and the compact's and the other levels' 0.45 ns were sized on correlations of earlier layouts ([run compact-correlation](runs/compact-correlation.rst)).
- The compact derivative meets the core clock with +0.039 ns on the register bank's read, whose slack fell by 0.245 ns in the new layout through weak gates on longer wires, a path that the read-port mend does not touch ([run compact-ports18](runs/compact-ports18.rst)).
- The placement of a buffer that joins a fence from outside was seen on lane 1's buffer at the tree step and at global route only. In the new layouts no lane 0 buffer joins from outside at global route, as the one in release 1.7 did ([run compact-ports18](runs/compact-ports18.rst#not-checked)).
- The grade carries 187 spare clusters against the base's 207, so an ECO on it finds fewer spares near each register ([run g156-prune18](runs/g156-prune18.rst)).
- The compact's clock skew is 0.382 ns and the grade's 0.226 ns against the 0.2 ns asked of the tree builder, and no tree of their own or useful skew was tried ([run signoff-release18](runs/signoff-release18.rst)).
- The compact's level was not run alone again after its frozen start became a prerequisite ([run release15-confirm](runs/signoff-release15.rst#run-release15-confirm)).
- ECO 1's own power-up and gate-duty checks run on revision 0, and revision 1's RTL meets them only in the derivatives' runs ([design plan, Spare cells and ECOs](doc/plan.rst#spare-cells-and-ecos)).
- The grade's region step after global routing is kept out of the base's flow ([run g156-fence](runs/g156-closure.rst#run-g156-fence-commit-e8a9e75)).
- The testbench's register-access length check does not run at 6.410 ns ([testbench notes, Structure](tb/README.rst#structure)).
- ECO 1's two flops are on no scan chain, so its scan patterns do not test them ([design plan, Making an ECO](doc/plan.rst#making-an-eco)).
- A register-bank change takes many spares: ECO 1 uses 57 spares on the layout of release 1.7 and took gates up to 217 um from the middle of their loads, and the masks and nets that its wires change were not counted on this layout ([run signoff-release17](runs/signoff-release17.rst)).
- Every power figure is an estimate that leaves out about 0.5 mW of SRAM access power ([run power-base](runs/power-base.rst), [integration notes, Power](doc/integration.rst#power)).
- The SRAM wrappers' read-data gates rely on the SRAM holding its output between reads, which was not checked on the macro ([design plan, Power and clock tree](doc/plan.rst#power-and-clock-tree)).
- The base's core clock has 0.299 ns of skew against the 0.2 ns asked of the tree builder ([run signoff-release17](runs/signoff-release17.rst)).
- Hold is +0.072 ns at the fast corner in the base and revision 1 and +0.067 ns in the grade, thin against its 50 ps of uncertainty ([integration notes, Open items](doc/integration.rst#open-items)).
- The reset test of a trellis left running assumes that a TAPRF read runs the gated clock for seven cycles ([testbench notes, Tolerances and limits](tb/README.rst#tolerances-and-limits)).
- The rtl check rests 42 to 44 compare points of each level on random cycles, as the equivalence row gives them ([run signoff-release18](runs/signoff-release18.rst)).
- The hand-off SPEF is a nominal extraction, while the sign-off takes 1.12 and 0.88 times the capacitance ([integration notes, Corners](doc/integration.rst#corners)).
- The IR figure assumes the chip's TopMetal2 straps, and nothing has been timed flat against a chip ([integration notes, Supplies](doc/integration.rst#supplies)).
- The router lists 38 zero-width shorts where the notch's edge pins touch the obstruction over the notch, and the sign-off finds nothing there ([runs table](runs/README.rst)).

## Using it

The project needs the machine's sign-off command `signoff`, which judges the design and which CI
calls, the synthesis, layout, equivalence and netlist simulation programs, Verilator for the RTL
benches, OpenROAD and ImageMagick for pictures, and Python 3. [tools/README.rst](tools/README.rst)
names the program that runs each step, with its version.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI run, which calls `make ci` with `THREADS=4` |
| `make ci` | sign-off lock, design, bench, mutants and coverage, synthesis through placement with its checks, the equivalence proof and the scan shift, the four-state, power-up, gate-duty, TAPRF reset and split reset checks with their negative runs, the sign-off's early checks on the placed DEF, revision 1's bench, equivalence and early checks (`make eco1-ci`), the lock, design and early checks of the grade and both derivatives on their synthesized netlists (`make level-ci`), the 512-word derivative's two-cycle-read and USF-delay checks with their negative runs, and its soft-bit ownership negative run |
| `make sizing` | synthesis at 2, 4 and 8 lanes with cell counts |
| `make place` | the layout through placement, its timing and its picture |
| `make gds` | clock trees, routing, fill and the merged GDS, copied to `build/khoper_eq/` |
| `make clock-tree` | cells, levels, insertion and skew of each clock tree, and slack, at both corners (`TREE_ODB` names the layout, `TREE_PARASITICS=spef` reads the sign-off's parasitics) |
| `make clock-skew`, `make clock-skew-negative` | the routed trees' skew over every register clock pin on the sign-off's parasitics at both corners, held to the level's `CLOCK_SKEW_LIMIT` at the slow corner (0.2 ns for the 512-word derivative), and the check on a table with one register made 0.25 ns late, which must fail |
| `make tree-picture` | the core clock's leaves coloured by their arrival, after `make clock-skew` |
| `make power-groups` | the sign-off's power by kind of cell and by unit |
| `make route-picture` | the routed picture at the top of this page (OpenROAD, then ImageMagick's `convert`) |
| `make congestion-picture` | the placed layout with the gcells that global routing left over capacity (`build/.../layout/congestion.png`) |
| `make mutant-proofs`, `make mutant-proof-negative` | equivalence proofs of the surviving mutants against the RTL, and of the 512-word derivative's survivor 20 against its own RTL, and the negative run on mutant 94 |
| `make signoff` | the whole build from the RTL to GDS and views, the whole sign-off and `make signoff-scripts`, then the same for ECO 1 (`make eco1-signoff`), the grade (`make signoff-level GRADE=g156`) and both derivatives (`make signoff-level DERIVATIVE=compact`, `DERIVATIVE=sb512`) |
| `make ... GRADE=g156` | any step of the base's flow and checks for the grade, into `build/khoper_eq_g156/` (for example `make gds views GRADE=g156`) |
| `make ... DERIVATIVE=compact` | any step for the compact derivative, into `build/khoper_eq_compact/`, after `make eco1-sources` (for example `make gds views DERIVATIVE=compact`, or `make outline DERIVATIVE=compact` for its outline) |
| `make ... DERIVATIVE=sb512` | any step for the 512-word derivative, into `build/khoper_eq_sb512/`, after `make eco1-sources` and `make derivative-sources DERIVATIVE=sb512`, which write its sources and design description |
| `make level-ci GRADE=g156`, `make level-ci DERIVATIVE=compact` | a level's lock, design and early checks on its synthesized netlist, as CI runs them |
| `make two-cycle-read-negative DERIVATIVE=sb512` | revision 1 with the define on two mutants of the two-cycle read (read enable held, capture one edge early), each of which the benches must stop |
| `make port-ownership-negative DERIVATIVE=sb512` | the ownership run on revision 1 with the define, which must pass, and on three copies that break the soft-bit ownership (take-back skipped, port B always enabled, hand-over without OWNER), each of which its assertion at the macro pins must stop |
| `make usf-delay`, `make usf-delay-negative` | the 512-word derivative's USF correlator against the base's, the same results min(L, 36) cycles later, and the negative run on a correlator that stops one USF bit early |
| `make timing-correlation` | the flow's setup slack against the sign-off's for each clock's 200 worst endpoints on a signed-off layout, into `runs/` |
| `make eco1-gds`, `make eco1-views`, `make eco1-signoff` | ECO 1 on the base's routed database (patched sources, resynthesized netlist, the patch on the spares, its routing, GDS and views) in `build/khoper_eq_eco1/`, and its sign-off with `signoff/khoper_eq_eco1.toml` followed by the own checks of its layout (`make eco1-signoff-scripts`) |
| `make eco1-paths` | setup and hold at both corners in both modes on the paths that ECO 1 touched (with `eco1-paths-negative`) |
| `make eco1-equivalence`, `make eco1-bench-negative`, `make eco1-fanout-negative` | the resynthesized netlist against the patched RTL (with `-negative`), the revision-1 bench on the base RTL, which must fail, and the ECO's fanout guard on a limit of 2, which must stop |
| `make signoff-scripts` | the project's own checks of the routed layout (scan shift, four-state, floorplan and read ports, stage timing with port-register clock arrival, views, power-up, gate duty and clock skew) |
| `make density` | the kit's density rules on `build/khoper_eq/final.gds` (or `DENSITY_GDS`), with a table by layer in `build/density/table.txt` (for the 512-word derivative, `make density DERIVATIVE=sb512` into its own folder), failing on any marker or unread report |
| `make views`, `make views-check` | the hand-off views in `build/khoper_eq/views/` and their read-back (with `views-check-negative`) |
| `make scan-shift`, `make four-state`, `make power-up` | the scan-shift and four-state simulations, and power-up with both resets low from time 0 and eight random two-state starts, every register with a reset value read back, each with a `-negative` run |
| `make gate-duty`, `make activity` | the duty of every gated clock in the workload run against `tests/gates/duty_limits.txt` (with a `-negative` run), and each register's change rate in that run, from toggle coverage of the RTL |
| `make reset-taprf-negative` | the TAPRF reset bench on the RTL, which must pass, and on sign-off mutant 16, which must fail |
| `make reset-split`, `make reset-split-negative` | the split reset bench, which gives the flops that read a signal another domain's reset changed between edges the old and the new value at one edge, and sweeps a fabric reset across a take-back's acknowledge, on the RTL and on three copies with the unmended reset wiring or overrun condition, each of which must fail |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/`, and with `--check` runs the model's self-checks |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | design plan, interface specification, integration notes, design review record and releases |
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `tb/` | testbench and its notes |
| `model/` | reference model and vector generator |
| `tests/` | generated vectors in `tests/cases/`, hand-made mutants and the smaller benches and limits of the checks |
| `constraints/` | SDC by mode and interface, and the clock periods of each speed grade |
| `flow/` | floorplan, pins, grid, scan, spare-cell, placement and ECO scripts, and each level's settings |
| `eco/` | ECO 1, with its patches of the RTL and the bench, the change as logic between the base's registers, its hookup and make rules |
| `scripts/` | checks, cell counts, outline and pictures |
| `signoff/` | sign-off limits, the configurations of the five levels, their common settings, modes and power feed points, and the pending list |
| `tools/` | everything specific to the synthesis, layout, equivalence and simulation programs |
| `runs/` | table and records of the runs |
