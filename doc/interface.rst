=============================
Khoper-EQ interface
=============================

Khoper-EQ has two clocks. The sample port and the status outputs work on ``clk_core``, and the
register port and the soft-bit read port on ``clk_fab``, which is asynchronous to it. This page
gives what can be seen at the ports, fully enough to verify the block from. The algorithm and the
soft-bit layout are in the design plan.

Ports
=====

All ports are active high unless the name ends in ``_n``. Every output is driven by a flip-flop.

============== ===== ====== ========= ===========================================================
port           dir   width  clock     function
============== ===== ====== ========= ===========================================================
clk_core       in    1                core clock, 138.67 MHz
rst_core_n     in    1                core reset, asynchronous assertion
clk_fab        in    1                fabric clock, 104 MHz
rst_fab_n      in    1                fabric reset, asynchronous assertion
smp_valid      in    1      clk_core  a sample is on smp_i and smp_q
smp_start      in    1      clk_core  with smp_valid: first sample of a burst
smp_ts         in    2      clk_core  with smp_start: receive timeslot
smp_bnum       in    2      clk_core  with smp_start: burst number in the radio block
smp_i, smp_q   in    12     clk_core  sample, two's complement
st_busy        out   1      clk_core  the equalizer is working on a burst or a block's USF
st_mod_8psk    out   1      clk_core  modulation of the current or last classified burst
st_burst_done  out   1      clk_core  one-cycle pulse: a burst's soft bits are all written
st_overrun     out   1      clk_core  one-cycle pulse: a take-back found a block not released
st_usf_valid   out   1      clk_core  one-cycle pulse: a USF result was posted
irq            out   1      clk_core  OR of the unmasked interrupt status bits
sb_rd_req      in    1      clk_fab   soft-bit read request
sb_rd_ts       in    2      clk_fab   with sb_rd_req: timeslot
sb_rd_addr     in    8      clk_fab   with sb_rd_req: word address, 0 to 231
sb_rd_valid    out   1      clk_fab   read data is on sb_rd_data
sb_rd_data     out   32     clk_fab   read data
sb_ready       out   4      clk_fab   bit t: the block of timeslot t is ready for the decoder
sb_release     in    4      clk_fab   bit t: the decoder releases timeslot t
reg_req        in    1      clk_fab   register request, four-phase
reg_we         in    1      clk_fab   with reg_req: write
reg_addr       in    8      clk_fab   with reg_req: word address
reg_wdata      in    32     clk_fab   with reg_req: write data
reg_ack        out   1      clk_fab   register acknowledge, four-phase
reg_rdata      out   32     clk_fab   with reg_ack: read data
scan_en        in    1      both      scan shift enable, 0 in functional mode
scan_mode      in    1      both      scan mode, 0 in functional mode
scan_in        in    8      both      scan chain inputs, chain 7 on clk_fab
scan_out       out   8      both      scan chain outputs
============== ===== ====== ========= ===========================================================

In the RTL the scan outputs are tied low and the scan inputs are unused. Scan is inserted in the
flow.

Sample port
===========

A burst is 156 samples. Its first sample comes with ``smp_start``, ``smp_ts`` and ``smp_bnum``,
and each sample is one cycle with ``smp_valid`` high. Samples may come in consecutive cycles or
with gaps. Samples with ``smp_valid`` low are ignored, and so are samples that belong to no burst
(after the 156th, or before any start).

* A start with CTRL.ENABLE low is ignored with its sample, and an unfinished burst goes on with
  the samples that follow.
* A start that finds no free burst buffer drops the burst: its samples are ignored and
  INT_STATUS.DROP is set. A buffer is free when it is neither holding a burst that waits for the
  equalizer nor being equalized.
* A start during an unfinished burst abandons the unfinished one, which sets INT_STATUS.DROP, and
  the new burst takes its buffer.

When the 156th sample is in, the burst waits for the equalizer, which takes bursts in the order
they were completed. The checks of the burst number against its timeslot's block (design plan,
Blocks and the USF) are made when the equalizer takes the burst. A burst that fails them is not
equalized, frees its buffer at once, and sets INT_STATUS.DISCARD if a block was being collected.

The time from a burst's last sample to its ``st_burst_done`` is at most 5,000 cycles with the
two lanes that are built (design plan, Latency). Two buffers keep up with back-to-back bursts
when samples come no faster than one every ceil(worst burst cycles / 156) + 1 cycles, 33 at two
lanes, which the workload run measures.

