# Khoper-EQ

Khoper-EQ is the EDGE burst equalizer and blind USF detector of a multimode handset modem, built
as one flat hard macro on IHP SG13G2. It takes bursts from the digital front end one sample per
symbol, classifies each as GMSK or 8PSK from its training sequence, equalizes both halves with a
trellis of two branch-metric lanes around a flip-flop tap file, and writes 5-bit max-log soft bits
into four soft-bit buffers, one per receive timeslot. When a radio block of four bursts is
complete it posts the block's USF and hands the buffer to the channel decoder, which reads it on
its own 104 MHz clock. The core runs at 138.67 MHz.

![Routed layout at two lanes (run route-lanes2)](runs/route_lanes2.png)

The block is **not signed off**. It has been taken to GDS and through two whole sign-off runs.
The second (run signoff-second: RTL of commit dbe4cc6, flow of commit 598d9fc, testbench of
commit cab1afc) passed 24 checks, every layout, timing, power, IR-drop, DRC and LVS check
among them. With the testbench of commit c30c89f, gate-level simulation and mutants pass too
(``--only`` runs). What stays open is listed below and in `signoff/pending`.

## Targets

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 7.211 ns (138.67 MHz), slow corner, 5% OCV | setup slack +0.361 ns over all modes and corners, routed and extracted | signoff-second, dbe4cc6 | met |
| fabric clock | 9.615 ns (104 MHz) | +2.021 ns at the slow corner | route-lanes2, 598d9fc | met |
| hold | at slow and fast, 50 ps uncertainty | +0.040 ns (fast corner) | signoff-second, dbe4cc6 | met |
| modes | functional and scan shift at 50 MHz | scan setup +0.547 ns, hold +0.040 ns | signoff-second, dbe4cc6 | met |
| port budgets | 2.6, 2.9 and 4.3 ns against the mean clock arrival | sign-off sdc, clocks and slack checks pass; port skew 72 ps | signoff-second, dbe4cc6 | met |
| outline | L, NE notch of about 0.4 W x 0.45 H | 1,700.16 x 1,750.14 um core, notch 675.36 x 782.46 um | place-lanes2, 7a81a23 | met |
| starting utilization | 52% | 51.88% over the L as first placed | place-lanes2, 7a81a23 | met |
| layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | as specified; no wire on TopMetal2 | route-lanes2, 598d9fc | met |
| static IR drop | 3% per rail | 0.05% on VDD and on VSS, at 49.8 mW of workload power | signoff-second, dbe4cc6 | met |
| read port to lane | 350 um of wire | lanes 177 and 175 um, DFE term 651 and 745 um | place-lanes2, 7a81a23 | open |
| DRC, LVS, antennas | clean, no waiver | DRC with the extra rules 0 markers, LVS clean, antennas clean | signoff-second, dbe4cc6 | met |
| burst latency | 3,200 cycles at four lanes | 4,816 cycles at two lanes; design plan bound 5,000 | signoff-second bench, dbe4cc6 | open (limit derived for four lanes) |
| size | about 31,000 cells, 2 to 8 lanes | 39,987 logic cells at two lanes, the nearest count | sizing, 76ea734; signoff-second, dbe4cc6 | planned size corrected |
| bit-exact results | against the model | all 11 bench runs pass on the RTL; coverage 98.7% of lines, 97.7% of branches | signoff-second bench and coverage, dbe4cc6 | met |
| gate level | bench on the synthesized and routed netlists | 22 of 22 items pass | gatesim run, bench of c30c89f | met |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 caught; five survivors listed | CI, c30c89f | met, survivors open |
| equivalence | netlist equal to the RTL | equiv and rtl checks pass | signoff-second, dbe4cc6 | met |

## What is closed and what is open

Closed: the specification (the design plan and the interface specification in `doc/`), the
design review record, the bit-exact model and its vectors, the whole RTL at two lanes, the
testbench, constraints for the func and scan modes, and the flow to GDS. The outline, macro
positions, pins, grid, scan chains and starting utilization meet the plan, and the routed layout
meets timing in both modes at both corners, DRC and LVS.

Open, each listed in `signoff/pending`:

- The burst latency limit of 3,200 cycles was derived for four lanes; two lanes give 4,816.
- The locked planned size (62,000 cells) matches neither the specification nor the design.
- The DFE term's two read ports of the tap file lie beyond 350 um.
- Five scan chains end on flops without a reset, so their scan outputs are unknown after reset
  in functional mode.
- Five mutants survive and need better tests, although the score passes.
- The backward 8PSK half has an error floor on channels that decay from h[0] (design plan, Tap
  sets for the two halves). The model's self-check shows it and stays failing.

Not yet done: the hand-off views (LEF, Liberty), RTL freeze, coverage in CI, and a whole
sign-off run with the current testbench.

## Using it

The tools are the sign-off command `signoff`, which judges the design and is needed for CI,
the synthesis, layout and equivalence programs named in the tool notes under `tools/`, a Verilator build for
simulation, OpenROAD for pictures, and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI run, which calls `make ci` |
| `make ci` | sign-off lock, design and bench; synthesis through placement with its checks, the equivalence proof and the scan shift; sign-off early checks on the placed DEF |
| `make sizing` | synthesis at 2, 4 and 8 lanes with cell counts |
| `make place` | the layout through placement, its timing and its picture |
| `make gds` | clock trees, routing, fill and the merged GDS, copied to `build/khoper_eq/` |
| `make signoff` | the whole build from the RTL to GDS, then the whole sign-off run |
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
