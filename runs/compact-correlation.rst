=====================================================
Compact derivative: the flow's slack against sign-off
=====================================================

Run compact-correlation reads the routed layout of run compact-margin (``final.def``, sha256
38471766...), as signed off in run signoff-release14, and compares the layout flow's setup slack
with the sign-off's in func mode at the slow corner. It takes the 200 worst endpoints of each
clock by the sign-off's slack. Nothing was laid out again. The run read the build folder of run
signoff-release14 and wrote its work files elsewhere::

    make timing-correlation DERIVATIVE=compact BUILD=<build folder of signoff-release14> \
      CORRELATION=<work folder> CORRELATION_CSV=runs/compact-correlation.csv \
      CORRELATION_LABEL="run compact-correlation on the routed layout of run compact-margin, as signed off in run signoff-release14"

The table is ``runs/compact-correlation.csv`` (``scripts/slack_correlation.py``). Its figures
come from these sources:

=========================== ==========================================================================
column                      source
=========================== ==========================================================================
sign-off slack              the sign-off's own list of every endpoint's slack at the slow corner in
                            func mode. It lists 14,722 setup endpoints (14,219 of clk_core, 499 of
                            clk_fab and 4 with no capture clock), so every row is the sign-off's own
                            figure.
clock of the endpoint       our own timing of the same DEF with the sign-off's slow SPEF, its corner,
                            OCV and propagated clocks (``scripts/endpoint_paths.tcl``). It gives the
                            sign-off's slack at all 14,722 endpoints exactly, and the generator checks
                            this to 0.5 ps before it trusts the clock.
flow slack                  the flow's own reading of the routed layout, as ``make timing-route`` makes
                            it: its extraction after detailed routing with the kit's RC rules at
                            nominal capacitance, after the kit's RC table
estimate slack              the flow's estimate from the global routes with the kit's RC table, read on
                            the database of the global-route stage, after its repairs
stage figures               own timing with the sign-off's SPEF, and the flow's reading, with wire and
                            cell delay apart. Wire lengths are the routed lengths in the DEF.
=========================== ==========================================================================

Given the nominal SPEF's timing in place of the slow one as the source of the clocks, the
generator stops as it should::

    slack_correlation: own timing reads u_reg_bridge.bus_addr[4]$_DFF_P_/D at 6.125647 ns, the sign-off at 6.074854 ns

The flow's repairs never saw an extraction. The setup repair after the tree timed the placement
estimate, and the one at global route the global-route estimate, both with the kit's RC table
(Metal2 to Metal5 by layer, TopMetal1 absent) and a margin of 0.45 ns. Only the reports after
routing extract.

Spread
------

Flow minus sign-off, in ns, over each clock's 200 worst endpoints. Percentiles interpolate
between ranks.

=============================== ======== ======== ======== ======== ======== ========
reading                         mean     median   95%      99%      max      min
=============================== ======== ======== ======== ======== ======== ========
clk_core, routed (flow slack)   +0.059   +0.033   +0.298   +0.367   +0.416   -0.017
clk_fab, routed                 +0.027   +0.014   +0.149   +0.194   +0.283   -0.052
clk_core, global-route estimate +0.103   +0.062   +0.617   +0.862   +1.120   -0.222
clk_fab, global-route estimate  +0.055   +0.005   +0.444   +0.546   +0.671   -0.122
=============================== ======== ======== ======== ======== ======== ========

The flow is optimistic on 190 of clk_core's 200 endpoints and on 133 of clk_fab's, but only a
tail of long paths is far off. On
clk_core the routed difference follows the routed wire length of the path (r = +0.60, rank
r = +0.42), less so the largest fanout on it (+0.38), and not the count of stages (+0.08) or the
longest single net (+0.04). On clk_fab it follows wire length (+0.72), total load (+0.76) and
stage count (+0.72). The worst endpoint of the sign-off reads::

    slack  max  setup  0  0.181468  u_regs.bus_rdata[9]$_DFF_PP0_/D  u_regs.addr[0]$_DFF_P_/Q

