=====================
Design review record
=====================

The plan was reviewed before any design work by readers who had only the requirements and the
plan, and who looked for faults they could show with a worked case. A second round of cases came
later from a reading of the plan and the requirements. Every case below held for the plan as it
then stood. The plan was fixed, and the run that covers each case is named in the last column
(the testbench notes describe each run).

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A GMSK step gives the bit four symbols back, so the outermost data bit of each half
       (burst symbols 3 and 144) was never produced and kept stale data.
     - serious
     - Tail steps count only branches that agree with the tail, and the outermost bit comes from
       the final metrics of the two states ending in the tail.
     - every GMSK soft word is compared with the model (runs gmsk, channels, workload)
   * - R2
     - With one bank of path metrics, 8PSK destination 3 at four lanes read step k's metric of a
       source already overwritten in the same step.
     - serious
     - Two banks of path metrics, F terms and survivors, swapped at each step boundary.
     - channels run (large taps 1 to 4); the model's self-check, in which a single bank
       changes the soft bits of all 16 bursts of the channels case
   * - R3
     - 64/N is not whole for 3, 5, 6 or 7 lanes, and at two lanes a burst takes over 5,000
       cycles, so a fixed workload cadence overruns the buffers.
     - serious
     - N_LANES is 2, 4 or 8, the latency limit is derived for the chosen count, the workload
       cadence is derived from the measured worst burst, and a burst with no free buffer is
       dropped and flagged.
     - workload run (FIGURE burst_cycles); drop run
   * - R4
     - A fabric reset cleared a release's held timeslot while the core had already sampled the
       level, so the core freed the wrong block. The mirror case gave reg_ack with cleared data.
     - serious
     - Each reset is synchronized into the other domain and holds that side idle. Held request
       data is not cleared while its level is high. Releases are one level per timeslot.
     - reset_xfer run (resets in every cycle of a register transfer and of a release)
   * - R5
     - A 2 ns fabric reset while the core held its acknowledge gave a stale reg_ack to the first
       write after the reset.
     - serious
     - A handshake leaves reset only once the far side's level reads low. Each reset has a
       minimum length of two cycles of each clock.
     - reset_min run (minimum-length resets, alone and together, from a random start)
   * - R6
     - A core reset in the middle of burst 1 handed over a buffer holding words of the previous
       block and posted a USF from two bursts. A first burst other than 0 did the same.
     - serious
     - A mask of the bursts written since burst 0 (now the next expected burst number), so only a
       complete block is handed over, and a broken one is discarded and flagged.
     - block_rules run; resets run (core reset in mid-block)
   * - R7
     - A shared release field lost the release of timeslot 1 behind that of timeslot 0, and
       sb_ready stayed high for about 11 cycles after a release.
     - moderate
     - One release level per timeslot, a fabric ready flag cleared in the cycle of the release,
       and a release of a timeslot that is not ready is ignored.
     - ownership run
   * - R8
     - The two-port SRAM has no conflict handling, so a decoder read during a take-back could
       return undefined data.
     - moderate
     - The take-back first stops port B reads of that buffer, which then return zero, and only
       then lets port A write. The overrun flag and interrupt tell the decoder to drop the block.
     - ownership run (late decoder)
   * - R9
     - Sized before scan, the L started at 54.8% and not 52%, and reached about 60% after the tree.
     - serious
     - The L is sized from the scan netlist as first placed.
     - floorplan check in CI (utilization over the L)
   * - R10
     - Two soft-bit buffers, a 200 um gap and two 40 um halos need 1,686 um, more than a width of
       1,650 um.
     - moderate
     - W is at least 1,700 um, and a side flush with the core edge has no halo.
     - floorplan check in CI (macro positions, halos, orientation)
   * - R11
     - Soft blockages on every channel between macros emptied the central gap meant for the fabric
       logic.
     - moderate
     - Soft blockages on the two row channels only.
     - layout picture of the first placement; floorplan check

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Going backward, the newest symbol of a step is weighted by h[4]. With a flat channel all
       the energy lands in the fed-back taps and every 8PSK branch ties, and keeping h[0] on the
       new symbol is wrong for any dispersive channel.
     - serious
     - The backward half uses reversed taps and skips the leading ones with little energy,
       reading the sample D symbols earlier (design plan, Tap sets for the two halves). The tap
       file is rewritten between the halves.
     - channels run (flat 8PSK channel, D = 4); the model's self-check of noiseless flat-channel
       bursts. Channels that decay from h[0] still leave an error floor in the backward 8PSK half,
       and channels that rise from a small h[0] one in the forward half, which stay open (design
       plan, Tap sets for the two halves)
   * - S2
     - A core reset alone left the fabric's ready flag set while the core restarted owning the
       buffer, so the decoder read a mix of two blocks. A fabric reset alone left the core
       waiting on a take-back that could not complete.
     - serious
     - The core reset clears every fabric ready flag and stops port B. The fabric reset returns
       every buffer to the core with no take-back and no overrun.
     - resets run (each reset alone with a ready block)
   * - S3
     - Bursts 0 to 2 of block A, then bursts 1 to 3 of block B, completed the burst mask with a
       mixture of two blocks.
     - serious
     - The next expected burst number of each timeslot replaces the mask. Any other number
       discards the block, nothing is written until the next burst 0, and only a burst 0 takes
       a buffer back.
     - block_rules run
   * - S4
     - A block whose bursts were classified differently had no defined USF family, and a GMSK
       burst left 38 words of an older block in the buffer.
     - serious
     - The family follows the residuals summed over the four bursts, bursts of the other
       modulation add zero, unwritten words are written as zero, and the four modulations are
       posted with the result.
     - channels run (mixed blocks)
   * - S5
     - A release sent just before the core started a take-back was still on its way, so the core
       reported an overrun and the decoder dropped a block it had read correctly.
     - moderate
     - The take-back's acknowledge returns the fabric's ready flag as it stood when the take-back
       arrived. Overrun is raised only if it was still set, and the crossing release is ignored.
     - ownership run (release swept across the take-back)

