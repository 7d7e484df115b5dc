# Khoper-EQ

Khoper-EQ is the EDGE burst equalizer and blind USF detector of a multimode handset modem, built
as one flat hard macro on IHP SG13G2. It takes bursts from the digital front end one sample per
symbol, classifies each as GMSK or 8PSK from its training sequence, equalizes both halves with a
trellis of two branch-metric lanes around a flip-flop tap file, and writes 5-bit max-log soft bits
into four soft-bit buffers, one per receive timeslot. When a radio block of four bursts is
complete it posts the block's USF and hands the buffer to the channel decoder, which reads it on
its own 104 MHz clock. The core runs at 138.67 MHz.

![Routed layout at two lanes (run signoff-final)](runs/route_signoff_final.png)

**Release 1.0** is commit fa97eab. The block is **signed off** at that commit: run
signoff-final, `make signoff` on a fresh clone of fa97eab with an empty build folder, ended
SIGNOFF PASS with 30 checks passed (frozen, rebuilt, levels and faults not applicable), and the
project's own checks of the routed layout passed in the same run. Its figures equal those of
the earlier clean run signoff-clean1 on 26f73c3, from which this page was written, and its
routed DEF is bit-identical. The block is one flat level, so the sign-off timing is the flat
timing.

**RTL freeze** is declared at commit dbe4cc6 (design plan, RTL freeze). One change followed it,
for a failing floorplan check: the DFE term registers its tap file read data before any logic
(runs place-dfe-stage and route-dfe-stage), reviewed as the design review record describes.

## Targets