where the flow's own report of the same layout reads clk_core at +0.556 ns (at the burst
buffer's read data, u_sb_buf1.a_rdata[26]) and bus_rdata[9] at +0.597 ns.

Cause
-----

The sign-off times the slow corner with its extraction's capacitance scaled by 1.12, its wire
corner for rules that are nominal only. Its slow SPEF holds the same values as its typical one,
with ``*C_UNIT 1.12 PF`` in place of ``*C_UNIT 1 PF``. The flow extracts at nominal. We split the
difference by timing the same DEF three more ways, and the means over each clock's 200
endpoints are:

========================================================= ============ ============
step                                                      clk_core     clk_fab
========================================================= ============ ============
timer: flow's reading against own timing of its SPEF      -0.002       -0.019
extraction: flow's SPEF against the sign-off's at 1.0 C   -0.031       +0.002
wire corner: sign-off's SPEF at 1.0 C against 1.12 C      +0.093       +0.044
========================================================= ============ ============

The wire corner is the whole of it, and 95% of clk_core's endpoints lose up to 0.324 ns to it.
Derates are not a cause, since both readings take the same 5% OCV from the constraints. Coupling
capacitance is not one either, because both extractions keep it. At nominal the flow's extraction
even holds 3% more capacitance in all (7% more on the median net), which is why its step above
is slightly pessimistic. The flow's SPEF has 2 ohm per via, the value of the kit's RC table, where
the sign-off's has the 20 ohm of the technology LEF. With the corner, this makes the sign-off's
wire delays larger by 0.018 ns per clk_core path on average, which is small beside the cells.

The time goes into the cells, not the wires. Stage by stage on bus_rdata[9], a read-mux path of
16 stages and 1,973 um of routed wire, the sign-off's cells take 0.372 ns more and its wires
0.048 ns more. The clock paths grow too, but launch and capture by about the same amount
(-0.004 ns net). The weak gates with slow edges lose most:

======================= ================= ========= ====== ========== ============
driver                  cell              wire (um) C (fF) flow (ns)  sign-off (ns)
======================= ================= ========= ====== ========== ============
rebuffer7716/X          sg13g2_buf_1      378.5     93.7   0.5671     0.6064
_31348_/Y               sg13g2_a22oi_1    134.2     39.9   0.5331     0.5776
_31349_/Y               sg13g2_nand4_1    59.2      15.3   0.4722     0.5078
_31361_/Y               sg13g2_nor4_1     107.9     30.1   0.7805     0.8676
_31363_/X               sg13g2_or4_1      245.5     51.1   0.5426     0.5665
======================= ================= ========= ====== ========== ============

Drive-1 gates with 0.5 to 0.75 ns edges turn 12% more wire capacitance into up to 11% more
delay, and a path of 16 such stages gathers 0.4 ns. The other read-mux paths (bus_rdata[3] and
[8]) read the same way. The three worst clk_fab endpoints, the soft-bit read data from the second
buffer, lose 0.12 to 0.17 ns in four stages, mostly at a drive-1 buffer with 640 to 750 um of wire
(max_cap12729 and its neighbours) and at the gate after it.

The global-route estimate adds its own error on top. It reads bus_rdata[9] at +1.290 ns, 0.69 ns
above the flow's routed reading. Most of its nets carry less load than the routed ones (the
a22oi_1 above drives 17.7 fF estimated against 35.9 fF extracted), and the kit's RC table gives
Metal5 0.0857 fF/um where the extractions give about 0.14.

Capacitance per layer
---------------------

``scripts/layer_rc_fit.py`` fits capacitance and resistance per layer over the 15,170 routed nets
of 50 um or more (median fit error 12 to 14%):