Status outputs and interrupts
=============================

``st_busy`` is high from the cycle the equalizer takes a burst until the cycle after its last
soft-bit word is written, and while a block's USF is being computed. ``st_mod_8psk`` changes
when a burst is classified and then holds.

INT_STATUS collects five events. Each sets its bit, and a write of 1 clears it. When an event and
a clear meet in one cycle the bit stays set. ``irq`` is high while any bit of INT_STATUS AND
INT_MASK is set. An event's bit rises in the cycle after its pulse on ``st_burst_done``,
``st_usf_valid`` or ``st_overrun``, and ``irq`` rises in the same cycle if the bit is unmasked.

==== =========== ==================================================================
bit  name        event
==== =========== ==================================================================
0    BURST_DONE  a burst's soft bits are all written (with ``st_burst_done``)
1    USF_VALID   a USF result was posted (with ``st_usf_valid``)
2    OVERRUN     a take-back found the block not released (with ``st_overrun``)
3    DROP        a burst was dropped at the sample port
4    DISCARD     a block being collected was discarded, by a burst 0 or by a burst that did not
                 fit it
==== =========== ==================================================================

Register port
=============

The register port is a four-phase handshake on ``clk_fab``.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all of
   them until it sees ``reg_ack`` high.
2. The block performs the access on the core clock and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the value while ``reg_ack`` is high. For a write it reads zero.
3. The master lowers ``reg_req``, and the block lowers ``reg_ack`` at the first edge that samples
   ``reg_req`` low, or at once when the core is reset (see Resets).
4. The master may raise ``reg_req`` again once it has seen ``reg_ack`` low.

An access takes 8 to 10 fabric cycles at the functional clocks, from the edge after which
``reg_req`` rises to the first edge that samples ``reg_ack`` high. A TAPRF read takes longer,
because it first turns the trellis clock on and then waits for a free read port (see Registers):
about 14 fabric cycles with the trellis idle, counted the same way, and up to one more trellis
step while it runs.
Accesses are performed in the order of the port, and each exactly once, unless a reset intervenes
(see Resets). No register read has a side effect.

Registers
=========

Addresses are word addresses. Unlisted addresses read zero and ignore writes, and so do the
unused bits of a register. RW fields read back what was written.

======== ============= ====== =========================================================== ==========
address  name          access fields                                                      reset
======== ============= ====== =========================================================== ==========
0x00     ID            RO     31:0 identifier                                             0x4B455130
0x01     CTRL          RW     0 ENABLE; 7:4 BM_SHIFT; 11:8 SOFT_SHIFT                     0x00000540
0x02     STATUS        RO     0 BUSY (st_busy); 2:1 buffer 0 state; 4:3 buffer 1          0
                              state; 11:8 OWNER; 15:12 COLLECT; 23:16 EXPECT
0x03     INT_STATUS    RW1C   4:0 events, see above                                       0
0x04     INT_MASK      RW     4:0                                                          0
0x05     LAST_BURST    RO     1:0 TS; 3:2 BNUM; 4 MOD_8PSK; 7:5 OFFSET; 8 VALID           0
0x06     RESID_GMSK    RO     27:0 GMSK residual energy of the last classified burst      0
0x07     RESID_8PSK    RO     27:0 8PSK residual energy of the last classified burst      0
0x08-0B  TSC0-3        RW     25:0 training sequence of timeslot 0 to 3                   0
0x0C     USF_LEN       RW     5:0 length of family 0; 13:8 length of family 1             0x0000240C
0x10-13  USF_RESULT0-3 RO     2:0 USF; 15:4 MARGIN; 16 FAMILY; 20:17 MODS; 31 VALID       0
0x20-3F  TAPRF0-31     RO     19:0 tap file entry                                         0
0x40-5F  USF_CW        RW     codeword c of family f: 0x40 + 16f + 2c holds bits 31:0,    0
                              the next address bits 35:32 in 3:0
0x80-A3  USF_POS0      RW     USF bit i of family 0 at 0x80 + i: 8:0 soft-bit index,      0
                              0 to 347 (a larger index is not allowed); 10:9 burst
                              number
0xC0-E3  USF_POS1      RW     the same for family 1 at 0xC0 + i                           0
======== ============= ====== =========================================================== ==========

Notes on the fields:

