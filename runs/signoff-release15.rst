===========================
Whole sign-off, release 1.5
===========================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit b9c3ad8
with an empty build folder and an empty home folder, in 127 minutes. It builds and signs off five
levels in turn: the base from the RTL, ECO 1 on the base's routed database, the 156 MHz grade,
the compact derivative and the 512-word soft-bit derivative, each followed by the project's own
checks of its layout (scan shift, four-state, floorplan, stage timing, views, power-up and gate
duty)::

    SIGNOFF PASS khoper_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_g156: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_compact: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS khoper_eq_sb512: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The clone stood outside this workspace, where the lock check has nothing to compare with, so it
reads not applicable. The lock check of all five configurations was run separately on b9c3ad8
and passed (``signoff run CONFIG --only lock``). The record was written for all five levels
(``runs/signoff.csv``), which added the 512-word derivative's rows and left the others as they
were.

The four released routed DEFs are bit-identical to release 1.4's, and the 512-word
derivative's to that of run sb512-first::

    89c83db8d5f8ec809c5e4da6d0f66cd1c04215220c1485643d244908181dcbd7  build/khoper_eq/final.def
    6489038af45bf73427ff1aa2852b7f9381c09ea3e07e6786f54267d1f4cd57bd  build/khoper_eq_eco1/final.def
    cfbb62a98e1c8161f9b90e20bf7fe2bf4c7f72c461e5640674948ea516550b30  build/khoper_eq_g156/final.def
    38471766c45642853ecc21bb33b0606e865ec3ea011bf732a0aa9a39bb1dbf9a  build/khoper_eq_compact/final.def
    eb564a50819f2bdbea4f70c0be2342c2ecc3f958b69ed2f0803348b515561ddf  build/khoper_eq_sb512/final.def

======================================= ==============================
figure                                  512-word derivative
======================================= ==============================
setup slack, func, slow / typ / fast    +0.878 / +3.185 / +3.607 ns
setup slack, scan, slow / typ / fast    +1.126 / +2.426 / +3.131 ns
hold slack, both modes, slow / typ /    +0.309 / +0.175 / +0.092 ns
fast
power at the workload, cadence 33       11.91 mW (SRAMs 0.033 mW)
IR drop, VDD / VSS                      0.037% / 0.029%
utilization first placed / routed       65.73% / 71.00%
read ports, along the logic             251, 322, 167, 270 um
spare clusters, farthest register       172, 89.69 um
cells synthesized, cell area routed     34,960, 863,850 um2
mutants                                 27 of 30, 18 of 20
frozen check against the base           ports pass; cells added 11,042, moved 36,588
======================================= ==============================

The 512-word derivative's power at the workload is 11.91 mW where run sb512-first read
11.90 mW on the same layout. The benches now take the slow macro model, whose output shows the
complement of a word before the word itself, which we take to be the cause; this was not
checked further. Its own checks gave 49 of 49 on the floorplan, eight chains
shifted at their flow lengths, four-state, views, eight power-up seeds on revision 1 with the
define and 228 gate duties passing. The other levels' figures equal release 1.4's.

The sign-off reads 0.45 ns of clock skew and 1.70 ns of latency on the 512-word derivative, and
port skews of 0.23 ns on clk_core and 0.02 ns on clk_fab. As a new layout it binds only its
ports in the frozen check, which also counts 11,042 cells added, 36,588 moved, 11,296 removed
and 22,257 resized, and 54,113 nets rerouted. Its scan chains hold 966 flops each on chains 0
to 5, 963 on chain 6 (clk_core) and 192 on chain 7 (clk_fab), with INT_STATUS and INT_MASK bit
5 on chain 3.

Not run here: the kit's density rules on the derivatives, and the 512-word derivative's power
at the real-time cadence, which ran on its own (``signoff run signoff/khoper_eq_sb512.toml
--only power -D cadence=512 -D watchdog_us=25000``) on the same layout and gave 5.23 mW.

Run release15-confirm
---------------------

The 512-word derivative's level alone, from a fresh clone of 5f44841 (the release's code with the
record) placed beside this workspace so that the lock is compared, with an empty build folder
and home folder: ``make eco1-sources``, ``make derivative-sources DERIVATIVE=sb512``, then
``make signoff-level DERIVATIVE=sb512 THREADS=8``, in 23 minutes. The level's frozen start, the
base's routed DEF, was missing, so the make built it first with a make of the base's ``gds``
(sha256 89c83db8..., as released), and the level then signed off with lock, frozen and record
checked::

    PASS  lock         3 of 3 items passed
    PASS  frozen       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS khoper_eq_sb512: 31 passed; not applicable: rebuilt, levels, faults

Its DEF is the release's (eb564a50...), and its own checks passed as in the release run.

The compact derivative's level was not run alone again. Its frozen start, the base's routed DEF,
is now a prerequisite of its level too, as this run showed for the 512-word derivative. Note that
an existing base DEF is not remade from another level, so after a change to the base the base's
own level must run first, as ``make signoff`` does.
