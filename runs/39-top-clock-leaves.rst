Run 39: the top's early clock leaves, and the top built with both bank views
=============================================================================

Run 38's top with release 2.4's bank views met every figure that it measured but one: sign-off's ``clocks`` run on
that build read 31.2 ps of clock skew at the top, against the plan's 30 ps for the top's tree (the top with release
2.3's bank read 29.4 ps). The flow asked the tree builder for 25 ps, and a second build with that bound gave the same
tree. This run finds the cause on the routed layout, adds an ECO step for it (commit 47d1837), and builds the top again
with release 2.4's bank views and with release 2.3's, at the same commit and settings. Every level was built from an
empty ``build/`` with four threads a tool.

Cause
-----

The skew lies between the leaves that the tree's root drives first, on the west edge next to the clock pin, and the
rest. At placement the tree's estimates put every leaf within 12 ps of every other; on the routed wires six leaves
(among them those of the timestamp registers ``ts_q`` and the meter's ``meter_time_q``) clocked their first register
17 to 22 ps before the mean arrival of the top's registers, and those leaves set the skew. The tree builder does not
see the difference, since it comes from the routed wires of the root's short branches.

Change
------

The ECO, after it sizes the banks' clock buffers on the routed wires and before its repair, now sizes down each leaf
buffer whose first register comes more than 15 ps before the top's mean (``flow::slow_early_leaves`` in
``flow/upf_slice/setup.tcl``), to the size among BUFx4, BUFx6f, BUFx8 and BUFx12f that brings it nearest 15 ps. The
ECO's log with release 2.4's bank:

::

    clock: clkbuf_leaf_10_clk's first register 16.8 ps before the top's mean, 13.5 ps behind a BUFx6f_ASAP7_75t_L, which was a BUFx12f_ASAP7_75t_L
    clock: clkbuf_leaf_7_clk's first register 20.3 ps before the top's mean, 13.9 ps behind a BUFx4_ASAP7_75t_L, which was a BUFx8_ASAP7_75t_L
    clock: clkbuf_leaf_5_clk's first register 20.3 ps before the top's mean, 13.9 ps behind a BUFx4_ASAP7_75t_L, which was a BUFx8_ASAP7_75t_L
    clock: clkbuf_leaf_6_clk's first register 21.6 ps before the top's mean, 15.4 ps behind a BUFx4_ASAP7_75t_L, which was a BUFx8_ASAP7_75t_L
    clock: clkbuf_leaf_12_clk's first register 17.9 ps before the top's mean, 16.7 ps behind a BUFx4_ASAP7_75t_L, which was a BUFx8_ASAP7_75t_L
    clock: 6 leaf buffers sized for the leaves' lead

With release 2.3's bank the same step sized leaves 7, 8, 9, 21 and 22 to BUFx4. Leaf 7 (first register 29.8 ps
ahead) stays 27.6 ps ahead at the smallest size in the list, so a leaf that far ahead is only partly mended.

The two builds of the top
-------------------------

Each build below is a clean build of commit 47d1837, one with the bank's grid of release 2.4
(``column_strap_pitch {1.35 1.35 5.4 5.4}``) and one with release 2.3's (5.4 um over every column), whose bank signs
off at release 2.3's figures bit for bit (37.856 mW, +10.0 ps, +11.7 ps). ``hdr_pipe`` is the same in both.

=================================  ======================  ============================  ============================
figure                             release 2.3 (run 36)    top with release 2.3's bank   top with release 2.4's bank
=================================  ======================  ============================  ============================
bank, sign-off                     37.856 mW, +10.0 ps     37.856 mW, +10.0, +11.7 ps    37.674 mW, +17.1, +11.5 ps
bank view latency, SS              233.5 ps                233.5 ps                      230.4 ps
bank clock buffers at the ECO      none                    BUFx8, BUFx8, BUFx6f, BUFx8   BUFx12f, BUFx12f, BUFx16f,
                                                                                         BUFx12f
