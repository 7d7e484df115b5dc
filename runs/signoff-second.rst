==========================
Second whole sign-off run
==========================

The layout was rebuilt from the RTL of commit dbe4cc6 (the sequencer fix) with the flow of commit
598d9fc, through ``make gds``, and the sign-off command ran whole on it with ``--record``
(eight jobs, 53 minutes, 44 of them in DRC). The testbench was still that of commit cab1afc.
The routed timing came out as in route-lanes2, because synthesis maps the old and the new form
of the sequencer's assignment to the same logic. The rtl and equiv checks passed on it::

    SIGNOFF FAIL khoper_eq (not signed off): 24 passed; failed: power, ir, record;
    open: mutants, gatesim, goals; not applicable: frozen, rebuilt, levels, faults

The three failures are all of one kind: the pending list still held rows for power, ir and
record, under which nothing failed any more, and the command asks for such rows to be removed.
With the workload named correctly, the routed netlist ran the workload, and the power and IR
checks measured:

================================ ================
figure                           value
================================ ================
power at the workload            49.8 mW
of which clock network           15.4 mW
static IR drop, VDD and VSS      0.05% (0.62 mV)
setup slack, all modes, corners  +0.361 ns
hold slack, all modes, corners   +0.040 ns
DRC (extra rules), LVS           0 markers, clean
================================ ================

The workload's cadence of 33 cycles a sample makes this an upper bound of the power, since at
the real sample rate the datapath idles most of the time. The feed points are the ones the flow
derives for the chip's TopMetal2 straps, which are an assumption until the chip's grid is known.

gatesim (12 of 22) and mutants stayed open with that testbench, for the reason found later: the
bench's input writes from class methods were not always seen by the simulator on flattened
views. With the bench of commit c30c89f, gatesim passes all 22 items on the synthesized and
routed netlists, and the mutant check catches 28 of 30 and 17 of 20; these were checked with
``--only`` runs, not in a whole run.

The run wrote ``runs/signoff.csv`` (14 figures), so the record check compares against it from
now on. goals stays open: ``bench_burst_cycles`` is 4,816 against the 3,200 derived for four
lanes.