Read stage of the DFE term
==========================

After the RTL freeze the DFE term gained a register stage on its read data, and the start of
a half reads T[2] and the history term ahead of T[1] (design plan, Lanes).
The change was reviewed in the same way, by a reader who had no part in it and got the
requirements, the plan and the change. The reader worked the cases below through the RTL
cycle by cycle, ran the testbench at 2, 4 and 8 lanes, and ran a lockstep simulation of the
trellis with the old and the new term on random taps, read-backs and core resets (4 seeds at
each lane count, no mismatch, and a copy with the old read order failed at once). No fault
was found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - case worked through
     - severity
     - outcome
     - covered by
   * - D1
     - The history term adds T[2][0] and must be in h[0] when the merge's start copies it to
       every state in prologue cycle 7, and the merge reads T[1] from cycle 8.
     - none
     - T[2] lands in cycles 4 and 5, h[0] in cycle 6, T[1] in cycles 7 and 8.
     - 8psk and channels runs (a copy with the old read order fails both)
   * - D2
     - The eight states of a step must land before the swap at step cycle 64 / N_LANES + 6.
     - none
     - They land by cycle 11, against a swap at 38, 22 and 14 at 2, 4 and 8 lanes.
     - bench at 2 lanes; bench copies at 4 and 8 lanes
   * - D3
     - A register read-back shares the term's last read port.
     - none
     - A read-back is granted only when the term presents no address, and its data then meets
       no operation two cycles later.
     - regs run (TAPRF reads)
   * - D4
     - A core reset in mid-half leaves operations in the new stage.
     - none
     - Every stage's operation flop has an asynchronous reset, and the registers they load are
       rewritten at the next half's start.
     - resets run

Clock gating
============

