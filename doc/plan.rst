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
148 to 155  8            guard, read by the last forward steps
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

A GMSK symbol is +1 for bit 0 and -1 for bit 1. An 8PSK symbol is exp(j 2 pi m / 8) for m = 0 to 7,
and its three bits follow the EDGE symbol mapping (GSM/EDGE Modulation, 8PSK modulation, symbol
mapping). In transmission order they are bits 2, 1 and 0 of::

    label(m) = g((m + 3) mod 8) xor 101b,   g(x) = x xor (x >> 1)

============== ====== ====== ====== ====== ====== ====== ====== ======
m              0      1      2      3      4      5      6      7
============== ====== ====== ====== ====== ====== ====== ====== ======
bits (first)   111    011    010    000    001    101    100    110
============== ====== ====== ====== ====== ====== ====== ====== ======

Neighbouring symbols differ in one bit. For example, the data bits 000 are sent as m = 3,
exp(j 3 pi / 4), before the rotation of 3 pi/8 a symbol.

Training symbols are +1 for a training bit of 0 and -1 for a bit of 1, in both modulations (8PSK
symbols 0 and 4). Tail symbols are +1 in both modulations: bits 0 in GMSK, and symbol 0 (bits 111)
in 8PSK.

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
from newest to oldest. The forward half runs with time, so its taps are the estimate in order. The
backward half runs against time, so the newest symbol of each step is the earliest in the burst
and its taps are reversed. GMSK uses all five taps in both halves, c[k] = h[k] forward and
c[k] = h[4 - k] backward, because its 16-state trellis covers them.

In 8PSK only c[0] and c[1] are inside the trellis and c[2] to c[4] are decision feedback. A
channel whose energy lies in the fed-back taps would make every branch tie, so each 8PSK half
skips the leading taps that carry little energy and reads its samples that many symbols further
on in its own direction. With E_k = hI[k]^2 + hQ[k]^2 and E_max the largest of the five, a tap is
weak when 16 E_k < E_max. The two offsets count the weak leading taps up to the first tap that is
not weak, so each is 0 to 4.

========= ============================= ==================================== ========================
half      offset, weak taps counted in  8PSK taps                            step deciding u_j reads
========= ============================= ==================================== ========================
forward   F: h[0], h[1], h[2], h[3]     c[k] = h[k + F], k = 0 .. 4 - F      r[87 + j + F]
backward  D: h[4], h[3], h[2], h[1]     c[k] = h[4 - k - D], k = 0 .. 4 - D  r[64 - j - D]
========= ============================= ==================================== ========================

Taps past 4 - F (forward) or 4 - D (backward) are 0, and their tap file entries are written as
zero. The skipped taps belong to symbols that the half has not decided yet, so leaving them out
adds their energy to the noise. At F = 4 the tail step 58 of the forward half reads r[149], a
guard sample, which the burst buffer holds like every other sample. GMSK keeps D = F = 0. The
register field OFFSET reports D only. Note that the offset F has nothing to do with the feedback
term F(p) of the 8PSK trellis.

Two examples. On a flat channel, h = (1, 0, 0, 0, 0), F = 0 and the forward taps are h itself.
Going backward, h[4] to h[1] are all weak, so D = 4 and c = (1, 0, 0, 0, 0). Both halves then
read r[n] for symbol x[n]. On a single path two symbols late, h = (0, 0, 1, 0, 0), F = 2 and
D = 2, both halves get c = (1, 0, 0, 0, 0), and both read r[n + 2] for symbol x[n].

The offsets do not cure every channel. A half keeps an error floor when its large taps land in
the feedback, or when a skipped tap is weak against E_max but not against the two taps left in
the trellis. The backward half has it on channels whose energy decays from h[0] (the first path
strongest), and the forward half on channels that rise towards h[4] from a small h[0]. The
model's self-check of 14 noiseless 8PSK bursts (``python3 model/gen_cases.py --check``, clean
8PSK decode) shows both. Seven bursts decode with errors, five in the backward half (channels tu
and mid) and two in the forward half (channel late, tap amplitudes 0.2, 0.3, 0.5, 0.8 and 1.0,
so F = 1).

Skipped taps also add up. Each of two skipped taps may be just under a quarter of the largest
tap's amplitude, and together they pass sin(pi/8), half the distance between 8PSK symbols. On
h = (0.24, 0.24, 1, 0, 0), F = 2 and the forward half gets a few wrong bits in every noiseless
burst, and the mirror channel does the same to the backward half. These floors stay listed as
known weaknesses. A minimum-phase prefilter ahead of each half would remove them and is not part
of this design.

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
forward          x[87 + j]           r[87 + j + F]          x[86] .. x[83] = t[25] .. t[22]
================ =================== ====================== ===========================

In both halves u_0 to u_57 are the 58 data symbols and u_58 to u_60 are the three tail symbols.
The table gives rho_j for 8PSK. GMSK always has D = F = 0.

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
GMSK             u\_(j-4): bit 4 of b         steps 58 to 61:        j = 4 to 61 give u_0 to u_57
                                              branches whose bits
                                              for u_58, u_59, u_60
                                              (those that lie in
                                              the branch) are 0
8PSK             the three bits of label(p),  step 58: branches      j = 1 to 58 give u_0 to u_57
                 p the source symbol          with m = 0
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
chan_est       derotation, correlation, taps, residuals, classification, offsets D and F, tap file loads
tap_rf         32 x 20-bit flip-flop file, N_LANES + 2 read ports, 2 write ports
sample_feed    reads the burst in trellis order, derotates, rounds to 10 bits, broadcasts to lanes
bm_lane        expected sample, difference, squares, branch metric, running add-compare-select
dfe_term       8PSK only: H(q) for the eight states through read ports N_LANES and N_LANES + 1
acs_merge      merges the lanes' winners and soft-bit minima, holds the two banks of path metrics,
               survivors and F terms, forms raw soft values
soft_pack      rounds and saturates soft bits, packs six to a word, writes the soft-bit buffer
softbit_buf    wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist, port A core, port B fabric
softbit_pair   512-word derivative only: wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist for two
               timeslots, port A core with a two-cycle read, port B fabric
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
register bank holds about 1,600 flops of training sequences and USF tables. The kit's flops have
no enable, so every flop that holds its value needed a mux in front. The clock gates of release
1.1 replace most of those muxes, and synthesis now gives 35,352 cells, 33,438 of them logic
(``make synth``, see Power and clock tree). At the 156 MHz grade's period it gives 35,788.

Latency
-------

At two lanes a GMSK step takes 23 cycles and an 8PSK step 39. A half, with its eight cycles of
start-up, takes 1,434 cycles in GMSK and 2,309 in 8PSK. An 8PSK burst takes about 150 cycles of
estimation and backward tap loading, two halves, 25 cycles of forward loading and the packer's
last words, 4,816 cycles from its last sample as the workload measures it (34.7 us at 138.67 MHz,
against 40 us of frame timing). A GMSK burst takes about 3,100.

The 3,200 cycles of the specification were derived for four lanes. Derived again from
64 / N_LANES + 7 for two lanes, the bound is 150 + 2 x (8 + 59 x 39) + 25 + 40 = 4,833 cycles,
and the sign-off limits hold the design to 5,000 cycles (36 us). The workload measures the worst count as
``FIGURE burst_cycles``.

The fastest cadence at which the two burst buffers keep up is one sample every
ceil(worst burst cycles / 156) + 1 cycles. The estimate of 4,850 cycles gave 33 at two lanes,
and the workload runs at 33. The measured 4,816 would allow 32.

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

A reset brought into the other domain still asserts asynchronously there, so it may only clear
a group of flops whose readers all belong to the group. A flop outside the group could otherwise
see a level fall just before its clock edge, and two flops that read the same level could then
decide differently at that edge. In ``clk_fab`` the core reset clears the register bridge's
fabric side, including the request level and ``reg_ack``, and the soft-bit port's fabric side up
to the port B enables and the read data. The master holds ``reg_req`` until it sees ``reg_ack``,
so an access that the core reset drops is requested again when the reset is released. In
``clk_core`` the fabric reset clears no flop. The sequencer reads it through a ``sync_2ff``
(``fab_active``), which clears the owner bits and the soft-bit port's requests and answers in
the same cycle, and the bridge reads it through one of its own, which clears the acknowledge
level. Both copies act at most three core periods after the pin (21.6 ns). With a fabric reset
of the minimum length the fabric's synchronizers sample the core's levels again 38.5 ns after the
pin at the earliest, so they never see a request or an acknowledge from before the reset.

Every register group that changes in few cycles has a clock gate of its own, on the free core
clock (see Power and clock tree). Gates are ``clk_gate`` cells with ``scan_en`` as test enable.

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
* Each lane's read port is fenced with the first flops it feeds and the logic between them, in
  a square at the placement density east of the DFE term, with the read-port flops in a small
  square at its centre, as for the term. Without it, placement of the gated design drew the
  lanes' difference registers down to the branch metrics, up to 527 um of wire from their read
  ports.

For the two-lane design the numbers come out as follows (generated by ``make outline`` into
``flow/outline.mk`` from the synthesized netlist of release 1.2, with the spare cells counted
as Spare cells and ECOs derives them):

====================================== ==========================
figure                                 value
====================================== ==========================
cell area as first placed (scan flops) 735,226 um2
spare cells, 152 clusters              39,438 um2
macro area, six SRAMs                  484,043 um2
area of the L                          2,424,040 um2
core W x H                             1,700.16 x 1,738.80 um
notch, from the core's northeast       680.16 x 782.46 um
utilization of the L as sized          51.93%
====================================== ==========================

