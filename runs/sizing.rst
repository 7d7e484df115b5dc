======
Sizing
======

The lane count was set from a first synthesis of the whole RTL at each count
(``make sizing``, slow corner Liberty with the technology LEF). Logic cells leave out buffers
and ties.

========== ============ =========== =========== ========== ==========================
N_LANES    std cells    logic cells registers   buffers    cell area (um2)
========== ============ =========== =========== ========== ==========================
2          43,175       40,007      6,933       3,166      686,161
4          49,067       45,582      7,522       3,483      760,868
8          59,186       55,411      8,699       3,773      900,706
========== ============ =========== =========== ========== ==========================

None of the counts is near the 31,000 cells that the plan started from. The trellis grows by
about 2,700 cells a lane, and the rest of the design is about 35,000 cells on its own. The
largest parts outside the lanes are the register bank (about 1,600 flops of training sequences
and USF tables, 9,100 cells), the merge and metric store (5,400 at four lanes), the tap file
(4,300) and the estimator (7,900, of which 1,700 is its derotator). Every IHP flop that holds its
value needs a mux in front of it, because the kit's flops have no enable, and that accounts for
much of the area.

Two lanes come nearest, so the top defaults to two lanes and the planned size is corrected to
about 40,000 logic cells. Two lanes stretch an 8PSK step to 39 cycles and a burst to about 4,850
cycles (35 us), which is inside the 40 us of frame timing but above the 3,200 cycles derived for
four lanes. The latency bound is derived again for two lanes in the design plan (Latency).

What was not done: the estimator and the sample feed each hold a derotator, which could be shared
(about 1,700 cells), and synthesis was not allowed to infer clock gates, which cut a four-lane
trellis from 22,900 to 18,200 cells in a unit synthesis. Neither would bring the design near
31,000 cells.