Release 1.1 gave every register group that changes in few cycles a clock gate of its own (design
plan, Power and clock tree). The plan was reviewed again by a reader who had no part in it and
got the requirements and the plan. The reader worked the cases below through the plan and the
RTL, ran the testbench with more seeds on the reset runs, and built a trial layout of the gated
RTL to measure the tree, the enable paths and the power. Rows G1 to G7 held for the plan as it
then stood and were fixed. Rows H1 to H8 are the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The test enable was ``scan_mode`` or ``scan_en``, so in scan capture every gated clock
       ran whatever its enable said. With the TSC word 0 gate's enable forced to 0, a functional
       write no longer took effect, yet the good and the broken copy captured the same values.
       About 400 cells that drive only gate enables could not be tested by scan.
     - moderate
     - The test enable is ``scan_en`` alone. Shift still runs every gate, and capture follows
       the enables.
     - scan-shift (every chain shifts through the gated flops); sign-off slack in the scan mode
   * - G2
     - Both resets held from time 0 in a random-start two-state simulation (seeds 1, 3 and 5):
       after release 31 or 32 of the 32 TAPRF entries read non-zero, the trellis was left
       running and the packer held a word, while CTRL read its reset value. The gates of the
       tap file, estimator, trellis, packer and sample feed lacked the reset term, so their
       flops saw no clock edge in reset. Release 1.0 fails the same way behind its one gate.
       Silicon is not affected.
     - minor
     - Every gate over flops with an asynchronous reset, ``u_eq_gate`` included, also opens
       while that reset is asserted.
     - ``make power-up`` (seeds 1 to 8, every register with a reset value read back, and the
       sequencers at rest), with its negative run on a copy without the tap file's term
   * - G3
     - The enable budget took 0.7 ns for the gate and its subtree and left out the 5% variation.
       After the tree, gate clock pins arrive 0.4 to 0.9 ns ahead of their own flops and up to
       1.0 ns ahead of the flop that launches the enable. The worst enable, the sample feed's
       read gate through a 6-bit compare of the step count, spends 4.25 ns in 8 cells, not
       "well under 2 ns".
     - minor
     - The budget is restated from the routed tree, with variation, and names the worst
       enables.
     - sign-off slack check (gate enables are timed); ``make clock-tree`` gives each gate's
       enable slack
   * - G4
     - The saving table counted 291 of the controller's 455 flops as gated (432 are) and 5,850
       gated flops in all (6,486 are), kept 6.3 mW of trunk that measures 3.0 mW, and its
       before column summed to 38.1 of the 49.41 mW.
     - minor
     - The table gives the measured power by unit beside the estimate.
     - whole sign-off run (power check) and ``make power-groups``
   * - G5
     - The Core clock tree section quoted release 1.0's tree. With 220 gates the builder made
       2,856 buffers and inverters, and the skew over the registers was 0.33 ns against the
       builder's bound of 0.2 ns. The latest registers sit behind the DFE term's T[2] gates.
     - minor
     - The section gives the gated tree's figures, and says that the bound is the builder's
       aim, which it misses behind the gates, while every timing check passes.
     - ``make clock-tree`` on the routed layout; sign-off clocks and slack checks
   * - G6
     - The duty check had limits for 78 of the 220 gates. The controller's USF set-up gate
       forced open (duty 0.0003 to 1.0) passed every bench run and the duty check.
     - minor
     - Every gate has a limit, and a gate without one fails the check.
     - ``make gate-duty`` in CI, with its negative run
   * - G7
     - The Floorplan section still gave release 1.0's cell area and die and called the outline
       frozen, although the outline was derived again. The plan called the derotator shared,
       though there are two instances.
     - minor
     - The Floorplan section gives the new outline and its derivation, and the text speaks of
       two derotator instances.
     - floorplan check in CI
   * - H1
     - One gate level: the estimator's and trellis's enables are their load conditions ANDed
       with ``gate_en``, instead of a gate behind ``u_eq_gate``.
     - none
     - Both latch in the same low phase. The worst ``gate_en`` path has 2.07 ns of slack.
     - every bench run
   * - H2
     - A gated register that must load while its gate is shut, and hold muxes dropped where the
       enable is not the load condition.
     - none
     - Every enable covers all loads of its group, and muxes are dropped only where the enable
       equals the load condition. The done pulses clear on the last edge before ``gate_en``
       falls.
     - every bench run; lockstep runs against the ungated RTL
   * - H3
     - The sample feed's added ``read_wait[2]`` against the derotator's inner valid flag.
     - none
     - They are equal in every cycle, and both reset to 0.
     - every bench run
   * - H4
     - A TAPRF read turns the trellis clock on and waits for it.
     - none
     - ``gate_en`` follows ``rb_pending`` two cycles later, the request follows after four, and
       the clock stays on one cycle past the reply. The read takes 14 fabric edges, as it did
       before the gates. The interface specification now says so, where it gave 8 to 10 fabric
       cycles for every access.
     - regs and resets runs
   * - H5
     - Each reset alone, both, at minimum length, and an access in the first cycle after each.
     - none
     - The asynchronous resets need no clock, and the reset terms open only the gates that need
       them.
     - resets; reset_min (seeds 1 to 10 and 12); reset_xfer (seeds 1 to 3 and 11)
   * - H6
     - Hold at the gate enables.
     - none
     - Worst +0.50 ns at the fast corner, and +3.43 ns on the reset term through the reset tree.
     - sign-off slack check
   * - H7
     - Scan shift through the gated flops.
     - none
     - All eight chains shift. Scan hold is +0.10 ns at the fast corner and the scan port skew
       0.24 ns.
     - scan-shift; sign-off clocks check
   * - H8
     - Gated against free branches of the tree.
     - none
     - The mean arrival is 1.835 ns behind gates and 1.831 ns on the free clock, and the worst
       clock slew 51 ps against 150 ps.
     - sign-off electrical check

The reader did not run the whole sign-off, a test-pattern tool for fault coverage, glitch power,
lane counts other than two, or the four-state simulation of the netlist.

Spare cells and ECOs
====================

