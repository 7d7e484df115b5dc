===============================================
DFE term region drawn for the wire along logic
===============================================

Run signoff-third left the DFE term's two read ports at 458 and 463 um of routed wire along
the logic to the term's first flops, against the specification's 350 um. This run is the
second placement attempt at it, after the square region of ``place-dfe-region``. It ran the
flow of commit 2bc420c with the changes below on 4 threads, and was judged at placement with
the floorplan check's own measure (the straight hops from cell to cell along the logic). The
RTL is that of the freeze.

Changes tried
=============

The limit is a length in x plus y, so the best region for the term is a diamond centred on
the read-port flops, not a square on the west edge. ``flow/regions.tcl`` drew it as 31 bands
of four rows. Its radius came from the term's 39,269 um2 at a density of 0.70, and it stood
20 um clear of the west edge and the scan pins. The first try nested the ports' square inside
the diamond as before, and detailed placement stopped (``DPL-0036``, 254 um2 of read-port flops
found no place), because the term's cells filled the square at the higher density. The square
was then cut out of the diamond's bands.

With the diamond, the worst path from port 3 ran through a repair buffer 100 um outside the
region::

    worst 678.84
      u_trellis.u_tap_rf.rd_data[68]
      rebuffer6894 (sg13g2_buf_2) 306,1087
      _37175_ (sg13g2_xnor2_1) 230,981
      ...
      u_trellis.u_dfe_term.h[153] (sg13g2_sdfrbpq_1) 156,1121

The read-port bit also feeds the register read-back in the register bank, 900 um to the
southeast, and the placement repair put the bit's buffer between the two loads. New buffers
join no region. ``flow/region_buffers.tcl`` now adds every buffer that is driven from the
term or its read ports and drives a member of the term to the term's region, after the
placement repair and after the tree step's timing repair.

Results
=======

=============================================== =============== =============== ===============
figure                                          square region   diamond,        square region,
                                                (signoff-third  buffers joined  buffers joined
                                                flow)
=============================================== =============== =============== ===============
read ports 2 and 3, straight, placed (um)       296, 300        220, 216        299, 295
read ports 2 and 3, along the logic, placed     463, 466        539, 499        453, 469
buffers joined to the region                    n/a             15              11
clk_core / clk_fab setup WNS, placed (ns)       +0.459 / +1.971 +0.633 / +2.262 +0.462 / +1.985
=============================================== =============== =============== ===============

The diamond cut the straight distance by a quarter, and the wire along the logic grew. With
the buffers joined, the worst path of port 2 was::

    worst 538.80
      u_trellis.u_tap_rf.rd_data[41]
      _69603_ (sg13g2_xnor2_1) 260,1026
      _69639_ (sg13g2_o21ai_1) 243,1030
      _69640_ (sg13g2_xnor2_1) 164,1034
      _69649_ (sg13g2_xor2_1) 238,1030
      fanout13657 (sg13g2_buf_1) 210,1106
      _69866_ (sg13g2_a22oi_1) 204,1177
      u_trellis.u_dfe_term.h[27] (sg13g2_sdfrbpq_1) 222,1151

The carry chain of the three-way add crosses the ports' square and back, and each sum bit
then fans out to the eight ``h`` registers, which spread over the whole region. The length
is set by the logic between the read port and the first flops and by the 350 first flops
that it feeds, not by where the region sits. We did not fence the tap file itself, because
the read-port flops of the term are fenced with the term and the tap file's place does not
enter these paths.

No placement attempt reached the limit, so the third attempt moved the logic behind a first
flop in the RTL (run place-dfe-stage). Of this run, the buffer joining is kept and the
diamond was not committed. Not run: the clock tree, routing and every later check.
