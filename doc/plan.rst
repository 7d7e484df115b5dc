==========================
Khoper-EQ design plan
==========================

Khoper-EQ is the EDGE burst equalizer and blind USF detector of the handset modem. It takes one
normal burst at a time from the digital front end (DFE), decides whether it is GMSK or 8PSK,
equalizes it with a reduced-state trellis and writes max-log soft bits into one of four soft-bit
buffers, one for each receive timeslot. Once the four bursts of a radio block are in, it posts the
block's uplink state flag (USF) and hands the buffer to the channel decoder, which reads it on its
own clock. The block is one flat hard macro on IHP SG13G2 with a core clock of 138.67 MHz.

This document is the specification. The ports, the protocols and the registers are in the
interface specification. The model in ``model/`` follows this document bit
for bit, and the testbench checks the RTL against the model's vectors.

.. contents::
   :local:

Data flow
=========

A burst is 156 samples, one per symbol, numbered n = 0 to 155.

=========== ============ =========================================
symbols     count        content
=========== ============ =========================================
0 to 2      3            tail
3 to 60     58           data, first half
61 to 86    26           training sequence
87 to 144   58           data, second half
145 to 147  3            tail
148 to 155  8            guard (ignored)
=========== ============ =========================================

The sample capture writes the burst into the idle burst buffer. When its 156th sample is in, the
burst waits for the equalizer, which works in three phases.

1. The channel estimator reads the 26 training samples, derotates them for both modulations,
   estimates a five-tap channel for each, and computes each one's residual energy over the
   training sequence. The lower residual picks the modulation. The estimator then loads the tap
   file for the backward half.
2. The trellis runs the backward half, from the training sequence out to the start of the burst.
3. The estimator loads the tap file for the forward half, and the trellis runs from the training
   sequence out to the end of the burst.

The soft bits of both halves go through the soft-bit packer into the buffer of the burst's
timeslot. When the fourth burst of a block is written, the USF correlator reads the USF soft bits
back, correlates them against the eight codewords of the block's family and posts the result, and
the buffer is handed to the decoder.

Number formats
==============

Every quantity is two's complement unless it is called unsigned. Three rules hold everywhere.

* Every right shift that drops bits rounds half up: ``(x + 2^(s-1)) >>> s`` for a shift of s > 0.
  This applies after every multiply, including the division by 16 in the channel estimate.
* Every narrowing saturates to the range of the narrower format. ``sat_w(x)`` below clamps x to
  -2^(w-1) to 2^(w-1)-1, and ``usat_w(x)`` to 0 to 2^w-1.
* Path metrics are unsigned 20-bit values that wrap. Metric a is better than metric b when
  ``(a - b) mod 2^20`` is 2^19 or more, that is when the 20-bit difference is negative.

Samples
-------

A sample word holds I in bits 11:0 and Q in bits 27:16 of the burst buffer word, each a 12-bit
signed integer. The other bits are written as zero.

Rotation constants
------------------

Derotation and the 8PSK constellation use cosine and sine of multiples of pi/8 in Q1.10, rounded to
the nearest integer.

===== ====== ======
p     COS    SIN
===== ====== ======
0     1024   0
1     946    392
2     724    724
3     392    946
4     0      1024
===== ====== ======

The rest follow by symmetry: COS[p] = SIN[4 - p] for p = 0 to 4, COS[8 - p] = -COS[p],
SIN[8 - p] = SIN[p], COS[p + 8] = -COS[p] and SIN[p + 8] = -SIN[p], with p taken modulo 16.

Derotation of sample n by phase index p (p in units of pi/8) multiplies by exp(-j p pi/8)::

    yI = sat12((rI * COS[p] + rQ * SIN[p] + 512) >>> 10)
    yQ = sat12((rQ * COS[p] - rI * SIN[p] + 512) >>> 10)

GMSK uses p = 4n mod 16 (pi/2 a symbol) and 8PSK uses p = 3n mod 16 (3 pi/8 a symbol), with n the
sample's index in the burst. Note that p = 0 gives y = r exactly, and p = 8 negates with
saturation, so -2048 becomes 2047.

