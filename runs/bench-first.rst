====================
First testbench runs
====================

The testbench was written from the specification while the RTL was written, and first ran
against the whole RTL at four lanes. Every GMSK burst differed from the model in two soft bits,
word 0 slot 0 and word 19 slot 1, and the GMSK USF results built from them differed too::

    ERROR at 338564.794 ns: soft-bit read of ts 0 word 19: got 00000108, expected 00000128
    ERROR at 80998.174 ns: USF record 0 (ts 0) USF_RESULT: register 10 reads 80000941,
                           expected 80000981

These are the outermost data symbols of the two halves (burst symbols 3 and 144). The model's
self-check had shown the cause in the design plan itself: the backward GMSK half never read
r[3], the sample that carries symbol 3 through h[0], so that bit came from the final path
metrics with most of its energy missing (on a flat channel it was always 0). The plan, the model
and the trellis now run a 62nd GMSK step that reads r[3] going backward and r[148] going
forward, with the unknown newest symbol counted both ways. After the vectors were regenerated
and the trellis changed, the GMSK, 8PSK, channels and block-rule runs matched every word.

================= ========================= ==========================
run               before                    after
================= ========================= ==========================
gmsk              15 bursts differ          pass
channels          2 bursts differ           pass
block_rules       1 burst differs           pass
workload          13 bursts differ          fails on the latency bound
                                            of four lanes (see sizing)
================= ========================= ==========================