The sign-off limits hold the die, the L's bounding box, to at most 3,006,000 um2. Release 1.0's
outline (1,709.76 x 1,757.70 um, 3,005,245 um2) was frozen with its RTL. The clock gates of
release 1.1 replaced most hold muxes and took the cell area as first placed from 782,153 to
735,226 um2, so the outline was derived again at 52% with the same script, to 1,709.76 x
1,689.66 um (2,888,913 um2). Release 1.2 adds the spare cells and derives it once more: the
width stays, set by the soft-bit row, and the die is 1,709.76 x 1,746.36 um (2,985,856 um2).
The floorplan check measures 52.54% over the L as first placed, with the 207 clusters that the
flow places (release 1.7).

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

Clock gating
------------

At the workload almost all of the block's power is clock. The whole sign-off run of release
1.0's design (run power-base) gives 49.41 mW at the typical corner, of which the flip-flops take
32.46 mW and the clock tree's buffers and inverters 14.72 mW (``make power-groups``). A flop on
the free core clock draws about 6 uW whether or not its data changes, and most registers change
rarely. ``make activity`` runs the workload on the RTL with toggle coverage and gives, for each
register, the share of core cycles in which its busiest bit toggles. At the workload's cadence of
33 the register bank, the tap file entries, the estimator, the USF correlator, the path metrics
and the DFE term's taps all change in under 3% of the cycles. Only the lanes' branch-metric
pipeline, the trellis's slot counters, the merge's valid flag and rho, and the sample capture's
input registers change in more than a quarter of them.

So every register group of about 8 flops or more that changes in fewer than a quarter of the
workload's cycles gets a clock gate. We follow these rules:

* A gate is a ``clk_gate`` inside the unit, next to the registers it clocks, with one enable.
* Every gate takes a free clock, ``clk_core`` or ``clk_fab``. In the estimator and the trellis
  a group's enable is its own load condition ANDed with the trellis enable ``gate_en``, instead
  of a second gate behind ``u_eq_gate``. Both gates' latches would sample their enables before
  the same rising edge, so the function is the same, and no flop is more than one gate away
  from the root.
* Where the enable is exactly a register's load condition, the register loads on every edge of
  its gated clock and its hold mux is dropped. A gate that serves registers with different load
  conditions takes their OR, and each register keeps its own mux. Where a compare decides a
  load (add-compare-select, the fold, ``e_max``), the compare stays out of the enable.
* An enable is a few levels of logic on registers of the gate's clock. No enable comes from SRAM
  read data or from the other clock. Two fabric gates take a port straight from its pin
  (``reg_req`` with the request level, and ``sb_rd_req``), whose 4.3 ns input budget leaves
  3.2 and 4.1 ns of slack at the gate.
* Three kinds of register were added for the gates. The SRAM wrappers register their read data
  on a gate that opens in the cycle after a read, and the kit's SRAM changes its output only
  then, so each wrapper keeps the read of the last cycle in one flop (six flops in all). The
  wrappers' read-data gates rely on the SRAM holding its output between reads, as the kit's
  model does. The macro itself was not checked for it. The two derotator instances have an
  inner valid flag that is not a port, so the sample feed carries a copy of it,
  ``read_wait[2]``, for its derotator's gate.

Gated groups
~~~~~~~~~~~~

The design has 232 gates, ``u_eq_gate`` and 231 new ones. They clock 6,811 of the 6,995
registers, 157 of them on the fabric clock. Duty is the share of the workload's core cycles in
which the gate is open (``make gate-duty``, which holds every gate to a limit in CI). In the
tables, ``write`` is a registered write access of the register bank.

.. list-table:: Register bank, bridge, controller, correlator and ports
   :header-rows: 1
   :widths: 14 30 8 36 10

   * - unit
     - registers, gates
     - flops
     - gate open in a cycle in which
     - duty
   * - eq_regs
     - each codeword's bits 31:0, 16 gates
     - 32
     - ``write`` hits that word
     - 0.005%
   * - eq_regs
     - bits 35:32 of a family's eight codewords, 2 gates
     - 32
     - ``write`` hits an upper word of that family
     - 0.009%
   * - eq_regs
     - each USF bit position, 72 gates
     - 11
     - ``write`` hits that position
     - 0.005%
   * - eq_regs
     - each TSC word (4 gates), control word, USF lengths
     - 26, 9, 12
     - ``write`` hits that address
     - 0.005%
   * - eq_regs
     - each timeslot's USF result (4 gates), last classified burst
     - 21, 9
     - the controller posts that result; ``classified``
     - 0.006%, 0.023%
   * - eq_regs
     - request fields, read data
     - 41, 32
     - the bridge's request; the access is answered
     - 0.13%
   * - reg_bridge
     - core-side request fields and read data; fabric-side held request and reply
     - 41, 32
     - a request is taken; ``bus_done``; a new ``reg_req``; the reply is taken
     - 0.13 to 0.25%
   * - eq_ctrl
     - block state, configuration copy, USF result, block sums (12 chunk gates and a copy),
       modulations, classification, sequencing pulses, USF set-up, ownership (21 gates)
     - 9 to 61
     - the sequencer is in the state that loads the group, or a pulse is high
     - 0.009 to 0.26%
   * - usf_corr
     - sequencer and pipeline, scores, result
     - 129, 88, 15
     - a run starts or is under way; a sum is added; the ranking ends
     - 0.18%, 0.12%, 0.009%
   * - sb_port
     - core-side hand-over and take-back levels; fabric-side ready flags and handshakes, read
       select, read address, read data
     - 8 to 36
     - any of the handshakes moves; a buffer is ready or a read is under way; ``sb_rd_req``
     - 0.05 to 13%
   * - smp_capture
     - sample count, write address and data, held burst numbers
     - 56
     - a sample is written
     - 2.9%
   * - burst_buf, softbit_buf
     - port A read data, a gate a wrapper
     - 32
     - the cycle after a read
     - 0.03 to 2.2%

.. list-table:: Estimator and packer
   :header-rows: 1
   :widths: 14 30 8 36 10

   * - unit
     - registers, gates
     - flops
     - gate open in a cycle in which
     - duty
   * - chan_est
     - sequencer, item pipeline, training window, stage registers
     - 253
     - an estimate or a forward load runs, starts or finishes
     - 3.5%
   * - chan_est
     - its derotator
     - 116
     - a sample enters the derotator or either stage holds one
     - 2.3%
   * - chan_est
     - tap accumulators, energies, tap file load, results (4 gates)
     - 170, 84, 76, 60
     - the pipeline's last stages carry an item of that kind; the estimate ends
     - 0.02 to 1.2%
   * - soft_pack
     - input, scaled, packed stages, word assembly, write port (5 gates)
     - 14 to 74
     - the stage before holds a soft bit; a word is flushed or zero-filled
     - 1.1 to 4.8%

.. list-table:: Trellis
   :header-rows: 1
   :widths: 14 30 8 36 10

   * - unit
     - registers, gates
     - flops
     - gate open in a cycle in which
     - duty
   * - tap_rf
     - each entry, 32 gates
     - 20
     - either write port writes that entry
     - 0.04%
   * - tap_rf
     - the read data of all N_LANES + 2 ports
     - 80
     - a lane's branch issues, the term reads, or a TAPRF read-back is granted
     - 54%
   * - sample_feed
     - fetch, derotator, next sample, rho (4 gates)
     - 16 to 116
     - a fetch is made or a read is under way; the derotator holds a sample; its output is
       valid; ``advance``
     - 2.3 to 11%
   * - dfe_term
     - read schedule and stages, entry registers
     - 92
     - a read is issued or a stage holds one
     - 12%
   * - dfe_term
     - T[1] and T[2] a pair of entries a gate (4), ``h`` a state a gate (8), ``h_prev``
     - 40, 24, 192
     - the data stage loads that pair or state; ``load_history`` or ``swap``
     - 0.02 to 2.3%
   * - acs_merge
     - merge stage, ``pm_next`` a destination group a gate (8), ``pm``, survivors a bank a
       gate (2), fold, soft output
     - 20 to 320
     - a destination is merged; that group is merged; ``init`` or ``swap``; the bank is
       loaded or written; the fold runs; ``emitting``
     - 1.2 to 14%
   * - bm_lane
     - each soft-bit minimum with its found flag, 6 gates a lane
     - 21
     - a counted branch of that bit value is in the add-compare-select, or a step's first
       branch is
     - 19 to 29%

Left on the free clocks are the synchronizers, registers that load in every cycle (the request
flag, interrupt status, the sequencer's state, the capture's input stage, the soft-bit read
valid flags, pulses), the wrappers' read flags, and groups of fewer than 8 flops. Left behind
``u_eq_gate`` are the busy trellis groups: the lanes' branch-metric pipeline and running best,
the step counters, the branch slot pipeline, and the merge's valid flag, feedback index and rho.

Enable timing
~~~~~~~~~~~~~

A gate checks its enable against the rising edge at its own clock pin. In the routed tree the
core gates' clock pins see the edge 0.82 to 1.47 ns after the port at the slow corner, and their
flops 0.38 to 0.91 ns later than the gate. The flop that launches an enable sits at the full
insertion delay, up to 1.96 ns, so it launches up to about 1.0 ns after the gate's edge. With the
5% derates (about 0.1 ns on those arrivals) an enable path has

    7.211 - 0.217 (setup uncertainty) - 1.0 (clock offset) - 0.1 (derates) - 0.3 (gate setup) = 5.6 ns