Symbols and bits
----------------

A GMSK symbol is +1 for bit 0 and -1 for bit 1. An 8PSK symbol is exp(j 2 pi m / 8) for m = 0 to 7.
Its three bits, in transmission order, are bits 2, 1 and 0 of the Gray code g = m xor (m >> 1).

============== ====== ====== ====== ====== ====== ====== ====== ======
m              0      1      2      3      4      5      6      7
============== ====== ====== ====== ====== ====== ====== ====== ======
bits (first)   000    001    011    010    110    111    101    100
============== ====== ====== ====== ====== ====== ====== ====== ======

Training symbols are +1 for a training bit of 0 and -1 for a bit of 1, in both modulations (8PSK
symbols 0 and 4). Tail symbols are +1 in GMSK (bits 0) and symbol 5 in 8PSK (bits 111).

The training sequence of each timeslot is a 26-bit register. Bit i is the training bit of symbol
61 + i. The eight GSM training sequences are the usual values, but any 26-bit value is accepted.

Channel estimation
==================

The estimator works on the derotated training samples y[n], n = 61 to 86, once for each
modulation, with t[i] = +1 or -1 the training symbol of bit i.

Taps
----

The five taps h[0] to h[4] are correlations against the middle 16 training symbols::

    h[k] = sat12((sum over m = 0..15 of t[5 + m] * y[66 + k + m] + 8) >>> 4)

for I and Q separately. With the GSM training sequences the cross terms cancel, because the
middle 16 symbols have zero periodic autocorrelation at lags 1 to 5 and the sequence repeats them
cyclically at both ends. The channel convention is that r[n] = sum over k of h[k] x[n - k].

Residual energy
---------------

Over all 26 training positions, the expected sample uses the taps whose symbols lie inside the
training sequence::

    e[n]  = sum over k = 0..min(4, n - 61) of h[k] * t[n - 61 - k]       (15 bits, exact)
    dI[n] = sat12(yI[n] - eI[n]),  dQ[n] = sat12(yQ[n] - eQ[n])
    E     = sum over n = 61..86 of dI[n]^2 + dQ[n]^2                     (28 bits, unsigned, exact)

The burst is 8PSK when E(8PSK) < E(GMSK), and GMSK otherwise (a tie gives GMSK). Both residuals
are kept for the block's family decision and for the registers.

Tap sets for the two halves
---------------------------

The trellis always treats the symbol that it decides next as the newest, with taps c[0] to c[4]
from newest to oldest. The forward half uses the estimate as it is, c[k] = h[k].

The backward half runs against time, so the newest symbol of each step is the earliest in the
burst and its taps are reversed, c[k] = h[4 - k]. In 8PSK only c[0] and c[1] are inside the
trellis and c[2] to c[4] are decision feedback. A channel whose energy lies in h[0] and h[1] would
then put it all into the feedback, and every branch would tie. So the backward 8PSK half skips the
leading reversed taps that carry little energy. With E_k = hI[k]^2 + hQ[k]^2 and E_max the largest
of the five, the offset D is the number of leading taps in the order h[4], h[3], h[2], h[1] with
16 E_k < E_max (so D is 0 to 4). The backward 8PSK taps are then::

    c[k] = h[4 - k - D]   for k = 0 .. 4 - D,   and 0 for larger k

and the step that decides symbol u_j reads sample r[64 - j - D] instead of r[64 - j]. The skipped
taps belong to symbols that the backward half has not decided yet, so leaving them out only adds
their small energy to the noise. GMSK keeps D = 0, because its 16-state trellis covers all five
taps in both directions.

The offset does not cure every channel. When the energy decays from h[0] onward (a response
whose first path is the strongest), the reversed response puts the large taps into the feedback
or among the skipped ones, and the backward 8PSK half keeps an error floor that the forward half
does not have. The model's self-check of noiseless 8PSK bursts shows it (4 of 14 such bursts
decode with errors in the backward half), and it stays listed as a known weakness. A
minimum-phase prefilter ahead of the backward half would remove it and is not part of this
design.

