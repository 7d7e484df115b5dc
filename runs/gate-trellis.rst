==========================
Clock gates in the trellis
==========================

Run signoff-clean1 measured 49.41 mW at the workload, and nearly all of it is clock. Until this
change the trellis sat behind one gate, ``u_eq_gate``, whose clock ``clk_eq`` the workload run
(``+test=workload +cadence=33``) keeps on in 126,384 of its 170,866 core cycles (74%), while the
path metrics, survivors, decision-feedback terms, tap file and soft-bit minima change in a few
percent of them. Each such group now has a gate of its own on the free core clock, enabled by
``gate_en`` and its own load condition (design plan, Clocks, resets and modes). There are 77 new
gates over 2,726 flops. The lanes' branch-metric pipeline and running best, the step counters, the
branch slot pipeline and the merge's valid flag, feedback index and rho stay on ``clk_eq``.

One flop was added. The derotator's valid flag between its two stages is not a port, and the
derotator is shared with the estimator, so the sample feed's read flags run one stage further
(``read_wait[2]``) to copy that flag into the derotator's gate enable.

The first version gave each tap file read port a gate and a register of its own. The floorplan
step then stopped in the DFE term's region script::

    Error: macro_place.tcl, 6 expected whole read ports of 20 flops, found 0 flops

because the layout scripts find the read flops by the name ``rd_data``. The read ports now share
one gate, open when any of them reads, and keep that name.

Results
=======

The eleven runs of the design on the gated RTL (``scripts/mutant_bench.sh none``)::

    pass  +test=gmsk
    pass  +test=8psk
    pass  +test=channels
    pass  +test=regs
    pass  +test=block_rules
    pass  +test=drop
    pass  +test=ownership
    pass  +test=resets
    pass  +test=reset_min +verilator+rand+reset+2 +verilator+seed+7
    pass  +test=reset_xfer +verilator+rand+reset+2 +verilator+seed+11
    pass  +test=workload +cadence=33

and the workload run's log ends with::

    FIGURE burst_cycles 4816
    BENCH PASS

The synthesis figures are from ``make synth`` at two lanes, and the placement figures from
``make ci-flow``, run on this branch and on a clone of the commit before it. Duty is the count of rising edges of a gated clock in the workload run, from the
simulator's toggle coverage, over the count of ``clk_core`` (``make gate-duty``).

================================================ ============== ==============
figure                                           before         after
================================================ ============== ==============
bench runs passed (the eleven of the design)     11             11
FIGURE burst_cycles                              4,816          4,816
synthesized cells                                43,254         40,461
registers                                        6,988          6,989
clock gates                                      1              78
cell area (um2)                                  677,473        652,992
utilization of the L as first placed             52.07%         51.22%
placed setup slack, clk_core / clk_fab (ns)      +0.509 /       +0.542 /
                                                 +2.168         +2.338
tap file read ports, placed wire along the       269, 329,      248, 292,
logic (um)                                       117, 155       111, 157
flops of the new groups                          2,726 on       2,726 on
                                                 ``clk_eq``     77 gates
flop clock edges of those flops per core cycle   2,016          157
================================================ ============== ==============

The area falls because every group whose gate is its exact load condition lost its hold mux.
The gates' duty at the workload:

==================================================== ====== ======================
gate                                                 flops  duty
==================================================== ====== ======================
tap file entry, 32 gates                             20     0.0004 each
tap file read ports                                  80     0.541
sample feed read                                     16     0.113
derotator of the sample feed                         116    0.068
sample feed ``next_i``, ``next_q``                   20     0.023
sample feed ``rho_i``, ``rho_q``                     20     0.023
DFE term read stages                                 92     0.123
DFE term T[1] and T[2], 4 gates                      40     0.0002
DFE term ``h`` of a state, 8 gates                   24     0.011
DFE term ``h_prev``                                  192    0.023
merge stage                                          50     0.137
``pm``                                               320    0.023
``pm_next`` group, 8 gates                           40     0.023 (groups 0 to 3),
                                                            0.012 (4 to 7)
survivor bank, 2 gates                               48     0.022, 0.023
fold                                                 133    0.045
soft value output                                    29     0.067
lane soft-bit minimum, 6 gates a lane                21     0.19 to 0.29
==================================================== ====== ======================

The limits of ``tests/gates/duty_limits.txt`` were written from this run.

Checks
======

* Lint of the whole RTL with all warnings on: no new warning but the latch of each gate's
  simulation model.
* The eleven bench runs pass, and so do ``make reset-trellis-negative`` (both trellis patches
  fail the resets run), ``make four-state`` and its negative run on the RTL.
* ``make ci-flow`` passed: synthesis, placement, the constraints checks, the floorplan check (48
  of 48) with their negative runs, and the equivalence of the placed netlist with the RTL
  (proved). ``make scan-shift``, ``make four-state-negative`` and the sign-off's early checks on
  the placed layout passed too.
* ``make gate-duty`` passes (78 of 78 gates within their limits). Its negative run, on the
  hand-made mutant ``gate_read.patch``, fails the check with the gate of ``h[7]`` open in 0.62 of
  the cycles against a limit of 0.016, while the bench passes that mutant.
* A lockstep simulation, outside the repository, ran the RTL before and after this change side
  by side on the eleven bench runs at 2, 4 and 8 lanes, and compared every output at every edge
  and the trellis registers in every cycle. The outputs never differed. Registers differ only
  where they are not read: the tap file's read data and the lanes' difference, square and branch
  metric stages in cycles without a branch, the DFE term's read data in cycles without a read,
  and, after a core reset, the sample feed's phase and the DFE term's stage data until the next
  read. At the cycles in which they are read, all of them were equal.
* The same lockstep ran the bank-select mutant patches 0 and 106 before and after, on the 8psk,
  channels and workload runs. The survivor banks were equal in every cycle, and each mutant
  differed from the unchanged RTL in the banks.
* The sign-off's design, bench, coverage and mutants groups pass (``make signoff-bench``), with
  98.67% of lines and 97.69% of branches covered (98.68% and 97.76% in signoff-clean1), and 28 of
  30 and 18 of 20 mutants caught.

Not checked: clock trees, routing, timing after the tree at every corner, IR drop and power of
the layout with the new gates, and the mutant proofs. The workload power of signoff-clean1 is
therefore not renewed here. The change has not been through the design review again, which the
design plan asks of a change that touches the architecture after the freeze.

Weaknesses
==========

* The tap file's read ports and the soft-bit minima open on nearly every branch, so these gates
  save less than the others, and the DFE term's two ports are clocked whenever a lane reads.
* The sign-off's mutants draw on the gated RTL has four survivors. One comes from this change:
  the DFE read gate's term for the data stage stuck at 0, which only keeps a term gate open and
  changes no result, so no bench run can see it. ``make gate-duty`` catches it (as
  ``gate_read.patch``). The other three are of kinds that the RTL before this change has too:
  the DFE term's ``init_run`` without its reset (the same patch survives all eleven runs on the
  RTL before gating), the burst buffer enable of the earlier survivor 19, and a bank 0 survivor
  entry written on every merge, like the earlier survivors 0 and 106. Applied to every entry of
  the bank, that last mutant fails six of the eleven runs, before and after this change.
* The synthesis power estimate, given the workload's port activity, rose from 20.65 to
  21.43 mW, with the registers' share rising too. It does not follow the gates, so no figure
  here rests on it.
* After a core reset, the stage registers of the DFE term and the sample feed's phase hold
  their old values until the next read, where they were cleared before. No result reads them.