from its launching edge, of which the flop's clock-to-output takes about 0.4 ns. The enables
are short decodes, but a few compare fields: the sample feed's read gate compares the step
count with the last step, the tap file's read gate a cycle count, and the packer's write gate
two 6-bit words. The worst core enable, the controller's configuration copy, has 1.50 ns of
slack at the slow corner in the routed layout (``make clock-tree`` lists each gate's enable
slack). Hold at a gate is easy for the same reason, because the enable is launched after the
gate's own edge: the smallest margin is 0.59 ns, at the fabric read-address gate, whose enable
comes from its pin.

Test and reset
~~~~~~~~~~~~~~

Every gate's test enable is ``gate_test``, which is ``scan_en``. In scan shift every gated clock
runs, so the chains shift through every flop. In capture the gates follow their enables, so the
enable logic is observed too.

The flops that drive the enables have asynchronous resets, so every gate is closed after a
reset. Every gate over flops with an asynchronous reset also opens while its unit's reset is
asserted (``|| !rst_n``, in ``sb_port`` and ``reg_bridge`` the reset of the flops behind the gate,
and the core reset on ``u_eq_gate``). In the estimator and the trellis the term is ORed outside the AND
with ``gate_en``. In silicon the reset needs no clock, but a two-state simulation that starts in
reset sees no falling reset edge and applies the reset only at a clock edge. Without the term the
register bank read back zero instead of its reset values, and the tap file entries kept their
random start values. ``make power-up`` holds both resets from time 0 for eight random starts,
reads back every register with a reset value and checks the sequencers of the trellis, the
estimator, the packer, the sample feed and the DFE term. Gates over registers without a reset
have no term and stay closed in reset: the merge's gates, the lanes' minima, the DFE term's entry
and state registers, the packer's data stages and write port, the tap file's read data, the
estimator's accumulators, energies and tap loads, the sample feed's next sample and rho, the
correlator's scores, the controller's block sums, the register bank's request fields, the
soft-bit read address and the wrappers' read data.

The controller's ownership gate stays open for the two cycles after a reset in which the fabric
side is not yet active. The gate's latch is transparent while the clock is low, so it holds a
known enable from the first low phase on.

Saving
~~~~~~

Each unit's saving was expected from its flop and tree power in run power-base, the share of its
flops behind a gate and the gates' duty, with the controller's gated flops counted correctly
(432, where the first estimate had 291). The sign-off's power check of the gated layout (run
signoff-release11) gives the measured figures. The rest includes the capture, the soft-bit port,
the bridge, the wrappers and the lanes.

============================== ============ ============================= ========== ==========
unit                           before (mW)  gated flops, typical duty     expected   measured
============================== ============ ============================= ========== ==========
u_regs                         13.05        1,659 of 1,686, under 0.2%    0.5        0.70
u_trellis.u_acs_merge          4.69         about 950 of 986, under 14%   0.7        1.02
u_chan_est with derotator      3.79         all 759, 0.02 to 3.5%         0.2        0.27
u_trellis.u_tap_rf             3.54         all 727, 0.04% and 54%        0.5        0.70
u_trellis.u_dfe_term           2.92         all 636, under 12%            0.3        0.38
u_ctrl                         2.93         432 of 457, under 0.3%        0.3        0.24
u_usf_corr                     1.48         232 of 234, under 0.2%        0.1        0.03
u_soft_pack                    1.30         180 of 193, under 5%          0.2        0.19
clock trunk                    6.30         n/a                           6.3        2.27
the rest, gates included       9.41         various                       8.5        6.39
total                          49.41                                      about 18   12.19
============================== ============ ============================= ========== ==========

The trunk came out at a third of what was expected, because it now feeds 232 gates and a few
hundred free flops where it fed 6,988 flops. The lanes and the trellis's busy groups, which stay
behind ``u_eq_gate``, are now the largest part (4.19 mW with their logic).

Core clock tree
---------------

The core tree starts at ``clk_core`` near the inner corner and is built over the datapath. Its
sizes are derived from the floorplan and the kit and set in ``flow/clock_tree.mk``
(``scripts/tree_figures.py`` prints what they rest on):

* The rows are 3.78 um high. In 50 um bins the registers stand at 2.8 per 1,000 um2 at the
  10th percentile, so 8 registers, the kit's fanout limit, fill a square of 53.5 um where they
  are sparse. Leaf clusters hold at most 8 sinks and span at most 60 um.
* A full cluster loads its driver with about 46 fF. At the slow corner a drive-2 cell gives
  about 155 ps of slew there and a drive-4 cell about 95 ps, so the tree uses buffers and
  inverters of drive 4, 8 and 16 only.
* On the flow's clock wire (2.49 ohm and 0.145 fF per um), ``sg13g2_buf_8`` reaches 80 ps of
  slew at 300 um into a cell of its own kind, so trunk buffers stand at most 300 um apart. The
  root is an ``sg13g2_buf_16``.
* Before the tree is built, each gate is moved to the centroid of the flops it drives, so that
  its gated subtree starts next to them (``flow/cts_gates.tcl``). The tree builder places the
  gates again itself, so the hook matters only with a builder that leaves them in place.

The builder is asked for 0.2 ns of skew. It meets that on release 1.0's single gate, but behind
232 gates the skew over the registers is 0.26 ns at the slow corner, routed. Every setup and hold
check passes with it. Leaving the drive-16 cells out of the trunk was tried (run cts-trunk8): it
saved 0.2 mW but made the tree two levels deeper and 0.37 ns slower, so they stay.

============================================= ====================== ======================
clk_core tree, routed, slow corner            release 1.0            release 1.1
============================================= ====================== ======================
levels from the port to the registers         19 to 26               14 to 16
buffers and inverters                         1,556                  2,876
of them drive 1                               103                    0
clock gates                                   1                      226
insertion to the registers, min to max        2.02 to 2.28 ns        1.70 to 1.96 ns
skew over the registers                       0.26 ns                0.26 ns
hold slack at the fast corner (sign-off)      +0.050 ns              +0.062 ns
clock tree power at the workload              14.72 mW               4.61 mW
============================================= ====================== ======================

More cells are in the tree than before, because each gate starts a subtree of its own, but most
of them sit behind a gate and switch only when it opens. The fabric tree serves the central gap
and port B of the soft-bit buffers, with 95 buffers and inverters, 6 gates and 9 to 10 levels.

Spare cells and ECOs
====================

The base layout carries spare cells, so that a change found after tape-out can be made in the
metal and via masks alone. A change is written against the frozen design as an ECO: a script
on the base's routed database, with any RTL, model or test change as a patch that make applies
to a copy.

Cluster
-------

The spares come in clusters. Each holds the functions that a change in the register bank or the
controller needs, one cell of each, at drive 1:

================ ================== ========== ====================================================
function         cell               area, um2  typical use
================ ================== ========== ====================================================
nand2, nor2      sg13g2_nand2_1,    7.26 each  address decode, enables
                 sg13g2_nor2_1
and2, or2        sg13g2_and2_1,     9.07 each  the same without an inverter
                 sg13g2_or2_1
inv, buf         sg13g2_inv_1,      5.44,      polarity, a long wire
                 sg13g2_buf_1       7.26
xor2             sg13g2_xor2_1      14.52      compare, parity
mux2             sg13g2_mux2_1      18.14      load or hold of a register
aoi21, oai21     sg13g2_a21oi_1,    9.07 each  set-or-keep terms in one stage
                 sg13g2_o21ai_1
flop_reset       sg13g2_sdfrbpq_1   63.50      a register with reset
flop             sg13g2_sdfrbpq_1   63.50      a register without reset
tie low (4)      sg13g2_tielo       7.26 each  inputs of the cluster, 8 at most on each
tie high         sg13g2_tiehi       7.26       RESET_B of flop
================ ================== ========== ====================================================

Every input is tied low, but RESET_B of the flop without reset, which is tied high, and the
flops' clock pins, which are sinks of the gated clocks around them. The flop with reset is held
in reset until an ECO wires RESET_B, and the other one loads 0 whenever its clock runs. Outputs
stay open. The ties follow the kit's fanout limit of 8, which the sign-off holds on every pin,
so the 28 low inputs take four tie cells. A cluster is then 17 cells and 259.5 um2, laid out in
four rows of 18.2 um: two rows of gates and ties, and one for each flop. The flops are the
design's own scan cell, so a later ECO can also stitch one into a chain.

Count and spacing
-----------------

The clusters stand on a staggered lattice: rows of points p apart, points 2p apart along a row,
and every other row shifted by p. Each point then serves a diamond of 2p\ :sup:`2`, and no point
of the core is farther than p, in x plus y, from a lattice point. Wire between cells runs about
their distance in x plus y, and we aim for a whole cluster within 100 um of wire of every
register. A cluster may move up to 15 um from its point to find room (see Placement) and is
itself 18 by 15 um, so p + 15 um + half the cluster is no bound at p = 80 um. The 100 um is
the measured figure, which the floorplan check holds. For the L outside the macros that gives (2,424,040 - 484,043) / (2 x 80\ :sup:`2`) = 152
clusters, 39,438 um2, which ``make outline`` counts with the cells when it sizes the outline.
The flow places 207 in the L. Points just off the core's edge move onto it, so that the shifted
rows leave no strip out of reach, points inside a macro move to the nearest room outside its
halo, the soft-bit channels take points between the halos, and the fences of the lanes and the
sample port get points along their sides (see Placement).