Example: a flat channel, h = (1, 0, 0, 0, 0). Going backward, h[4] to h[1] are all below the
threshold, so D = 4, c = (1, 0, 0, 0, 0) and the step for symbol x[n] reads r[n] itself.

Tap file contents
-----------------

The tap file holds 32 entries of 20 bits, I in bits 9:0 and Q in bits 19:10, written by the
estimator before each half. The values are computed from the 12-bit taps c[k] of the half.

GMSK, 32 entries. Entry b (bit k of b is the bit of the symbol weighted by c[k], bit 0 newest)::

    TF[b] = sat10((sum over k of s_k * c[k] + 2) >>> 2),   s_k = +1 if bit k of b is 0, else -1

8PSK, 20 entries. Entry 4k + m, for k = 0 to 4 and m = 0 to 3, is c[k] x_m with
x_m = (COS[2m], SIN[2m])::

    T[k][m].I = sat10((cI[k] * COS[2m] - cQ[k] * SIN[2m] + 2048) >>> 12)
    T[k][m].Q = sat10((cI[k] * SIN[2m] + cQ[k] * COS[2m] + 2048) >>> 12)

Entries 20 to 31 are written as zero. For m = 4 to 7 the trellis uses T[k][m] = -T[k][m - 4],
negated exactly in 11 bits.

The trellis
===========

Each half is a sequence of steps j = 0, 1, 2 and so on. Step j decides symbol u_j and reads one
received sample rho_j, derotated by the burst's modulation and rounded to the tap file's scale::

    r10 = sat10((y + 2) >>> 2)      for I and Q

================ =================== ====================== ===========================
half             u_j                 rho_j                  u\_-1 to u\_-4 (known)
================ =================== ====================== ===========================
backward         x[60 - j]           r[64 - j - D]          x[61] .. x[64] = t[0] .. t[3]
forward          x[87 + j]           r[87 + j]              x[86] .. x[83] = t[25] .. t[22]
================ =================== ====================== ===========================

In both halves u_0 to u_57 are the 58 data symbols and u_58 to u_60 are the three tail symbols.
The table gives rho_j for 8PSK. GMSK always has D = 0.

Branch metric
-------------

For a branch with expected sample e (13 bits)::

    dI = sat11(r10.I - e.I),  dQ = sat11(r10.Q - e.Q)
    bm = usat16((dI^2 + dQ^2 + round) >> BM_SHIFT)

where round is 2^(BM_SHIFT-1), or 0 when BM_SHIFT is 0. BM_SHIFT is a register field (reset
value 4).

GMSK
----

The state at the start of step j holds u\_(j-1) to u\_(j-4) as bits 0 to 3. Branch b (0 to 31) has
u_j in bit 0 and the source state in bits 4:1, so the source is b >> 1 and the destination is
b mod 16. Its expected sample is TF[b]. A destination d has two branches, d (oldest symbol 0) and
d + 16 (oldest symbol 1), taken in that order.

The half runs 62 steps, j = 0 to 61. Step 61 reads r[3] in the backward half and r[148] in the
forward half. Its newest symbol u_61 lies outside the data (before the burst, or in the guard) and
both of its values are counted. The extra step gives the outermost data symbol u_57 the sample
that carries it through h[0] in the backward half (and through h[4] in the forward half), so the
outermost bits are formed like every other bit.

8PSK
----

The state is the symbol u\_(j-1), p = 0 to 7, and each state keeps two survivor symbols, s1(p) =
u\_(j-2) and s2(p) = u\_(j-3), along its best path. A branch goes from state p to state m (the new
symbol). Its expected sample is::

    e = T[0][m] + F(p)
    F(p) = T[1][p] + H(w)                 (13 bits)
    H(q) = T[2][q] + T[3][s1(q)] + T[4][s2(q)]   (12 bits)

