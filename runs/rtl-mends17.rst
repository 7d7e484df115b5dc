=================================
RTL mends of release 1.7
=================================

Release 1.7 changes the RTL of every level for five faults, lays every level out again from the
mended RTL, and runs ECO 1 again on the new base layout. This record gives each fault's cause,
its mend, and the test that fails before the mend and passes after it. The layouts and their
sign-off are in run signoff-release17.

8PSK bit mapping and tail symbol
================================

The design plan labelled 8PSK symbol m with the Gray code m xor (m >> 1) and made m = 5 the tail
symbol, and the model, the lanes and the vectors followed it. 3GPP TS 45.004 (8PSK modulation,
symbol mapping) labels the same symbols 111, 011, 010, 000, 001, 101, 100 and 110 for m = 0 to 7,
and the tail bits 111 of TS 45.002 give m = 0, the symbol +1. The two labellings differ by a
rotation of three places and two inverted bits, so no relabelling of the soft bits could mend
it. The plan, the model, the lane's label table (``bm_lane.sv``, on the registered branch slot,
outside the add-compare-select loop) and the tail step's counted branches (m = 0) now follow the
standard, and every vector was generated again.

The new case ``mapping`` sends an 8PSK block on timeslot 0 with no noise on h = (1, 0, 0, 0, 0)
and (1, 0.3, 0, 0, 0), and a GMSK block on the same channels. The channels run compares every
soft bit of it with the sent bits (``sent.hex``) as well as with the model. On the unmended RTL
and the old model 696 of the block's 1,392 8PSK soft bits had the wrong sign or were zero, for
example::

    mapping: burst record 0 (ts 0 bnum 0, 8PSK): 188 of 348 soft bits wrong or zero against the
    sent bits, 94 of 174 in the backward half and 94 of 174 in the forward half

The GMSK block had none. On the mended RTL every soft bit of the case has the sign of its sent
bit.

Forward 8PSK half on late channels
==================================

The forward half took its taps as estimated, c[k] = h[k], and read sample 87 + j. On a channel
whose energy lies in h[2] to h[4], c[0] and c[1] are then zero and the whole channel lands in the
decision feedback, so every branch ties. The backward half already skipped its weak leading
taps by its offset D. The forward half now gets the mirror, an offset F that counts the weak
leading taps h[0] to h[3] (16 E_k < E_max), loads c[k] = h[k + F] and reads sample 87 + j + F.
The estimator forms F from the energy pass that forms D, with no extra cycle, and holds it in a
register. The forward tap file load and the sample feed add a 3-bit sum ahead of registers that
already had one for D. Register 0x05 still reports D.

The new case ``late_paths`` sends 8PSK blocks with no noise on single paths at h[2], h[3],
h[0], h[1] and h[4]. On the unmended RTL every soft bit of the forward half of the bursts on
h[2], h[3] and h[4] was wrong or zero (2,916 wrong bits in the case, labels included)::

    late_paths: burst record 0 (ts 1 bnum 0, 8PSK): 268 of 348 soft bits wrong or zero against the
    sent bits, 94 of 174 in the backward half and 174 of 174 in the forward half

On the mended RTL none is wrong. The model's self-check of noiseless 8PSK bursts now fails on 7
of 14 bursts (5 backward, 2 forward) where it failed on 4, because F = 1 on the channel late
skips a tap that is weak against the largest tap but not against the two left in the trellis.
With F forced to 0 those two bursts decode cleanly. The row model_8psk_floor of the pending list
gives the figure.

A release that meets a take-back
================================

In TakebackIssue the sequencer decided the take-back from OWNER bit t as it stood, while the same
edge cleared that bit for a release whose answer had just arrived. The take-back then ran with
OWNER clear, and the 512-word derivative's assertion ``handover_core`` fired. The sequencer now
stays in TakebackIssue, issuing nothing, in any cycle in which a release of that timeslot is
seen. One cycle later OWNER is clear and the burst starts with no take-back. The other decisions
that read OWNER were checked: TakebackWait clears it at the edge that leaves the state, and Idle
only enters TakebackIssue.

The ownership run now ends with the release race at ten alignments (0 to 9 idle core cycles,
release 1 or 2 fabric cycles after ``sb_ready[2]``), reading STATUS back to back from the release
on. On the unmended RTL 6 of the 10 points failed, for example::

    release race, 0 idle cycles, release 1 cycles after sb_ready[2]: STATUS reads 0055f019,
    acknowledged 2 cycles before burst 0 started (OWNER of ts 2 clear while the take-back runs)

