=======================================
Clock tree and routing at two lanes
=======================================

These are the first clock trees, routes and GDS of the committed two-lane design, from the
placement of ``place-lanes2`` (``make gds``, 8 threads). The timing figures come from
``make timing-cts`` and ``make timing-route``, which time both sign-off modes at the slow and
fast corners, on wires estimated from the placement after the tree and on extracted wires after
routing.

.. image:: route_lanes2.png

Clock trees
===========

Both trees are built with clusters of 8 and a skew bound of 0.2 ns. The tree builder widened
the buffer distance to 151.2 um on its own.

======== ====== ============= ====== ============================ ==========================
clock    sinks  tree cells    levels latency at the tree (slow)   routed latency, slow / fast
======== ====== ============= ====== ============================ ==========================
clk_core 6,751  1,258         17-25  1.80-1.94 ns, skew 133 ps    1.65-2.01 / 0.71-0.87 ns
clk_fab  196    63            8      0.62-0.72 ns, skew 94 ps     0.58-0.74 / 0.26-0.32 ns
======== ====== ============= ====== ============================ ==========================

The routed spread of clk_core (0.36 ns at the slow corner) includes the six SRAMs, which the tree
clocks at its early end (1.65 to 1.68 ns at the slow corner). That favours the SRAM read paths,
which bind, and leaves every SRAM input with 0.06 ns or more of hold slack at the fast corner.
The clock gate ``u_eq_gate`` is reached 1.15 ns before the last register, as the builder
balances the gated branch, so ``report_clock_skew`` reads 1.40 ns of setup skew for clk_core on
the gate's enable path. Sign-off's slack check, which covers clock gating, passed on it.

First run, and the bare scan ports
==================================

The first run routed without overflow and without a router violation. Its sign-off run passed
every layout and timing check that it reached but one, ``electrical``, which failed on six ports
with no buffer. The testbench did not build in that run, so the checks that simulate it stopped
with errors.

::

    FAIL  electrical   18 of 19 items passed, 274 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[1],
            scan_in[6], scan_out[1], scan_out[2], scan_out[3] and 1 more

Placement buffers the ports before the scan chains are stitched to ``scan_in`` and
``scan_out``, so no scan port had a buffer at the end of placement. Timing repair later put hold
cells on a few of them, which left six bare. ``flow/port_buffers.tcl`` now puts an
``sg13g2_buf_2`` on each bare port right after the constraints are read again behind the tree,
and marks it don't-touch so that repair keeps it. It buffered all eight ``scan_in`` ports and
``scan_out[1]`` to ``scan_out[4]``. That sign-off run was stopped during the design rule
check, to run the second layout in its place.

Second run
==========

======================================== ===================== =====================
figure                                   first run             second run
======================================== ===================== =====================
clk_core setup WNS, tree, slow           +0.724 ns             +0.709 ns
clk_core hold WNS, tree, fast            +0.100 ns             +0.101 ns
global-route overflow                    0                     8 tracks, TopMetal1
router violations, by iteration          409, 43, 26, 2, 1, 0  361, 49, 26, 3, 3, 0
antenna diodes                           31                    33
clk_core setup WNS, routed, slow         +0.626 ns             +0.403 ns
clk_core hold WNS, routed, fast          +0.064 ns             +0.060 ns
clk_fab setup WNS, routed, slow          +2.088 ns             +2.021 ns
clk_fab hold WNS, routed, fast           +0.045 ns             +0.066 ns
recovery / removal WNS, routed           +2.297 / +0.416 ns    +2.704 / +0.436 ns
wire length                              2,772,170 um          2,770,007 um
standard cells, area                     50,051, 836,547 um2   50,019, 837,061 um2
bare ports                               6                     0
======================================== ===================== =====================