where w is the predecessor that state p chose in the previous step. At the end of a step, each
destination d takes s1(d) = w(d), s2(d) = s1(w(d)) and F(d) = T[1][d] + H(w(d)), with H computed
from the survivors as they stood during the step. A destination's branches come from p = 0 to 7,
taken in that order.

At step 0 every state has the training history, so F(p) = T[1][p] + T[2][u\_-2] + T[3][u\_-3] +
T[4][u\_-4] and s1 = u\_-2, s2 = u\_-3 for all p.

The half runs 59 steps, j = 0 to 58. Step 58 decides the first tail symbol and gives the soft
bits of the last data symbol, and later steps would give nothing.

Add-compare-select
------------------

At the start of a half the known state (u\_-1 to u\_-4, or u\_-1 in 8PSK) has path metric 0 and
every other state 2^17. A branch's total is (PM(source) + bm) mod 2^20. Each destination keeps
the best total of its branches, taking them in the order above and replacing the running best only
when the new total is better, so a tie keeps the earlier branch. All destinations of a step read
the path metrics (and in 8PSK the F terms and survivors) of the previous step.

The spread of the metrics stays under 2^19, so the wrapped comparison is exact: in 8PSK every
state is one step from the best, and in GMSK four steps, so the spread is at most 4 x (2^16 - 1),
plus the start offset of 2^17 during the first four steps.

Soft bits
---------

Soft bits are max-log over the branch totals of one step. For a bit position, M1 is the best total
among the counted branches whose bit is 1 and M0 the best among those whose bit is 0, and the raw
soft value is the 20-bit difference M1 - M0, read as signed. A positive value favours bit 0.

================ ============================ ====================== ============================
modulation       bits of a step               counted branches       steps that give output
================ ============================ ====================== ============================
GMSK             u\_(j-4): bit 4 of b          steps 58 to 61:        j = 4 to 61 give u_0 to u_57
                                              branches whose bits
                                              for u_58, u_59, u_60
                                              (those that lie in
                                              the branch) are 0
8PSK             the three bits of the        step 58: branches      j = 1 to 58 give u_0 to u_57
                 source symbol p              with m = 5
================ ============================ ====================== ============================

The soft-bit packer turns a raw value v into a 5-bit soft bit::

    soft = sat5((v + round) >>> SOFT_SHIFT)

with round as for the branch metric and SOFT_SHIFT a register field (reset value 5).

Soft-bit layout
---------------

The data symbols of a burst are numbered i = 0 to 115, with symbol 3 + i for i < 58 and
symbol 29 + i for i of 58 and more. A GMSK burst has 116 soft bits, bit i for data symbol i. An
8PSK burst has 348, bits 3i to 3i + 2 for data symbol i in transmission order. The backward half
gives the bits of symbols 60 down to 3, and the forward half those of symbols 87 up to 144.

Burst b of a block uses words 58b to 58b + 57 of its timeslot's buffer. Soft bit k lies in word
58b + floor(k / 6), bits 5(k mod 6) + 4 to 5(k mod 6). Bits 31:30 are zero. A GMSK burst fills
words 0 to 19 (word 19 has two soft bits and zeros above them), and the packer writes words 20 to
57 as zero, so that no word of a handed-over block holds data of an older block. In GMSK the two
halves share word 9 (soft bits 54 to 59), which each half writes through the SRAM's bit mask.

Blocks and the USF
==================

A radio block is four bursts of one timeslot, with burst numbers 0 to 3 from the front end's
``smp_bnum``. For each timeslot the controller keeps the next expected burst number and whether a
block is being collected.

* A burst numbered 0 always starts a new block. If a block was being collected it is discarded
  and flagged. If the decoder still holds the timeslot's buffer, the controller takes it back
  first (see the interface specification), and an overrun is flagged if the decoder had not
  released it.
* A burst whose number is the expected one, in a block being collected, is equalized and written.
* Any other burst is not equalized. A block being collected is discarded and flagged, and nothing
  of that timeslot is written until its next burst 0.