banks' lead, final, SS             45.7 to 46.6 ps         17.7 to 20.8 ps               15.3 to 20.0 ps
leaf buffers sized down            none                    5                             6
hold cells, by step                8, 0, 290 (298)         8, 8, 52 (68)                 15, 0, 53 (68)
top's clock skew                   28.5 ps                 27.9 ps                       27.3 ps
top's port skew, SS                not recorded here       19.8 ps                       16.2 ps
own cells, TT, workload            3.712 mW                3.584 mW                      3.559 mW
setup WNS, SS                      +10.9 ps                +20.1 ps                      +21.7 ps
hold WNS, FF                       +11.3 ps                +6.3 ps                       +12.1 ps
port buffers' output wires         7,857 um                3,127 um                      3,106 um
port buffers moved                 not fixed               0 of 1,182                    0 of 1,182
=================================  ======================  ============================  ============================

Skew, power, setup and hold are sign-off's (``--only power,slack,clocks`` on the top with release 2.3's bank, a whole
sign-off on the other, below); own cells are the top's internal, switching and leakage power without the partitions'.
The lead, hold cells and wires are ``make check-port-buffers``'s; hold cells are those inserted at the clock step, on
the global routes and in the ECO, with the final netlist's count in brackets. Both builds' own cells are within the
limit of 3.721 mW, by 137 and 162 uW, and both keep the port buffers where the floorplan put them. The top with
release 2.3's bank has the smaller hold margin, +6.3 ps, which is still over the 5 ps asked.

Both builds place the same 1,182 port buffers (BUFx2) at the same sites, so the figure that moved by 150 uW across run
35's builds no longer rests on where the repair left them: the two builds' own cells are 25 uW apart.

Flat timing of the top with release 2.4's bank (``make flat-timing``, on the hand-off constraints) passed: every
partition's ports resolved to their buffers, and the least hold slack across a bank's boundary 45.1 ps.

Flat timing's bad-input case
----------------------------

On this build, the slow-boundary case of ``make flat-timing-case`` read with the top's own constraints, as it did
before commit 6a7f346, fails 30 ``hdr_pipe`` port shares (up to 2.3 ps, on ``hin_data[246]`` and others) and
``scan_en`` at ``u_bank3`` (4.7 ps) besides the one share that the case makes, ``req_addr[1]`` (298.9 ps). With the top's
own constraints, the mean clock arrival is taken over every level's registers; flat timing itself reads the hand-off
constraints, which take it over the top's. The case now reads the hand-off constraints too, and fails only on the
share it makes, as it must.

The top's tree by level
-----------------------

``make clock-tree CLOCK_LEVEL=upf_slice`` on the top with release 2.4's bank (run 40's layout, the same database):

::

    level  buffers  gates  sinks  nets  fanout mean  fanout max  diameter mean um  diameter max um  half-perimeter wire um
    0            0      0      0     1          1.0           1             102.7            102.7                   102.7
    1            1      0      0     1          1.0           1             152.5            152.5                   152.5
    2            1      0      0     1          3.0           3             106.2            106.2                   106.2
    3            3      0      0     3          2.0           2              31.6             61.9                    94.9
    4            6      0      0     6          1.3           3              38.2            194.1                   229.0
    5            4      0      4     4          1.0           1              26.4             46.5                   105.7
    6            3      0      1     3          1.3           2              75.7            153.7                   227.1
    7            4      0      0     4          2.0           4              15.5             26.7                    62.1
    8            4      4      0     8          1.2           2              16.6            116.0                   133.1
    9            8      2      0    10          3.8           7              29.8             68.8                   298.0
    10          38      0      0    38         17.1          24              25.6            190.5                   971.7
    11          18      0    631    18         16.5          24              13.4             45.7                   241.9
    12           5      0    292     5          7.0          19              27.0             42.0                   135.1
    13           0      0     35     0            -           -                 -                -                       -
    total       95      6    963   102                                                                              2860.0

    summary  963 sinks, 95 clock buffers, 6 clock gates, 60 leaf buffers (and 2 that drive clock gates only), max level 12, path depth 4 to 12

The five partition sinks (the four banks' and ``hdr_pipe``'s clock pins) sit at levels 5 and 6, behind the banks'
delay buffers and ``hdr_pipe``'s, and the top's registers at levels 11 to 13. The bank's own tree (``make clock-tree``)
has 2,346 sinks, 191 clock buffers and 18 clock gates, path depth 6 to 8.