* STATUS buffer states are 0 empty, 1 filling, 2 full and waiting, 3 being equalized. A start
  that abandons a burst takes that burst's buffer. Any other start takes buffer 0 if it is empty,
  and buffer 1 if not. OWNER bit t is 1 while the core counts buffer t as the decoder's. COLLECT
  bit t is 1 while a block of timeslot t is being collected, and EXPECT bits 2t + 1 to 2t give its
  next burst number.
* LAST_BURST, RESID_GMSK and RESID_8PSK are updated when a burst is classified, and VALID is then
  set. OFFSET is the backward offset D.
* USF_RESULT t is written when the block of timeslot t is complete. MODS bit b is 1 if burst b was
  8PSK, FAMILY is 1 for the 8PSK family, MARGIN is unsigned. VALID is cleared when the next
  burst 0 of that timeslot is taken.
* USF_LEN values above 36 count as 36.
* A read of TAPRF waits for a cycle in which the trellis leaves the tap file's last read port
  free, which happens at least once in every step, and returns the entry in that cycle. While the
  estimator rewrites the file between the halves, the old or the new value may be read.
* A write to CTRL or TSC takes effect for the next burst that starts after the write's
  acknowledge. Changing them while a burst of that timeslot is in progress gives results that may
  mix the old and new values.
* USF_LEN, USF_CW and USF_POS are read when a block's USF is computed after its burst 3, so a
  write applies to every block whose computation starts after the acknowledge. A write
  acknowledged during a computation may mix the old and new tables.

Soft-bit port
=============

Each timeslot's buffer holds one radio block of 232 words (design plan, Soft-bit layout). The
decoder sees ``sb_ready[t]`` high when block t is complete, reads any of its words, in any order and
as often as it likes, and pulses ``sb_release[t]`` when it is done.

Reads
-----

A read is one cycle with ``sb_rd_req`` high, ``sb_rd_ts`` and ``sb_rd_addr``. Reads may be issued in
consecutive cycles. Each read gives one cycle of ``sb_rd_valid`` exactly three cycles later, so a
read in cycle n returns its word in cycle n + 3. The word is the buffer's content if
``sb_ready[sb_rd_ts]`` was high in cycle n and the address is below 232, and zero otherwise, or
when the core is reset before the word is out (see Resets).

Release
-------

``sb_release[t]`` high in a cycle in which ``sb_ready[t]`` is high releases the block, and
``sb_ready[t]`` is low from the next cycle. A release while ``sb_ready[t]`` is low is ignored. A
read in the same cycle as the release still returns data. Releases of different timeslots are
independent and may come in the same or consecutive cycles.

Take-back and overrun
---------------------

When burst 0 of a new block of timeslot t is ready to be written while the core still counts the
buffer as the decoder's, the core takes it back. The fabric side then lowers ``sb_ready[t]``, so
that later reads return zero, waits until its last read of that buffer has left the SRAM, and
acknowledges with the state of its ready flag at the moment the take-back arrived. Only then does
the core write.

* If the flag was still set, the decoder had not released the block. The core sets
  INT_STATUS.OVERRUN and pulses ``st_overrun``, and the decoder must drop what it read of that
  block.
* If the decoder released the block while the take-back was on its way, the flag was already
  clear, no overrun is reported, and the release is not counted again.

The two ports of a buffer never access it in the same cycle.

Resets
======

``rst_core_n`` and ``rst_fab_n`` are asserted asynchronously and released synchronously, each in
its own domain. Each is also brought into the other domain, where it asserts at once and releases
two cycles of that domain's clock after the pin. At power-up both are asserted together.

The two cycles after a reset end at the second edge of the domain's clock after the pin rises.
Inputs sampled from the third edge on are taken.

Each reset must be held low for at least two cycles of ``clk_core`` and two cycles of
``clk_fab``, that is 19.3 ns with the functional clocks and 40 ns in scan mode. That gives each
synchronizer an edge inside the pulse as well as the asynchronous assertion, and clears every
handshake level on both sides.

A reset of the core alone
-------------------------

While ``rst_core_n`` is low and for the two cycles after it:

* The sample port ignores samples, and a burst in progress is lost. Both burst buffers are empty
  afterwards.
* Every register returns to its reset value, ``st_mod_8psk`` returns to 0, and every block being
  collected is forgotten.