After burst 3 is written the block is complete. Its USF family is 8PSK when the sum of the four
bursts' 8PSK residuals is below the sum of their GMSK residuals, and GMSK otherwise. The
correlator reads the family's USF soft bits back from the buffer. USF bit i of family f
(i below the family's length, 12 for GMSK and 36 for 8PSK after reset) sits at a burst number and a
soft-bit index given by a register. A burst whose own modulation differs from the family adds zero
for its bits. For each codeword c of the family, with bit i of the codeword equal to a_i::

    score(c) = sum over i of (a_i == 0 ? +soft_i : -soft_i)

The USF is the codeword with the highest score (the lowest index on a tie), and the margin is its
score minus the second highest. The USF, margin, family and the four burst modulations are posted
in the timeslot's result register, and the buffer is handed to the decoder.

Micro-architecture
==================

Units
-----

============== =====================================================================================
unit           function
============== =====================================================================================
smp_capture    registers the sample port, counts samples, writes the filling burst buffer, keeps the
               burst's timeslot and burst number
burst_buf      wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist with a registered read port
chan_est       derotation, correlation, taps, residuals, classification, offset D, tap file loads
tap_rf         32 x 20-bit flip-flop file, N_LANES + 2 read ports, 2 write ports
sample_feed    reads the burst in trellis order, derotates, rounds to 10 bits, broadcasts to lanes
bm_lane        expected sample, difference, squares, branch metric, running add-compare-select
dfe_term       8PSK only: H(q) for the eight states through read ports N_LANES and N_LANES + 1
acs_merge      merges the lanes' winners and soft-bit minima, holds the two banks of path metrics,
               survivors and F terms, forms raw soft values
soft_pack      rounds and saturates soft bits, packs six to a word, writes the soft-bit buffer
softbit_buf    wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist, port A core, port B fabric
usf_corr       reads back the USF soft bits of a block and correlates them with the codewords
eq_ctrl        burst sequencer, buffer and block bookkeeping, ownership, status and interrupts
eq_regs        register bank on the core clock
reg_bridge     four-phase handshake between the fabric-clock register port and eq_regs
sb_port        fabric-side soft-bit read port, ready flags, release and take-back
clk_gate       wrapper of sg13g2_slgcp_1
sync_2ff       two-flop synchronizer
rst_sync       reset synchronizer, asynchronous assertion, synchronous release
============== =====================================================================================

Lanes
-----

``N_LANES`` is 2, 4 or 8, so that every destination's branches stay in one lane. A GMSK step has
32 branches and an 8PSK step 64, and each lane issues one branch a cycle. Lane l handles
destinations l, l + N_LANES and so on, and issues all branches of one destination before the
next.

The lane pipeline has seven stages: tap file read; expected sample and difference; two squares;
branch metric and path metric fetch; running add-compare-select; cross-lane merge; path metric
write. A step's last branch reaches the path metric store seven cycles after its tap file read,
and the next step cannot start its add-compare-select before that, so a step takes
32 / N_LANES + 7 cycles in GMSK and 64 / N_LANES + 7 in 8PSK.

The running add-compare-select is a one-cycle loop over a 20-bit modulo add, compare and select.
It is written with the compare done on a carry-save form in parallel with the add.

The path metrics and survivors are kept in two banks. A step reads one and writes the other,
and the banks swap at the step boundary, because the first destinations of a step are written
while the last ones still read the old values of every source. The lanes read a copy of the
path metrics taken at the step boundary, so their fetch muxes carry no bank select.

No tap file read sits inside the 8PSK decision loop. We do not store F(p) per state. Since
w(p) = s1(p), ``dfe_term`` keeps H of the previous step for the eight states, and F(p) =
T[1][p] + H(s1(p)) is formed as each source issues. The sample minus F(p) is computed once and
broadcast, because all lanes work on the same source in a cycle, and each lane subtracts its own
+/-T[0][m]. ``dfe_term`` reads T[2], the training-history term and T[1] into registers at the
start of a half, in that order, and then 16 entries in 8 cycles a step (T[3] and T[4] of the
survivors) through its two read ports.

The term registers its read data before any logic and forms its sums and loads a cycle later,
because the read ports must lie within 350 um of wire of their consumer's first flops (see
Floorplan). An entry issued in cycle c is therefore in the term's registers in cycle c + 4.
Counting the eight-cycle prologue from 0, so that step 0 starts in cycle 8, the slots are issued
in cycles 0 to 4:

