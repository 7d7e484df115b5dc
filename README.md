# Khoper-EQ

Khoper-EQ is the EDGE burst equalizer and blind USF detector of a multimode handset modem, built
as one flat hard macro on IHP SG13G2. It takes bursts from the digital front end one sample per
symbol, classifies each as GMSK or 8PSK from its training sequence, equalizes both halves with a
trellis of two branch-metric lanes around a flip-flop tap file, and writes 5-bit max-log soft bits
into four soft-bit buffers, one per receive timeslot. When a radio block of four bursts is
complete it posts the block's USF and hands the buffer to the channel decoder, which reads it on
its own 104 MHz clock. The core runs at 138.67 MHz.

![Placement at two lanes (run place-lanes2)](runs/place_lanes2.png)

The block is **not signed off**. It has been taken through placement; the clock tree, routing
and a whole sign-off run are still to come. Figures below come from commit 7a81a23 (placement,
sizing) and the runs named in the table.

## Targets

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 7.211 ns (138.67 MHz), slow corner with OCV | WNS +0.508 ns after placement, ideal clock | place-lanes2 | open: not routed |
| fabric clock | 9.615 ns (104 MHz) | WNS +2.334 ns after placement | place-lanes2 | open: not routed |
| hold | met at slow and fast | not measured (no clock tree) | | open |
| scan shift | 50 MHz, eight chains | eight chains stitched (7 x 961 to 964 flops on clk_core, 192 on clk_fab); no shift simulation yet | place-lanes2 | open |
| port budgets | 2.6, 2.9 and 4.3 ns | in the SDC; the sign-off early checks pass | CI | open: not timed on a layout |
| outline | L, NE notch of about 0.4 W x 0.45 H | 1,700.16 x 1,750.14 um core, notch 675.36 x 782.46 um | place-lanes2 | met |
| starting utilization | 52% | 51.88% over the L | place-lanes2 | met |
| layers | Metal1 to TopMetal1, grid on Metal5 and TopMetal1 | as specified, checked in CI | place-lanes2 | met at placement |
| static IR drop | 3% per rail | not run | | open |
| read port to lane | 350 um of wire | lanes 177 and 175 um, DFE term 651 and 745 um | place-lanes2 | open (listed miss) |
| burst latency | 3,200 cycles at four lanes | 4,816 cycles at two lanes; design plan bound 5,000 | bench workload | open (limit derived for four lanes) |
| size | about 31,000 cells, lanes from 2 to 8 | 40,007 logic cells at two lanes, the nearest count | sizing | planned size corrected |
| bit-exact results | against the model | 10 of 11 bench runs pass on the RTL | bench | open: workload run |
| equivalence | netlist equal to the RTL | placed netlist proved equal | CI | met at placement |

## What is closed and what is open

Closed: the specification (the design plan and the interface specification in `doc/`), the
design review record, the bit-exact model and its vectors, the whole RTL at two lanes, the
testbench, constraints for the func and scan modes, and the flow through placement with its
checks. The outline, macro positions, pins, grid, scan chains and starting utilization meet the
plan.

Open, each listed in `signoff/pending`:

- The burst latency limit of 3,200 cycles was derived for four lanes; two lanes give 4,816.
- The locked planned size (62,000 cells) matches neither the specification nor the design.
- The DFE term's two read ports of the tap file lie beyond 350 um.
- The backward 8PSK half has an error floor on channels that decay from h[0] (design plan, Tap
  sets for the two halves). The model's self-check shows it and stays failing.

Not yet run: the clock tree, routing, GDS, hand-off views, coverage, mutants, gate-level
simulation and a whole sign-off run.

## Using it

The tools are the sign-off command `signoff`, which judges the design and is needed for CI,
the synthesis, layout and equivalence programs named in the tool notes under `tools/`, a Verilator build for
simulation, OpenROAD for pictures, and Python 3.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI run, which calls `make ci` |
| `make ci` | sign-off lock, design and bench; synthesis through placement with its checks and the equivalence proof; sign-off early checks on the placed DEF |
| `make sizing` | synthesis at 2, 4 and 8 lanes with cell counts |
| `make place` | the layout through placement, its timing and its picture |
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
