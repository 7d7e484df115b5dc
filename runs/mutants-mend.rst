==============================
Mutant draws on the mended RTL
==============================

The RTL mends of the 8PSK bit mapping, the forward offset, the release and take-back order and
the reset crossings moved the numbers of the sign-off's default draw. On the mended RTL the draw
left the six survivors of release 1.1 under new numbers (9, 13, 20, 92, 99 and 106 became 8, 12,
20, 93, 100 and 107) and a new one, 31, which inverts ``b_en[1]`` in the enable of the soft-bit
port's select gate. With 31 the full draw counted 26 of 30, and 25 of 30 (83.3%) by the
testbench alone, under the 85% that a release counts.

Mutant 31 shuts the gate when ``b_en[1]`` is the only bit set among ``sb_ready``, ``b_en`` and
``read_select``. This is the case after a read of timeslot 1 in the cycle of its release, with
no other timeslot ready and no read in the cycle before, and the word then comes back as zero.
No run issued such a read. The gmsk run now reads every timeslot in its release cycle under
those conditions and fails unless all four were read (commit aecaf60). On a copy of the RTL with
the mutant (``scripts/mutant_bench.sh``, patch not kept) the run fails and on the RTL it passes,
while the bench before the change passes on the mutant (``pass  +test=gmsk``)::

  FAIL  +test=gmsk  (ERROR at 374274.904 ns: soft-bit read of ts 1 word 71: got 00000000, expected 346d68f8 (sb_ready was 1))
  [427974.7 ns] gmsk: reads in the release cycle of ts 0 to 3: 1 1 1 1

The sign-off's bench check with the new bench passes on the base (15 of 15 items in 21 s) and
on revision 1 and the 512-word derivative (16 of 16 items in 22 s each). Revision 1's bench
patch applies to it without fuzz.

The sign-off's mutant check then ran on the base and on the 512-word derivative, at three jobs,
each with the bench of commit aecaf60. The base's report reads::

  PASS  mutants      2 of 2 items passed, 466 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release

====================== ==================== ==================== ========================
draw                   bench before         new bench            survivors, new bench
====================== ==================== ==================== ========================
base, full             26 of 30 (25 bench)  27 of 30 (26 bench)  8, 12, 20
base, control          17 of 20             17 of 20             93, 100, 107
512-word, full         not run              27 of 30 (26 bench)  8, 12, 20 (its own)
512-word, control      not run              18 of 20             99, 106
====================== ==================== ==================== ========================

The derivative's survivors 8, 12, 99 and 106 are the base's 8, 12, 100 and 107, and its own 20
keeps its number from run signoff-release15, while 9, 13, 98 and 105 there moved to 8, 12, 99
and 106. The hand-made patches in ``tests/mutants`` were renamed to the new numbers. Each applies
to the mended RTL and makes the change that the draw lists. The hunk header of 20.patch was
moved down by the four lines that its context had moved.

``make gate-duty-negative`` on the renamed patches fails each of 8, 12, 93 and 100 on the duty
of its gate, with the figures of release 1.1::

  gate-duty-negative: mutant 8 caught: FAIL  u_trellis.u_sample_feed.clk_read  1.0000  over 0.1437
  gate-duty-negative: mutant 12 caught: FAIL  u_burst_buf*.clk_read  0.0733  over 0.0572
  gate-duty-negative: mutant 93 caught: FAIL  u_sb_buf*.clk_read  3.9562  over 0.0035
  gate-duty-negative: mutant 100 caught: FAIL  u_trellis.u_dfe_term.g_h[7].clk_state  0.6198  over 0.0159

The equivalence proofs of the survivors were not run again on the mended RTL, and their
outcomes in ``tests/mutants`` are those of release 1.1's RTL. The draws of revision 1, the grade
and the compact derivative were not run again either.