===== ======================== ============================ ======================================
cycle slot                     in the registers from cycle  first needed in cycle
===== ======================== ============================ ======================================
0     T[2][0], T[2][1]         4                            5, by the history term's add
1     T[2][2], T[2][3]         5                            13, by state 2 of step 0
2     history term into h[0]   6                            7, copied to every state for step 0
3     T[1][0], T[1][1]         7                            8, by source 0 of step 0
4     T[1][2], T[1][3]         8                            10, by source 2 of step 0
===== ======================== ============================ ======================================

In a step, state q is issued in the step's cycle q and is in h[q] from cycle q + 4, so all
eight are in by cycle 11, ahead of the hand-over to the next step in cycle 64 / N_LANES + 6 (14
at eight lanes). The register stage lies behind the read ports, so a TAPRF read-back still takes
the last port in exactly the cycles in which the term presents no address there.

Sizing
------

The lane count sets the size and the latency. A first synthesis of the whole design at each
count (flow run ``sizing``, logic cells with buffers and ties left out) gave:

========== =========== =========== ==============================
N_LANES    logic cells registers   8PSK step, burst latency
========== =========== =========== ==============================
2          40,007      6,933       39 cycles, about 4,850 cycles
4          45,582      7,522       23 cycles, about 2,930 cycles
8          55,411      8,699       15 cycles, about 2,100 cycles
========== =========== =========== ==============================

We build two lanes, the count nearest to the 31,000 cells first planned, and the planned size
is corrected to about 40,000 logic cells. The sign-off limits hold the cell count under a
ceiling of 62,000, twice the specification's estimate. That is a bound, not a planned size,
because synthesis settings alone move the count by about half. Most of the difference lies outside the lanes: the
register bank holds about 1,600 flops of training sequences and USF tables, and every IHP flop
that holds its value needs a mux in front, because the kit's flops have no enable.

Latency
-------

At two lanes a GMSK step takes 23 cycles and an 8PSK step 39. A half, with its eight cycles of
start-up, takes 1,436 cycles in GMSK and 2,313 in 8PSK. An 8PSK burst takes about 150 cycles of
estimation and backward tap loading, two halves, 25 cycles of forward loading and the packer's
last words, about 4,850 cycles from its last sample (35 us at 138.67 MHz, against 40 us of frame
timing). A GMSK burst takes about 3,100.

The 3,200 cycles of the specification were derived for four lanes. Derived again from
64 / N_LANES + 7 for two lanes, the bound is 150 + 2 x (8 + 59 x 39) + 25 + 40 = 4,841 cycles,
and the sign-off limits hold the design to 5,000 cycles (36 us). The workload measures the worst count as
``FIGURE burst_cycles``.

The fastest cadence at which the two burst buffers keep up is one sample every
ceil(worst burst cycles / 156) + 1 cycles, 33 at two lanes. The workload runs at that cadence.

Memories
========

============================== ================================ ========= ==========================
instances                      macro                            clocks    contents
============================== ================================ ========= ==========================
u_burst_buf0, u_burst_buf1     RM_IHPSG13_1P_256x32_c2_bm_bist  core      one burst, words 0 to 155
u_sb_buf0 to u_sb_buf3         RM_IHPSG13_2P_256x32_c2_bm_bist  A core,   one block of one
                                                                B fabric  timeslot, words 0 to 231
============================== ================================ ========= ==========================

A burst buffer's read access is 5.1 to 5.3 ns at the slow corner, so its output goes straight into
flops in the wrapper, placed at the pin edge, with no logic in between. A read issued in cycle c
has its data in those flops in cycle c + 2. The BIST inputs are tied off, the ``*_DLY`` pins are
tied to 1 and VDDARRAY! is joined to VDD.