Run signoff-clean1 on 26f73c3 gave the same figures as signoff-final.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 7.211 ns (138.67 MHz), slow corner, 5% OCV | setup slack +0.561 ns over both modes and all corners, routed and extracted | signoff-final, fa97eab | met |
| fabric clock | 9.615 ns (104 MHz) | +1.883 ns at the slow corner (stage timing) | signoff-final, fa97eab | met |
| hold | at slow and fast, 50 ps uncertainty | +0.050 ns (fast corner, both modes) | signoff-final, fa97eab | met |
| modes | functional and scan shift at 50 MHz | scan setup +0.654 ns, hold +0.050 ns | signoff-final, fa97eab | met |
| port budgets | 2.6, 2.9 and 4.3 ns against the mean clock arrival | sdc, clocks and slack checks pass; the port registers' clock arrival spreads by 55 ps at most | signoff-final, fa97eab | met |
| outline | L, NE notch of about 0.4 W x 0.45 H; die at most 3,006,000 um2 | core 1,700.16 x 1,750.14 um, die 1,709.76 x 1,757.70 um (3,005,245 um2), notch 675.36 x 782.46 um from the core's corner; no drawn shape in the notch | signoff-final, fa97eab | met |
| starting utilization | 52% | 52.07% over the L as first placed, 54.91% routed (without fill) | signoff-final, fa97eab | met |
| layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | Metal1 rails, Metal5 stripes over the logic and the SRAMs, TopMetal1 stripes; no shape on TopMetal2 | signoff-final, fa97eab | met |
| static IR drop | 3% per rail | 0.056% on VDD, 0.093% on VSS, at 49.41 mW of workload power | signoff-final, fa97eab | met |
| read port to lane | 350 um of wire | routed wire along the logic: lanes 259 and 316 um, DFE term 103 and 171 um | signoff-final, fa97eab | met |
| DRC, LVS, antennas | clean, no waiver | DRC (862 rules, extra rules included), LVS and antennas pass | signoff-final, fa97eab | met |
| burst latency | 64 / N_LANES + 7 cycles a step, at most 5,000 cycles at two lanes | 4,816 cycles | signoff-final, fa97eab | met |
| size | about 31,000 cells, 2 to 8 lanes; ceiling 62,000 | 43,254 cells synthesized at two lanes, the nearest count | signoff-final, fa97eab | met |
| bit-exact results | against the model | every bench run passes on the RTL; coverage 98.68% of lines, 97.76% of branches | signoff-final, fa97eab | met |
| gate level | bench on the synthesized and routed netlists | 22 of 22 items pass | signoff-final, fa97eab | met |
| mutants | 85% of 30, 70% of 20 | 28 of 30 and 19 of 20 caught, 1 more proved equivalent; 3 survivors | signoff-final, fa97eab | met, survivors listed |
| equivalence | netlist equal to the RTL | equiv and rtl checks pass (394 of 22,574 points rest on random cycles) | signoff-final, fa97eab | met |
| scan and reset | chains shift; no control output unknown after reset | 8 chains of 971 (six), 970 and 192 flops shift; four-state passes on the routed netlist | signoff-final, fa97eab | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views` and read back by `make views-check`; `make views-check-negative` caught every broken view | signoff-final, fa97eab | met |

## What is closed and what is open

Closed: the specification (the design plan, the interface specification and the integration
notes in `doc/`), the design review record, the bit-exact model and its vectors, the RTL at two
lanes, the testbench, constraints for the func and scan modes, the flow to GDS and the hand-off
views. The routed layout meets timing in both modes at every corner, the DRC, antenna and
IR-drop limits, and the floorplan, read-port, scan and four-state checks.

Open, each listed in `signoff/pending`:

- The backward 8PSK half has an error floor on channels that decay from h[0] (design plan, Tap
  sets for the two halves). The model's self-check shows it and stays failing.
- Three mutant survivors of the draw on the gated RTL are not proved to change no port. The
  equivalence checker ends undecided on 98 (the DFE term's read gate, which the duty check of the
  gated clocks catches) and 105 (a survivor entry of the merge), and finds 20 (the burst buffer
  enable) different only at the SRAM's enable pins, whose extra reads no user takes (`make
  mutant-proofs`). The fourth, 15, is caught by the TAPRF reset bench, and the proof script's
  negative run ends not equivalent (`make mutant-proof-negative`). `tests/mutants` gives the
  arguments.

Weaknesses that fail no check:

- Hold slack is +0.050 ns at the fast corner, thin against the 50 ps uncertainty already in it.
- The reset test for a trellis left running assumes that a TAPRF read runs the gated clock for
  seven cycles (testbench notes, Tolerances and limits).
- The rtl check rests 394 of 22,574 compare points on random cycles.
- The hand-off SPEF is a nominal extraction, and the kit's extraction rules are nominal only
  (the sign-off takes max and min RC as 1.12 and 0.88 times the capacitance).
- The IR figure assumes the chip's TopMetal2 straps described in the integration notes, and
  nothing has been timed flat against a chip.
- The DRC run does not check metal density.
- No check sees mutants 20 and 105. Mutant 20 reads burst buffer 1 in every idle cycle, which
  costs SRAM power that the duty check of the gated clocks does not measure, and 105 only adds
  loads of one survivor entry.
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
| `make ci` | sign-off lock, design, bench, mutants and coverage; synthesis through placement with its checks, the equivalence proof and the scan shift; sign-off early checks on the placed DEF |
| `make sizing` | synthesis at 2, 4 and 8 lanes with cell counts |
| `make place` | the layout through placement, its timing and its picture |
| `make gds` | clock trees, routing, fill and the merged GDS, copied to `build/khoper_eq/` |
| `make clock-tree` | cells, levels, insertion and skew of each clock tree, and slack, at both corners (`TREE_ODB` names the layout) |
| `make power-groups` | the sign-off's power by kind of cell and by unit |
| `make route-picture` | the routed picture at the top of this page (OpenROAD, then ImageMagick's `convert`) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants against the RTL (with `mutant-proof-negative`) |
| `make signoff` | the whole build from the RTL to GDS and the views, the whole sign-off run, then `make signoff-scripts` |
| `make signoff-scripts` | the project's own checks of the routed layout: scan shift, four-state, floorplan and read ports, stage timing with port-register clock arrival, views check |
| `make views`, `make views-check` | the hand-off views in `build/khoper_eq/views/`, and their read-back (with `views-check-negative`) |
| `make scan-shift`, `make four-state` | the scan-shift and four-state simulations (each with a `-negative` run) |
| `make power-up` | power-up with both resets low from time 0, eight random two-state starts, every register with a reset value read back (with a `-negative` run) |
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
