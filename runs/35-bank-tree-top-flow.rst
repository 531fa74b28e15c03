Run 35: the written refill's bank tree at release 2.1's latency, and the top's flow against it
==============================================================================================

Run 35 is the series of builds from commit 2343fdc, the written refill with the update unit's recoveries (the RTL of
commit e898d27), to the top's last build at commit e2bb662, each from a copy of release 2.1's ``hdr_pipe``, which
came out bit for bit as before. It found why the bank's tree had grown a level, held the tree to release 2.1's
latency, and then fixed the three causes that kept the top's own cells above release 2.1's 3.721 mW.

The bank's tree
---------------

``make clock-tree`` (new) tabulates a tree by level from the routed layout. Release 2.1's bank against the written
refill's of run 33, both with leaf clusters of at most 24 sinks within 40 um:

=====  ====================================  ====================================
level  release 2.1: cells, nets' mean span   written refill: cells, nets' mean span
=====  ====================================  ====================================
2      1 buffer, 115.8 um                    1 buffer, 101.0 um
3      3 buffers, 91.6 um                    2 buffers, 105.1 um
4      5 buffers and 7 gates, 26.3 um        15 buffers, 5.0 um, 1.1 loads each
5      18 buffers and 4 gates, 33.4 um       11 buffers and 5 gates, 4.1 um, 1.1 loads each
6      43 buffers and 7 gates, 40.9 um       13 buffers and 4 gates, 37.9 um
7      156 buffers, 15.1 um                  32 buffers and 2 gates, 40.6 um
8      5 buffers, 11.7 um                    114 buffers and 7 gates, 16.1 um
9      none                                  75 buffers, 10.1 um
=====  ====================================  ====================================

The written refill's tree spends levels 4 and 5 on 26 buffers that each drive one load a few um away, the builder's
padding ahead of the clock gates, and every gate sits one or two levels deeper (levels 5 to 8 against 4 to 6). The
recoveries moved the update unit's registers: the counter stage's group became a column 15 um wide (59 um in release
2.1), the result group halved to 136 sinks and the s2 group grew to 418. The tree holds 146 sinks fewer and 32 buffers
more, its path depth is 8 to 9 against 6 to 8, and its latency at SS 255.8 against 232.8 ps.

The depth follows the leaf clustering, though not in order of the span. The same placement built with spans of 40,
45, 50 and 60 um, each routed to the end of the flow:

=======  ==========  ==============================  =============  ==============  =============
span     depth       latency in the view, SS/TT/FF   clock buffers  setup, hold     wire (HPWL)
=======  ==========  ==============================  =============  ==============  =============
40 um    8 to 9      255.8 / 189.0 / 151.3 ps        264            +6.4, +11.0     5,294 um
45 um    7           226.1 / 167.6 / 134.6 ps        264            +28.0, +15.1    5,823 um
50 um    7 to 8      224.2 / 165.6 / 132.6 ps        206            +11.1, +7.7     5,672 um
60 um    7 to 8      233.5 / 173.5 / 139.5 ps        271            +11.5, +12.2    6,224 um
=======  ==========  ==============================  =============  ==============  =============

Setup and hold are the flow's final figures. Release 2.1's bank reads 232.8 / 171.2 / 136.5 ps with 232 buffers. The
bank now clusters within 60 um (commit 87a912c), whose latency is within 0.7 ps of release 2.1's at SS and 3.0 ps at
FF. Its clock pin takes 13.5 fF in the view against 10.3 fF, because the wire from the pin to the root buffer spans
92 um against 66 um.

The top
-------

With that bank the top's own cells drew 3.859 mW. ``make power-breakdown`` against release 2.1's put the difference in
the stream-port buffers (1.118 against 0.997 mW), the crossbar's gates (0.486 against 0.440 mW of combinational power)
and 329 hold cells against 79. Three causes were found and fixed in turn.

- The top's flow held its side of each partition pin from the partition's clock pin at the derated edge, while flat
  timing and the partitions' own constraints count each share from the midway arrival. The flow read the stream input
  ``hin_data[485]`` at -2.7 ps where flat timing gave the top's side 24.2 ps of its 512 ps, and repair moved the port
  buffers to SLVT for it. Each held delay now gets back the derate's share of the pin's arrival, 13.5 ps at
  ``hdr_pipe``'s pin at SS, and the flow reads 10.7 ps on that path (commit 735a96e).
- Repair on the global routes moved about 600 crossbar gates to SLVT for paths that keep 60 ps and more once routed, and the
  ECO recovered power on the port buffers alone. Recovered together with the port buffers, the stream inputs fell to
  -0.3 ps and the whole recovery was taken back. A second recovery now takes the synthesized and rebuilt gates down to
  10 ps of setup with the port buffers held (commit e2bb662). With repair's buffers free as well, the stream outputs,
  which keep about 15 ps, fell under a 20 ps margin and that recovery was taken back, so they stay held.