Release 1.2 adds spare cells to the base layout and a way to make late changes on them (design
plan, Spare cells and ECOs). A reader who had no part in the plan got the requirements and the
plan, worked the cases below through it with the kit's Liberty and LEF, and timed a small
netlist of the kit's cells. Rows K1 to K9 held for the plan as it then stood, and K10 and K11
came from whole runs. Rows L1 to L6 are
the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The patch takes only register outputs, so a new interrupt bit with its mask rebuilds both
       7-bit address compares and comes to about 24 gates, against 10 gates of one of each kind
       in a cluster. Changing one constant read value needs 8 to 9 gates in 3 to 4 levels, so
       every change spreads over several clusters up to about 240 um apart, at about 0.4 ns a
       stage at the slow corner.
     - serious
     - The patch may take the net on any pin of a named cell, and the plan states the size of
       a register-bank change on this mix from ECO 1. The bank's own decode nets are not kept by
       name, because synthesis names them freely; the mix stays one of each.
     - ECO 1: 37 gates and 2 flops, the farthest 202 um from its loads, with the slack of the
       ECO's sign-off run
   * - K2
     - Most registers sit behind clock gates whose enables are address hits, and the patch only
       drove D pins. A change to a gated register's load condition had no way in, and a new
       register on the free clock needs one hold mux a bit.
     - serious
     - A patch output may drive a clock gate's enable pin as well as a D pin, through the same
       hookup. The mix has one mux2 in each cluster.
     - Not exercised: ECO 1 changes no load condition.
   * - K3
     - The tree's leaves and the reset buffers carry up to 8 loads, the kit's fanout limit, and
       the ECO took the net with the fewest loads without looking at the count. A new flop on
       full nets breaks the sign-off's fanout check, and no buffer can be added.
     - moderate
     - The ECO stage stops when the chosen clock or reset net already has 8 loads.
     - ``make eco1-fanout-negative`` (the mapping on a limit of 2 must stop); sign-off
       electrical check of ECO 1
   * - K4
     - A flop that an ECO takes keeps SCE and SCD tied low and is in no chain, so neither scan
       nor the scan shift check sees it.
     - moderate
     - None. Stitching it in is a metal change too, but it changes a chain length that the
       tester's patterns take from the base. ECO 1's two flops stay out of the chains, which
       the plan and the README state.
     - floorplan check (``scan.flops`` counts spare flops apart)
   * - K5
     - The ECO's netlist was proved against the resynthesized netlist only, and no step tied
       that netlist to the patched RTL.
     - moderate
     - The sign-off's RTL check compares the ECO's netlist with the patched RTL, and ``make
       eco1-equivalence`` proves the resynthesized netlist against it, with its negative run on
       the base netlist.
     - sign-off equiv and rtl checks of ECO 1; ``make eco1-equivalence``
   * - K6
     - The outline counts 152 clusters and the flow places 166, so the L starts at 52.08%, not
       51.93%.
     - minor
     - None: the floorplan check measures the placed spares. With the clusters along the lanes'
       sides (see K10) the flow places 185, and 52.28% is within the check's tolerance of one
       point.
     - floorplan check (``utilisation``)
   * - K7
     - The pitch came from a reach of 100 um less the 15 um move, but the cluster itself is
       18 by 15 um and a fallback may move it up to a pitch, so 80 um bounds nothing.
     - minor
     - The plan gives 100 um as the measured figure that the floorplan check holds.
     - floorplan check (``spares.reach``, 92.65 um)
   * - K8
     - The die was given as 2,985,836 um2; 1,709.76 x 1,746.36 um is 2,985,856 um2.
     - minor
     - Corrected.
     - sign-off goal ``die_area_um2``
   * - K9
     - With their clock pins tied, the 332 spare flops are unclocked registers to the timer.
     - minor
     - Each spare flop's clock pin joins the gated clock of its nearest register behind a clock
       gate before the tree is built. The first whole run of the base, with tied clocks, failed
       the sign-off's constrained and structure checks on exactly these pins. On the free core
       clock the next run's power rose from 12.19 to 16.64 mW; on the gated clocks it is
       12.33 mW.
     - sign-off constrained and structure checks

   * - K10
     - Found by the first whole run of release 1.2, not by the reader: with clusters inside the
       lane fences, lane 1's read port measured 353.5 um of routed wire along the logic, against
       the limit of 350 um.
     - moderate
     - The lane fences take no clusters. Points every 40 um along their sides, just outside
       them, keep every lane register within reach, and other fences keep spares 10 um away.
     - floorplan check (``tap.port1``, ``spares.reach``)

   * - K11
     - Found by run signoff-release12c, not by the reader: ECO 1's patch wired the register
       bank's address flops, of drive 1, straight to gates up to 200 um away, and the bank's read
       path from ``u_regs.addr[1]`` to ``bus_rdata[14]`` fell from +0.448 to +0.093 ns at the slow
       corner.
     - moderate
     - Every register output that the patch reads goes through a spare buffer beside the
       register (step 3 of Making an ECO).
     - sign-off slack check of ECO 1 (+0.448 ns in func mode again)

.. list-table::
   :header-rows: 1
   :widths: 4 40 40

   * - id
     - case
     - result
   * - L1
     - Cluster area and ties from the kit's Liberty.
     - 17 cells, 259.46 um2. 28 low inputs (30 with the clocks, which now are on the tree) take
       four tie cells at the limit of 8, and RESET_B of the flop without reset one tie-high.
   * - L2
     - Rows of a cluster.
     - 35.04 um of gates and ties fit two rows of 18.2 um, and the 16.8 um scan flop one each.
   * - L3
     - Lattice density and the count for sizing.
     - 2p\ :sup:`2` a point, and (2,424,040 - 484,043) / 12,800 = 151.6, so 152.
   * - L4
     - The L's area, utilization and die against the limit.
     - 2,424,040 um2 and 51.93% as sized, 52.08% as placed, and the die under 3,006,000 um2.
   * - L5
     - Antennas on Metal2 and Metal3 alone.
     - A drive-1 input allows about 242 um of minimum Metal2 before its driver joins, and a
       Metal3 jumper mends a longer one within those layers.
   * - L6
     - Spares beside a macro halo, in the notch's inner corner and in a fence.
     - No failing case; the measured reach covers them, and the DFE term's fence takes about
       six clusters.

The reader did not run the ECO, the sign-off or any simulation; the numbers above come from the
plan, the kit's views and one timing run of a small netlist.

156 MHz speed grade
===================

