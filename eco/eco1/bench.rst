===============================
Testbench of revision 1
===============================

``bench.patch`` turns the testbench into the one for revision 1 (interface specification,
Revision 1). The build applies it to a copy of the bench, so the committed bench stays the one
for revision 0. Its checks are taken from the interface specification and the design plan.

Changes to the existing runs
============================

The bench expects the identifier 0x4B455131 and treats INT_STATUS and INT_MASK as six-bit
fields. Its model of ``irq`` includes MIXED: a USF event of a mixed block (MODS neither 0000 nor
1111) must raise ``irq`` within three cycles when bit 5 of INT_MASK is set. MIXED is checked
wherever a block is posted:

* gmsk and channels unmask all six bits. After each USF event the read-back requires MIXED to
  equal the block's mixedness and clears it together with USF_VALID. A burst's own check accepts
  MIXED only while a mixed block is on its way. The channels case has two mixed blocks (MODS 1011
  and 0010).
* block_rules expects MIXED after each burst that posts a mixed block.
* 8psk, drop, ownership, resets, reset_min, reset_xfer and workload post only blocks of MODS 0000
  or 1111 and require MIXED clear at their INT_STATUS checks. Because those checks clear
  everything they find, each one covers every block posted since the last. The INT_STATUS
  clears that run throughout 8psk leave bit 5 alone. A stray MIXED therefore stays set until the
  check at the end of the run. resets, reset_min and reset_xfer now also read MIXED at their end.

The mixed run
=============

``+test=mixed`` sends whole blocks made from the workload case's bursts. Every burst is sent on its
own timeslot with its own burst number, so its soft bits and LAST_BURST are those of the vectors.
For each MODS value, the block of timeslot t (block index modulo 4) takes burst b from the 8PSK
block of t if bit b is 1, and from the GMSK block of t otherwise. The vectors hold no USF result
for most of these blocks. The bench computes the result itself with the correlation of the design
plan (Blocks and the USF), taking the block's records and register writes as input. Before it
starts, this computation must reproduce all 12 USF results of the channels and workload cases,
including both mixed ones. For the 16 blocks of the run it was also compared once with the
reference model and gave the same 16 words. Every posted USF_RESULT is compared in all 32 bits.

The run goes through these steps:

1. It reads ID.
2. It sends MODS 0000 with USF_VALID alone unmasked. ``irq`` must rise exactly once, and this
   gives the delay from ``st_usf_valid`` to ``irq`` (1 cycle). INT_STATUS must read 03.
3. It sends MODS 1111 with MIXED alone unmasked. ``irq`` must not move, and INT_STATUS must read 03.
4. It sends MODS 0110 with MIXED alone unmasked. ``irq`` must rise with the delay of step 2, which
   shows that MIXED was set in the cycle of USF_VALID, and INT_STATUS must read 23. Writes of zero
   and of bits 31:6 must change nothing, and a write of 1F must leave 20. INT_MASK values of 1F,
   FFFFFFDF, FFFFFFFF, 0 and 20 must read back as 1F, 1F, 3F, 0 and 20, and ``irq`` must be
   0, 0, 1, 0 and 1. A write of 20 must clear MIXED and drop ``irq``.
5. It sends the other 13 mixed values with BURST_DONE and MIXED unmasked. For each block, a write
   of 21 is aimed at the cycle of the MIXED event or one to three cycles before it.
6. Any block whose clear landed after its event is sent again with the clear aimed before its
   event. Up to four more blocks get a clear aimed one cycle after the event, until one lands
   there.
7. It reads ID again and checks STATUS and INT_STATUS.

In step 5, BURST_DONE holds ``irq`` high until the clear lands, so ``irq`` shows where the clear
landed relative to the MIXED event:

========================= ==================================== ====================
clear                     ``irq``                              INT_STATUS after
========================= ==================================== ====================
cycles before the event   low for exactly that many cycles     22
in the event's cycle      no edge at all                       22
after the event           falls and stays low                  02
========================= ==================================== ====================

The bench takes the clear's cycle to be the cycle of the ``irq`` fall less the ``irq`` delay. A
fall whose clear lands in the event's own cycle is the fault that this run looks for. The run
also fails unless at least one clear landed one cycle before the event, one in the same cycle and
one a cycle after. The aim uses two measured delays. The first is from ``st_burst_done`` of
burst 3 to ``st_usf_valid``, per family (29 cycles at present). The second is from the first core
edge that sees ``reg_req`` to the cycle in which the clear lands (4 cycles). Neither delay is
checked, because the specification does not fix them. If they change, only the landing points
move.

Runs
====

All runs pass on the patched copies (``make eco1-sources``), both in the sign-off's bench check
(design and bench only, on ``build/eco1/design.json``) and in the simulator. The times below are
wall-clock seconds of that sign-off pass, four runs at a time on a loaded build machine, measured
on the testbench before release 1.7. They are longer than the runs alone in the testbench notes,
which give the present times; the channels and ownership runs have grown since by their new
cases.

================================================================= ========= ==========
plusargs                                                          Verilator simulator
================================================================= ========= ==========
``+test=gmsk``                                                    1.1       0.7
``+test=8psk``                                                    2.0       1.1
``+test=channels``                                                1.2       0.9
``+test=regs``                                                    1.1       0.7
``+test=block_rules``                                             0.7       0.8
``+test=drop``                                                    0.8       0.9
``+test=ownership``                                               3.1       1.5
``+test=resets``                                                  5.4       1.8
``+test=reset_min +verilator+rand+reset+2 +verilator+seed+7``     0.2       0.6
``+test=reset_xfer +verilator+rand+reset+2 +verilator+seed+11``   4.8       1.5
``+test=workload +cadence=33``                                    2.4       0.9
``+test=mixed``                                                   4.2       1.4
================================================================= ========= ==========

The mixed run simulates 2.24 ms and 72 bursts (18 blocks). Its clears landed 3, 2, 1 and 0
cycles before the event (1, 3, 4 and 5 blocks), and 1 and 2 cycles after it (1 block each).

Negative runs
=============

``make eco1-bench-negative`` builds the bench with this patch, checks that the mixed run passes
on the patched RTL, and then checks that it fails on the base RTL. There it fails on ID (4B455130)
and on every MIXED check, for example with ``block of ts 2 with MODS 0110: 0 irq edges with
MIXED alone unmasked, expected one rise``.

A copy of the patched RTL was also edited by hand so that a clear wins over a MIXED event in the
same cycle. This copy is not committed. It failed the mixed run at all five clears that met their
event, for example with ``block of ts 3 with MODS 0001: the clear of INT_STATUS 21 met the MIXED
event in cycle 69917 (st_usf_valid) and cleared MIXED: irq fell in cycle 69918 and stayed low,
expected high`` and ``register 03 reads 00000002, expected 00000022``.

Limits
======

* The same-cycle check assumes that ``irq`` follows a set and a clear of INT_STATUS with the same
  delay, as a register on INT_STATUS AND INT_MASK does. Only the delay after a set is measured.
* The USF results of the run's new blocks come from the bench's own correlation. It agrees with
  the model wherever the model's results exist and was compared with the model once for these
  blocks, but no committed check repeats that comparison.
* Only the mixed run makes a clear meet a MIXED event. The other runs clear MIXED only after
  reading it.