============================================ ==========================
figure                                       value
============================================ ==========================
clusters placed                              207 (3,519 cells)
spare cell area                              53,708 um2, 6.8% of the cells
farthest register from a whole cluster       93.51 um
============================================ ==========================

The floorplan check holds every register to 100 um from a whole cluster (``spares.reach``), each
unused spare's inputs to its own ties and its outputs open (``spares.tied``), and each cluster
to every function (``spares.clusters``). Its negative run takes out the cluster with most
registers around it and frees one spare input, and both items fail.

Placement
---------

``flow/spares.tcl`` places the clusters after global placement and after the scan chains are
stitched. It finds the logic area by query: the rows, less the macros with their 40 um halos,
the hard placement blockage over the notch and the fences. Around each
lattice point it takes the footprint, within 15 um, that global placement left least crowded, or
else the nearest free one within a pitch that keeps half a pitch from the clusters already
placed. Detailed placement then legalizes them with the rest.

Spares stay out of the notch and the SRAMs and their halos. The soft-bit channels carry soft
blockages, which keep global placement out, but legalization can still move a register there (a
read-data flop of a soft-bit buffer lay 245 um from the nearest cluster, run g156-spares), so the
channels take clusters between the halos. Spares also stay out of the small fences of the DFE
and lane read ports and of the sample port, which hold their flops at the placement density, and
keep 10 um clear of them. The DFE term's fence (274 um
square) takes clusters that lie wholly inside it, as members: a cluster takes 260 um2 of its
75,076 um2, and without them registers of the term lay up to 224 um from a cluster. The two
lane fences (112 um squares) take none. With clusters inside them, lane 1's read port measured
353.5 um of routed wire against its 350 um limit. Instead, points every 40 um along the lanes'
sides, just outside them, bring every lane register within reach, and points along the sample
port's fence do the same for the capture registers at the notch corner.

The points along the fences and in the channels overlap the lattice, so some clusters reach
nothing that others do not. A level whose starting utilisation is tight leaves those out: with
``SPARE_PRUNE_REACH`` set, the flow counts, for a point every two row heights along each row
outside the macros, their halos and the hard blockages, the clusters within that reach, and drops
each cluster whose points all have another, those that reach the fewest points first. It judges
the rows and not the registers, because registers still move after global placement (a soft-bit
read flop of the grade by 101 um), and for the same reason the reach is set 10 um inside the
target, at 90 um. Only the 156 MHz grade sets it, and it keeps 187 of its 207 clusters (run
g156-prune18).

The spares and their tie nets are set dont_touch, so repair, buffer removal and resizing leave
them alone, and fill goes around them. Each spare flop's clock pin joins the gated clock of the
nearest register behind a clock gate before the tree is built, so the tree builder takes the
370 spare flops as sinks and their clock stops when that unit idles. A flop cannot be
dont_touch there, because the builder must wire its clock pin. Tied clock pins were tried
first, and the sign-off then failed every spare flop as a register without a clock. On the
free core clock they raised the workload's power from 12.19 to 16.64 mW, and on the gated
clocks it is 12.33 mW. An ECO that takes a spare flop moves its clock pin to the leaf it needs.
Scan leaves the spare flops out of the chains, with SCE and SCD tied low, and the floorplan
check counts them apart from the chained flops.

Making an ECO
-------------

1. The RTL, model and test changes are patches in ``eco/``. make applies them to copies under
   ``build/``, resynthesizes the patched RTL with the base's recipe, and that netlist is the
   ECO's reference for equivalence.
2. The change is written as logic between named cells of the base: its inputs are nets on their
   pins (a register's output, the old next state on its D pin, a clock gate's enable), and its
   outputs take over those pins. It is synthesized with only the cluster's gates allowed. A
   change to a gated register's load condition therefore drives the gate's enable pin, and one
   on the free clock uses a mux2 to hold.
3. The ECO stage reads the base's routed database. From the outputs back, each gate takes the
   nearest free spare of its cell to the middle of its loads. A new flop takes the spare flop
   nearest the registers it joins, and the clock and reset nets among theirs with the fewest
   loads. The stage stops if that net already has the 8 loads of the fanout limit. A register's
   D pin moves to the patch's output, and the old D net feeds the patch. Each register output
   that the patch reads goes through the free spare buffer nearest the register, so that the
   register, often of drive 1, takes one short stub and not the wire to every patch gate. Without
   these taps ECO 1's wire on the address flops cut the register bank's read path from +0.448 to
   +0.093 ns (run signoff-release12c).
4. Only the nets whose pins changed are routed. New nets, and old ones whose wire stays on Metal1
   to Metal3, are kept to Metal2 and Metal3. An old net with wire higher up is extended from its
   wire, because a lower range would have it routed anew. Antennas are mended with metal alone.
   No cell is placed, moved or removed, so the base's filler cells stay as they are and the fill
   needs no step of its own. The flow's final report and GDS merge finish the layout.
5. The sign-off's equivalence check proves the ECO's netlist equal to the resynthesized one, its
   RTL check compares it with the patched RTL, and ``make eco1-equivalence`` proves the
   resynthesized netlist against the patched RTL. The frozen check proves that ports, pins,
   outline, placement, the base layers and the clock tree are unchanged, but for the new flops
   as tree sinks, and which metal and via layers changed.

Registers that an ECO adds stay out of the scan chains. Stitching one in would be a metal
change too, but it lengthens a chain that the tester's patterns and the scan shift check take
from the base, so ECO 1 leaves its two flops unscanned.

ECO 1's two flops take the clock and reset nets of the other INT_STATUS and INT_MASK bits,
which are on the free core clock. INT_MASK has no write gate, because its bits load under a
hold multiplexer on the free clock, so the new mask bit takes that clock too.

ECO 1's level leaves the committed RTL as it is, so its own power-up and gate-duty checks run
on revision 0. Revision 1's RTL goes through those two checks only in the derivatives' runs
(runs signoff-release14 and signoff-release15), where the power-up bench reads the new
identifier through ``eco/eco1/power_up.patch``.

The patch's inputs come from register outputs, so every address compare is built again from
the address flops, and synthesis names the bank's own decode nets too freely to tap them by
name. ECO 1 shows the size of a small register-bank change on this mix: 37 gates, 18 tap
buffers and 2 flops, the gates taken from clusters up to about 200 um from their loads.

The front-end layers never change. ECO 1 changes Metal1 to Metal5 and Via1 to Via4 and holds
TopMetal1 and TopVia1 (see the interface's Revision 1 and the ECO table of run
signoff-release12).

156 MHz speed grade
===================

The block has a second speed grade: clk_core at 156.0 MHz (6.410 ns), 576 times the GSM symbol
rate and six times the 26 MHz reference, with the same 3% of setup uncertainty (0.192 ns), 50 ps
of hold uncertainty, 5% on-chip variation and every port budget in absolute ns as at 138.67 MHz.
clk_fab, the scan clocks, the outline, the pins and every other target are the base's. The
grade is a second layout of the same RTL, in the same outline with the same pins, so that a chip
takes either layout without a change to its floorplan. Its sign-off configuration holds its
ports, pins, pin order and outline to the base's routed layout, and its LEF abstract differs from
the base's in antenna figures only (supply pins on TopMetal1 and obstructions are the same). The
grade is revision 0 of the block: it carries the committed RTL and its own 187 spare clusters,
and ECO 1 has not been applied to it. A chip that takes the grade also takes its Liberty models
and constraints, runs clk_core and the DFE's sample clock at 156 MHz, and uses scan patterns made
from the grade's netlist, whose chain order is its own.

The constraints take the grade's periods from one file, ``constraints/periods.sdc``, chosen by
``SPEED_GRADE``, which make sets from ``GRADE``. The crossing bound is one core period of the
grade in both modes, 6.410 ns, which is tighter than the base's 7.211 ns and, in scan mode,
tighter than the 20 ns tester clocks need. ``make GRADE=g156`` builds the grade into
``build/khoper_eq_g156``. The symbol recursion stays at 7 cycles and an 8PSK step at 64 / N_LANES
+ 7 cycles, since no stage is added. The burst latency stays at 4,816 cycles, 30.9 us at 156 MHz
against the limit of 5,000 cycles (32.1 us). The modem's real-time rate is one sample every 576
core cycles at the grade, and the power check's workload runs at cadence 33 as for the base.

Starting point
--------------

The released layout timed at 6.410 ns (run g156-base-timed), at the slow corner with scan flops,
clock gates, on-chip variation and uncertainty in. Placed, with ideal clocks and estimated wires,
clk_core fails at 163 endpoints; routed, with the tree and extracted wires, at 56. Setup by path
class (launching unit to capturing unit), placed and routed, is:

============================================= ========= ============== ========= ============== ==========
class                                         placed:   placed: worst  routed:   routed: worst  budget
                                              failing   (ns)           failing   (ns)           (ns)
