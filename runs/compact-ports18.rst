==========================================
Compact derivative: lane read-port buffers
==========================================

Run compact-ports18 lays out the compact derivative again from release 1.7's netlist, at eight
threads, with the region buffer step of commit facdee5 (run before it was committed), and then
the base and the 512-word derivative with the same step. Each layout took about 90 s to GDS.

Cause
=====

On release 1.7's layout (run signoff-release17) both lane read ports missed the 350 um of wire
along the logic. The longest way from lane 0's read port ran::

    u_tap_rf.rd_data[19]   (331.9, 701.2)  lane0_port
    fanout14659            (387.8, 723.9)  lane0        92.9 um of wire
    _53255_ (inv_1)        (288.2, 731.4)  lane0       108.3 um
    ... nine gates ...
    g_lane[0].u_lane.diff_q[2]                         372.0 um in all

The fence of lane 0 spans x = 284.8 to 388.8 um. The global-route stage's repair had added
``fanout14659`` outside the fence, east of it. When ``flow/region_buffers.tcl`` made it a member,
legalization moved it onto the nearest edge of the fence, the east one, while its five loads
stand at x = 285 to 300 um. Lane 1 had the same fault on its north edge: ``rebuffer12573`` stood
at y = 837.3 um, 35 um from its driver and loads, for 373.2 um in all.

Fix
===

A buffer that joins a fence while it stands outside it is now placed at the median of its
driver's and loads' places, clamped inside the fence, before the stage's legalization. A buffer
that is already inside stays where the repair put it, since the repair places a buffer where its
loads balance.

Result
======

The step moved lane 1's ``rebuffer12573`` at the tree step and again at global route. In the new
layout the global-route repair put lane 0's fanout buffer next to its driver inside the port
fence, so it did not join a fence at all. The longest ways are now::

    lane 0: rd_data[19] -> fanout14660 (322.6, 701.2), 1.9 um -> _53255_, 66.5 um ... 238.6 um
    lane 1: rd_data[29] -> rebuffer12573 (310.1, 773.0), 37.3 um -> fanout14663 ... 276.1 um

======================================== ================ ================
figure                                   release 1.7      compact-ports18
======================================== ================ ================
lane 0 read port, routed wire (um)       372.0            238.6
lane 1 read port, routed wire (um)       373.2            276.1
DFE term read ports, routed wire (um)    104 and 191      105 and 212
floorplan check                          50 passed,       52 passed
                                         2 listed misses
starting utilisation                     65.74%           65.74%
setup, func, slow, flow's reading (ns)   +0.610           +0.394
setup, sign-off's slack check (ns)       +0.284           +0.039
hold, sign-off's slack check (ns)        +0.081           +0.093
======================================== ================ ================

The worst setup path is the register bank's read in both layouts, from ``u_regs.addr[0]`` to
``bus_rdata[11]`` in release 1.7 and from ``u_regs.addr[3]`` to ``bus_rdata[5]`` now. The new one is
0.245 ns slower, through
weak gates on longer wires (an ``inv_1`` on 72 fF, a ``nor3_1`` on 34 fF), which is not a path of
the lanes. It passes, with less margin than release 1.7's.

The base logs one buffer joining the DFE term from inside the fence, and the 512-word derivative
none. Both gave the released DEFs byte for byte (sha256 62eb4364... and 15c186e3...).

Not checked
===========

The step was not given a layout in which a lane buffer joins from outside at global route, as
lane 0's did in release 1.7. Its effect there rests on lane 1's two moves.