and ``handover_core`` fired in the 512-word derivative's build. After the mend all ten pass in
both builds.

Reset crossings of the handshakes
=================================

A core reset, brought into the fabric domain, cleared the acknowledge synchronizer of the
register bridge at once, while ``req_level``, ``reg_ack`` and the reply gate, which read it, were
cleared by the fabric reset only. Near a ``clk_fab`` edge they could decide differently, and the
master could take R1 as done while the request level stayed high, so R2 was never loaded and was
answered with R1's data. Now the fabric side's ``req_level``, ``reg_ack``, ``reg_rdata`` and the
acknowledge synchronizer are cleared by either reset (``fab_side_rst_n``), so no flop outside
that group reads them, and the core side's acknowledge level is cleared by the core reset only,
with a synchronous clear while the fabric is in reset. An access whose acknowledge the core reset
clears is carried out again after it, because the master still holds ``reg_req``.

In the other direction, a fabric reset cleared the soft-bit port's core-side handshake levels
and synchronizers at once, and they reached the sequencer's state register and the ownership
flops through logic. A split capture moved TakebackIssue (0001) to Idle (0000) instead of
TakebackWait (0010), which abandoned the burst and left its buffer in state 3. Now the core side
is cleared by the core reset only, and the fabric reset reaches it synchronously through the
sequencer's synchronizer (``fab_active``), in the cycle in which OWNER is cleared. The fabric
side's synchronizers are cleared by either reset, and the read path's enables and data by
either reset too.

A zero-delay simulation evaluates the flops of one edge together, so it cannot show either
fault. The split reset bench (``tests/reset/reset_split_tb.sv``, ``make reset-split``) watches
the signals that another domain's reset may change between edges, and when one changed less than
0.3 ns before an edge it gives one reading flop the value of the old input while the others take
the new one. On the unmended RTL it applied one split at ``clk_fab`` and two at ``clk_core``::

    ERROR 800.028 ns: register port, R1 across the core reset: read of 00 returned 00000540,
    expected 4b455130
    ERROR 934.652 ns: register port, R2 after R1: write of 08 acknowledged with read data
    4b455130, a write reads zero
    ERROR 253725.372 ns: burst buffers: 9 bursts sent, 7 equalized, 0 dropped: 2 taken and
    neither equalized nor flagged
    ERROR 257583.792 ns: burst buffers: two bursts in a row: 0 equalized and 2 starts dropped

On the mended RTL it finds no split to apply, and every access and burst passes, also from
random starts and at 6.410 ns. ``make reset-split-negative`` puts the unmended wiring back, one
fault at a time, and sees each fail.

The mended design was then reviewed by a reader who had no part in it (design review record,
Reset crossings and the take-back order). In a sweep of a fabric reset over 0 to 30 ns after a
take-back's acknowledge, the sequencer dropped the overrun of an unreleased block at 116 of 484
points, because it read ``fab_active`` again one cycle after the soft-bit port had registered the
acknowledge under it. The sequencer now reports the overrun from the registered acknowledge
alone. The split reset bench repeats the sweep at 363 points (0 to 30 ns in 0.25 ns steps, three
phases of its clocks). With the condition put back (``overrun_fab_active``) it fails at 86 points,
exactly those where ``fab_active`` had fallen::

    ERROR 380050.260 ns: take-back sweep, fabric reset 1.75 ns after the acknowledge, phase 0:
    take-back completed, 0 st_overrun pulses, INT_STATUS 00000000

On the RTL all 363 points pass, 312 of them with a completed take-back. The review also found
that a hand-over due at the third or fourth core edge after ``rst_fab_n`` rises is dropped,
because the core's synchronizer still shows the fabric in reset. This was so before the change,
and the interface specification now says it.

Not checked
===========

* The split bench tries one assignment of old and new values per group, watches only the two
  groups of signals above, and does not model a metastable output or a reply register that
  loads a mix of old and new data. Its second fabric reset needs ``clk_fab`` held low after the
  hand-over, which the specification neither allows nor excludes. The take-back sweep starts
  each point from a hand-over deposited into the ownership flops, does not check the burst's
  soft bits, and does not require a take-back whose acknowledge reached the core to complete.
* No test places a hand-over at the third or fourth core edge after a fabric reset.
* A core reset now clears ``reg_ack``, ``reg_rdata`` and ``sb_rd_data`` at once, as it cleared
  ``sb_ready`` before, so the master and the decoder see an asynchronous edge at those ports.
* The testbench's model of the forward tap file applies F, but every case's last burst, whose
  tap file the registers test reads, has F = 0, so that part of the model was never seen to
  fail.
