==================
Khoper-EQ releases
==================

Khoper-EQ is built and signed off in five levels: the 138.67 MHz base (``khoper_eq``), its
revision 1 made by ECO 1 on the base's layout (``khoper_eq_eco1``), the 156 MHz speed grade
(``khoper_eq_g156``), the compact derivative (``khoper_eq_compact``) and the 512-word soft-bit
derivative (``khoper_eq_sb512``).

Each release below names its commit, the run that signed it off and the sha256 of each level's
routed DEF (``final.def`` in the level's build folder), newest first.

Release 1.8
===========

Release 1.8 is commit 37c3262. It changes two steps of the layout flow and lays the 156 MHz grade
and the compact derivative out again: a repair buffer that joins a fence from outside it is
placed at the median of its driver and loads before legalization, and the grade leaves out the
spare clusters that the others make redundant (design plan, Spare cells and ECOs; runs
compact-ports18 and g156-prune18). The compact derivative's lane read ports now measure 239 and
276 um of routed wire, and the grade starts at 52.81% of the L with 187 clusters, so both meet
every target. The RTL, the testbench and the vectors are those of release 1.7, and the base,
revision 1 and the 512-word derivative are laid out exactly as in release 1.7.

Run signoff-release18 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
37c3262 under the workspace, with an empty build folder and an empty home folder. In 132 minutes
it ended SIGNOFF PASS for all five levels, the base with 29 checks and the others with 30 each,
the lock check included, and every own check of the project passed. The grade's parasitics check
passes on its new layout. Every level is signed off.

======================= ================================================================
level                   sha256 of the routed DEF
======================= ================================================================
``khoper_eq``           62eb436480033c5fb2743bfd07d34ca56e71383ad021d96a7c2f5640d2b0f3fa
``khoper_eq_eco1``      b9c25f2c527818d35fe763897767b6638410d0014c843277c82a6b4cd1100a2f
``khoper_eq_g156``      7bcd0b4dc7918ee75d2db283d7b3f04f2b89c3e7b45362fd496e103262b6bb71
``khoper_eq_compact``   129958efbc70d12e609171a689d4fcb66862cfeb53772f24c63381fd1dc409d7
``khoper_eq_sb512``     15c186e38ffa3ab6517e00a85af3b71ac63f764282b9e04cfddb0f3994e8365b
======================= ================================================================

CI (``.ci/run``) passed on 37c3262 from a fresh clone with an empty home folder in 21 minutes
44 seconds, while the release run used eight threads beside it, and on 2d1a69c, whose later
commits change documents and records only, in 18 minutes 12 seconds run alone.

Release 1.7
===========

Release 1.7 is commit 01ca368. It mends five faults in the RTL of every level: 8PSK soft bits
now follow the bit mapping and tail symbol of 3GPP TS 45.004 (8PSK modulation, symbol mapping),
the forward 8PSK half gets an offset F that mirrors the backward offset D, a take-back is no
longer issued in a cycle in which a release of the same timeslot arrives, and neither reset's
asynchronous assertion reaches, through logic, a flop of the other clock domain that it does not
clear (design plan, Symbols and bits, Tap sets for the two halves; interface specification,
Resets). Every level is laid out again from the mended RTL, and ECO 1 is made again on the new
base layout. The spare lattice of the L gains clusters along the sample port's fence and in the
soft-bit channels, and setup repair aims 0.45 ns above the flow's estimate at the base and the
grade (run g156-spares, run rtl-mends17). The 156 MHz grade's starting utilisation, 53.02% of
the L, misses its 52% +-1 and stands in the pending list. This release replaces every layout of
release 1.6, which stays buildable from commit 8ef76bc.

Run signoff-release17 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
01ca368 under the workspace, with an empty build folder and an empty home folder. In 116 minutes
it ended SIGNOFF PASS for the base (29 checks), revision 1, the compact derivative and the
512-word derivative (30 each), the lock check included, and SIGNOFF FAIL for the 156 MHz grade
on its parasitics check alone. The sign-off's extraction splits one tie net of the grade's spares
that the router, LVS and the layout program's extraction find whole, and the pending list holds
the check as a tool fault, with that release's ``make parasitics-check GRADE=g156`` standing
in. The project's own checks passed on the base, revision 1 and the 512-word derivative, and on
the grade with its utilisation as a listed miss. The compact derivative's floorplan check failed on its two lane
read ports (372 and 373 um of routed wire against 350 um), which stand in the pending list. So
the base, revision 1 and the 512-word derivative are signed off, and the grade and the compact
derivative are not.

======================= ================================================================
level                   sha256 of the routed DEF
======================= ================================================================
``khoper_eq``           62eb436480033c5fb2743bfd07d34ca56e71383ad021d96a7c2f5640d2b0f3fa
``khoper_eq_eco1``      b9c25f2c527818d35fe763897767b6638410d0014c843277c82a6b4cd1100a2f
``khoper_eq_g156``      e22564903b428ea68cfba9015a312b343430a25c850bcd26ce1f1f0b91f94570
``khoper_eq_compact``   36d7aba22050b0f100c09f06d9d91c867097864f0b105eef7baabcae126d226b
``khoper_eq_sb512``     15c186e38ffa3ab6517e00a85af3b71ac63f764282b9e04cfddb0f3994e8365b
======================= ================================================================

CI (``.ci/run``) passed on 01ca368 from a fresh clone with an empty home folder in 15 minutes
20 seconds, while the release run used eight threads beside it.

After the release, the testbench's read of each timeslot in its release cycle takes a word that
holds soft bits, so that the grade's draw no longer leaves mutant 31 (run mutant31-read), and the
grade's own checks gain the parasitics check. Run release17-rerun ran the checks that these touch
on the release's layouts at commit af1b266: every level's bench, gatesim, mutants and coverage
passed, the grade's whole sign-off ended SIGNOFF OPEN with only its parasitics check open, and the
grade's and the compact derivative's own checks passed with their listed misses. The layouts are
unchanged. CI passed on ba4783e from a fresh clone with an empty home folder in 16 minutes, on eb2a1ce,
run alone, in 14 minutes 39 seconds, and on 92d61f8, after the parasitics check came to read the
views' extraction, in 14 minutes 58 seconds.

Release 1.6
===========

Release 1.6 is commit 8ef76bc. It gives the 512-word soft-bit derivative a designed core clock
tree (design plan, Clock tree of the 512-word derivative) and lays that level out again. Its
clk_core skew over every register clock pin reads 0.163 ns at the slow corner on the sign-off's
parasitics, against 0.468 ns in release 1.5, and the sign-off's own clock skew figure 0.155 ns
against 0.445 ns. The RTL gains the soft-bit ownership assertions, which synthesis does not see,
and no logic. This release replaces the derivative's layout of release 1.5, which stays
buildable from commit b9c3ad8.

Run signoff-release16 signed off all five levels. It was ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a fresh clone of 8ef76bc under the workspace, with an empty build
folder and an empty home folder, and in 129 minutes it ended SIGNOFF PASS for the base (29
checks), revision 1, the 156 MHz grade, the compact derivative and the 512-word derivative (30
each), the lock check included. The project's own checks of all five layouts passed in the same
run, among them the new clock skew check, which holds the 512-word derivative to 0.2 ns and saw
its negative run fail.

======================= ================================================================
level                   sha256 of the routed DEF
======================= ================================================================
``khoper_eq``           89c83db8d5f8ec809c5e4da6d0f66cd1c04215220c1485643d244908181dcbd7
``khoper_eq_eco1``      6489038af45bf73427ff1aa2852b7f9381c09ea3e07e6786f54267d1f4cd57bd
``khoper_eq_g156``      cfbb62a98e1c8161f9b90e20bf7fe2bf4c7f72c461e5640674948ea516550b30
``khoper_eq_compact``   38471766c45642853ecc21bb33b0606e865ec3ea011bf732a0aa9a39bb1dbf9a
``khoper_eq_sb512``     f1939c7da07c9fa98ef24bab069f7e656c42b19cfa6b82d980b000184becc1bf
======================= ================================================================

The first four are bit-identical to release 1.5's, and the 512-word derivative's is run
sb512-tree's tree11. CI (``.ci/run``) passed on 8ef76bc from a fresh clone with an empty home
folder in 19 minutes 33 seconds, while the release run used eight threads beside it.

Commit 89eddba, after the release, gives the derivative's power row in the pending list the key
``sb512_tree_power``. Its earlier key named the level and ``tree_power``, which is none of the
configuration's checks, so the sign-off stopped CI's first run of that level with a
configuration error. CI passed on 89eddba from a fresh clone with an empty home folder in
15 minutes 40 seconds, run alone. The post-route trim's rework in f44f7f6 and 195cdfb leaves
the trim off, so no layout of the release changes. Commit b5acc21 reads the balancing script's
estimate setting once, and the derivative's routed DEF rebuilds bit-identical to the release's.

Release 1.5
===========

Release 1.5 is commit b9c3ad8. It adds the 512-word soft-bit derivative, which is revision 1
with its four soft-bit buffers merged into two 2P 512x32 SRAMs of two timeslots each (define
``KHOPER_SB512``). Port A is read in two cycles, the clocks are the base's, and the level has a
rectangle of its own sized at 65% starting utilization, with a die of 1,803,289 um2 against its
limit of 1,860,000 um2 (design plan, 512-word soft-bit derivative).

Run signoff-release15 signed off all five levels. It was ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a fresh clone of b9c3ad8 with an empty build folder and an empty home
folder, and in 127 minutes it ended SIGNOFF PASS for the base, revision 1, the 156 MHz grade, the
compact derivative and the 512-word derivative (``signoff/khoper_eq_sb512.toml``). The project's
own checks of all five layouts passed in the same run. The clone stood outside the workspace, so
its lock check had nothing to compare with, and the lock check of all five configurations was
run separately on b9c3ad8 and passed.

======================= ================================================================
level                   sha256 of the routed DEF
======================= ================================================================
``khoper_eq``           89c83db8d5f8ec809c5e4da6d0f66cd1c04215220c1485643d244908181dcbd7
``khoper_eq_eco1``      6489038af45bf73427ff1aa2852b7f9381c09ea3e07e6786f54267d1f4cd57bd
``khoper_eq_g156``      cfbb62a98e1c8161f9b90e20bf7fe2bf4c7f72c461e5640674948ea516550b30
``khoper_eq_compact``   38471766c45642853ecc21bb33b0606e865ec3ea011bf732a0aa9a39bb1dbf9a
``khoper_eq_sb512``     eb564a50819f2bdbea4f70c0be2342c2ecc3f958b69ed2f0803348b515561ddf
======================= ================================================================

The first four are bit-identical to release 1.4's, and the 512-word derivative's is run
sb512-first's. CI (``.ci/run``) passed on b9c3ad8 from a fresh clone with an empty home folder in
17 minutes.

The 512-word derivative's level also signs off alone from a clean clone. Its frozen start, the
base's routed DEF, is a prerequisite that the level's make builds first, and run
release15-confirm (a fresh clone of 5f44841, the release's code with its record) ended SIGNOFF
PASS with the lock, frozen and record checks all compared.

Two later commits change code. bebee40 tidies the floorplan check, its breaker and the settings
of the two-cycle read's negative run, and 996dfcc makes the USF delay check fail a run that ends
without a verdict. The release run's own checks ran the code before them. The changed floorplan
check was run again on the L's, the compact's and the 512-word layouts (52, 52 and 49 passed)
with its negative runs, and CI passed on 996dfcc from a fresh clone with an empty home folder in
14 minutes. Up to commit 74378cb, every other later commit changes documents and run records
only.

Release 1.4
===========

Release 1.4 is commit dca217f. It adds the compact derivative, which is revision 1 of the block
(ID 0x4B455131 and the MIXED interrupt) at the base's clocks, laid out in a rectangle sized at
65% starting utilization. Its die is 1,953,261 um2 against the L's 2,985,856 um2 and its limit
of 2,000,000 um2 (design plan, Compact derivative).

Run signoff-release14 signed off all four levels. It was ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a fresh clone of dca217f with an empty build folder and an empty home
folder, and in 116 minutes it ended SIGNOFF PASS for the base, revision 1, the 156 MHz grade and
the compact derivative (``signoff/khoper_eq_compact.toml``). The project's own checks of all four
layouts passed in the same run.

======================= ================================================================
level                   sha256 of the routed DEF
======================= ================================================================
``khoper_eq``           89c83db8d5f8ec809c5e4da6d0f66cd1c04215220c1485643d244908181dcbd7
``khoper_eq_eco1``      6489038af45bf73427ff1aa2852b7f9381c09ea3e07e6786f54267d1f4cd57bd
``khoper_eq_g156``      cfbb62a98e1c8161f9b90e20bf7fe2bf4c7f72c461e5640674948ea516550b30
``khoper_eq_compact``   38471766c45642853ecc21bb33b0606e865ec3ea011bf732a0aa9a39bb1dbf9a
======================= ================================================================

The base's, revision 1's and the grade's DEFs are bit-identical to release 1.3's, and the
derivative's is run compact-margin's. CI (``.ci/run``) passed on 73a4af7, whose code is
dca217f's, from a fresh clone with an empty home folder in 16 minutes.

Run release14-confirm took the derivative's level alone from a fresh clone of b8cfc0c. It
built the same DEF and its record check passed, but its frozen check could not run without the
base's routed DEF, so the level ended SIGNOFF FAIL. The base's DEF has since become a
prerequisite of the level (see release 1.5).

Of the commits after the release, 06854a5 changes code. It drops a dead condition from the
floorplan check's sample-pin rule of the rectangle, and the derivative's floorplan check and its
negative run were run again on it, but CI was not. The other commits up to the next release
change documents and run records only.

Release 1.3
===========

Release 1.3 is commit e8a9e75, and it still rebuilds from its own commit. It adds the 156 MHz speed grade, with clk_core at 6.410 ns. The
grade is the same RTL laid out again in the base's outline with the base's pins, so a chip takes
either layout without a change to its floorplan (design plan, 156 MHz speed grade).

Run signoff-release13 signed off all three levels. It was ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a fresh clone of e8a9e75 with an empty build folder, and in 89 minutes
it ended SIGNOFF PASS for the base (``signoff/khoper_eq.toml``), revision 1
(``signoff/khoper_eq_eco1.toml``) and the grade (``signoff/khoper_eq_g156.toml``). The project's
own checks of all three layouts passed in the same run.

======================= ================================================================
level                   sha256 of the routed DEF
======================= ================================================================
``khoper_eq``           89c83db8d5f8ec809c5e4da6d0f66cd1c04215220c1485643d244908181dcbd7
``khoper_eq_eco1``      6489038af45bf73427ff1aa2852b7f9381c09ea3e07e6786f54267d1f4cd57bd
``khoper_eq_g156``      cfbb62a98e1c8161f9b90e20bf7fe2bf4c7f72c461e5640674948ea516550b30
======================= ================================================================

The base's and revision 1's DEFs are bit-identical to release 1.2's, and the grade's is run
g156-fence's. CI (``.ci/run``) passed on e8a9e75 from a fresh clone with an empty home folder in
17 minutes. It runs the grade's lock, design and early checks on the grade's synthesized netlist,
because placing the grade as well would take CI past 20 minutes.

Release 1.2
===========

Release 1.2 is commit 86704f0, and it still rebuilds from its own commit. Its base layout is release 1.1's block with 185 clusters of spare
cells, and on that layout ECO 1 makes revision 1 of the block (ID 0x4B455131 and the MIXED
interrupt, interface specification, Revision 1) by a change of the metal and via masks alone.
Revision 1 leaves the committed RTL as it is, since its change is a patch in ``eco/`` that make
applies to a copy.

Run signoff-release12 signed off both levels. It was ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a fresh clone of 86704f0 with an empty build folder, and in 50 minutes
it ended SIGNOFF PASS for the base (``signoff/khoper_eq.toml``) and for revision 1
(``signoff/khoper_eq_eco1.toml``). The project's own checks of both layouts passed in the same
run. A second clean run without ``--record`` (run release12-confirm, commit f5049f8) built
bit-identical layouts and passed both levels with the record check.

======================= ================================================================
level                   sha256 of the routed DEF
======================= ================================================================
``khoper_eq``           89c83db8d5f8ec809c5e4da6d0f66cd1c04215220c1485643d244908181dcbd7
``khoper_eq_eco1``      6489038af45bf73427ff1aa2852b7f9381c09ea3e07e6786f54267d1f4cd57bd
======================= ================================================================

The record of the release run gives no hash. These two come from the rebuild of both levels in
run g156-rebuild and from run signoff-release13, whose DEFs are bit-identical to the release's.

The later commits up to the next release change documents and run records, add a check of its
own for the paths that ECO 1 touched (``make eco1-paths``), let the scan chains' negative run in
CI skip spare cells, and tidy the spare, ECO and timing scripts. The layouts they build are
bit-identical, and the tidied scripts' reports are unchanged.

Release 1.1
===========

Release 1.1 is commit ed4e721, and it still rebuilds from its own commit. It gates the clocks
of the register groups that change rarely (232 clock gates, where release 1.0 has one), which
brings the power at the workload from 49.41 to 12.19 mW. The RTL change was reviewed as the
design review record describes.

Run signoff-release11 signed it off. It was ``make signoff THREADS=8`` on a fresh clone of
ed4e721 with an empty build folder and an empty home folder, and in 24 minutes it ended SIGNOFF
PASS with 30 checks passed, its record check comparing against the record of run
signoff-gated2. No hash of the routed DEF was recorded. The run's DEF is bit-identical to that
of run signoff-gated2.

Release 1.0
===========

Release 1.0 is commit fa97eab, and it still rebuilds from its own commit. Its RTL is the one frozen at commit
dbe4cc6 (design plan, RTL freeze) with one later change, the DFE term's read stage, made for a
failing floorplan check and reviewed as the design review record describes.

Run signoff-final signed it off. It was ``make signoff THREADS=8`` on a fresh clone of fa97eab
with an empty build folder and an empty home folder, and in 48 minutes it ended SIGNOFF PASS
with 30 checks passed. No hash of the routed DEF was recorded. The run's DEF is bit-identical to
that of run signoff-clean1.