============================================= ========= ============== ========= ============== ==========
channel estimator, inside (d_count to e_i)    45        -0.515         19        -0.219         5.85
ACS merge, inside (fold_min)                  30        -0.495         0         above +0.3     5.85
controller to sample feed (eq_buf)            11        -0.300         1         -0.064         5.84
soft-bit buffer 1 read (A_DOUT to a_rdata)    17        -0.299         0         +0.003         5.88
soft-bit buffer 0 read                        20        -0.292         13        -0.121         5.88
lane 1, inside (diff_i to energy)             20        -0.291         3         -0.283         5.86
controller to channel estimator (eq_buf)      11        -0.290         0         +0.039         5.85
soft-bit buffer 3 read                        1         -0.245         16        -0.157         5.89
soft-bit buffer 2 read                        1         -0.229         2         -0.050         5.89
register bank, inside (addr to bus_rdata)     6         -0.206         0         +0.111         5.81
lane 0, inside (diff_q to energy)             1         -0.097         1         -0.004         5.82
trellis to ACS merge (forward to soft_diff)   0         above +0.3     1         -0.117         5.82
============================================= ========= ============== ========= ============== ==========

The budget is the time from the launching edge that the worst path of the class may take
(capture edge less setup and uncertainty, with ideal clocks). The worst routed path, lane 1's
diff_i to its energy register, is the base's worst path (+0.448 ns at 7.211 ns), and the next is
the estimator's d_count to e_i. About 0.3 ns has to come off the worst path.

Measures
--------

Each measure was judged at placement or after the tree, before routing:

1. **Synthesis at the grade's period.** The netlist is synthesized against the 6.410 ns clock:
   35,788 cells against the base's 35,352, and synthesis's own layout estimate meets the clock
   with 0.02 ns to spare.
2. **Floorplan.** The outline, the pins, the SRAM places, the fences and the read-port and lane
   squares are the base's; nothing there needed to change for timing. One step is added for the
   read-port wire: the global-route stage's repair buffers that sit on a fenced path join its
   region and are placed again inside it, as the tree stage's already do, at the median of their
   driver and loads when they join from outside the fence. Without it, lane 0's
   read port measured 362.5 um of routed wire against 350 um (run g156-first).
3. **Timing-driven placement and repair at the grade's period.** On the base's netlist alone
   (run g156-place-basenet) the placed worst slack goes from -0.515 to -0.065 ns, with the
   estimator and ACS merge classes met. With the grade's netlist as well (run g156-first) it is
   -0.031 ns at 9 endpoints, all soft-bit buffer reads, +0.059 ns after the tree and repair.
4. **Clock tree.** The tree builder's settings are the base's, with 0.2 ns of skew asked. No
   useful skew is used.
5. **RTL.** No class needs it: every class closes by the measures above, so the grade has the
   base's RTL and no parameter or define of its own.

After the measures
------------------

========================================== ================ =============== =====================
class                                      placed (ns)      routed (ns)     measures that moved it
========================================== ================ =============== =====================
channel estimator, inside                  above +0.3       +0.157          3 (+0.049), then 1
ACS merge, inside                          above +0.3       above +0.3      3
controller to sample feed                  above +0.3       above +0.3      3 (-0.065), then 1
controller to channel estimator            above +0.3       above +0.3      3 (-0.040), then 1
soft-bit buffer reads (worst of four)      -0.031           +0.159          3, then the tree
lane 1, inside                             above +0.3       +0.270          3 (+0.142)
trellis to ACS merge                       above +0.3       +0.162          3
========================================== ================ =============== =====================

The figure in brackets is the class's placed worst slack with measure 3 alone (run
g156-place-basenet). "Above +0.3" means that no endpoint of the class came within 0.3 ns, the
threshold of the class report. Routed figures are the project's own extraction of run g156-first.
The sign-off of that layout (run g156-first) gave +0.118 ns of setup in func mode (the trellis's
forward flag into the ACS merge's soft_diff), +0.208 ns in scan mode (scan_en into the fabric's
release_drain1 under the crossing bound, with the 2.6 ns input budget of the base) and +0.076 ns
of hold at the fast corner (capture's held burst number into a register-bank word). No path
needed an ECO after routing. The figures of the released layout are in the record of run
signoff-release13.

Compact derivative
==================

The block has a third product: revision 1 of the block at the base's clocks, laid out again in
a rectangle for a chip whose floorplan has a rectangular slot and less room than the L. Every
target of the base holds, and its die must stay within 2,000,000 um2, about a third below the
L's 2,985,856 um2. The derivative is revision 1, since a new layout takes the newest RTL: a
chip that takes it reads the identifier 0x4B455131 and gets the MIXED interrupt. It is built
from the patched copy of the sources that ECO 1 makes (``make eco1-sources``) and synthesized
afresh with the base's recipe, 35,309 cells. The layout flow swaps its flops for scan flops and
stitches them as in the base, so the two flops that revision 1 adds (``u_regs.int_status[5]``
and ``u_regs.int_mask[5]``) sit on the chains like every other flop. The committed RTL does
not change. ``make DERIVATIVE=compact`` builds it into ``build/khoper_eq_compact``, and it signs
off as the level ``khoper_eq_compact``.

Outline
-------

The core is sized as for the L, with 65% in place of 52%: (cell area as first placed + spare
cells + macro area) / 0.65. ``make outline DERIVATIVE=compact`` writes it into
``flow/outline_compact.mk`` from the revision-1 netlist.

====================================== ==========================
figure                                 value
====================================== ==========================
cell area as first placed (scan flops) 735,279 um2
spare cells, 140 clusters (estimate)   36,324 um2
macro area, six SRAMs                  484,043 um2
core W x H                             1,620.48 x 1,190.70 um
core area                              1,929,506 um2
utilization as sized                   65.08%
die                                    1,630.08 x 1,198.26 um, 1,953,261 um2
====================================== ==========================

The width is the soft-bit row's: two buffers of 702.83 um, flush with the core's west and east
edges, and the L's central gap of 214.5 um between them. The gap takes the 129 fabric-side pins
at 1.44 um (186 um) and the fabric-side logic. A narrower core would have to stack the
soft-bit buffers in one column, with a second channel and twice the wire from the packer to
them, and a wider one would only make the logic band above them shorter. The height is then
the number of whole rows that keeps the area within the sum, 315 rows, so that the utilization
as sized is at least 65%. The flow places more spare clusters than the estimate (see Spares),
which raises the figure as first placed.

Macros
------

============= ==================== ============ ========================================
macro         lower left, um       orientation  pins face
============= ==================== ============ ========================================
u_sb_buf0     (4.80, 3.78)         MX           north, the channel
u_sb_buf1     (922.08, 3.78)       MX           north, the channel
u_sb_buf2     (4.80, 260.82)       R0           south, the channel
u_sb_buf3     (922.08, 260.82)     R0           south, the channel
u_burst_buf0  (4.80, 1,075.70)     R0           south
u_burst_buf1  (461.76, 1,075.70)   R0           south
============= ==================== ============ ========================================

The placement follows the data flow as in the L. Samples enter on the north edge and are
written into the burst buffers, which stand side by side at the west end of the north edge
with their pins facing the logic below. The estimator lies under them, then the tap file with
the DFE term on the west edge halfway up the logic band, the lanes east of the term, and the
merge, packer, USF correlator and controller further east and south, toward the soft-bit
buffers' port A pins in the channel between their rows. Port B is read on the fabric clock into
the central gap, where the soft-bit read port and the register port reach their pins on the
south edge. Macros keep a 40 um halo except on sides flush with the core's edge, the 120 um
channel between the soft-bit rows gets a soft placement blockage on each column, and the
central gap stays open. The east columns end 0.37 um short of the core's east edge, since the
place where they would be flush is off the site grid. The rows there are cut with the halo, so
the strip holds no cells, and the floorplan check takes a column within one site of the edge
as flush.

Pins
----

Every port of the base keeps its name, direction and width, which the sign-off's frozen check
holds against the base's routed layout. Within an interface the pins keep the base's order,
the names in dictionary order.

====================================== ============= ======== ===========================================
interface                              edge          layer    reason
====================================== ============= ======== ===========================================
smp_* (30 pins, 2.40 um apart)         north, from   Metal2   the front end lies north of the slot, and
                                       x = 930.24             the capture and burst buffers are there
clk_core, rst_core_n, st_*, irq        north, after  Metal2   beside the sample port, which the chip's
                                       the samples            front end drives on the same clock
clk_fab, rst_fab_n, sb_*, reg_*        south, in the Metal2   the decoder and the register bus lie south,
                                       central gap            under port B and the register bridge
scan_en, scan_mode, scan_in, scan_out  west, halfway Metal3   as in the L
====================================== ============= ======== ===========================================

The sample registers are fenced in a square 10 um under the north edge, centred on their pins,
as the L fences them beside the notch. A chip that takes the derivative joins the sample port
and the core clock from the north and the fabric from the south, where the L has both on its
inner corner.

Logic
-----

The regions are the L's, found by the same script: the DFE term and its read-port square on
the west edge halfway between the soft-bit halo and the burst buffers' halo, each lane's square
east of it with the read-port flops at its centre, and the sample port's square. The squares are
sized at the placement density, which the derivative raises from 0.60 to 0.72, since the logic
now fills about two thirds of the area that it can use.

================================ ================ ================
area, um2                        L                rectangle
================================ ================ ================
core                             2,424,040        1,929,506
macros                           484,043          484,043
halos and soft-bit channels      about 347,000    about 306,000
left for the logic               about 1,593,000  about 1,139,000
cells and spares as first placed 783,234          777,336
density over that area           49%              68%
================================ ================ ================

Global routing demand stays about the same, since the wire follows the same data flow over
shorter distances, while the routing resources shrink with the area outside the macros, from
1,939,997 to 1,445,463 um2. Usage is therefore expected at about 26.3% x 1.34, or 35%, against
the L's 26.3% (release 1.2 at global route), with the hot spots where they are in the L: the tap
file's read muxes beside the DFE term and the lanes' read ports. Every net of the soft-bit
buffers' ports leaves their channels through the central gap, since both columns stand at the
core's edges, so the gap is the other place to watch. Run compact-margin measured 32.71%, with
the crowded gcells at the read muxes and lane 0 and none in the gap, and detailed routing ended
with no violation (runs record, Compact derivative).

The routed layout holds 864,518 um2 of cells, 69.89% of the core with the macros, against
55.70% in the L. The flow's timing estimate reads this denser layout about 0.4 ns more
optimistic than the sign-off on the register bank's read mux, where drive-1 gates drive long
wires, so the derivative's repair after the tree and at global route keeps 0.45 ns of setup
slack in hand (the L keeps none).

Grid and clock
--------------

The power grid keeps the L's layers and rules: Metal1 rails, Metal5 stripes over the logic at
the same offsets (the soft-bit block stands at the same height, so the gap between the stripe
pairs still falls on its channel), the SRAMs' own Metal5 stripes, and TopMetal1 stripes every
50.4 um over the whole core as the supply pins. Without a notch every TopMetal1 stripe runs the
full height. The power check takes the chip's straps as for the L, every 100.8 um for each net,
which gives 384 feed points on 32 stripes for each net. The logic draws about 1.4 times the L's
current per unit area, and static IR drop came out at 0.04% (run compact-first), far under the
3% limit. The clock tree keeps the L's settings (clusters of 8, 60 um across, trunk buffers up
to 300 um apart, 0.2 ns of skew asked for). clk_core enters on the north edge at x = 1,004.64
um, about 790 um from the die's centre, which the tree's trunk covers: in run compact-margin,
at the slow corner, it has 3,095 cells and 12 to 15 levels, registers see 1.791 to 2.250 ns of
insertion (0.459 ns of skew) and the SRAMs 1.668 to 1.746 ns. clk_fab has 108 cells and 1.377
to 1.417 ns.

