===========================
Whole sign-off, release 1.0
===========================

This run is ``make signoff THREADS=8`` on a fresh clone of commit fa97eab with an empty build
folder and an empty home folder. It took 48 minutes, about 44 of them in the sign-off command,
most of that in DRC. It repeats run signoff-clean1 after that run's LVS extractor crashed without a home
folder, and it checks the figures that the README took from signoff-clean1. Nothing was passed
to ``--record``, so the record check compared this run with ``runs/signoff.csv``.

::

    PASS  lvs          11 of 11 items passed, 970 s
    PASS  drc          3 of 3 items passed, 2623 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS khoper_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff-scripts`` passed in the same run: scan shift of all eight chains, four-state on
the routed netlist, the floorplan check (48 of 48, read ports 259, 316, 103 and 171 um of routed
wire along the logic), stage timing with the port registers' clock arrival, and the views check.

Every one of the report's 87 figures equals that of signoff-clean1 but the simulator's run
time, and the routed DEF is bit-identical, so the tables of ``signoff-clean1.rst``, the README
and the integration notes hold for this run too. The not-applicable checks have nothing to
judge here: the design has no frozen ECO database, no committed views to rebuild, no hardened
levels below it and no planted faults.