=========== ============ ============ ============ ============
layer       kit table    flow's SPEF  sign-off's   share of
            (fF/um)      (fF/um)      slow SPEF    the length
=========== ============ ============ ============ ============
Metal2      0.169        0.169        0.176        14.9%
Metal3      0.183        0.170        0.189        27.9%
Metal4      0.166        0.150        0.173        27.6%
Metal5      0.086        0.136        0.150        28.3%
TopMetal1   none         0.137        0.128        1.3%
=========== ============ ============ ============ ============

We timed the same global-route database twice more with other RC files in place of the kit's
(the flow reading's ``TIMING_RC``). With every capacitance of the kit's table times 1.12, the
estimate reads clk_core against the sign-off at a mean of +0.013 ns, 95% +0.311, 99% +0.652 and
at most +0.824 ns. With the sign-off's fitted values of the table above (and wire capacitance
times 1.12), it reads -0.051 ns, 95% +0.128, 99% +0.328 and at most +0.503 ns. The largest
remainders are the read mux (bus_rdata[9] +0.50, [3] +0.50, [16] +0.33 ns), whose detailed routes
are longer than their global routes.

Recommendation
--------------

The next derivative should time its repairs at the sign-off's wire corner and then keep a
smaller margin. We propose, in its own settings and for no released level:

* An RC file with the sign-off's fitted slow-corner capacitance per layer: ``set_layer_rc
  -capacitance`` of 1.76E-04 (Metal2), 1.89E-04 (Metal3), 1.73E-04 (Metal4), 1.50E-04 (Metal5)
  and 1.28E-04 pF/um (TopMetal1), and ``set_wire_rc`` capacitance times 1.12. Resistances stay
  as in the kit's table, which is pessimistic against the extracted 0.44 ohm/um.
* ``SETUP_SLACK_MARGIN`` of 0.35 ns, which covers the estimate's error at 99% of clk_core's 200
  worst endpoints (+0.328 ns) with that file. The read mux stays up to 0.50 ns optimistic even
  then, so its first routed sign-off must be read endpoint by endpoint.
* The flow's routed report at the slow corner with capacitance times 1.12. Its remaining
  difference from the sign-off would then be the flow's nominal reading against the sign-off's
  nominal one: clk_core at most +0.026 ns (99% +0.021), clk_fab at most +0.035 ns.

Of today's 0.45 ns, the routed table supports 0.37 ns (99% on clk_core) as the wire corner's
share while the flow stays at nominal, though the median endpoint needs only 0.03 ns of it. With
the kit's RC table the estimate that the repairs read needs more than 0.45 ns (95% at +0.617).
The read mux met on this layout because the repair after the tree resized it (run
compact-margin), and at global route its estimate was already +1.29 ns, out of the margin's
reach. With the corner's capacitance in the flow, the table supports 0.35 ns.

None of this may be applied to the released layouts. If it were, the repairs after the tree and
at global route would see clk_core at +0.25 ns instead of +0.61 ns at global route (the fitted
file), work on 7 endpoints under 0.45 ns (2 under 0.35 ns) where they now see none, and resize
and buffer further. The compact DEF would no longer match release 1.4's, and it would need a new
sign-off. Changing the kit's table or the routed report in place would also change every other
level's repairs and reported figures.

Not checked
-----------

Hold, scan mode and the fast and typical corners were not compared. The placement estimate that
the repair after the tree used was not read, so its share of the 0.45 ns is unknown. The
global-route estimate was read on the global-route database, which lacks the 15 antenna diodes of
detailed routing. The two alternative RC files were one-off readings of the released database and
are not in the repository. No layout was built with them, so the margin of 0.35 ns is untried on
a real run, and the scaled routed report was not tried in the flow either. The layer fit leaves
12 to 14% per net unexplained, and its Metal1 and TopMetal1 rows rest on little wire. Two
endpoints of each clock take another startpoint in the flow's reading than in the sign-off's, and
their rows compare the worst path of each.
