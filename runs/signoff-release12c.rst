==============================================
Whole sign-off, release 1.2, second run
==============================================

A run on commit 6700797, the lanes' side clusters with the spare flops still on the free clock,
was stopped after three minutes, before any check had ended, once the power cost of that clocking
had shown in run signoff-release12a.

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit 5d6649e,
with an empty build folder, in 54 minutes: the base with 185 spare clusters, their flops on the
gated clocks around them, then ECO 1 on it. Both levels passed, and every own check of both
layouts passed::

    SIGNOFF PASS khoper_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

ECO 1's setup slack was thin, though:

::

    slack setup/func/slow_1p08V_125C 0.092887 ns (at least 0),
          u_regs.addr[1]$_DFF_P_/Q to u_regs.bus_rdata[14]$_DFF_PP0_/D

The path is none of the patch's own. ``bus_rdata[14]`` is unchanged, but ``u_regs.addr[1]``
feeds the register bank's read multiplexer and, after the ECO, also four patch gates up to about
200 um away. The address flops are of drive 1, and the wire to the patch slowed every path out of
them; the base has +0.448 ns in func mode at the slow corner on the same database.

The fix (commit 86704f0) gives every register output that the patch reads a spare buffer beside
the register. On the same base, ``signoff run --only slack,frozen`` of the new ECO then gave
+0.448 ns in func mode and +0.298 ns in scan mode, as the base, and the frozen check passed.

======================================= ================= ================= =================
figure                                  base              ECO 1, this run   ECO 1 with taps
======================================= ================= ================= =================
setup slack, func, slow                 +0.448 ns         +0.093 ns         +0.448 ns
setup slack, worst mode                 +0.298 ns         +0.093 ns         +0.298 ns
hold slack, worst mode and corner       +0.074 ns         +0.074 ns         +0.074 ns
power at the workload                   12.33 mW          12.35 mW          see signoff-release12
nets rerouted (frozen check)            n/a               95                see signoff-release12
======================================= ================= ================= =================
