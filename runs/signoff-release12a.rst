==============================================
Whole sign-off, release 1.2, first run
==============================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit c73386c:
the base with 166 spare clusters, their flops on the free core clock, then ECO 1 on it. The
base's sign-off passed:

::

    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS khoper_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=16.635 setup_slack_ns=0.27651 hold_slack_ns=0.088689 die_area_um2=2.9859e+06

Two results of the run were not kept.

* The floorplan check of the base failed on lane 1's read port, one cluster of which sat inside
  the lane's fence::

      FAIL tap.port1: 109.50 um straight to the first flops of lane 1 (167 reached, 359.70 um
      along the logic, 353.51 um of routed wire along it), limit 350 um of wire along the logic

* The workload's power rose from 12.19 mW (release 1.1) to 16.64 mW, because the 332 spare flops
  on the free core clock took their own leaves of the tree all over the block.

ECO 1's sign-off passed 25 checks, among them bench, equiv, gatesim (24 of 24), slack,
electrical, routing and power. Its frozen check failed on the configuration itself: one of the
two spare flops that ECO 1 takes was already on a leaf of the INT_STATUS bits and did not change,
so its name under ``except`` matched no change. Its LVS and mutant checks ended in errors,
because the clone that the run was using was replaced by a new one while it ran; they are not
results of the design. The run was then stopped.

Fixes, each checked on the routed layout before the next run:

* The lane fences take no clusters, and points every 40 um along their sides place clusters
  just outside them (commit 6700797). The floorplan check then passed with lane ports of 303 and
  288 um and every register within 96.83 um of a whole cluster, now 185 clusters.
* Each spare flop takes the gated clock of its nearest register behind a clock gate (commit
  5d6649e). The power check alone gave 12.33 mW on that layout.
* The frozen table lists the spare flops whose clock leaf really changes.