Spares
------

The clusters follow the L's rule, a staggered lattice, with two changes. At p = 80 um the
farthest register lay 107 um from a whole cluster, in the top row between two lattice points,
so the derivative takes p = 72 um, which gives (1,929,506 - 484,043) / (2 x 72\ :sup:`2`) =
140 clusters as the outline's estimate. The sample port's fence, which stands against the north
edge beside the second burst buffer's halo and takes no spares, gets lattice points along its
sides as the lanes' fences do, since the capture registers in the pocket between the two lay
111 um from a cluster without them. With the clusters in the soft-bit channels, the flow places
183 clusters (47,481 um2), and the farthest register lies 90.89 um from a whole one, against the
limit of 100 um (release 1.7).

Scan
----

The derivative's chains are its own: eight chains stitched by location, seven on clk_core
(973 flops each but chain 6, with 967) and chain 7 on clk_fab (192 flops), 6,997 scan flops in
all. Revision 1's two flops are on chain 2, ``u_regs.int_status[5]`` at place 911 and
``u_regs.int_mask[5]`` at place 901. A chip makes the derivative's scan patterns from its own
netlist.

512-word soft-bit derivative
============================

This derivative is revision 1 with its four soft-bit buffers merged into two
RM_IHPSG13_2P_512x32_c2_bm_bist macros (685.49 x 219.77 um each), for a chip that takes
fewer and larger macros. The RTL selects it with the define ``KHOPER_SB512``, and without the
define every file reads as before. It is a define and not a parameter for two reasons. The
sign-off testbench may not override parameters, so a design option reaches the RTL only through the
defines of the design description. And a generate block would put the base's buffers into a
generate scope (``genblk1.u_sb_buf0`` and so on), which renames cells of the released layouts,
whose routed DEFs must stay as they are. Without the define the base, revision 1 and the
156 MHz grade synthesize to the same netlists as before.

The derivative's sources are revision 1's (``make eco1-sources``) with ``rtl/softbit_pair.sv``
in place of ``rtl/softbit_buf.sv``. The wrapper is not in ``rtl/files.f``, so the base's
checks never read it.

Soft-bit store
--------------

Macro m holds timeslots 2m and 2m + 1. Bit 1 of the timeslot picks the macro and bit 0 is the
macro's address bit 8, so each timeslot keeps 256 words, of which it uses 232 as before (see
Soft-bit layout).

============ ========================== ========== =======================================
instance     timeslots                  words      ports
============ ========================== ========== =======================================
u_sb_pair0   0 (words 0 to 231),        512 x 32   A core: packer writes, correlator reads
             1 (words 256 to 487)                  B fabric: decoder reads
u_sb_pair1   2 and 3, the same way      512 x 32   the same
============ ========================== ========== =======================================

Port A is shared by the packer and the correlator of both timeslots of a pair, as it was within
one buffer. The controller runs the correlator only after the packer has finished, so the two
never meet on the port. Port B serves the decoder's reads of both timeslots. The read port
(``sb_port``) decodes one timeslot enable per fabric cycle from ``sb_rd_ts``, so the enables
are one-hot and a macro's port B takes at most one read per edge. The read port is unchanged,
a read still returns in cycle n + 3, and port B's clock-to-output of 6.86 ns still fits the
9.615 ns fabric period.

Ownership stays per timeslot. The ready flags, releases and take-backs work on timeslots as
before, and the rule that the two sides never touch one timeslot's words at the same time
still holds. The two ports of one macro can now be busy in the same cycle, for example the
packer writing timeslot 1 while the decoder reads timeslot 0. They then reach different
halves of the array, never the same word. This relies on the two-port macro allowing both
ports in one cycle on different words, which was not checked against the kit's documentation.

Read path
---------

The read path was decided from the arithmetic before any layout. At the slow corner the
512x32 macro's port A clock-to-output is 6.56 to 6.86 ns by load and slew, against 5.25 to
5.57 ns for the 256x32, and the sign-off's 5% OCV makes the worst 7.20 ns. One core cycle
leaves 7.211 - 0.217 = 6.994 ns, so a capture on the next edge is short by about 0.2 ns before
the flop's setup, any wire and any clock skew. The base's 256x32 read placed at -0.16 ns at the
156 MHz grade's 6.410 ns (runs record, 156 MHz grade), and scaled to this period and 1.3 ns
more clock-to-output it comes to -0.4 to -0.7 ns. We weighed two ways out:

======================= ======================================================= ===================
way                     budget at the slow corner                               cost
======================= ======================================================= ===================
capture at the macro,   the macro's clock 0.7 ns or more ahead of its capture   every input path of
macro clock early       flops, a planned skew that the tree builder does not    port A loses the same
                        hold by itself (it ignores latency on pins)             0.7 ns, and hold on
                                                                                the outputs gains it
two-cycle read on       2 x 7.211 - 0.217 - 7.20 = 7.0 ns for setup and wire;   the USF comes L
port A                  hold on the launch edge against a fast-corner           cycles later
                        clock-to-output of 2.35 ns or more                      (at most 36)
======================= ======================================================= ===================

We chose the two-cycle read, because its margin does not rest on the tree, and its cost falls
on the USF, which has no deadline in the block's throughput: the workload's worst burst stays at
4,816 cycles (``bench_burst_cycles``, at most 5,000) and the USF of a block ends at most 36
cycles (0.26 us) later. The rules are:

* The correlator issues at most one port-A read every two core cycles.
* It holds the address for both cycles but asserts the read enable (A_MEN, A_REN) in the
  first cycle only, so the macro takes exactly one read edge.
* The capture flops at the macro load two cycles after the read edge, behind a clock gate as
  in the base.

The constraints cover the path from the macros' A_CLK to the capture flops with a multicycle
path of 2 for setup and 1 for hold, which keeps the hold check on the launch edge. Holding the
enable as well would give a second read edge in the second cycle, which starts a new access
whose output may move before the capture. The correlator asserts in simulation that its read
enable is never high in two consecutive cycles, and the soft-bit pair asserts both rules at the
macro: no port A read in the cycle after a read, and a read's capture enable on the second edge
after it. The macro's simulation model gives port A's data 9.0 ns after the edge and its
complement until then, so that a capture on the first edge fails the benches as it would fail
the silicon. Packer writes keep one cycle each, since a write never changes A_DOUT. Port B is
read in one fabric cycle as in the base: 9.615 - 0.289 - 7.20 = 2.1 ns remain for the read
port's select and setup.

The correlator's pipeline gets one more stage, so that each soft bit's slot, burst match and
codeword bits reach the score adders with its word. Its issue stage waits one cycle after each
USF bit. For a USF length L of 1 to 36 the issue phase takes 2L - 1 cycles instead of L, and
the pipeline one cycle more, so the correlation ends L core cycles later than in the base. A
length of 0 issues nothing and takes as long as before. The interface specification gives the
effect at the ports (512-word soft-bit derivative).

The testbench checks every USF result but not the cycle in which it comes. The delay is checked
on the correlator alone by ``make usf-delay``, which runs the derivative's correlator against
the base's over USF lengths 0 to 40 and 63 and expects the same USF and margin exactly
min(L, 36) core cycles later. Its negative run takes a correlator that ends its reads one USF
bit early. Nothing checks the delay at the block's ports.