Release 1.3 adds a 156 MHz speed grade of the block in the same outline and pins (design plan,
156 MHz speed grade). A reader who had no part in the plan got the requirements, the grade's
targets and the plan with its grade section as it stood after run g156-first, and reasoned from
those documents alone. The reader ran nothing. Rows G1 to G11 are the findings, with what was
done about each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The grade's revision is not stated. If it carries the committed RTL, a chip that switches
       grades loses revision 1. The register bank's routed +0.111 ns at 6.410 ns was taken to
       contradict the +0.448 ns of the base.
     - major
     - The plan states that the grade is revision 0 and that ECO 1 has not been applied to it.
       Revision 1 at 156 MHz stays open. The +0.448 ns is the base's worst path (lane 1's
       diff_i to energy), not the register bank's, so the figures do not conflict.
     - design plan, 156 MHz speed grade; README, open items
   * - G2
     - Same outline and pins does not make a drop-in. Supply stripes, obstructions, clock
       insertion, the DFE's clock and the scan patterns also matter.
     - major
     - The grade's LEF abstract was compared with the base's. They differ in antenna figures
       only. Insertion delay differs, so the chip takes the grade's Liberty and SDC. The plan
       and the integration notes list the chip-side changes (clock, sample clock, scan
       patterns).
     - run signoff-release13 (LEF comparison); integration notes, Speed grades
   * - G3
     - The clock ratio of the grade (core to fabric 1.5) is never simulated, and the reset
       lengths and ownership window are not restated.
     - moderate
     - The sign-off bench runs at the grade's period (15 runs, the reset, minimum-reset and
       reset-in-transfer runs among them), and gate-level simulation runs on the grade's
       netlist. The testbench's register-access length check is written for the base's periods
       and is skipped at 6.410 ns, which stays a listed weakness. Synchronizer MTBF was not
       restated.
     - sign-off bench and gatesim checks of khoper_eq_g156
   * - G4
     - The scan-mode crossing bound is not derived from the 20 ns scan clocks, and scan_en
       has no reported budget or slack.
     - moderate
     - The bound is one grade core period in both modes, tighter than the scan clocks need, so
       nothing is relaxed. scan_en keeps the base's 2.6 ns input budget on both clocks. Its
       worst slack is reported in the plan and the README.
     - sign-off slack check, scan mode
   * - G5
     - The class table leaves out classes (burst-buffer reads, ports, clock-gate enables,
       crossings), the after table drops rows, and the budget leaves out OCV and skew.
     - moderate
     - The tables list the classes that failed or came within 0.3 ns. The sign-off slack check
       covers every endpoint in both modes at every corner. The budget column is defined as the
       required time with ideal clocks, which is what the placed report gives.
     - run g156-base-timed and g156-first records; sign-off slack check
   * - G6
     - No hold figure is given for the grade.
     - moderate
     - The plan and the README give hold at the fast corner from the sign-off runs.
     - sign-off slack check
   * - G7
     - The latency figures disagree (4,816 measured, 4,841 and about 4,850 in Latency), the
       bound's sum is wrong and the cadence formula gives 32 for 4,816.
     - moderate
     - Latency now gives 2,309 cycles a half, a bound of 4,833 and the measured 4,816. The
       workload keeps cadence 33, derived from the earlier estimate. The grade's real-time
       cadence of 576 is stated.
     - design plan, Latency; bench_burst_cycles figure
   * - G8
     - The grade's changes touch files that the frozen base depends on.
     - moderate
     - The periods file gives the base's values unless the grade is named, and the added
       region step sits in the grade's settings only. The base's and ECO 1's routed DEFs
       rebuilt bit-identical, and ECO 1's frozen check passes.
     - runs g156-rebuild and signoff-release13
   * - G9
     - The grade has no stated verification scope or figures (power, IR drop, spare reach,
       utilization).
     - moderate
     - The grade signs off as its own level with its locked limits, and the README's targets
       table gives each figure with its run.
     - README, Targets
   * - G10
     - SPEED_GRADE and GRADE name the same thing, the base's cell count differs between
       sections, and lane 1's path at 6.410 ns is not 0.776 ns below its base slack.
     - minor
     - make sets SPEED_GRADE from GRADE, which the plan now says. Sizing's 35,431 was an older
       synthesis and now reads 35,352, the count of the released netlist. The -0.283 ns comes
       from the project's own extraction, not from the sign-off's.
     - design plan
   * - G11
     - The section cited an outside document for the order of its measures, and "above +0.3"
       hides values.
     - minor
     - The wording is changed, and the threshold of the class report is explained.
     - design plan

Compact derivative
==================

