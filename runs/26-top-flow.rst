Run 26: the top's flow at each corner, its tree and the corner of ``u_bank2``
=============================================================================

Run 26 is the series of builds from release 2.0 (commit 46c541c) that mended three faults of the top's own flow, with
the flow changes of commits 90f6cf4, bb6c252 and d9c44e3 applied to release 2.0 in a build of their own, and the build
of the top with all three. The partitions came out of every build byte for byte as in release 2.0, so only the top
changed. Each build ran the top from its floorplan to the final layout, and the top was timed by sign-off with
``--only timing`` in a folder of its own and by ``make flat-timing``.

The partition latency at FF
---------------------------

The top holds its side of every partition budget with a delay at each partition pin, counted from the partition's
``clk`` pin plus its latency. A delay in the constraints has no corner, so the repair sessions, which time SS and FF
together, used the slow corner's latency at both, and so did the top's own timing at FF. At FF the held delays stood
80 ps late (``hdr_pipe``'s latency is 114.7 ps at FF and 194.3 ps at SS):

.. code-block:: text

    final, FF     u_hdr_pipe/hout_data[49] -> hout_data[49]
    161.6  161.6   clock network delay (propagated)
    382.3  543.9 v input external delay                    183 + 194.3 (SS latency) + 5
    -23.3   slack (VIOLATED)

Setup repair worked on those misses at every stage after the tree. The ECO stage resized 1,517 cells, 978 of them
upsized, and added 50 buffers, and its worst end stayed ``hout_data[49]`` (-30.9 ps to -24.9 ps), a miss that
sign-off and flat timing did not see.

A level that holds partition budgets now times each corner of a repair session as a scene of its own mode, whose
constraints hold the budgets with that corner's latency (commit 90f6cf4). The single-corner timing reads the latency
of its own corner, and the top's stages depend on every corner's latency file. Each view is still written in a
session of its own. The first try left the corners that ``define_corners`` makes beside the new scenes, so the FF
libraries were still timed against the SS delays and the ECO read -30.3 ps. The libraries are now read without a
corner, and the scenes take them.

The top's tree
--------------

Sign-off read 42.5 ps of skew at the top against the 30 ps that the tree is built to. The earliest registers were the
spare flop in the east corner and the channel's registers under ``u_bank2`` (``meter_time_q``, the reset copies), and
the latest the gated request registers of ``g_arbiter[2]`` in the spine. The tree's own estimate had put them in a
different order, because the estimate and the routed layout disagreed by direction:

.. code-block:: text

    clock arrival at SS, release 2.0's final layout   estimate   extracted
    clkbuf_6_0__f_clk      spine     (175, 128)          346.8      318.0    -28.8
    g_arbiter[2] gate      spine     (176, 170)          424.7      395.2    -29.5
    clkbuf_8_0__f_clk      channel   (66, 112)           432.8      390.8    -42.0
    clkbuf_leaf_16_clk     channel   (166, 112)          465.9      415.1    -50.8
    clkbuf_leaf_17_clk     port strip (210, 5)           481.9      425.2    -56.7

The tree builder and the estimates price a clock trunk by the layers that it may be routed on, and the
``set_wire_rc -clock -layer M5`` in the top's clock script had no effect. At the clock step that range was M2 to M7,
while the route step routed the trunks on M4 to M7, 858 um of them on M6 across and 1,107 um on M5 up. The long
horizontal trunks along the channel, which release 2.0 added to reach the timestamp strip on the west edge and the
spare flops alone in the corners, were therefore priced far slower than they were routed. The tree was built again
on release 2.0's placement with one setting changed at a time, and the registers' clock arrivals read on the
estimates right after it:

=========================================================  ======================
tree                                                       registers' spread, SS
=========================================================  ======================
drive 8 and 12, 80 um clusters, trunks over M2 to M7       39.8 ps
the same with ``set_wire_rc -clock -layers {M6 M5}``       39.8 ps
drive 4, 8 and 12, 40 um clusters (release 1.2's)          9.5 ps
drive 8 and 12, 40 um clusters                             6.2 ps
drive 4, 8 and 12, 80 um clusters                          9.2 ps
drive 8 and 12, 80 um clusters, trunks over M4 to M7       8.4 ps
drive 8 and 12, 80 um clusters, trunks over M5 to M7       9.9 ps
=========================================================  ======================

Release 2.0's drive 8 and 12 buffers in 80 um clusters could not reach the far sinks in time on the slow pricing, and
left the east corner's spare flop 40 ps late by its own estimate. The delay cells on ``ts_ns`` lie outside the tree,
and the gap obstructions lie over the banks, not in the spine or the channel. The plan's 30 ps bound is right. A
level may now name its trunk layers, which every stage then uses for the estimates and the route step for routing,
and the top's are M5 to M7 (commit bb6c252). The tree keeps its drive 8 and 12 buffers and 80 um clusters.

The corner of ``u_bank2``
-------------------------

After the tree global route left one track over on M4 at the gcell below the south-east corner of ``u_bank2``, where
the channel turns into the spine:

.. code-block:: text

    violation type: Horizontal congestion
        srcs: ... net:clknet_6_0__f_clk net:clknet_8_1__f_clk ...
        comment: capacity:21 usage:22 congestion:1
        bbox = (172.1400, 114.0000) - (172.7100, 114.5700) on Layer -

The congestion map shows the channel's traffic in a band along its top, under the bank, from the timestamp strip to
the spine. At the corner the bank's edge (y = 114.52 um) cuts the top gcell of the channel, and two clock trunks with
their wider rule crossed it, ``clknet_8_1__f_clk`` on M4 and ``clknet_6_0__f_clk`` on M6. At placement, with no
tree, the corner stayed within its tracks. With the trunks on M5 to M7 no clock crosses that gcell edge, which now
carries 9 M2, 6 M4 and 6 M6 wires, and global route overflows nowhere after the tree (commit bb6c252). The edge is
full, so more channel traffic at that corner would bring it back. At commit 90f6cf4, whose trunks could still take
M4, the last global route also ended within its tracks, after a repair that left other cells at the corner.

The route step wrote the first global route's congestion report only where it found congestion, so a build without
any left the report of release 2.0 in place. It is now cleared first (commit d9c44e3).

Figures
-------

The top's own figures are from ``reports/timing_final_func_{SS,FF}.rpt``. Sign-off is ``signoff run
signoff/upf_slice_1g2.toml --only timing``, in ``build/signoff/top_timing_c2`` for commit 90f6cf4 and
``build/signoff/top_timing`` for commit d9c44e3; release 2.0's figures are run 22's. The top's flow holds its side of
the partition budgets, which sign-off does not, so its setup reads lower.

=====================================  ================  ================  ================
figure                                 release 2.0       commit 90f6cf4    commit d9c44e3
=====================================  ================  ================  ================
top's own setup, SS                    +0.1 ps           -1.6 ps           +6.4 ps
top's own setup, FF                    -23.3 ps          +29.2 ps          +29.4 ps
top's own hold, FF                     +8.8 ps           +9.1 ps           +11.0 ps
sign-off setup, SS                     +12.9 ps          +14.7 ps          +24.9 ps
sign-off setup, FF                     +139.8 ps         +141.9 ps         +147.8 ps
sign-off hold, FF                      +7.1 ps           +6.1 ps           +4.6 ps
sign-off clock skew                    42.5 ps           43.6 ps           17.5 ps
sign-off port skew (limit 41.65 ps)    34.9 ps           35.3 ps           11.0 ps
flat setup SS, hold FF                 +7.2, +10.2 ps    not run           +12.6, +10.8 ps
global route after the tree            1 track           0                 0
cells at the end, without fill         6,403             6,502             6,322
=====================================  ================  ================  ================

What repair did at each stage (setup resized, of them upsized, buffers added; hold buffers):

===============  =============================  =============================  =============================
stage            release 2.0                    commit 90f6cf4                 commit d9c44e3
===============  =============================  =============================  =============================
clock            2,868, 162 up, 53; hold 12     923, 42 up, 0; hold 11         2,342, 132 up, 52; hold 9
route            setup taken back; hold 363     setup taken back; hold 384     1,083, 918 up, 0; hold 298
ECO              1,517, 978 up, 50; hold 16     1,407, 637 up, 40; hold 50     not run, routed layout met
===============  =============================  =============================  =============================

Design repair on the global routes added 420, 490 and 469 buffers in the three builds. With the figures at FF right,
the clock step's setup repair worked on the misses at SS alone. At commit d9c44e3 the route step's setup repair
closed the routed layout at SS (+6.4 ps) and the ECO did not run, where release 2.0's ECO upsized 978 cells.

Open
----

Sign-off reads the top's hold at FF 6.4 ps lower than the top's own timing, on ``ts_ns[29]`` to ``ts_q[23]`` (+4.6
ps), where the timestamp registers stand on the long trunk to the west edge. Timed with sign-off's own extraction of
the same layout, the top's FF view reads +6.5 ps, so 4.5 ps of that lie in the extraction. Giving the flow's
extraction each cut's resistance, as sign-off does, left it at +11.0 ps, and the cause was not found. The partitions
price their trunks over M2 to M6 and route them on M4 to M6 as before, and their skew at sign-off (24.5 and 25.5 ps)
is unchanged. The bank's first global route in its route step, before the repair on the global routes, ends 3 tracks
over on 3 edges, as in release 2.0, and the global route that its detailed routing follows overflows nowhere.

Of sign-off, only the ``timing``, ``placement``, ``routing`` and ``drc`` checks were run on the layout of commit
d9c44e3, and all passed (``build/signoff/top_timing``, ``top_layout`` and ``top_drc``, the deck on 230 of the die's
1,147 windows). ``make eq-upf_slice`` proved the top's final netlist equal to its RTL. The rest of sign-off, the grid
and the static drop among them, was not run, and ``make check-targets`` still reads the drop from run 22's reports.