Outline
-------

The derivative is revision 1 at the base's clocks, and ``make DERIVATIVE=sb512`` builds it into
``build/khoper_eq_sb512`` as the level ``khoper_eq_sb512``, after ``make eco1-sources`` and
``make derivative-sources DERIVATIVE=sb512``. It is sized like the compact derivative, at
(cell area as first placed + spare cells + macro area) / 0.65, by ``make outline
DERIVATIVE=sb512`` into ``flow/outline_sb512.mk``, and its die must stay within
1,860,000 um2.

====================================== ==========================
figure                                 value
====================================== ==========================
cells, of them registers               34,960, 6,951
cell area as first placed (scan flops) 725,294 um2
spare cells, 134 clusters (estimate)   34,768 um2
macro area, four SRAMs                 400,277 um2
core W x H                             1,585.92 x 1,122.66 um
core area                              1,780,449 um2
utilization as sized                   65.17%
die                                    1,595.52 x 1,130.22 um, 1,803,289 um2
====================================== ==========================

The width is the soft-bit row's: two macros of 685.49 um flush with the core's west and east
edges and the L's central gap of 214.5 um between them for the 129 fabric-side pins and logic.
The row is one macro high (219.77 um), where the compact's 2 x 2 block with its channel took
394 um, so the core is 68 um lower at the same width.

Macros
------

============= ==================== ============ ========================================
macro         lower left, um       orientation  pins face
============= ==================== ============ ========================================
u_sb_pair0    (4.80, 3.78)         MX           north, the logic
u_sb_pair1    (904.80, 3.78)       MX           north, the logic
u_burst_buf0  (4.80, 1,007.66)     R0           south
u_burst_buf1  (461.76, 1,007.66)   R0           south
============= ==================== ============ ========================================

The data flow is the compact's. The burst buffers stand at the west end of the north edge,
the estimator under them, the tap file and the DFE term on the west edge, the lanes east of
them, and the merge, packer, correlator and controller further east and south toward the
soft-bit macros, whose port A and port B pins now face the logic directly instead of a
channel. Port B is read into the central gap. Both soft-bit macros are mirrored so that their
pins, which all lie on one edge, face north. No soft blockage is needed, since there is no
channel, and the macros keep their 40 um halo on the sides that face the logic. The east macro
ends 0.43 um short of the core's east edge, because the flush place is off the site grid, as in
the compact derivative. The macro placement, pin and grid scripts find the soft-bit macros by
their master.

Pins
----

The pins are the compact derivative's: the sample port on the north edge from x = 930.24 um,
clk_core, its reset and the status outputs after it, the fabric side on the south edge at
1.44 um in the central gap between x = 690.29 and 904.80 um, and scan on the west edge.
Every port keeps the base's name, direction and width, which the frozen check holds against
the base's routed DEF, and the pins keep the base's order within each interface.

Logic and congestion
--------------------

The regions are the compact's, found by the same script: the DFE term and its read-port
square on the west edge halfway between the soft-bit macros' halo and the burst buffers' halo,
a square for each lane east of it with its read-port flops at the centre, and the sample
port's square under its pins. The placement density is 0.72 as in the compact derivative.

================================ ================ ================
area, um2                        compact          512-word
================================ ================ ================
core                             1,929,506        1,780,449
macros                           484,043          400,277
halos and soft-bit channels      about 306,000    about 112,000
left for the logic               about 1,139,000  about 1,268,000
cells and spares as first placed 777,336          770,000
density over that area           68%              61%
================================ ================ ================

The routing resources shrink with the area outside the macros, from 1,445,463 to
1,380,172 um2, for the same data flow, so global routing was expected at about
32.7% x 1.05, or 34%, with the compact's hot spots at the tap file's read muxes. Run
sb512-first measured 32.36% at global route, with 86 gcell edges over the adjusted capacity by
102 tracks (the compact: 172 edges by 207), all with free tracks, so no overflow. The crowded
edges lie at the tap file's read muxes between x = 367 and 425 um and y = 504 and 612 um, and
none is in the central gap. Detailed routing ended with no violation. The routed layout holds
863,850 um2 of cells, 71.00% of the core with the macros.

Timing settings
---------------

The flow's estimates take the sign-off's wire corners: ``flow/layer_rc.tcl`` gives each layer
the nominal capacitance that the sign-off's extraction of the compact derivative implies,
times 1.12 at the slow corner and 0.88 at the fast one, and the vias the technology's 20 ohm
(run compact-correlation). With that, the setup repair after the tree and at global route keeps
0.35 ns in hand, which covers 99% of the remaining difference on the compact's 200 worst core
endpoints, in place of the compact's 0.45 ns. The correction applies to this level alone. On the
released layouts it would change the repairs, and so the DEFs that their releases signed off:
the compact's repair at global route would see clk_core at +0.25 ns where it saw +0.61 ns, and
work on 7 endpoints. They keep their settings.

Grid and clock
--------------

The grid keeps the compact's layers and pitches: Metal1 rails, Metal5 stripes over the logic,
Metal5 stripes across the soft-bit and burst buffers' Metal4 supply pins in a macro grid for
whichever SRAMs the block holds, and TopMetal1 stripes every 50.4 um over the whole core as the
supply pins. The power check takes the chip's straps every 100.8 um for each net, which gives
341 feed points on 31 VDD stripes and 352 on 32 VSS stripes. Static IR drop came out at 0.037%
on VDD and 0.029% on VSS (run sb512-first).

The clock tree of release 1.5 kept the base's settings with 0.2 ns of skew asked for. In run
sb512-first (``make clock-tree DERIVATIVE=sb512``), at the slow corner, clk_core had 2,892 cells
and 12 to 14 levels, the registers saw
1.627 to 2.050 ns of insertion, which is 0.423 ns of skew, and the SRAMs 1.525 to 1.617 ns.
clk_fab had 85 cells, 9 to 10 levels and 1.318 to 1.362 ns (0.044 ns of skew). The sign-off read
0.445 ns of clock skew and kept the port registers within 0.233 ns (clk_core) and 0.018 ns
(clk_fab) of each other, against its limit of 0.5 ns. Release 1.6 replaces that tree with the
one below.

Clock tree of the 512-word derivative
-------------------------------------

The core tree of this level is designed to bring the skew over every register clock pin to
0.2 ns at the slow corner, timed with the sign-off's slow parasitics (extracted capacitance
times 1.12). The plan below was written and reviewed before the first layout, from the release
1.5 layout (run sb512-first), timed that way, and from trials of the balancing step on its
tree. The tree as built, which changes it in five places, follows at the end.

**Sinks.** clk_core clocks 7,089 registers, 224 clock gates (``sg13g2_slgcp_1``, 9 to 373
registers each, median 20) and the four SRAMs' port A pins. Only 151 registers are ungated.
The port enters at the north edge, at (1004.6, 1129.9) um. The registers by region of the die,
with the gated ones in brackets (west to east, north row first):

=========== ============== ============== ============== ==============
y, um       x 0 to 399     x 399 to 798   x 798 to 1197  x 1197 to 1596
=========== ============== ============== ============== ==============
753 to 1130 452 (451)      337 (336)      894 (839)      945 (945)
377 to 753  795 (795)      662 (661)      1,068 (1,021)  959 (928)
0 to 377    170 (168)      203 (203)      379 (368)      225 (223)
=========== ============== ============== ============== ==============

The burst buffers' clock pins stand at (207, 1008) and (664, 1008) um, the soft-bit pair's at
(362, 223) and (1262, 223) um. The DFE read ports and the two lane read ports sit in fences of
60 and 42 um (``dfe_ports``, ``lane0_port``, ``lane1_port``), 80 flops behind one gate
(``u_tap_rf.u_gate_read``) that also spans all three. The spare flops hang on nearby leaf nets, 330
of them on clk_core, and count among the registers.

**Where the skew comes from.** On the 1.5 layout the registers spread from 1.646 to 2.114 ns.
Three causes account for it:

* The 80 fenced read-port flops arrive at 2.01 to 2.11 ns, 0.2 ns after the rest. Their fences
  are full, so the leaf cells were legalised outside them, up to 174 um from their flops
  (150 um on average), behind a gate that stands 230 um from its first buffer.
* The builder sets the gates at different depths, so the gated branches' means range from 1.70
  to 1.90 ns, while inside a branch the spread is 0.01 ns at the median and 0.05 ns at the 90th
  percentile.
* The 151 ungated registers arrive at 1.716 ns on average, 0.08 ns before the gated ones.

**Topology.** The trunk stays the builder's: a ``sg13g2_buf_16`` root at the port and buffers
and inverters of drive 4 to 16 at most 300 um apart, each gate below it at the centroid of its
registers, and leaf clusters of at most 8 sinks within 60 um. A balancing step
(``flow/cts_balance.tcl``, run after the tree and before any timing repair) then brings every
branch to one insertion delay. A branch is a gate with the registers below it, the ungated
registers of one leaf net, or an SRAM clock pin.

1. Leaf cells whose loads all lie in one fence join that fence, and are legalised inside it.
2. The target T is the 95th percentile of the branches' latest register arrivals, weighted by
   register, and the window is T - 0.10 ns to T.
3. A gate whose branch ends after T + 0.02 ns has its clock pin moved to another ungated,
   non-inverted trunk net within 200 um. The chosen net's driver arrives nearest to the wanted
   time, counting an assumed 0.3 ps per um for the new wire, and it drives fewer than 8 loads.
   Three passes are made, each timed again.