Release 1.4 adds a compact derivative, revision 1 laid out again in a rectangle at 65% starting
utilization (design plan, Compact derivative). A reader who had no part in the plan got the
requirements, the plan with its new section as it stood after the first layout of the rectangle
(run compact-first) and the derivative's sign-off limits, and reasoned from those documents
alone. The reader ran nothing and recomputed the outline, the macro places, the pin rows, the
area table, the feed points and the spare estimate, which held. Rows C1 to C7 are the findings,
with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan says that the sign-off's frozen check holds every port to the base's, but the
       derivative's limits have no frozen table. Were one added with the L's items, outline,
       pins and placement would fail, since all of them change.
     - moderate
     - None needed. The frozen table is in the derivative's sign-off configuration, not in its
       limits, and keeps ports alone, so the interface is held and the outline, pins and cells
       are the derivative's own.
     - sign-off frozen check of khoper_eq_compact (run compact-first, 1 of 1)
   * - C2
     - Both soft-bit channels are closed at their outer ends, so every port A and port B net
       of the four buffers leaves the block's lower metals through the central gap, which also
       holds the 129 fabric pins. The usage estimate of 33% scales by the whole core, where the
       routing outside the macros gives about 36%.
     - moderate
     - The estimate is restated over the area outside the macros, and the measured usage and
       hot spots are given. The router reports no overflow in the gap, and its crowded gcells
       lie at the tap file's read muxes and lane 0, as in the L. Detailed routing ends with no
       violation.
     - runs compact-first and compact-margin (global route, congestion picture, router
       violations 0)
   * - C3
     - The core clock enters on the north edge, about 780 um from the die's centre, which the
       plan called the middle of the die. The status outputs cross the logic band from the
       controller. No insertion delay or skew estimate is given.
     - moderate
     - The wording is corrected to the pin's real place, and the plan gives the tree's measured
       insertion and skew. Every status output meets its 2.9 ns budget at sign-off.
     - sign-off slack and clocks checks of khoper_eq_compact; design plan, Grid and clock
   * - C4
     - The east soft-bit columns end 0.37 um short of the core's east edge, since 922.45 um,
       where they would be flush, is off the site grid.
     - minor
     - The plan says so. The rows there are cut with the macros' halo, which leaves the strip
       without cells, and the floorplan check allows one site in a flush column's place.
     - floorplan check, macros.sb1 and macros.sb3
   * - C5
     - No IR drop figure is given, while the logic's current per unit area rises about 1.4
       times over the L's.
     - minor
     - The plan gives the measured drop, about a hundredth of the 3% limit.
     - sign-off ir check of khoper_eq_compact
   * - C6
     - A placement density of 0.72 over an average of 0.68 leaves little room, and the fences
       are sized at it. No density after the tree and repair is given.
     - minor
     - The plan gives the utilization as routed. The fences keep their density, and the read
       ports pass with the margins that the plan lists.
     - floorplan check (utilisation, tap.port0 to tap.port3)
   * - C7
     - The chain order and lengths of the derivative are not given, and the chip needs scan
       patterns from its own netlist.
     - minor
     - The plan and the integration notes give the chain lengths and say that patterns come
       from the derivative's netlist.
     - scan shift of the derivative's routed netlist; floorplan check, scan.named

512-word soft-bit derivative
============================

Release 1.5 adds a derivative with the soft-bit store in two 512-word two-port macros (design
plan, 512-word soft-bit derivative). A reader who had no part in the change got the
specification sections of the change, its RTL and its constraint before any layout, worked the
cases below cycle by cycle and ran the testbench's twelve runs on the derivative, a small bench
of the correlator alone and two hand-made mutants. The reader found no functional fault: the
packer and the correlator never meet on port A, because the controller runs them strictly one
after the other on the same timeslot, each macro's port B takes one read an edge, and the USF
comes exactly min(L, 36) cycles later (41 against 29 at L = 12, 89 against 53 at L = 36). Rows
S512-1 to S512-3 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S512-1
     - The multicycle path rests on two rules, no read edge between a read and its capture, and
       a capture exactly two edges after the read. Only the first had an assertion, in the
       correlator. With the capture gate's enable taken one flop earlier, the flops load one
       edge after the read, a 6.86 ns path in a 7.211 ns cycle, and every bench run still
       passes, because the kit's model gives its output at once. The multicycle constraint
       still times the capture at the second edge, so timing would not show it either.
     - moderate
     - The soft-bit pair asserts both rules at the macro: no port A read in the cycle after a
       read, and a read's capture enable on the second edge after it. The level's benches also
       take a model of the macro that gives port A's data 9.0 ns after the edge and its
       complement until then, so that an early capture fails the USF results even where
       assertions are off, as in the sign-off's mutants. A mutant of each rule is kept as a
       negative run.
     - ``make two-cycle-read-negative`` (mutants read_spacing and capture_early, each stopped
       by its assertion; capture_early also fails the USF results with the assertions off);
       the level's sign-off bench, gatesim and mutants on the model
   * - S512-2
     - Nothing in the make files ran the derivative's bench, so the correlator's assertion ran
       only by hand, and its negative run was not in the project. No test checks the USF delay
       that the interface specification states.
     - moderate
     - The level khoper_eq_sb512 runs the twelve bench runs in its sign-off, and CI runs the
       negative runs. The reader's bench of the correlator against the base one is taken into
       the project (``tests/usf``): 252 cases over USF lengths 0 to 40 and 63 with the same
       USF and margin and done exactly min(L, 36) cycles later, and a mutant that ends the
       issue one bit early fails 246 of them.
     - sign-off bench of khoper_eq_sb512; ``make two-cycle-read-negative``, ``make usf-delay``
       and ``make usf-delay-negative`` in ``make ci``
   * - S512-3
     - The commit of the synthesis script's defines also carried the RTL and the specification,
       against the rule that tool files change in commits of their own.
     - minor
     - The history, not yet released, was split: the synthesis script alone, then the RTL and
       the specification with the new wrapper.
     - ``git show --stat`` of the two commits