- The top's tree is one level deeper than release 2.1's (path depth 3 to 11 against 3 to 10), its registers 64 ps
  later, and the banks' clock pins 36 ps later, so the banks' registers stand 46 ps ahead of the top's against 15 to
  24 ps. Hold on the banks' responses into the return registers is that much tighter at FF. On the global routes the
  repair padded 324 ends that it judged met too narrowly. Hold there is now repaired only where it fails, and the ECO
  repairs it to 10 ps on the extracted wires with 290 cells in all (commit e2bb662).

A delay buffer at each bank's clock pin also brought the banks level with the top's registers and cut the hold cells
to 57. It was not kept, because the repair that followed moved the stream-port buffers back toward the slice's pins,
which lengthens the wires that they drive, and the buffers drew 1.035 against 0.924 mW. The clock step's repair places
those buffers, and their output wire ran from 3,111 to 7,170 um across these builds.

======================================================  ==========  ===========  ==========  ========  ==========
top build, each with the bank of commit 87a912c         own cells   slice        setup, SS   hold, FF  hold cells
======================================================  ==========  ===========  ==========  ========  ==========
release 2.2's top flow                                  3.859 mW    200.774 mW   +14.4 ps    +5.0 ps   329
held budgets from the midway arrival                    3.788 mW    200.703 mW   +10.2 ps    +11.2 ps  387
and a delay buffer at each bank's clock pin             3.850 mW    200.765 mW   +9.2 ps     +11.9 ps  57
and the logic recovery at 20 ps                         3.789 mW    200.704 mW   +9.2 ps     +11.8 ps  57
logic recovery at 20 ps, no bank delay buffers          3.724 mW    200.639 mW   +10.2 ps    +10.9 ps  387
logic recovery at 10 ps                                 3.723 mW    200.638 mW   +10.2 ps    +10.9 ps  387
hold on the global routes only where it fails           3.712 mW    200.627 mW   +10.9 ps    +11.3 ps  298
======================================================  ==========  ===========  ==========  ========  ==========

Power, setup and hold are sign-off's (``--only power,slack``) on each build. Release 2.1's top draws 3.720 mW in a
slice of 201.032 mW.

Sign-off and the project's checks
---------------------------------

The last build, commit 35e3b38, with the bank and the top signed off whole with ``--record``:

=============================  ==========================  ==========================
figure                         ``rule_bank``               ``upf_slice``
=============================  ==========================  ==========================
verdict                        SIGNOFF PASS                every check passed but ``levels``
``rtl`` compare points         all proved: 154 outputs,    all proved
                               2,340 next states, 973
                               macro inputs
power at TT, workload          37.856 mW                   200.627 mW, slice; 3.712 mW
                                                           own cells
setup WNS at SS                +10.0 ps                    +10.9 ps
hold WNS at FF                 +11.7 ps                    +11.3 ps
clock skew                     22.1 ps                     28.5 ps
static IR drop, worst rail     0.15%                       0.56%, the top's cells alone
placed cells                   14,559                      6,250
=============================  ==========================  ==========================

The top's ``levels`` check failed because ``make handoff`` had written both partitions' GDS again, with new dates in
their headers, after their own runs, and the run then counted neither partition's power nor its current, which is why
its drop reads 0.56% (release run 36 gives the slice's). The top's power was then renewed with ``--only power --record`` once each
partition's GDS was the one that its own run had judged, and ``make check-targets`` now fails where the slice's
report counts fewer partitions than their own runs give (commit 2befe5b), since it had read the top's own cells at
-193.203 mW and passed. The bank's mutants are 30 of 30 and 16 of 20, its survivors those of run 33, and its coverage
294 of 294 lines and 113 of 113 branch arms.

``make flat-timing`` passed in both modes at both corners: setup +6.2 ps at SS (``ts_ns[15]`` into ``ts_q[9]``), hold
+11.9 ps at FF, every partition port within its share. The top's side of the stream inputs uses 497.6 of its 512 ps
(``hin_data[454]``) and ``hdr_pipe``'s side 281.0 of 291 ps, the least margin of any port. ``make check-targets``
passed every item: SLVT 12.3% in the bank, 3.5% at the top and 9.4% across the slice, the bank 171.342 x 92.340 um,
the IR split, and power within release 2.1's figures. ``make check-netlist`` shifted 5,564 bits through the 16
chains (the bank's 1,168 and 1,171 flip-flops long), saw no unknown control output after reset and 8 cycles at every
bank as candidate A and B. ``make check-refill`` found no difference in 4,299,317,248 input sets, and its bad input
4,863,312.

The layout pictures in ``runs/35/`` are of this build.
