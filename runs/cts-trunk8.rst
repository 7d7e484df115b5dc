============================
Trunk without drive-16 cells
============================

The gated tree of run signoff-gated1 had 245 ``sg13g2_buf_16`` in its trunk, although the
derivation of the tree's sizes (run cts-designed) found that a drive-16 buffer reaches no
further than a drive-8 one on the clock wire. This run took the same placement (commit 0c972ad)
through the tree and routing with ``CTS_BUF_LIST`` of drive 4 and 8 only, and ran the sign-off's
power and slack checks on it.

=================================== =================== ===================
figure                              drive 4 to 16       drive 4 and 8
=================================== =================== ===================
levels from the port to registers   12 to 14            14 to 17
insertion, mean, slow (ns)          1.81                2.18
skew over the registers (ns)        0.31                0.29
power at cadence 33 (mW)            14.83               14.62
setup / hold slack (ns)             +0.530 / +0.072     +0.511 / +0.067
=================================== =================== ===================

The builder still put 187 ``sg13g2_buf_16`` into the tree, as the root buffer of each gate's
subtree, and made the trunk two levels deeper. The 0.2 mW saved did not pay for 0.37 ns more
insertion, so the drive-16 cells stay in the list.