* In the fabric domain every ``sb_ready`` bit, ``reg_ack``, ``reg_rdata`` and ``sb_rd_data`` are
  cleared at once, so reads return zero, also a read issued before the reset whose data is due
  after it, and the register port accepts no transfer. A transfer that is in progress, or that
  starts during the reset, is carried out once the core is out of reset (with the reset values in
  place) and is then acknowledged. This includes a transfer whose ``reg_ack`` the reset clears
  before the master has seen it high, since the master then still holds ``reg_req``. An effect it
  had before the reset is undone by the reset.
* Afterwards the core owns every soft-bit buffer, and no timeslot is collecting. The decoder
  must not count on a block that it had not released.

A reset of the fabric alone
---------------------------

While ``rst_fab_n`` is low and for the two cycles after it:

* ``sb_ready``, ``sb_rd_valid`` and ``reg_ack`` are low, and no read or register transfer is
  accepted.
* In the core domain every soft-bit buffer returns to the core within three ``clk_core`` periods
  of ``rst_fab_n`` falling, through the core's synchronizer of the fabric reset. A block that was
  complete but not released is dropped. Hand-overs, releases and take-backs in progress are then
  cancelled with no take-back and no overrun, but a take-back whose acknowledge has already
  reached the core in those cycles completes, and reports an overrun if its block was not
  released. The core counts the fabric as in reset until the fourth ``clk_core`` edge after
  ``rst_fab_n`` rises, so a block whose hand-over falls due by then is dropped too. Equalization, block collection and the registers are not affected.
* A register transfer that was in progress is either performed once or not at all, and is not
  acknowledged. The first transfer after the reset is accepted only once the core has dropped
  its acknowledge of the old one, so it never sees a stale ``reg_ack``. A ``reg_req`` that is
  still high when the port accepts transfers again starts a new transfer.

Both resets together return the whole block to its power-up state.

Revision 1
==========

Revision 1 is made from the layout of release 1.2 by a change of the metal and via masks
(design plan, Spare cells and ECOs). It adds one interrupt event and changes the identifier.
Every port, register and timing not named here stays bit-exact with revision 0.

======== ============= ====== =========================================================== ==========
address  name          access fields                                                      reset
======== ============= ====== =========================================================== ==========
0x00     ID            RO     31:0 identifier                                             0x4B455131
0x03     INT_STATUS    RW1C   5:0 events                                                  0
0x04     INT_MASK      RW     5:0                                                          0
======== ============= ====== =========================================================== ==========

INT_STATUS bit 5, MIXED, is set in the cycle in which a USF result is posted (the USF_VALID
event, with ``st_usf_valid``) if the four bursts of that block were not all classified alike,
that is, if the MODS field of the posted result is neither 0000 nor 1111. MIXED and USF_VALID are
then set in the same cycle. A block of MODS 0110, for example, sets both, and a block of four
8PSK bursts (MODS 1111) sets only USF_VALID. Each of the 16 MODS values can be posted, because
every burst is classified on its own.

MIXED follows the rules of the other bits. A write of 1 to bit 5 of INT_STATUS clears it, and
when the event and the clear meet in one cycle the bit stays set. INT_MASK bit 5 masks it, and
``irq`` is high while any bit of INT_STATUS[5:0] AND INT_MASK[5:0] is set. Reads of INT_STATUS
and INT_MASK return bit 5, and writes to bits 31:6 of either are still ignored.

Revision 0 reads 0 in bit 5 of both registers and never sets it, so software tells the two
revisions apart by ID.

512-word soft-bit derivative
============================

The derivative keeps the four timeslots' soft bits in two 512-word SRAMs instead of four
256-word ones (design plan, 512-word soft-bit derivative). It is revision 1 in every register
and reads the same identifier, 0x4B455131. Its ports, the soft-bit port's protocol and its
read latency of three cycles, the ready, release and take-back rules of each timeslot and the
register port are those of revision 1.

Only the USF takes longer. Let L be the USF length that the block's family uses, the USF_LEN
field of that family with values above 36 counted as 36. Every event that follows the
correlation of a block comes L cycles of ``clk_core`` later than in revision 1:

======================================== =====================================================
port or register                         change for a complete block
======================================== =====================================================
``st_usf_valid``                         pulses L cycles later
USF_RESULT t                             is written L cycles later
INT_STATUS bits 1 (USF_VALID), 5 (MIXED) are set L cycles later, and ``irq`` follows them
``st_busy``                              stays high L cycles longer after the block's burst 3
STATUS OWNER bit t                       is set L cycles later, at the hand-over
``sb_ready[t]``                          rises L core cycles later, give or take one
                                         ``clk_fab`` cycle of synchronization
