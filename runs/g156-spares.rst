=====================================
Spare reach after the RTL mends
=====================================

Run g156-spares lays out the base and the 156 MHz grade from the mended RTL of release 1.7 with
the spare lattice of release 1.6, and then with two additions to it. Each layout took about
90 s to GDS on eight threads.

With release 1.6's lattice (185 clusters at 80 um, points along the lanes' fences), the floorplan
check of the base failed its spare reach twice. A capture register of the sample port sat at the
notch corner, inside the sample port's fence, which takes no spares::

    FAIL spares.reach: every register within 109.15 um (Manhattan) of a whole spare cluster,
    farthest u_capture.in_valid$_DFF_PP0_, limit 100 um

and, in the layout of the final RTL, legalization moved a read-data flop of the second soft-bit
buffer from its global position over the upper macro into the channel between the two soft-bit
rows, where the soft blockage and the halos kept every cluster out::

    FAIL spares.reach: every register within 244.57 um (Manhattan) of a whole spare cluster,
    farthest u_sb_buf1.a_rdata\[29\]$_DFF_P_, limit 100 um

The derivatives already took points along the sample port's fence, and the base and the grade
now do too. The soft blockages over the channels keep global placement out, but a register can
still be legalized there, so only the hard blockages keep spares out now, and the channels take
clusters between the halos. The base then has 207 clusters (53,708 um2) and its farthest
register lies 93.51 um from a whole cluster, at eight threads and at four. The first row comes from
a run of the CI target at six threads, before the sequencer's overrun mend (design review
record, X1).

====================================== ========= ========= ========= ===========
layout                                 clusters  spares    reach     utilisation
                                                 (um2)     (um)      as started
====================================== ========= ========= ========= ===========
base, 1.6 lattice, RTL before X1 mend  185       48,000    109.15    52.31%
base, 1.6 lattice, final RTL           185       48,000    244.57    not read
base, fence and channel clusters       207       53,708    93.51     52.54%
grade, fence and channel clusters      207       53,708    94.92     53.02%
grade, no fence clusters               200       51,892    106.59    not read
grade, no channel clusters             192       49,816    312.59    not read
====================================== ========= ========= ========= ===========

The grade's netlist, synthesized at 6.410 ns from the mended RTL, is about 5,200 um2 larger than
release 1.6's, and with the 22 new clusters it starts at 53.02% of the L, over the band of
52% +-1 that the floorplan check holds the L to. Without the fence clusters a capture register
lay 106.59 um from a whole cluster, and without the channel clusters a read-data flop of the
second soft-bit buffer lay 312.59 um from one, so neither can go. The grade's utilisation stays a
listed miss of its floorplan check (``flow/floorplan_g156.misses``) and a row of the pending
list. The compact derivative has 183 clusters with the channel clusters (release 1.6: 162) and
the 512-word derivative, whose single soft-bit row has no channel, keeps 172.

Not run: a lattice of another pitch, and a grade synthesized for area.
