=======================================
Mutant 31 and the release-cycle read
=======================================

Sign-off mutant 31 inverts ``b_en[1]`` in the enable of the soft-bit port's select gate
(``u_sb_port.u_gate_select``). After a read of timeslot 1 in the cycle of its release, with no
read in the cycle before and no other ``sb_ready`` set in the next cycle, ``b_en[1]`` is the only
bit that should hold the gate open. The mutant shuts it instead, ``read_select`` never loads, and
the word comes back as zero. The gmsk run catches this at the base's 7.211 ns, but the grade's
mutant draw at 6.410 ns kept it as a survivor.

We first took the grade's case for a timing effect, with another ready flag or a read select
holding the gate open in the cycle after the release. A probe of the design's signals on a
scratch copy of the bench showed otherwise. At 6.410 ns the gate was shut for ``ts 1`` just as at
7.211 ns (enable low, ``b_en`` at 0010, ``read_select`` at 0000, no ``sb_ready`` set), and the word
was lost. The read had picked its address at random, and at 6.410 ns it picked word 31 of
timeslot 1. That is word 31 of a GMSK burst, which holds no soft bits (a GMSK burst fills words
0 to 19), so the expected value was zero and the lost word passed. The reads of timeslots 2 and
3 had also landed on zero words there.

The bench now draws the release-cycle read's address from the words that are not zero in the
expected block. The read counts only if every other ``sb_ready`` stays low in the two cycles
after the release, and the run fails unless each of the four timeslots got such a read. Its
closing note gives both counts::

    gmsk: reads in the release cycle of ts 0 to 3: 1 1 1 1, with no other flag set in the next two cycles: 1 1 1 1

Each row is one gmsk run of the bench built by ``scripts/mutant_bench.sh`` on the RTL or on a
copy with the mutant, at the core period given by ``BENCH_PERIOD_NS``.

============================== ============================= =============================
copy, core period              previous bench                present bench (3b87e0d)
============================== ============================= =============================
mutant 31, 7.211 ns            fail (ts 1 word 71: got       fail (ts 1 word 67: got
                               00000000, expected 346d68f8)  00000000, expected 0c6f7bde)
mutant 31, 6.410 ns            pass (ts 1 word 31,           fail (ts 1 word 61: got
                               expected 00000000)            00000000, expected 09d11f27)
RTL, 7.211 ns                  pass                          pass
RTL, 6.410 ns                  pass                          pass
============================== ============================= =============================

The run's simulated length is unchanged (428.0 us at 7.211 ns, 381.7 us at 6.410 ns), and it
takes 1.0 to 1.1 s on the RTL, as before. The sign-off's design and bench checks pass for the
base, the grade, revision 1, the compact derivative and the 512-word derivative, and revision
1's bench patch still applies without fuzz (``make eco1-sources``).

The two-cycle count was seen to fail once, on a scratch copy of the bench in which every flag,
the released timeslot's own included, counted against the read. The gmsk run on the RTL then
ended with ``no read of a nonzero word of ts 0 in its release cycle with no other flag set then
or in the next two cycles (1 reads in its release cycle)`` for each timeslot.

The sign-off's mutant check of the grade (``--only mutants`` on the grade's configuration, 3
threads, 389 s) then counts 31 as caught by the gmsk run, and the grade's bench alone catches 26
of 30 of the full draw (86.7%, against 25 of 30 before) and 17 of 20 of the control draw::

    31,all,caught,test=gmsk,"rtl/sb_port.sv:229: u_sb_port.b_en[1] inverted in '|b_en', in the logic of u_sb_port.u_gate_select.en (Yosys's $reduce_or, pin A, bit 1 of 4)"

Its survivors are 8, 12, 20, 93, 100 and 107, the same six as the base's. The base's mutant check
was not run again with this bench.

The gmsk run has one block per timeslot, and its releases lie 21 to 24 us apart, so no other
flag came near a release at either period. The bench does not hold back a release or a block to
make sure of that. A change of the case or of the pacing that brings a hand-over into a release
would fail the run rather than let the read pass unchecked.