Clock tree of the 512-word derivative
=====================================

Release 1.6 designs the derivative's core clock tree (design plan, Clock tree of the 512-word
derivative). Before the first layout, a reader who had no part in the plan read it with the
balancing script and the level's settings, and ran the script on the release 1.5 tree to check
its figures. It reproduced the trial's figures and found no nested gates (0 of 230). Rows CT-1
to CT-12 are the findings, with the state of the plan they were made on.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT-1
     - Balancing cut the worst clk_core hold on the estimate from +0.100 to +0.061 ns, and at
       the SRAM inputs (fast corner, with the flow's 0.1 ns SRAM uncertainty) from +0.10 to
       +0.05 ns. Buffers ahead of the SRAM pins made their clocks up to 0.19 ns later, against
       the plan's own reason for keeping them early.
     - major
     - The SRAM pins are no longer balanced and keep the builder's early arrival. Hold is left
       to the flow's hold repair after the tree, as before.
     - the sign-off's hold slack at the fast corner in both modes, and the SRAM arrivals in
       ``make clock-skew``, on the routed layout of each attempt
   * - CT-2
     - The budget adds to exactly 0.20 ns, and the trial's 0.159 ns on the estimate plus
       0.05 ns for routing is over the limit. Registers above T in ungated leaves have no
       remedy.
     - major
     - Not mended in the plan. The budget's lack of margin is stated, and the routed check
       decides.
     - ``make clock-skew`` on the sign-off's parasitics, with its 0.2 ns limit
   * - CT-3
     - Release 1.5's total at cadence 33 is 11.90 mW against 11.91 mW, and the plan's
       0.15 mW for free-running buffers at the gates' clock pins breaks both power targets.
       The moved gates' ungated wire and cadence 512 were not counted.
     - major
     - Gated branches are delayed at their leaf nets, which switch only while the gate is open,
       and early gates no longer move. Only late gates move. The plan gives the new estimate
       and says what both targets rest on.
     - the sign-off's power check and ``make power-groups`` at cadence 33 and 512 on each
       attempt's routed layout
   * - CT-4
     - The T + 0.02 ns ceiling was never enforced, because the condition that should hold a
       buffer back could not bind for a one-pin root. A leaf round raised the latest register
       from 2.012 to 2.045 ns.
     - moderate
     - After each round every branch is timed again, and a buffer that takes its leaf past
       T + 0.02 ns comes out again. The leaf is then left as it is.
     - the flow log's "taken out again" count and the routed skew
   * - CT-5
     - The level's settings gave a buffer step of 0.06 ns where the plan said 0.12 ns, and the
       setting had no effect.
     - minor
     - The step setting is gone. The rounds measure each buffer instead.
     - the level's settings file
   * - CT-6
     - The stage table gave ``sg13g2_buf_4`` for the balancing of a leaf, but the run put
       in ``sg13g2_buf_1`` ahead of leaf cells only, and the table gave no load for it.
     - moderate
     - The table gives both balancing cells with their loads, slews and delays.
     - the plan's stage table, and the sign-off's clock slew check on the routed layout
   * - CT-7
     - The fence join moved 148 cells, not only the read ports' ten leaves, and took the
       fences' fill to 0.75 to 0.91 (``sample_port`` 0.906), above the placement density of
       0.72. Legalisation moved cells up to 137 um. The plan's "fences are full" did not hold
       for ``dfe_ports`` (0.720).
     - moderate
     - Not changed: every joined cell drives only registers of its fence. The plan's wording
       on the fences is corrected.
     - legal placement in the flow, the floorplan check of the routed layout (read ports,
       spare reach) and the sign-off's DRC and routing checks
   * - CT-8
     - The port budgets, which count from the registers' mean arrival, were read before the
       balancing moved that mean from 1.882 to 1.913 ns, and never again.
     - moderate
     - The layout flow reads the constraints again after balancing.
     - the sign-off's sdc, clocks and slack checks, and the frozen check of the ports
   * - CT-9
     - The wire delay of 0.3 ps per um for a moved gate has no derivation, and the load that a
       moved gate adds to its new net's other sinks is not counted. One leaf net took six
       gates.
     - moderate
     - Moves are kept to late gates (4 in the trial), each pass is timed again, and the figure
       is given in the plan as an assumption.
     - the routed skew and the sign-off's clock slew check
   * - CT-10
     - The only check is clk_core at the slow corner. The SRAM offset, fast-corner skew, scan
       mode, clk_fab and the other levels' DEFs have none.
     - moderate
     - ``make clock-skew`` judges clk_core and clk_fab at the slow corner and reports both
       clocks and the SRAM pins at the fast corner. Scan-mode hold and slack are the
       sign-off's. The release run compares the other levels' DEF hashes.
     - ``make clock-skew``, the sign-off's slack check in both modes, and the release run
   * - CT-11
     - The plan quoted three skews of the 1.5 layout (0.423, 0.445 and 0.468 ns) without
       saying how each was timed, and the routing allowance rests on one difference.
     - minor
     - The plan says which parasitics each figure uses. The per-pin correlation of the
       estimate with the routed figure was not run.
     - the plan
   * - CT-12
     - Registers and gates are found by the clock pin's name, a comment described nesting the
       code did not do, and reaching the round limit was not reported.
     - minor
     - The comment is corrected and the round limit is reported. Finding the clock pins by
       name is kept: every register and gate of the kit names it CLK.
     - the flow log

The runs of the tree (run record sb512-tree) settled the findings as follows. CT-1: hold at the
fast corner reads +0.118 ns on the released tree, with the level's hold repair raised to
0.13 ns after it read +0.069 ns in scan mode, and the SRAM pins keep 1.550 to 1.626 ns. CT-2:
the routed check reads 0.163 ns, after the estimate was given the extraction rules and the
ceiling raised to T + 0.04 ns, since the plan's budget did not hold on the first layout
(0.242 ns). CT-3: not met. The block draws 12.19 mW at cadence 33 against 11.91 mW, and its
clock 5.03 mW against 4.77 mW. Three ways of placing the delay were tried, and the item stands in
the pending list. CT-4: with the ceiling enforced, two buffers came out again on the released
tree. CT-7: the fences' fill was not changed, and the released layout passes the floorplan
check and the sign-off's DRC and routing checks. CT-8: the constraints are read again after
balancing, and the sign-off's sdc, clocks and frozen checks pass. CT-9: one gate moved on the
released tree. CT-10: ``make clock-skew`` runs in every level's own sign-off scripts and holds
this level to 0.2 ns.

EDGE bit mapping and forward offset
===================================

Release 1.7 gives 8PSK the bit mapping and tail symbol of 3GPP TS 45.004 (8PSK modulation,
symbol mapping) and TS 45.002 (normal burst), and gives the forward 8PSK half an offset F that
mirrors the backward offset D (design plan, Symbols and bits, Tap sets for the two halves). A
reader who had no part in the change got the requirements and the changed plan, and worked
cases through the plan and the model: the label of every symbol and bit position, the tail and
training symbols, a single path at each tap for all eight training sequences, 60 two-path
channels, F and D at 0 and 4, the reads of r[148] and r[149], the zero tap file entries, and
noisy bursts at 20 dB with F against F = 0. The mapping and the rule of F held in every case.
The reader did not check the RTL, the estimator's cycle schedule, or timing. Rows E1 and E2 are
the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A noiseless burst on h = (0.24, 0.24, 1, 0, 0) gives F = 2, no large tap in the feedback
       and both skipped taps weak against c[0], yet the forward half gets 4 to 12 wrong soft
       bits a burst, and the mirror channel does the same to the backward half. Two skipped
       taps of just under a quarter of the largest tap add up past sin(pi/8). The plan's account
       of the error floor left this case out.
     - minor
     - The plan states that skipped taps add up, with this channel as its example. No offset
       removes the floor, and it stays a known weakness.
     - the plan; the model's self-check lists the floor (pending row model_8psk_floor)
   * - E2
     - The data flow table called samples 148 to 155 ignored, while GMSK step 61 reads r[148]
       and a forward 8PSK half with F = 4 reads r[148] and r[149] through its strong tap.
     - minor
     - The table says the guard samples are read by the last forward steps.
     - the late_paths case (single path at h[4], F = 4), compared with the model and with the
       sent bits in the channels run

Reset crossings and the take-back order
=======================================

Release 1.7 also changes what each reset clears in the other clock domain, and holds a
take-back while a release of the same timeslot is seen (design plan, Clocks, resets and modes).
A reader who had no part in the change got the requirements, the interface specification, the
plan and the RTL, and ran small benches of the real sequencer, soft-bit port and register bridge
with the datapath tied off: 451 runs of a release racing a take-back, 21,729 runs of either reset
or both across a register read and write at 0.3 ns steps and five clock phases, and 6,597 runs of
resets across every soft-bit handshake, including the cycle in which OWNER changes. Each access
was performed once, OWNER never cleared while the fabric held a timeslot, and every run recovered
to a full hand-over. The reader did not check gate level, scan mode or reset recovery timing.
Rows X1 and X2 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Timeslot 0 is handed over and never released, and burst 0 of its next block starts a
       take-back. ``rst_fab_n`` falls 4 ns after the fabric's acknowledge. The soft-bit port
       registers the acknowledge and its overrun while ``fab_active`` is still high, but the
       sequencer read ``fab_active`` again one cycle later, found it low and raised no overrun,
       though the take-back completed. 116 of 484 reset times between 0 and 30 ns hit it.
     - minor
     - The sequencer reports the overrun from the registered acknowledge alone.
     - the split reset bench's sweep of a fabric reset after the take-back's acknowledge
       (``make reset-split``), and its negative run on the unmended condition
   * - X2
     - A block's hand-over falls due at the third or fourth ``clk_core`` edge after
       ``rst_fab_n`` rises. The core's synchronizer still shows the fabric in reset, so the
       block is dropped with no ``sb_ready`` and no overrun, while the specification gave the
       fabric reset's effect as ending two ``clk_fab`` cycles after the pin. This was so before
       the change too.
     - minor
     - The specification says that the core counts the fabric as in reset until the fourth
       ``clk_core`` edge after the pin rises, and that a hand-over due by then is dropped.
     - the interface specification; no test places a hand-over at those edges
