==================================
Setup margin of the L's layouts
==================================

Run setup-margin17 signs off the base, revision 1 and the 156 MHz grade on their first layouts
of the mended RTL (commit 57c6251, with the spare clusters of run g156-spares), and then again
with a setup repair margin. The flow's own report read the base at +0.26 ns after routing,
but the sign-off's slack check failed on one endpoint of the register bank::

    fail setup/func/slow_1p08V_125C: -0.087264 ns (at least 0), u_regs.addr[0]$_DFF_P_/Q to
    u_regs.bus_rdata[4]$_DFF_PP0_/D; 1 of 14649 endpoints miss, by 0.08726 ns in all

The path runs from an address flop through the read multiplexer's weak gates (a nand4_1, a
nor2_1 and an o21ai_1 on 34 to 72 fF) to the read-data register, and the sign-off's wire
corners add to what the flow's estimate saw. Revision 1's taps on the address bits load the same
path, and its run read -0.14169 ns there. The grade passed, but by +0.014 ns on the ACS merge.

The L's levels had no setup margin, where the compact derivative repairs to 0.45 ns above the
flow's estimate (run compact-correlation). ``flow/config.mk`` now gives every level without a
margin of its own the same 0.45 ns, and the sign-off's slack check alone was run on the new
layouts:

=================== ==================== ====================
level               no margin            0.45 ns
=================== ==================== ====================
base                -0.087 ns            +0.709 ns
revision 1          -0.142 ns            +0.376 ns
156 MHz grade       +0.014 ns            +0.170 ns
hold, fast          +0.072 ns (base)     +0.072 ns (base), +0.061 ns (grade)
=================== ==================== ====================

The margin's layouts are the ones of the release run (signoff-release17), and their DEF hashes
match it. The three runs without the margin were stopped after their slack checks, so not all of
their other checks ran.