======================================== =====================================================

With a USF length of 0 nothing moves. A burst that waits for the equalizer while a block's USF
is computed is taken L cycles later, and its events move with it. For example, at the reset
value of 12 for GMSK, a GMSK block posts its USF 41 cycles after ``st_burst_done`` of its burst
3, where revision 1 takes 29 (testbench run ``+test=mixed``, both builds). At the reset value
of 36 for 8PSK, an 8PSK block posts it 36 cycles later than revision 1.

Soft-bit ownership
------------------

Each of the two macros has two ports on asynchronous clocks. Port A runs on ``clk_core`` and
carries the packer's writes and the correlator's reads, and port B runs on ``clk_fab`` and
carries the decoder's reads through the soft-bit port. The two ports work independently of each
other and the macro has no conflict handling between them (the kit's datasheet of
RM_IHPSG13_2P_512x32_c2_bm_bist, section Introduction). Port A and port B must therefore never
access the same word at the same time.

The block keeps this rule by ownership of whole timeslots. A timeslot is one half of a macro
(address bit 8), and at any time it belongs either to the core or to the decoder:

* Port A writes or reads a timeslot only while the core owns it.
* Port B reads a timeslot only while the decoder owns it.

The two ports of one macro can still be busy in the same cycle, but then only on different
halves, for example when the packer writes timeslot 1 while the decoder reads timeslot 0. Since
the ports work independently, the macro allows that.

Ownership moves by the hand-over, release and take-back of each timeslot, the handshakes of
the soft-bit port described above. Each handshake level crosses into the other clock domain
through a two-flop synchronizer, and each side keeps its own view of the owner. The core counts
timeslot t as the decoder's while STATUS OWNER bit t is set. The fabric side holds it from the
rise of ``sb_ready[t]`` until its release or take-back has drained.

================ ===================================== ============================================
event            core side                             fabric side
================ ===================================== ============================================
hand-over        OWNER bit t is set with the hand-over sets ``sb_ready[t]`` once the synchronized
                 request, after the correlator has     hand-over arrives and the last release of
                 read the block                        timeslot t has finished
release          clears OWNER bit t when the           clears ``sb_ready[t]`` and answers two
                 synchronized answer arrives           ``clk_fab`` edges later, when a read issued
                                                       in the release cycle has left the SRAM
take-back        raises the take-back, and clears      clears ``sb_ready[t]`` on arrival and
                 OWNER bit t and starts writing only   acknowledges two edges later, after its
                 on the synchronized acknowledge. It   last read and after a release that crossed
                 raises none in a cycle in which a     the take-back has reached the core
                 release's answer of t arrives, and
                 then starts once OWNER bit t is
                 clear
fabric reset     clears every OWNER bit through its    clears the ready flags, the drains and the
                 synchronizer of the fabric reset      port B enables at once
core reset       clears every OWNER bit at once, and   clears the ready flags, the drains, the
                 port A stays idle through the reset   take-backs, the port B enables and the
                                                       read data at once, so no port B read
                                                       starts after it
================ ===================================== ============================================

The core sets OWNER bit t before its hand-over can reach the fabric side, and clears it only
after the fabric side's answer has crossed back, so the time in which the fabric side holds a
timeslot lies inside the time in which the core counts it as the decoder's. For example, after a
release OWNER bit t clears at the third ``clk_core`` edge after the fabric side raised its
answer, at the earliest, and the fabric side raises it only when its last port B read of t has
left the SRAM. A core reset clears the port B enables at once, so no port B read follows its
assertion.

In simulation, the top level asserts three rules at the macro pins with ``KHOPER_SB512``. A port
reaches timeslot t when its enable on ``u_sb_pair0`` (t = 0 or 1) or ``u_sb_pair1`` (t = 2 or 3)
is high and its address bit 8 equals bit 0 of t.

======================================= ========================= ================================
assertion                               sampled at                rule
======================================= ========================= ================================
``port_a_owner``                        ``clk_core``              port A reaches timeslot t only
                                                                  while OWNER bit t is clear
``port_b_owner``                        ``clk_fab``               port B reaches timeslot t only
                                                                  while the fabric side holds it
``handover_core``, ``handover_fabric``  ``clk_core``, ``clk_fab`` the fabric side holds timeslot t
                                                                  only while OWNER bit t is set
======================================= ========================= ================================

Each is disabled while a reset that clears its side's view is asserted.