4. Every leaf net whose latest register ends before the window gets one ``sg13g2_buf_1`` ahead
   of its leaf cell's input per round (ahead of the registers themselves, with a
   ``sg13g2_buf_4``, where the leaf net also clocks a gate). After each round every branch is
   timed again, and a buffer that takes its leaf past T + 0.02 ns comes out again. Rounds stop
   when no buffer is added.

Gated and free branches thus meet at one insertion delay. Late gates move up the trunk, which
costs no cell, and early registers are delayed at their leaf nets. Behind a gate these buffers
switch only while the gate is open, 3% of the time on average at the workload, where a buffer
at the gate's clock pin would switch at every edge. The SRAM clock pins are left where the
builder puts them. No branch is made faster than its trunk allows, so a late branch that finds
no net, or whose own leaves spread wider than the window, sets the skew.

**Cells by stage.** The stage figures are at the slow corner on the clock wire times 1.12
(2.49 ohm and 0.162 fF per um, ``scripts/tree_figures.py``):

============================== ======================= ================================
stage                          cells                   load and slew, slow corner
============================== ======================= ================================
root and trunk                 buf_16, buf_8, inv_8    buf_8 into its own kind reaches
                                                       80 ps at 280 um
gate                           slgcp_1 (the RTL's)     its own subtree below it
leaf, 8 sinks within 60 um     inv_4, inv_8, buf_4     45.6 fF, 88 ps (inv_4), 56 ps (inv_8)
balancing, ahead of a leaf     buf_1                   4 to 8 fF (a drive-4 or drive-8
cell                                                   input and wire), 121 to 139 ps
                                                       delay, 43 to 67 ps slew
balancing, ahead of a leaf's   buf_4                   45 fF, 201 ps delay, 95 ps slew
registers
============================== ======================= ================================

A drive-2 cell gives 154 to 157 ps of slew at a full cluster, which the sign-off's clock slew
check would not pass, so drive 2 stays out of the leaves. ``sg13g2_buf_1`` serves as the delay
cell. Its step of 0.12 to 0.14 ns is a little larger than the window, so a leaf that ends just
below the window cannot take one without passing T + 0.02 ns, and stays early.

**Insertion and skew budget.** The trials put T at 1.96 ns on the placement estimate at the
wire corner, which reads about 0.1 ns later than the routed layout on the sign-off's
parasitics. The routed target is therefore about 1.85 ns, against a mean of 1.79 ns in release
1.5. The budget at the slow corner:

==================================================== =========
part                                                 ns
==================================================== =========
window of the branches' latest arrivals              0.10
step overshoot allowed above T                       0.02
spread inside a branch beyond the window, leaf nets  0.03
routing against the estimate                         0.05
total, against 0.20                                  0.20
==================================================== =========

The last line comes from the 1.5 layout, where the estimate after the tree (with the wire
corner's capacitance) read 0.44 ns of skew and the routed layout 0.468 ns on the sign-off's
slow parasitics. Release 1.5 also quotes 0.423 ns, the flow's estimate on the kit's nominal
wire, and 0.445 ns, the sign-off's own clock skew figure, which leaves out some pins. The
budget has no margin, and the trial on the 1.5 tree ended at 1.820 to 2.009 ns on the estimate
(0.189 ns), with 4 gates moved and 549 buffers kept, so the routed check decides.

**SRAM clock pins.** The SRAMs take a planned offset: their pins keep the builder's arrival,
about 0.15 to 0.25 ns before the registers' window. Hold into the SRAM inputs is the thin check
of this block. It reads 0.09 ns worse extracted than estimated, and the layout flow times it
with 0.1 ns of uncertainty for that reason (see Core clock tree). An early SRAM clock adds to
that hold margin and to the read data's setup (the burst buffers' reads, and the soft-bit
pair's two-cycle read on port A). It costs setup at the SRAM inputs, whose address and data
have over 5 ns in hand. The sign-off times the offset in both modes, at every corner.

**Clock power.** At cadence 33 the 1.5 layout's clock buffers and inverters draw 4.24 mW and
the gates 0.53 mW, of 11.90 mW (``make power-groups``), with 2.15 mW in the ungated trunk. A
``sg13g2_buf_1`` switching at the full clock into one pin draws about 2 to 3 uW. In the trial
on the 1.5 tree, 549 buffers were kept, nearly all behind gates, where they switch 3% of the
time, so they add about 0.05 mW. The four gates that moved add some 0.1 to 0.2 mm of ungated
wire, and the fenced leaves lose about 150 um each. The tree is expected to draw within
0.05 mW of release 1.5. The total at cadence 33 had 0.01 mW in hand against 11.91 mW, so both
power targets rest on the hold and timing repairs after the tree needing no more cells than
in release 1.5.

**Measurement.** ``make clock-tree`` on the routed database, with the sign-off's slow and fast
parasitics (``TREE_PARASITICS=spef``), gives the insertion of every register clock pin and the
skew. A check in the level's own sign-off scripts fails the level above 0.2 ns at the slow
corner, and its negative run feeds it a table with one register made 0.25 ns late.

**As built.** The first layout read 0.242 ns (run sb512-tree, tree1). The balancing was right on
its estimate, but the routed trunk missed that estimate by a different amount for each gate's
branch, up to 0.09 ns apart, because the flow's estimator prices clock wires by the platform's
resistance and capacitance and not by what extraction finds. The released tree changes the plan
in five places, and keeps the flow's estimates and a larger hold margin for what follows it:

* The balancing reads estimates that foretell the extraction: the layout program is given the
  platform's extraction rules first (``CTS_ESTIMATE_RULES``). Their miss against the routed
  layout fell from 0.018 to 0.010 ns (standard deviation over the registers).
* The ceiling is T + 0.04 ns, so that one ``sg13g2_buf_1`` of 0.12 to 0.14 ns lands a leaf from
  below the window inside it. With T + 0.02 ns such leaves were refused and stayed early.
* Late gates may move up to 300 um.
* A gated branch that ends early as a whole takes its buffer at the gate where its early leaves'
  count times the gate's duty at the workload (the level's gate duty limits) exceeds one, since
  a buffer there switches at every edge and those on the leaves only while the gate is open.
* After the buffer rounds, the leaf cells nearest each end of the spread take the next drive,
  up at the late end and down at the early end (drive 2 for four registers at most), one at a
  time, kept only where the leaf moves inward and the spread does not widen.

The extraction rules hold only for the balancing: setting the level's wire values again
afterwards drops them, so that the repairs after the tree keep the flow's own estimates. With the
rules in force they had restructured lane 1's read-port logic to 401 um along the logic. The
level's hold repair takes 0.13 ns instead of 0.1 ns, because the balanced tree left +0.069 ns at
the fast corner in scan mode, from ``scan_in[4]`` to its chain's first flop, where the flow had
seen 0.1 ns met.

The estimate then read 1.717 to 1.858 ns (0.141 ns) after the tree, with 1 gate moved, 418
buffers (31 at gates) and 7 leaf cells resized. Routed, on the sign-off's slow parasitics, the
registers see 1.739 to 1.902 ns, 0.163 ns of skew, and 0.084 ns at the fast corner; the SRAM pins
1.550 to 1.626 ns, 0.11 to 0.35 ns before the registers. The budget's last line came out at
0.022 ns. Hold is +0.118 ns and setup +0.815 ns (run sb512-tree, tree11). The power figures
missed: the balancing buffers draw 0.43 mW, so the clock's buffers, inverters and gates draw
5.03 mW against 4.77 mW in release 1.5, and the block 12.19 mW against 11.91 mW (5.42 against
5.23 mW at cadence 512). The run record
gives the eleven runs, the trim of the routed layout and the non-default rule that were tried and
left out, and what was tried for power.

Spares, read ports and scan
---------------------------

The spare lattice is the compact's, 72 um with points along the sample port's fence, so the
outline estimates 134 clusters. The flow places 172 clusters (44,627 um2), and every register
lies within 89.69 um of a whole cluster (limit 100 um).

Every tap file read port stays within 350 um of wire of its first flops on the routed layout:

======================== ==================== =================
read port                along the logic, um  routed wire, um
======================== ==================== =================
0, lane 0                251.46               275.83
1, lane 1                321.72               313.32
2, DFE term              167.46               181.50
3, DFE term              270.48               255.84
======================== ==================== =================

The chains are the derivative's own, stitched by location: chains 0 to 5 hold 966 flops each,
chain 6 holds 963 (all on clk_core) and chain 7 holds 192 (on clk_fab), 6,951 scan flops in all.
Revision 1's two flops are on chain 3, ``u_regs.int_status[5]`` at place 754 and
``u_regs.int_mask[5]`` at place 774. The floorplan check holds the utilization as first placed
(65.73%, at least 65%), the one-row store (``macros.row``, no soft blockage) and every flop on a
chain, and its negative run moves the east macro into the gap, lays a soft blockage there and
adds a third macro, each of which it catches.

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

Release 1.1 changes the RTL again for power: the clock gates of Power and clock tree, with
their enables, the added registers named there, and the hold muxes they replace. Every result
and every port's cycle behaviour stay as they were, which the testbench and a lockstep run
against the ungated RTL check, and the change was reviewed as the design review record
describes.

After the freeze an RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason. A change that touches the architecture also goes through
the design review again. From the freeze on, CI checks that the testbench covers at least 90% of
the RTL's lines and branches.