Clocks, resets and modes
========================

========= ============ ======================== =====================================================
clock     period       relation                 domain
========= ============ ======================== =====================================================
clk_core  7.211 ns     512 x 270.833 kHz        everything but the fabric side
clk_fab   9.615 ns     asynchronous             register port, soft-bit read port, SRAM port B
========= ============ ======================== =====================================================

The modes are ``func`` and ``scan``. In ``scan`` both clocks run at 20 ns and shift eight
chains, seven on clk_core and one on clk_fab. Setup uncertainty is 3% of each period (0.217 and
0.289 ns) and hold uncertainty 50 ps, with 5% on-chip variation at the slow and fast corners.

Every signal between the clocks is either a level of a four-phase handshake that passes a
``sync_2ff``, with its data held stable while the level is high, or a soft-bit buffer word that
the ownership rule keeps to one side at a time. Each reset is synchronized into both domains, and
the interface specification gives what a reset of one side alone does and each reset's minimum
length.

Clock gates (``clk_gate``, with ``scan_mode`` or ``scan_en`` as test enable) stop the estimator,
the tap file, the lanes and the merge between bursts.

Inside the trellis, the register groups that change in few cycles have gates of their own as
well. Such a gate takes the free core clock, and its enable is the trellis gate's enable ANDed
with the group's load condition. It is therefore shut whenever the trellis gate is shut, and
after a core reset. The load conditions are built from flops through a few gates. Where the
compare of an add-compare-select or of the fold decides a load, the compare stays out of the
enable: the gate opens in each cycle that may load, and the flops keep their load condition.
Where the enable is the exact load condition, the flops have no hold mux. The busy groups stay
behind the trellis gate: the lanes' branch-metric pipeline and running best, the step counters
and the branch slot pipeline, and the merge's valid flag, feedback index and rho.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 46

   * - unit
     - registers, gates
     - flops a gate
     - gate open in a cycle in which
   * - tap_rf
     - each entry, 32 gates
     - 20
     - either write port writes that entry
   * - tap_rf
     - the read data of all N_LANES + 2 ports
     - 20 x (N_LANES + 2)
     - a lane's branch issues, the term's address stage holds a read, or a TAPRF read-back
       is granted
   * - sample_feed
     - ``rd_en``, ``rd_addr``, ``read_wait``, ``phase``
     - 16
     - a fetch is made or a read is still on its way
   * - sample_feed
     - the derotator
     - 116
     - a sample enters the derotator or either of its stages holds one
   * - sample_feed
     - ``next_i``, ``next_q``; ``rho_i``, ``rho_q``, a gate each
     - 20
     - the derotator's output is valid; ``advance``
   * - dfe_term
     - read schedule, address, port and data stages
     - 92
     - a read is issued or a stage holds one
   * - dfe_term
     - T[1] and T[2], a gate for each pair of entries
     - 40
     - the data stage loads that pair
   * - dfe_term
     - ``h`` of each state, 8 gates
     - 24
     - the data stage loads that state
   * - dfe_term
     - ``h_prev``
     - 192
     - ``load_history`` or ``swap``
   * - acs_merge
     - ``merge_group``, ``merge_metric``, ``merge_source``
     - 50
     - a destination's last branch leaves the lanes
   * - acs_merge
     - ``pm_next``, a gate for each destination group
     - 20 x N_LANES
     - that group is merged
   * - acs_merge
     - ``pm``
     - 320
     - ``init`` or ``swap``
   * - acs_merge
     - survivors, a gate for each bank
     - 48
     - ``init`` loads that bank, or an 8PSK merge writes it
   * - acs_merge
     - ``fold_min``, ``fold_found``, ``fold_step``, ``fold_last``
     - 133
     - the fold starts or runs
   * - acs_merge
     - ``soft_index``, ``soft_diff``
     - 29
     - ``emitting``
   * - bm_lane
     - each soft-bit minimum with its found flag, 6 gates a lane
     - 21
     - a counted branch of that minimum's bit value is in the add-compare-select, or a step's
       first branch is

