# Khoper-EQ

Khoper-EQ is the EDGE burst equalizer and blind USF detector of a multimode handset modem, built
as one flat hard macro on IHP SG13G2, so its sign-off timing is the flat timing. It takes bursts
from the digital front end one sample per symbol and classifies each as GMSK or 8PSK from its
training sequence. A trellis of two branch-metric lanes around a flip-flop tap file equalizes
both halves and writes 5-bit max-log soft bits into four soft-bit buffers, one per receive
timeslot. When a radio block of four bursts is complete, the block posts its USF and hands the
buffer to the channel decoder, which reads it on its own 104 MHz clock.

Five levels are signed off. The base (`khoper_eq`) runs its core at 138.67 MHz in an L. Revision 1
(`khoper_eq_eco1`) is ECO 1 on the base's layout, in metal and vias only. The 156 MHz grade
(`khoper_eq_g156`) is the base's RTL laid out again with the same footprint and pins. The compact
derivative (`khoper_eq_compact`) is revision 1 at 138.67 MHz in a rectangle about a third smaller,
for chips with a rectangular slot. The 512-word soft-bit derivative (`khoper_eq_sb512`) is
revision 1 with its soft bits in two 512-word SRAMs instead of four 256-word ones, for chips that
take fewer and larger macros.

<img src="runs/route_release12.png" width="35%" alt="Routed layout of the 138.67 MHz base (run signoff-release12)">

The routed base, 1,709.76 x 1,746.36 um with the notch for the front end at the northeast (run
signoff-release12). The [runs table](runs/README.rst) lists the pictures of the other levels.

## Targets

A level is signed off only when the machine's `signoff` command ends SIGNOFF PASS on it, and all
five are. The base's and revision 1's figures come from run signoff-release12 (commit 86704f0),
the grade's from run signoff-release13 (commit e8a9e75), the compact derivative's from run
signoff-release14 (commit dca217f) and the 512-word derivative's from run signoff-release16
(commit 8ef76bc), unless the row names another run. Each later release rebuilds the earlier
levels' routed DEFs bit-identical. The design plan in `doc/` derives each level, and the run
records under `runs/` give every figure with the reports it came from.