Setup and hold are the functional mode's. Scan mode has over 11 ns of setup slack and the same
hold. TNS is 0 at both corners in both modes. Every global-route overflow of the second run lies
in one column of TopMetal1 gcells over ``u_sb_buf3`` (x = 1,159 to 1,166 um, y = 338 to
396 um), where a clock leaf net and one signal share a single free track. It stayed through
the three repair rounds of global routing, and the router cleared it, ending with no violation.
The routed slack of clk_core fell by 0.22 ns. Its worst path is now a read of ``u_sb_buf3``
into ``u_sb_buf3.a_rdata[22]``, which no port buffer touches, so the loss comes from the repairs
taking another course after the new buffers, not from their delay.

A first report of the routed layout read 0.49 ns of SRAM hold misses at the slow corner. The
extraction had not been read back into the timer, so it timed the layout without wires.
``scripts/report_stage.tcl`` now writes the extracted parasitics to SPEF and reads them again,
and the figures above are from that.

A rebuild of the second run from the final flow files gave the same database at every stage and
the same DEF. The GDS differed only in the dates of its records.

Sign-off
========

The whole sign-off ran once on the second layout (``signoff run signoff/khoper_eq.toml -j 8``).
Every check of the layout, its timing and its netlist that could run passed, among them:

::

    PASS  placement    3 of 3 items passed, 60 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  macros       11 of 11 items passed, 194 s
    PASS  electrical   19 of 19 items passed, 220 s
    PASS  slack        39 of 39 items passed, 245 s
    PASS  clocks       16 of 16 items passed, 370 s
    PASS  routing      6 of 6 items passed, 681 s
    PASS  lvs          11 of 11 items passed, 1000 s
    PASS  rtl          7 of 7 items passed, 1050 s

The gate-level simulation failed on both the synthesized and the routed netlist, with the same
first error in every test, so it does not come from the layout:

::

    FAIL  gatesim      2 of 22 items passed, 375 s
            fail synth/test=gmsk: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
            ERROR at 522567.049 ns: soft-bit read of ts 0 word 0: got 00000000, expected
            346c1f25 (sb_ready was 1)

Power and IR drop could not be judged. In the whole run they stopped at once, because the
bench's workload run had been renamed ``test=workload,cadence=33`` after the configuration was
read. A second run of the two alone (``--only power,ir``) with that name stopped because the
workload fails on the routed netlist in the same way as the gate-level simulation. The IR drop at the feed points of the sign-off configuration
is therefore unchecked. The mutant check stopped because the bench's ``test=gmsk`` failed on the
RTL as Yosys reads it. Both are outside the layout and stay open.

The kit's DRC deck, with its extra rules, passed in 42 minutes, with the SRAMs as black boxes
and density not checked. The run ended as follows:

::

    PASS  drc          3 of 3 items passed, 2531 s
    OPEN  goals        0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for khoper_eq: run once with --record,
            and commit it
    figures: bench_burst_cycles=4816 synth_cells=43146 die_area_um2=3.0052e+06
    core_area_um2=2.9755e+06 cell_area_um2=8.3706e+05 wire_length_um=2.77e+06 period_ns=7.211
    setup_slack_ns=0.36062 hold_slack_ns=0.040488 timed_endpoints=42039
    SIGNOFF FAIL khoper_eq (not signed off): 24 passed; failed: mutants, gatesim, power, ir,
    record; open: goals; not applicable: frozen, rebuilt, levels, faults

Sign-off's own slack, over both modes and corners, is +0.361 ns in setup and +0.040 ns in hold,
against +0.403 and +0.060 ns from ``make timing-route``. The run wrote no row to
``runs/signoff.csv``, so ``record`` fails until a whole run with ``--record`` is committed.

Not done
========

* The chip's TopMetal2 straps are assumed (each net every 100.8 um, east to west). The
  feed points in the sign-off configuration follow from that assumption and from the grid,
  by ``scripts/feed_points.py``.
* The 8 tracks of global-route overflow on TopMetal1 were left to the router.
* Power, IR drop and the gate-level simulation are open, as above.
