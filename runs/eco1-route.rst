=========================================
ECO 1, routing of the changed nets
=========================================

These trials ran on the first base with spare cells (commit 3450a74) and ECO 1's first mapping:
37 gates and 2 flops on spares, and 88 nets whose pins changed (39 new, 24 spare ties and 25
nets of the base, such as the register bank's address flops, three D nets, two clock leaves and
two reset nets). Each trial read the edited database, ran incremental global routing and
``detailed_route -no_timing`` on eight threads, and was compared net by net with the base's DEF.
Every trial took about 2 seconds but the second, and every one left the base's 38 zero-width
notch-pin markers and nothing else.

======================================== ========== ===================================== ==================
trial                                    nets moved metal and via segments added          segments removed
                                                                                          above Metal3
======================================== ========== ===================================== ==================
1 wires of the 25 base nets destroyed,   92         Metal1 to Metal5, Via1 to Via4        Metal4 63,
  every layer                                                                             Metal5 40, Via3
                                                                                          27, Via4 11
2 whole design on Metal2 and Metal3      18,811     80,454 violations left                every layer
  (set_routing_layers)
3 wires kept, every layer                93         Metal4 265, Metal5 89                 Metal4 5, Via3 2
4 as 3, Metal4 to TopMetal1 given no     93         Metal4 251, Metal5 76                 Metal4 5, Via3 2
  global-route capacity
5 every changed net held to Metal2 and   98         Metal4 2, Via3 4                      Metal4 71,
  Metal3 (per net)                                                                        Metal5 40, Via4 11
6 only new nets and ties held            97         Metal4 114, Metal5 52                 Metal4 5, Via3 2
7 held where the old wire stays on       98         Metal4 34, Metal5 17, Via3 15,        Metal4 5, Via3 2
  Metal3 or below, others extended                  Via4 14
======================================== ========== ===================================== ==================

A range below a net's present wire has the router route that net anew, so trial 5 took the upper
wires of nine base nets away, and trial 2 did so for the whole design. A layer adjustment of the
global router's capacity does not keep the detailed router off those layers (trial 4). The stage
uses trial 7: the nine base nets whose wire reaches Metal4 or Metal5 (``u_regs.access``,
``access_we``, ``addr[5]`` to ``addr[7]``, ``wdata[5]``, two D nets and ``u_ctrl``'s
``st_usf_valid`` net) are extended from their wire and their new branches take Metal4 and Metal5,
while every other changed net stays on Metal2 and Metal3. TopMetal1 and TopVia1 are never
touched, and the ECO's frozen check holds them.

Holding Metal4 and Metal5 as well would need the new branches of those nine nets drawn apart from
their old wire, for instance by routing them as nets of their own in a copy of the DEF and
splicing the wires back. That was not tried. The released ECO 1 extends 14 base nets this way
(run signoff-release12).
