# Khoper-EQ

Khoper-EQ is the EDGE burst equalizer and blind USF detector of a multimode handset modem, built
as one flat hard macro on IHP SG13G2. It takes bursts from the digital front end one sample per
symbol, classifies each as GMSK or 8PSK from its training sequence, equalizes both halves with a
trellis of two branch-metric lanes around a flip-flop tap file, and writes 5-bit max-log soft bits
into four soft-bit buffers, one per receive timeslot. When a radio block of four bursts is
complete it posts the block's USF and hands the buffer to the channel decoder, which reads it on
its own 104 MHz clock. The core runs at 138.67 MHz.

![Routed layout at two lanes (run signoff-third)](runs/route_signoff_third.png)

The block is **not signed off**. Its latest whole sign-off run (run signoff-third: commit
ba4a0ff, RTL frozen at dbe4cc6) ended SIGNOFF OPEN: 28 checks passed, among them every timing,
layout, power, IR-drop, DRC, LVS, gate-level, coverage and mutant check, and the one check left
open is the burst latency goal, whose limit was derived for four lanes. The project's own checks
of the routed layout passed in the same run. The block is one flat level, so the sign-off
timing is the flat timing.

**RTL freeze** is declared at commit dbe4cc6 (design plan, RTL freeze). From then on an RTL
change needs a reason from a report, a review or a failing test, and CI checks coverage.

## Targets

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 7.211 ns (138.67 MHz), slow corner, 5% OCV | setup slack +0.304 ns over all modes and corners, routed and extracted | signoff-third, ba4a0ff | met |
| fabric clock | 9.615 ns (104 MHz) | +1.947 ns at the slow corner (stage timing) | signoff-third, ba4a0ff | met |
| hold | at slow and fast, 50 ps uncertainty | +0.063 ns (fast corner) | signoff-third, ba4a0ff | met |
| modes | functional and scan shift at 50 MHz | scan setup +0.464 ns, hold +0.063 ns | signoff-third, ba4a0ff | met |
| port budgets | 2.6, 2.9 and 4.3 ns against the mean clock arrival | sdc, clocks and slack checks pass; port registers' clock arrival spreads by 98 ps at most | signoff-third, ba4a0ff | met |
| outline | L, NE notch of about 0.4 W x 0.45 H | 1,700.16 x 1,750.14 um core (die 1,709.76 x 1,757.70), notch 675.36 x 782.46 um from the core's corner; no drawn shape in the notch | signoff-third, ba4a0ff | met |
| starting utilization | 52% | 51.88% over the L as first placed, 54.26% routed (without fill) | signoff-third, ba4a0ff | met |
| layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | as specified, with Metal5 stripes over the logic and the SRAMs; no shape on TopMetal2 | pdn-metal5, dadc837 | met |
| static IR drop | 3% per rail | 0.050% on VDD, 0.062% on VSS, at 49.85 mW of workload power | pdn-metal5, dadc837 | met |
| read port to lane | 350 um of wire | routed wire along the logic: lanes 295 and 217 um, DFE term 458 and 463 um (296 and 300 um straight) | signoff-third, ba4a0ff | open for the DFE term |
| DRC, LVS, antennas | clean, no waiver | DRC with the extra rules, LVS and antennas pass | signoff-third, ba4a0ff | met |
| burst latency | 3,200 cycles at four lanes | 4,816 cycles at two lanes; design plan bound 5,000 | signoff-third, ba4a0ff | open (limit derived for four lanes) |
| size | about 31,000 cells, 2 to 8 lanes | 43,146 cells synthesized at two lanes, the nearest count; size check passes | sizing, 76ea734; signoff-third, ba4a0ff | planned size corrected |
| bit-exact results | against the model | all 11 bench runs pass on the RTL; coverage 98.7% of lines, 97.8% of branches | signoff-third, ba4a0ff | met |
| gate level | bench on the synthesized and routed netlists | 22 of 22 items pass | signoff-third, ba4a0ff | met |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 caught; four survivors argued to change no port | signoff-third, ba4a0ff | met, survivors listed |
| equivalence | netlist equal to the RTL | equiv and rtl checks pass (40 of 22,421 points by random simulation) | signoff-third, ba4a0ff | met |
| scan and reset | chains shift; no control output unknown after reset | 8 chains shift at 964 x 6, 961 and 192; four-state passes on the routed netlist | signoff-third, ba4a0ff | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views`; read back by `make views-check` | signoff-third, ba4a0ff | met |

## What is closed and what is open

Closed: the specification (the design plan, the interface specification and the integration
notes in `doc/`), the design review record, the bit-exact model and its vectors, the RTL at two
lanes (frozen), the testbench, constraints for the func and scan modes, the flow to GDS and the
hand-off views. The routed layout meets timing in both modes at every corner, DRC, LVS, antenna
and IR-drop limits, and the floorplan, scan and four-state checks.

Open, each listed in `signoff/pending`:

- The burst latency limit of 3,200 cycles was derived for four lanes; two lanes give 4,816.
- The locked planned size (62,000 cells) matches neither the specification nor the design.
- The DFE term's two read ports of the tap file have 458 and 463 um of routed wire along the
  logic to its first flops, against 350 um (296 and 300 um in a straight line). Since commit
  fd74f4b the term registers its read data before any logic, and placement puts the two ports
  at 115 and 137 um along the logic (run place-dfe-stage). That placement takes lane 0's port
  to 367 um, so the placed floorplan check fails on it, and no routed layout has been made.
- The backward 8PSK half has an error floor on channels that decay from h[0] (design plan, Tap
  sets for the two halves). The model's self-check shows it and stays failing.

Weaknesses that fail no check: four mutants survive, and the testbench notes argue that each
changes no port, by reading and simulation, not by proof. The chip's TopMetal2 strap positions
behind the IR feed points are an assumption, and the hand-off SPEF files are nominal
extractions (see the integration notes).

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
| `make signoff` | the whole build from the RTL to GDS and the views, the whole sign-off run, then `make signoff-scripts` |
| `make signoff-scripts` | the project's own checks of the routed layout: scan shift, four-state, floorplan and read ports, stage timing with port-register clock arrival, views check |
| `make views`, `make views-check` | the hand-off views in `build/khoper_eq/views/`, and their read-back (with `views-check-negative`) |
| `make scan-shift`, `make four-state` | the scan-shift and four-state simulations (each with a `-negative` run) |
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
