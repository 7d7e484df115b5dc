============================
Placement at four lanes
============================

The first placements of the whole design were made at four lanes, before the lane count was
set, on an L of 1,700.16 x 1,871.10 um at 51.95% over the L.

With timing-driven global placement off, clk_core missed by 1.65 ns after placement. Its
path reports were not kept. With timing-driven global placement on (``GPL_TIMING_DRIVEN``), a
later netlist of the same RTL placed with one failing endpoint:

============================== ========== ==========
run                            clk_core   clk_fab
============================== ========== ==========
timing-driven placement off    -1.65 ns   n/a
timing-driven placement on     -0.045 ns  +2.445 ns
============================== ========== ==========

The remaining path ran from a register-bank address flop to the bank's read data register
(``u_regs.addr[5]`` to ``u_regs.bus_rdata[2]``). Timing-driven placement stays on in the flow.
The runs were made before the RTL was committed, on the netlist of that time; their figures
are not reproduced by the committed design, which has two lanes.
