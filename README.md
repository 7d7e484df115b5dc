# Khoper-EQ

Khoper-EQ is the EDGE burst equalizer and blind USF detector of a multimode handset modem, built
as one flat hard macro on IHP SG13G2. It takes bursts from the digital front end one sample per
symbol, classifies each as GMSK or 8PSK from its training sequence, equalizes both halves with a
trellis of two branch-metric lanes around a flip-flop tap file, and writes 5-bit max-log soft bits
into four soft-bit buffers, one per receive timeslot. When a radio block of four bursts is
complete it posts the block's USF and hands the buffer to the channel decoder, which reads it on
its own 104 MHz clock. The core runs at 138.67 MHz.

![Routed layout of release 1.1 (run signoff-release11)](runs/route_release11.png)

**Release 1.1** is commit ed4e721 (tag release-1.1). It is the same block as release 1.0 with
every register group that changes rarely behind a clock gate of its own, a designed core clock
tree and an outline derived again from the smaller netlist. The block is **signed off** at that
commit: run signoff-release11, `make signoff` on a fresh clone of ed4e721 with an empty build
folder and an empty home folder, ended SIGNOFF PASS, and the project's own checks of the routed
layout passed in the same run. Power at the workload fell from 49.41 to 12.19 mW against a goal
of at most 32.0 mW. Later commits change only documents, run records and the wording of the
pending list.

**Release 1.0** is commit fa97eab (tag release-1.0), signed off by run signoff-final, and it
still rebuilds from its own commit.

The RTL was frozen at commit dbe4cc6 (design plan, RTL freeze). Two changes followed it: the DFE
term's read stage for a failing floorplan check (release 1.0), and the clock gates of release
1.1. Both were reviewed as the design review record describes. The block is one flat level, so
the sign-off timing is the flat timing.

