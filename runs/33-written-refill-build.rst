Run 33: every level with the written refill, and why it was not released
========================================================================

Run 33 is the series of builds from commit e898d27, the written refill product with the update unit's three recoveries
of run 32, to the last top build, each in a build of its own from a copy of release 2.1's ``hdr_pipe``. Every level was
signed off. The bank, ``hdr_pipe`` and the slice met every target but one: the top's own cells drew more power than
in release 2.1 in each of five builds of the top. Release 2.2 therefore keeps release 2.1's RTL (commit e359857), as
the release's own rule for a refill that does not fit with every other target held prescribes.

Sign-off
--------

Whole sign-off runs with the record, the bank and ``hdr_pipe`` at commit e898d27 and the top at commit f33eba9:

==========================  ==================  ==================  ==================  ==================
figure                      ``rule_bank``,      ``rule_bank``,      ``hdr_pipe``        ``upf_slice``,
                            release 2.1         written refill                          written refill
==========================  ==================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
``rtl`` compare points      8,442 of 8,531      8,094 of 8,094      all                 all
proved
power at TT, workload       37.956 mW           37.855 mW           45.490 mW           201.089 mW, slice
setup WNS at SS             +30.0 ps            +7.8 ps             +7.0 ps             +10.5 ps
hold WNS at FF              +11.1 ps            +8.8 ps             +11.8 ps            +17.7 ps
clock skew                  18.3 ps             24.0 ps             22.7 ps             29.4 ps
static IR drop, worst rail  0.20%               0.16%               0.92%               1.52%
placed cells                14,504              14,511              32,613              6,577
die (um)                    171.774 x 92.340    171.342 x 92.340    184.518 x 96.120    366.066 x 300.510
==========================  ==================  ==================  ==================  ==================

The bank's worst setup path at sign-off is ``scan_en`` to the scan enable of ``u_lookup.s1_key[66]`` through the hold
cells on the scan enable tree, and its worst data path is the written refill, s2 to s3, at +10.3 ps in the flow's
timing against +27.6 ps with the multiplication. Its bench, coverage (294 of 294 lines, 113 of 113 branch arms) and
mutants (30 of 30, 16 of 20) passed, with every mutant in the rewritten logic caught. ``make eq-rule_bank`` proved the
routed netlist equal to the RTL. On the routed netlists the scan shift passed through the bank's chains of 1,168 and
1,171 flip-flops, and every bank answered in 8 cycles as candidate A and B.

Closure
-------

- First build with the new bank: flat setup 4.7 ps at SS into ``ts_q[9]``, under the 5 ps margin. The spine's 0.86 um
  changed the top's tree, which now clocked ``ts_q[9]`` later against the slice's mean arrival, and the timestamp path
  keeps about 10 ps by design. Each timestamp input took an LVT port buffer (commit f33eba9), and flat setup was
  8.4 ps again, inside ``hdr_pipe``, and flat hold 11.0 ps.
- With that top the slice drew 201.089 mW, 0.057 mW over release 2.1, and the top's own cells 4.181 mW against
  3.720 mW. ``make power-breakdown`` put the difference in the stream-port buffers (1.421 against 0.997 mW) and in
  hold cells (589 against 79). The top's clock step had left ``hdr_pipe`` 12.2 ps ahead of the top's registers, where
  release 2.1's stood 2.8 ps behind, and the top's flow, which times its side of the stream ports against their
  budgets, sized the input buffers up for it.

Five builds of the top, each signed off for power and slack, with the bank of commit e898d27:

===============================================================  ==========  ===========  ==========  ========  ==========
top build                                                        own cells   slice        setup, SS   hold, FF  lag
===============================================================  ==========  ===========  ==========  ========  ==========
first build with the new bank                                    3.972 mW    200.880 mW   +9.7 ps     +10.7 ps  +3.7 ps
timestamp port buffers LVT                                       4.181 mW    201.089 mW   +10.5 ps    +17.7 ps  +12.2 ps
one more BUFx2 in front of ``hdr_pipe``'s clock pin              4.034 mW    200.942 mW   +15.8 ps    +6.5 ps   -14.2 ps
the fine delay buffer sized to bring ``hdr_pipe`` near -3 ps     3.897 mW    200.805 mW   +13.0 ps    +8.8 ps   -2.3 ps
the same with power recovery over every cell in the ECO          3.897 mW    200.805 mW   +13.1 ps    +8.8 ps   -2.3 ps
===============================================================  ==========  ===========  ==========  ========  ==========

The lag is how far ``hdr_pipe``'s registers stand ahead of the top's after the top's clock step. One more BUFx2 left
``hdr_pipe`` late, and the output port buffers were then sized up instead (0.363 against 0.166 mW of internal
power). The fine buffer was the size among BUFx2 to BUFx16f that brought the lag nearest -3 ps (BUFx6f, 14.5 ps),
and the input port buffers still took 0.347 against 0.229 mW, with 590 hold cells. Power recovery over every cell of
the top, with no margin and with 10 ps, resized about 1,500 cells and was taken back in full each time, because the
flow's own worst slack stood at +0.2 ps on a stream output while sign-off read +13 ps. The bank of the written refill
has a clock tree of 9 levels against 8 for fewer sinks, and its latency at SS is 255.8 against 232.8 ps, so the top
balances its clock pins differently, and 386 to 590 hold cells land on the banks' response paths.

Area and tracks
---------------

The bank's cells by unit at final (um2, ``make area-breakdown``), release 2.1 against the written refill:

======================================  ===============  ===============  ===============  ===============
unit                                    registers        logic            repair and hold  all cells
======================================  ===============  ===============  ===============  ===============
lookup and compare                      256.6 / 256.6    107.8 / 108.6    54.2 / 47.5      433.6 / 427.6
update and refill                       481.2 / 427.3    628.6 / 670.4    73.4 / 78.4      1,205.1 / 1,197.6
sweep                                   35.4 / 35.4      14.5 / 14.5      3.3 / 3.1        56.8 / 56.0
request, response and clear             124.3 / 124.3    147.2 / 136.0    55.9 / 53.1      334.0 / 322.1
all                                     897.5 / 843.6    904.5 / 936.2    189.4 / 184.2    2,083.2 / 2,057.4
======================================  ===============  ===============  ===============  ===============

The top's spine (``make spine-tracks``), release 2.1 against the written refill:

=====  ==========================  ==========================  ========================
layer  tracks along, open          most wires at a cut         use
=====  ==========================  ==========================  ========================
M3     565, 565 / 589, 589         321 / 319                   57% / 54%
M5     423, 407 / 441, 425         275 / 288                   68% / 68%
M7     318, 205 / 331, 214         169 / 170                   82% / 79%
=====  ==========================  ==========================  ========================

1,858 and 1,860 nets cross the spine's edges. Global route overflowed at no level, at placement or after the tree, in
any of the builds.

The layout pictures in ``runs/33/`` are of the bank with the written refill and of the first build's top.

Decision
--------

The written refill fits release 2.1's bank outline and every level meets its timing with at least 5 ps at sign-off
and in flat timing, but no build of the top held its own cells to release 2.1's 3.72 mW, which release 2.2 must. The
causes lie in the top's flow, which times its side of the partition ports against the budgets and buys back with port
buffers and hold cells what the partitions' new views and the rest of the clock lag cost, and in the new bank's
deeper tree. Release 2.2 keeps release 2.1's RTL, with the written product as a test file. Not run here: the
release run of the written refill, and ``make power-banks`` and ``make power-corners`` on its layouts.