The derotator is shared with the estimator, and the valid flag between its two stages is not a
port. The sample feed therefore carries a copy of it, ``read_wait[2]``, for the derotator's gate.

Floorplan
=========

The outline is an L. Its bounding box is W by H, with the northeast corner, 0.4 W by 0.45 H,
notched out for the DFE. The core area of the L is sized as (cell area + macro area) / 0.52, with
the cell area taken from the scan netlist as first placed. The soft-bit row fixes the width: two
buffers of 702.8 um, a central gap of at least 200 um and outer halos give W of at least
1,700 um.

* The four soft-bit buffers form a 2 x 2 block on the south edge. The lower row is mirrored so
  that both rows' pin edges face one channel between them, and the two columns stand apart by the
  central gap, which holds the fabric-side logic and every south-edge pin.
* The two burst buffers stand side by side on the north edge of the west arm, pins facing south.
* The tap file sits near the middle of the west arm with each read port's mux toward its lane,
  so that every read port is within 350 um of wire of its lane's first flop.
* The estimator and sample feed sit between the burst buffers and the tap file. The merge, packer,
  USF correlator and controller sit south and east of the lanes, toward the soft-bit block.
* Macros keep a halo of 40 um except on sides flush with the core edge. The two channels between
  the soft-bit rows get soft placement blockages, and the central gap stays open.

For the two-lane design the numbers come out as follows (generated by ``make outline`` into
``flow/outline.mk``, run place-lanes2):

====================================== ==========================
figure                                 value
====================================== ==========================
cell area as first placed (scan flops) 782,153 um2
macro area, six SRAMs                  484,043 um2
area of the L                          2,440,749 um2
core W x H                             1,700.16 x 1,750.14 um
notch, from the core's northeast       675.36 x 782.46 um
utilization of the L as first placed   51.88%
====================================== ==========================

The outline is frozen with the RTL. The sign-off limits hold the die, the L's bounding box of
1,709.76 x 1,757.70 um, to at most 3,006,000 um2, so it may not grow from here. The DFE term's
read stage added 4,765 um2 of cells as first placed after the freeze, which the frozen L takes at
52.07% (run signoff-clean1).

Power and clock tree
====================

Supplies are VDD and VSS. Metal1 rails follow the rows, and TopMetal1 stripes (2.4 um wide,
50.4 um pitch for each net) run vertically over the whole L. Metal5 stripes run horizontally over
the logic, 2 um wide every 75.6 um for each net, halfway between two rails and clear of the macro
halos, and each SRAM gets its own Metal5 stripes across its Metal4 supply pins. Both kinds of
Metal5 stripe are joined to every TopMetal1 stripe of their net that they cross. The TopMetal1
stripes are the block's supply pins, and the chip joins them from TopMetal2, which the block
does not use. Static IR drop is at most 3% on each rail, fed where the chip's TopMetal2 straps
cross the TopMetal1 pins. Signals route on Metal1 to TopMetal1.

The core clock tree starts at ``clk_core`` near the inner corner and is built over the datapath
with bounded skew. The fabric tree serves the central gap and port B of the soft-bit buffers.

RTL freeze
==========

The RTL is frozen at commit dbe4cc6, the RTL of the second whole sign-off run (run
signoff-second). The scan chains that ended on flops without a reset were mended in the layout
scripts, and the mutants that survived were given better tests. The DFE term's read ports could
not be mended there. With the term fenced around them, the floorplan check still measured 458
and 463 um of routed wire from them to the term's first flops (run signoff-third), and a
region drawn for the wire along the logic did no better (run place-dfe-dataflow). The term
therefore registers its read data before its adds (see Lanes), which brings the two ports to
109 and 165 um of routed wire (run route-dfe-stage). That change keeps every result, the
lanes' pipeline and the step length, and was reviewed as the design review record describes.

After the freeze an RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason. A change that touches the architecture also goes through
the design review again. From the freeze on, CI checks that the testbench covers at least 90% of
the RTL's lines and branches.