## Targets

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 7.211 ns (138.67 MHz), slow corner, 5% OCV | setup slack +0.300 ns over both modes and all corners, routed and extracted | signoff-release11, ed4e721 | met |
| fabric clock | 9.615 ns (104 MHz) | met at every corner in both modes (sign-off slack check) | signoff-release11, ed4e721 | met |
| hold | at slow and fast, 50 ps uncertainty | +0.062 ns (fast corner, both modes) | signoff-release11, ed4e721 | met |
| modes | functional and scan shift at 50 MHz | scan setup +0.519 ns, hold +0.062 ns | signoff-release11, ed4e721 | met |
| port budgets | 2.6, 2.9 and 4.3 ns against the mean clock arrival | sdc, clocks and slack checks pass; the port registers' clock arrival spreads by 98 ps at most | signoff-release11, ed4e721 | met |
| outline | L, NE notch of about 0.4 W x 0.45 H; die at most 3,006,000 um2 | core 1,700.16 x 1,682.10 um, die 1,709.76 x 1,689.66 um (2,888,913 um2), notch 680.16 x 756.00 um from the core's corner; no drawn shape in the notch | signoff-release11, ed4e721 | met |
| starting utilization | 52% | 51.98% over the L as first placed, 55.20% routed (without fill) | signoff-release11 (own checks of the same run), ed4e721 | met |
| layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | Metal1 rails, Metal5 stripes over the logic and the SRAMs, TopMetal1 stripes; no shape on TopMetal2 | signoff-release11, ed4e721 | met |
| static IR drop | 3% per rail | 0.051% on VDD, 0.070% on VSS, at 12.19 mW | signoff-release11, ed4e721 | met |
| read port to lane | 350 um of wire | routed wire along the logic: lanes 294 and 289 um, DFE term 56 and 305 um | signoff-release11 (own checks of the same run), ed4e721 | met |
| DRC, LVS, antennas | clean, no waiver | DRC, LVS and antennas pass | signoff-release11, ed4e721 | met |
| burst latency | 64 / N_LANES + 7 cycles a step, at most 5,000 cycles at two lanes | 4,816 cycles | signoff-release11, ed4e721 | met |
| power (project goal) | at most 32.0 mW at the workload (cadence 33), typical corner | 12.19 mW; 5.72 mW at the real-time cadence of 512 (no goal) | signoff-release11, ed4e721; the 512 figure from the power check with -D cadence=512 on the bit-identical layout of signoff-gated2, e754f89 | met |
| size | about 31,000 cells, 2 to 8 lanes; ceiling 62,000 | 35,352 cells synthesized at two lanes, 232 of them clock gates | signoff-release11, ed4e721 | met |
| bit-exact results | against the model | every bench run passes on the RTL; coverage 98.8% of lines and 97.6% of branches with the TAPRF reset bench, 98.6% and 97.3% by the testbench alone | signoff-release11, ed4e721 | met |
| gate level | bench on the synthesized and routed netlists | 22 of 22 items pass | signoff-release11, ed4e721 | met |
| mutants | 85% of 30, 70% of 20 | 27 of 30 and 17 of 20 caught with the TAPRF reset bench (26 of 30 by the testbench alone); 6 survivors, each answered below | signoff-release11, ed4e721 | met, survivors listed |
| equivalence | netlist equal to the RTL | equiv and rtl checks pass (37 of 22,595 points rest on random cycles) | signoff-release11, ed4e721 | met |
| scan and reset | chains shift; no control output unknown after reset | 8 chains of 972 (five), 971, 971 and 192 flops shift through every gate; four-state passes on the routed netlist; power-up from eight random starts reads every reset value | signoff-release11 (own checks of the same run), ed4e721 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views` and read back by `make views-check` | signoff-release11 (own checks of the same run), ed4e721 | met |

## Power, release 1.0 against 1.1

The sign-off's power check at the typical corner, sorted by `make power-groups` (runs
power-base and signoff-release11). The cadence-512 columns come from the power check alone with
`-D cadence=512 -D watchdog_us=25000`, on power-base's layout and on signoff-gated2's, whose DEF
is bit-identical to signoff-release11's. The SRAM figures leave out most of their access energy
(see below).

| kind | 1.0, cadence 33 | 1.1, cadence 33 | 1.0, cadence 512 | 1.1, cadence 512 |
|---|---|---|---|---|
| flip-flops | 32.46 mW | 4.86 mW | 18.66 mW | 1.59 mW |
| clock buffers and inverters | 14.72 mW | 4.61 mW | 9.38 mW | 3.42 mW |
| clock gates | 0.01 mW | 0.53 mW | 0.00 mW | 0.48 mW |
| SRAMs | 0.04 mW | 0.04 mW | 0.01 mW | 0.01 mW |
| other logic | 2.18 mW | 2.15 mW | 0.23 mW | 0.23 mW |
| total | 49.41 mW | 12.19 mW | 28.28 mW | 5.72 mW |

| unit (cadence 33) | 1.0 | 1.1 |
|---|---|---|
| u_regs, register bank | 13.05 mW | 0.70 mW |
| clock trunk | 6.30 mW | 2.27 mW |
| u_trellis.u_acs_merge | 4.69 mW | 1.02 mW |
| u_trellis, lanes and step control | 4.52 mW | 4.19 mW |
| u_chan_est with its derotator | 3.79 mW | 0.27 mW |
| u_trellis.u_tap_rf | 3.54 mW | 0.70 mW |
| u_ctrl | 2.93 mW | 0.24 mW |
| u_trellis.u_dfe_term | 2.92 mW | 0.38 mW |
| u_usf_corr | 1.48 mW | 0.03 mW |
| u_soft_pack | 1.30 mW | 0.19 mW |

The core clock tree, routed, at the slow corner (runs cts-designed and signoff-release11):

| figure | 1.0 | 1.1 |
|---|---|---|
| levels, port to registers | 19 to 26 | 14 to 16 |
| buffers and inverters, of them drive 1 | 1,556, 103 | 2,876, 0 |
| clock gates | 1 | 226 (and 6 on clk_fab) |
| insertion to the registers | 2.02 to 2.28 ns | 1.70 to 1.96 ns |
| skew over the registers | 0.26 ns | 0.26 ns |
| hold slack at the fast corner (sign-off) | +0.050 ns | +0.062 ns |
| clock tree power at the workload | 14.72 mW | 4.61 mW |

## What is closed and what is open

Closed: the specification (the design plan, the interface specification and the integration
notes in `doc/`), the design review record, the bit-exact model and its vectors, the RTL at two
lanes with its clock gates, the testbench, constraints for the func and scan modes, the flow to
GDS and the hand-off views. The routed layout meets timing in both modes at every corner, the
DRC, antenna, IR-drop and power limits, and the floorplan, read-port, scan, four-state,
power-up and gate-duty checks.

Open, each listed in `signoff/pending`:

- The backward 8PSK half has an error floor on channels that decay from h[0] (design plan, Tap
  sets for the two halves). The model's self-check shows it and stays failing.
- Six mutant survivors of the final draw are not proved to change no port. Four of them (9,
  13, 92 and 99) only leave a clock gate open more often, which `make gate-duty-negative`
  catches. Mutant 20 changes only the burst buffer's enable pins, and 106 loads a survivor entry
  that nothing reads before the bank swap. The proofs end undecided or compare the SRAMs only as
  boxes (`make mutant-proofs`). The proofs' negative run on mutant 94 ends not equivalent, as it
  must (`make mutant-proof-negative`). `tests/mutants/README.rst` gives each argument.

Weaknesses that fail no check:

- Every power figure is an estimate. The SRAMs' Liberty models carry their access energy under
  conditions on the enable pins, which the power check weighs as if the enables were
  independent, so it reports 0.04 mW where the workload's access counts give about 0.54 mW
  (run power-base).
- The wrappers' read-data gates rely on the SRAM holding its output between reads, as the kit's
  model does. The macro itself was not checked for it.
- The tree builder is asked for 0.2 ns of skew and gives 0.26 ns behind the gates. Every timing
  check passes with it.
- Hold slack is +0.062 ns at the fast corner, thin against the 50 ps uncertainty already in it.
- Setup slack at the slow corner is +0.300 ns, on the register bank's read multiplexer, whose
  repair varies from run to run (run cts-designed).
- The reset test for a trellis left running assumes that a TAPRF read runs the gated clock for
  seven cycles (testbench notes, Tolerances and limits).
- The rtl check rests 37 of 22,595 compare points on random cycles.
- The hand-off SPEF is a nominal extraction, and the kit's extraction rules are nominal only
  (the sign-off takes max and min RC as 1.12 and 0.88 times the capacitance).
- The IR figure assumes the chip's TopMetal2 straps described in the integration notes, and
  nothing has been timed flat against a chip.
- The DRC run does not check metal density.
- The router's last pass after antenna repair lists 38 zero-width shorts where the pins on the
  notch's edges touch the routing obstruction over the notch. The sign-off's routing, DRC and
  LVS checks find nothing there.

## Using it

The tools are the sign-off command `signoff`, which judges the design and is needed for CI,
the synthesis, layout and equivalence programs named in the tool notes under `tools/`, a Verilator build for
simulation, OpenROAD for pictures, and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI run, which calls `make ci` |
| `make ci` | sign-off lock, design, bench, mutants and coverage; synthesis through placement with its checks, the equivalence proof and the scan shift; four-state, power-up, gate duty and TAPRF reset checks, each with its negative run; sign-off early checks on the placed DEF |
| `make sizing` | synthesis at 2, 4 and 8 lanes with cell counts |
| `make place` | the layout through placement, its timing and its picture |
| `make gds` | clock trees, routing, fill and the merged GDS, copied to `build/khoper_eq/` |
| `make clock-tree` | cells, levels, insertion and skew of each clock tree, and slack, at both corners (`TREE_ODB` names the layout) |
| `make power-groups` | the sign-off's power by kind of cell and by unit |
| `make route-picture` | the routed picture at the top of this page (OpenROAD, then ImageMagick's `convert`) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants against the RTL (with `mutant-proof-negative`) |
| `make signoff` | the whole build from the RTL to GDS and the views, the whole sign-off run, then `make signoff-scripts` |
| `make signoff-scripts` | the project's own checks of the routed layout: scan shift, four-state, floorplan and read ports, stage timing with port-register clock arrival, views check |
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
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, pins, grid, scan and placement scripts and settings |
| `scripts/` | checks, cell counts, outline, pictures |
| `signoff/` | sign-off limits, configuration and pending list |
| `tools/` | everything specific to the synthesis, layout and equivalence programs |
| `runs/` | table and records of the runs |