| target | specification | `khoper_eq` | `khoper_eq_eco1` | `khoper_eq_g156` | `khoper_eq_compact` | `khoper_eq_sb512` | state |
|---|---|---|---|---|---|---|---|
| core clock | 7.211 ns (138.67 MHz), slow corner, 5% OCV | setup slack +0.448 ns in func mode, +0.298 ns over both modes (scan enable path) | +0.448 ns in func mode, +0.298 ns over both modes | 6.410 ns (156.0 MHz), setup slack +0.123 ns in func mode and over both modes | setup slack +0.181 ns in func mode and over both modes | setup slack +0.815 ns in func mode and over both modes | met |
| fabric clock | 9.615 ns (104 MHz) | met at every corner in both modes | met | met at every corner in both modes | met at every corner in both modes | met at every corner in both modes | met |
| hold | at slow and fast, 50 ps uncertainty | +0.074 ns (fast corner) | +0.074 ns | +0.075 ns (fast corner) | +0.079 ns (fast corner) | +0.118 ns (fast corner) | met |
| core clock skew (design plan) | 0.2 ns over every register clock pin, slow corner, the sign-off's parasitics (`make clock-skew`) | 0.317 ns (0.112 ns fast), not held to it | 0.317 ns, not held to it | 0.550 ns, not held to it | 0.501 ns, not held to it | 0.163 ns (0.084 ns fast), held to it (run sb512-tree) | met for the 512-word derivative |
| modes | functional, and scan shift at 50 MHz | scan setup +0.298 ns, hold +0.074 ns | the same | scan setup +0.215 ns (scan_en under the crossing bound of 6.410 ns) | scan setup +0.728 ns, hold +0.079 ns | scan setup +1.105 ns, hold +0.118 ns | met |
| port budgets | 2.6, 2.9 and 4.3 ns against the mean clock arrival | sdc, clocks and slack checks pass, port registers' clock arrival spread 86 ps in func mode | the same | sdc, clocks and slack checks pass, port registers' clock arrival spread up to 0.53 ns (register port, slow corner), sign-off port skew 0.38 ns | sdc, clocks and slack checks pass, port registers' clock arrival spread up to 0.51 ns (register port, slow corner, the project's report), sign-off port skew 0.06 ns in func mode and 0.34 ns in scan mode | sdc, clocks and slack checks pass, sign-off port skew 0.08 ns (clk_core) and 0.02 ns (clk_fab) | met |
| outline | L with a NE notch of about 0.4 W x 0.45 H, die at most 3,006,000 um2 | die 1,709.76 x 1,746.36 um (2,985,856 um2), core 1,700.16 x 1,738.80 um, notch 680.16 x 782.46 um from the core's corner, no drawn shape in the notch | unchanged (frozen check) | the base's (frozen check of ports, pins, pin order and outline) | own limit of a rectangle with a die of at most 2,000,000 um2, die 1,630.08 x 1,198.26 um (1,953,261 um2), core 1,620.48 x 1,190.70 um, the base's ports (frozen check) | own limit of a rectangle with a die of at most 1,860,000 um2, die 1,595.52 x 1,130.22 um (1,803,289 um2), core 1,585.92 x 1,122.66 um, the base's ports (frozen check) | met |
| starting utilization | 52% | 52.28% over the L as first placed with spares, 55.45% routed without fill | unchanged | 52.57% first placed with spares, 55.70% routed | own target of at least 65%, 65.37% of the core as first placed with spares, 69.89% routed | own target of at least 65%, 65.73% as first placed with spares, 71.06% routed | met |
| layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | Metal1 rails, Metal5 stripes over the logic and the SRAMs, TopMetal1 stripes, no shape on TopMetal2 | the same | the same, LEF abstract equal to the base's but for antenna figures | the same, supply stripes over the whole height | the same, supply stripes over the whole height | met |
| static IR drop | 3% per rail | 0.044% on VDD, 0.100% on VSS | 0.044% on VDD, 0.100% on VSS | 0.065% on VDD, 0.055% on VSS | 0.034% on VDD, 0.035% on VSS | 0.039% on VDD, 0.032% on VSS | met |
| read port to lane | 350 um of wire | routed wire along the logic, lanes 320 and 331 um, DFE term 87 and 136 um | unchanged | lanes 347 and 302 um, DFE term 130 and 254 um | lanes 266 and 338 um, DFE term 109 and 197 um | routed wire along the logic, lanes 268 and 319 um, DFE term 190 and 261 um | met |
| DRC, LVS, antennas | clean, no waiver | pass, and the kit's density rules, which the DRC leaves out, fail 14 of 37 (run density-base12) | pass | pass, density not run | pass, density not run | pass, and the density rules fail 11 of 37 (run density-sb512) | met, density open |
| burst latency | 64 / N_LANES + 7 cycles a step, at most 5,000 cycles at two lanes | 4,816 cycles | 4,816 cycles | 4,816 cycles (30.9 us at 156 MHz) | 4,816 cycles | 4,816 cycles, and the USF L cycles later (at most 36) | met |
| power (project goal) | at most 32.0 mW at the workload (cadence 33), typical corner | 12.33 mW | 12.35 mW | 13.19 mW | 12.07 mW | 12.19 mW | met |
| size | about 31,000 cells, 2 to 8 lanes, ceiling 62,000 | 35,352 cells synthesized at two lanes, and 185 spare clusters (3,145 cells) | 35,309 cells resynthesized from the patched RTL | 35,788 cells synthesized at 6.410 ns, and 185 spare clusters | 35,309 cells, revision 1 synthesized afresh, and 162 spare clusters | 34,960 cells, revision 1 with the 512-word store, and 172 spare clusters | met |
| bit-exact results | against the model | every bench run passes, coverage 98.8% of lines and 97.6% of branches with the TAPRF reset bench, 98.6% and 97.3% by the testbench alone | every run of the revision-1 bench passes, the new `+test=mixed` too, with the same coverage | every bench run passes at 6.410 ns, coverage 98.8% of lines and 97.6% of branches | every run of the revision-1 bench passes, `+test=mixed` too, coverage 98.8% of lines and 97.6% of branches | every run of the revision-1 bench passes, `+test=mixed` too, coverage 98.8% of lines and 97.6% of branches | met |
| gate level | bench on the synthesized and routed netlists | 22 of 22 items pass | 24 of 24 items pass | 22 of 22 items pass | 24 of 24 items pass | 24 of 24 items pass | met |
| mutants | 85% of 30, 70% of 20 | 27 of 30 and 17 of 20 caught (26 of 30 by the testbench alone) on the mended RTL (run mutants-mend), 6 survivors, each listed below | the same draw and result on the patched RTL | the same draw at 6.410 ns, 27 of 30 and 17 of 20 caught (26 of 30 by the testbench alone), the same six survivors | the revision-1 draw, 27 of 30 and 17 of 20 caught, the same six survivors | its own draw on the mended RTL, 27 of 30 and 18 of 20 caught (run mutants-mend), survivors 8, 12, 99 and 106 (the base's 8, 12, 100 and 107) and its own 20, which holds the port A timeslot mux on the correlator's timeslot, equal to the packer's in every reachable state | met, survivors listed |
| equivalence | netlist equal to the RTL | equiv and rtl checks pass (36 of 22,595 points rest on random cycles) | equiv against the resynthesized netlist and rtl against the patched RTL pass (37 of 22,601 points on random cycles) | equiv and rtl checks pass (40 of 22,595 points on random cycles) | equiv and rtl checks pass (37 of 22,601 points on random cycles) | equiv and rtl checks pass (43 of 21,855 points on random cycles) | met |
| scan and reset | chains shift, no control output unknown after reset | 8 chains (six of 972 flops, one of 971 and one of 192) shift, four-state passes on the routed netlist | the same chains shift, the two new flops are on no chain | 8 chains (972 x 6, 971, 192) shift, four-state and power-up pass | 8 chains (973 x 6, 967, 192) shift with revision 1's two flops on chain 2, four-state and power-up (revision 1) pass | 8 chains (966 x 6, 963, 192) shift with revision 1's two flops on chain 3, four-state and power-up (revision 1) pass | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views` and read back by `make views-check` | built from ECO 1's database by `make eco1-views` and read back | built by `make views GRADE=g156` and read back | built by `make views DERIVATIVE=compact` and read back | built by `make views DERIVATIVE=sb512` and read back | met |
| spare cells (project target) | a whole cluster within 100 um of every register | 185 clusters, 48,000 um2, farthest register 98.07 um | 57 spares in use | 185 clusters, farthest register 97.30 um | 162 clusters, 42,032 um2, farthest register 90.72 um | 172 clusters, 44,627 um2, farthest register 89.69 um | met |
| ECO goals (revision 1) | no cell added or moved, metal and vias only | | cells added 0, moved 0, removed 0, resized 0, and ports, pins, outline, placement, base layers, clock tree (but the two new sinks), TopMetal1 and TopVia1 unchanged | not applicable, ECO 1 is not applied to the grade | not applicable, revision 1 synthesized and laid out afresh | not applicable, revision 1 synthesized and laid out afresh | met |

## Current release

Release 1.6 is commit 8ef76bc. It gives the 512-word derivative a designed core clock tree and
lays that level out again: its clock skew over every register clock pin reads 0.163 ns at the
slow corner on the sign-off's parasitics, against 0.468 ns in release 1.5, with hold at
+0.118 ns and setup at +0.815 ns ([run sb512-tree](runs/sb512-tree.rst), [design plan, Clock
tree of the 512-word derivative](doc/plan.rst#clock-tree-of-the-512-word-derivative)). Run
signoff-release16, `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a fresh clone, ended
SIGNOFF PASS for all five levels, lock included, and the project's own checks of the five layouts
passed in the same run ([run signoff-release16](runs/signoff-release16.rst)). It rebuilds the
four other routed DEFs bit-identical to release 1.5's. CI passed on 8ef76bc in 19 minutes 33
seconds, and on 89eddba, run alone, in 15 minutes 40 seconds. The later commits change records,
documents, the pending list's key for the derivative's power, the post-route trim, which stays
off, and the form of the balancing script, whose layout rebuilds bit-identical, so no released
layout changes. [Khoper-EQ
releases](doc/releases.rst) gives every release with its run and the hashes of its DEFs.

## What is closed and what is open

Closed: the design plan, the interface specification with revision 1, the integration notes, the
design review record, the bit-exact model and its vectors, the RTL at two lanes with its clock
gates, the testbenches, the constraints of the func and scan modes, the flow to GDS with spare
cells, and all five levels with their hand-off views. Every routed layout meets timing in both
modes at every corner, the DRC, antenna, IR-drop and power limits, and the floorplan, read-port,
scan, four-state, power-up, gate-duty and spare checks.

Open sign-off items, each listed in `signoff/pending`:

- Each 8PSK half has an error floor on some channels, the backward half on channels that decay from h[0] and the forward half on channels that rise from a small h[0], and the model's self-check stays failing on 7 of 14 noiseless bursts ([design plan, Tap sets for the two halves](doc/plan.rst#tap-sets-for-the-two-halves)).
- Six mutant survivors (8, 12, 20, 93, 100 and 107) are not proved to change no port, and the 512-word derivative leaves five, among them its own 20, whose proof against the derivative's RTL in `make mutant-proofs` ends undecided on the checker's budget ([hand-made mutants, Survivors](tests/mutants/README.rst#survivors), [run sb512-first](runs/sb512-first.rst#benches-on-the-slow-macro-model)).

Open, not sign-off items:

- The 512-word derivative's balanced tree costs power: 12.19 mW at cadence 33 against release 1.5's 11.91 mW (5.42 against 5.23 mW at cadence 512), and 5.03 mW in the clock's buffers, inverters and gates against 4.77 mW, listed in `signoff/pending` ([run sb512-tree](runs/sb512-tree.rst#what-missed-and-what-was-not-run)).
- Revision 1 exists at 138.67 MHz only, since ECO 1 was made on the base's layout and the grade is revision 0 ([design plan, 156 MHz speed grade](doc/plan.rst)).
- Metal density. The base fails 14 of the kit's 37 density rules and the 512-word derivative 11, because they draw no fill, and the chip must fill its area ([run density-base12](runs/density-base12.rst), [run density-sb512](runs/density-sb512.rst)). The rules were not run on the grade or on the compact derivative.

Weaknesses that fail no check:

- The 512-word derivative's benches take a slow model of its SRAM, which was not compared with the kit's model cycle by cycle ([run sb512-first](runs/sb512-first.rst#benches-on-the-slow-macro-model)).
- The 512-word derivative's ports A and B of one macro may be busy in one cycle on different halves. The kit's datasheet gives the two ports no conflict handling, and the ownership rule that keeps them off the same word is asserted in simulation only, not proved ([interface specification, Soft-bit ownership](doc/interface.rst#soft-bit-ownership)).
- The 512-word derivative reads the identifier 0x4B455131 like the compact derivative, whose USF comes L cycles sooner ([integration notes, 512-word soft-bit derivative](doc/integration.rst#word-soft-bit-derivative)).
- The USF's delay of L cycles is checked on the correlator alone, not at the block's ports ([design plan, Read path](doc/plan.rst#read-path)).
- The 512-word derivative's 0.35 ns setup margin was not tested at its edge, and its lane 1 read port has 342.9 um along the logic against 350 um, 21 um more than in release 1.5, with its routed utilization 0.06 points higher ([run sb512-first](runs/sb512-first.rst#not-checked), [run signoff-release16](runs/signoff-release16.rst)).
- The 512-word derivative's tree was balanced on estimates and trimmed by settings found over eleven layouts, and its skew moved between 0.157 and 0.242 ns with small changes; a post-route trim and a non-default rule were tried and left out ([run sb512-tree](runs/sb512-tree.rst)).
- The compact's lane 1 read port has 338.4 um of routed wire against 350 um, a margin of 11.6 um, and its 0.45 ns repair margin was sized on one path ([run compact-margin](runs/compact-closure.rst#run-compact-margin-commit-8c250dd)).
- The compact's clock skew is 0.48 ns against the 0.2 ns asked of the tree builder, and its port registers get their clock up to 0.51 ns apart ([run signoff-release14](runs/signoff-release14.rst)).
- The compact's level was not run alone again after its frozen start became a prerequisite ([run release15-confirm](runs/signoff-release15.rst#run-release15-confirm)).
- ECO 1's own power-up and gate-duty checks run on revision 0, and revision 1's RTL meets them only in the derivatives' runs ([design plan, Spare cells and ECOs](doc/plan.rst#spare-cells-and-ecos)).
- The grade's lane 0 read port has 2.9 um of margin, and its region step after global routing is kept out of the base's flow ([run g156-fence](runs/g156-closure.rst#run-g156-fence-commit-e8a9e75)).
- The grade's core tree has 0.50 ns of skew and a sign-off port skew of 0.38 ns, and no tree of its own or useful skew was tried ([run signoff-release13](runs/signoff-release13.rst), [grade runs, Not run](runs/g156-closure.rst#not-run)).
- The testbench's register-access length check does not run at 6.410 ns ([testbench notes, Structure](tb/README.rst#structure)).
- ECO 1 changes nine of the eleven metal and via masks and extends 14 base nets on Metal4 and Metal5 ([run eco1-route](runs/eco1-route.rst), [run signoff-release12](runs/signoff-release12.rst)).
- ECO 1's two flops are on no scan chain, so its scan patterns do not test them ([design plan, Making an ECO](doc/plan.rst#making-an-eco)).
- A register-bank change takes many spares, and ECO 1 took gates up to 162 um from the middle of their loads ([run signoff-release12](runs/signoff-release12.rst)).
- Every power figure is an estimate that leaves out about 0.5 mW of SRAM access power ([run power-base](runs/power-base.rst), [integration notes, Power](doc/integration.rst#power)).
- The SRAM wrappers' read-data gates rely on the SRAM holding its output between reads, which was not checked on the macro ([design plan, Power and clock tree](doc/plan.rst#power-and-clock-tree)).
- The base's core clock has 0.30 ns of skew against the 0.2 ns asked of the tree builder ([run signoff-release12](runs/signoff-release12.rst)).
- Hold is +0.074 ns at the fast corner (+0.075 ns in the grade), thin against its 50 ps of uncertainty ([integration notes, Open items](doc/integration.rst#open-items)).
- The reset test of a trellis left running assumes that a TAPRF read runs the gated clock for seven cycles ([testbench notes, Tolerances and limits](tb/README.rst#tolerances-and-limits)).
- The rtl check rests 36 to 43 compare points of each level on random cycles, as the equivalence row gives them ([run signoff-release12](runs/signoff-release12.rst), [run signoff-release13](runs/signoff-release13.rst)).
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
