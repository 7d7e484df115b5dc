=====================================
Power of release 1.0's design
=====================================

This run measures where the power of the signed-off design goes, as the starting point for the
clock gating. It is ``make signoff THREADS=8`` on a fresh clone of commit e1165b2 with an empty
build folder, with only the power check's workload cadence turned into a variable (the
configuration of commit b816941 and later, which changes no design file). It ended
``SIGNOFF PASS khoper_eq: 30 passed`` with release 1.0's figures. A second run,
``signoff run signoff/khoper_eq.toml --only power -D cadence=512 -D watchdog_us=25000``, took the
same layout at the modem's real-time rate of one sample every 512 core cycles. Two earlier tries
of that second run failed and shaped the configuration: the workload given as
``test=workload,cadence=$cadence`` was refused (``power.workload is plusargs, or one of the
bench's runs``), and as plusargs it ran into the bench's watchdog (``ERROR at 5001000.000 ns:
watchdog expired in test workload``), since 32 bursts at cadence 512 take about 18 ms. The
workload is now plusargs with a ``watchdog_us`` variable. ``make
power-groups`` sorted both power reports by kind of cell and by unit.

=============================== ================= ==================
kind                            cadence 33 (mW)   cadence 512 (mW)
=============================== ================= ==================
flip-flops                      32.46             18.66
clock buffers and inverters     14.72             9.38
clock gate (one)                0.01              0.00
SRAMs                           0.04              0.01
other logic                     2.18              0.23
total                           49.41             28.28
=============================== ================= ==================

========================= ========= ================ ===========
unit                      flops     flops (mW)       tree (mW)
========================= ========= ================ ===========
u_regs                    1,686     10.00            3.05
(clock trunk)                                        6.30
u_trellis.u_acs_merge     986       3.67             0.73
u_trellis (lanes, steps)  556       2.84             0.32
u_trellis.u_tap_rf        727       2.60             0.83
u_chan_est with derotator 759       2.88             0.82
u_ctrl                    457       2.27             0.66
u_trellis.u_dfe_term      636       2.23             0.63
u_usf_corr                234       1.22             0.26
u_soft_pack               193       0.98             0.31
========================= ========= ================ ===========

The clock draws 47 of the 49.41 mW at cadence 33. A flop on the free core clock draws about 6 uW
(u_regs: 10.00 mW over 1,686 flops) and one behind the trellis gate, which is open in 74% of the
cycles, about 3.7 uW, whatever its data do. At cadence 512 the trellis gate is shut most of the
time, but the 3,150 flops on the free clock still draw 28 mW. The register bank, whose contents
change only when the register port writes them, takes 13 mW of either figure.

The SRAMs show 0.04 mW although the workload writes and reads the burst buffers in 3.7% of the
cycles. Their Liberty models do carry access energy: 33.4 pJ for a write and 26.0 pJ for a read
at the typical corner, as internal power of the clock pin under conditions on the enable pins.
The power check weighs each condition with the product of the pins' static probabilities, as if
the enables were independent, which for these rare and correlated enables gives about a
twentieth of the energy. From the pins' duties in this run, writes and reads of the burst
buffers (1.5% and 2.2% of the cycles) and of the soft-bit buffers' two ports come to about
0.54 mW, against the 0.04 mW reported. Every power figure of this project is therefore an
estimate that leaves out about half a milliwatt of SRAM access power at cadence 33.

The clock tree of this layout is the stock one (run cts-designed): 19 to 26 levels from the port
to the registers, 1,624 buffers and inverters of which 103 have drive 1, 2.10 ns of mean
insertion at the slow corner with 0.26 ns of skew over the registers, routed.
