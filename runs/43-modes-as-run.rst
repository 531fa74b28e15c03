Run 43: release 2.5, each mode timed as the plan runs it
========================================================

Run 43 is the series of builds from commit b300c6f to commit 934823c that made release 2.5, each level built from
synthesis with ``make handoff`` and checked with the project's own targets, and the sign-off runs with ``--record``
on the last build. Release 2.4's layouts (run 40) are the baseline, and run 42 gives their shift paths in ``func``.

Constraints
-----------

Mode ``func`` at every level holds ``scan_en`` and ``scan_in`` low by case analysis and cuts the shift paths with a
false path to the SI pins, because the kit's SDFH cells keep an unconditional check on SI (run 42). A false path to the partitions' ``scan_in`` pins at the top was dropped, because sign-off's exceptions check
found it matching no path: the slice's ``scan_in`` ports feed those pins, and ``func`` holds them low. ``scan_out`` keeps its output
delay and hold check. Mode ``shift`` times ``scan_en``, ``scan_in`` and ``scan_out`` at 100 MHz, with 1,000 ps for
the top's side of each partition scan pin. The views are written from mode ``shift``. ``make check-scan-paths`` finds
no timed shift path in ``func`` at any level and corner, and every scan enable at 0 by constant propagation (11,068 in
``hdr_pipe``, 2,357 in the bank, 967 at the top). The first build of the bank held the two ports low through
placement as well: ``scan_en`` then got no port buffer and drove 2,300 scan enables at 950 ps of slew, and shift hold
at FF read -2.9 ps. Placement now frees both ports while it buffers them.

=============  ====================================  ====================================
level          ``scan_en`` network, 2.4 (run 42)     ``scan_en`` network, 2.5
=============  ====================================  ====================================
``rule_bank``  233 cells, 29.52 um2, 7.696 uW        145 cells, 13.62 um2, 0.063 uW
``hdr_pipe``   448 cells, 50.62 um2, 10.585 uW       486 cells, 51.38 um2, 0.185 uW
``upf_slice``  58 cells, 7.52 um2, 1.305 uW          58 cells, 6.27 um2, 0.151 uW
=============  ====================================  ====================================

Hold repair by mode and stage
-----------------------------

The repair sessions after the tree, on the global routes and in the ECO time ``func`` at SS and FF and ``shift`` at
FF as three scenes. Hold cells inserted at each stage, the hold cells in the final netlist, and those that sit only
on shift paths (``make scan-paths-report``):

=============  =======  =====  =====  =====  ===========  ==========================
level          release  clock  route  ECO    final        shift-only cells
=============  =======  =====  =====  =====  ===========  ==========================
``rule_bank``  2.4      580    272    0      852          35 delay, 68 other
``rule_bank``  2.5      471    222    104    797          59 delay, 94 other
``hdr_pipe``   2.4      2,093  1,989  467    3,962        463 delay, 56 other
``hdr_pipe``   2.5      2,965  725    none   3,689        357 delay, 42 other
``upf_slice``  2.4      15     0      53     68           52 delay, 111 other
``upf_slice``  2.5      6      1      2      11           4 delay, 149 other
=============  =======  =====  =====  =====  ===========  ==========================

At the top, the layout tool's hold repair put 152 cells, most on the banks' responses, to bring 5 endpoints to the
10 ps margin (commit a1a93bc's build), and 350 and 297 cells in trials at 8 and 6 ps. All five were scan inputs timed
in ``shift``. The ECO now pads each endpoint under the margin at its pin, and 2 pads served. In ``hdr_pipe`` the repair
with three scenes put a delay cell behind each stream input's port buffer, where release 2.4's had sized 401 port
buffers into delay cells, and sign-off read a static drop of 1.0961% at ``input1936`` on the south edge, against 1%.
After the tree the flow now sizes the port buffers themselves (504 of them into HB1 or HB2), and the drop passes.

Clock trees
-----------

The bank's routed tree read 42.1 ps between its registers' late arrivals, against 16.2 ps in the tree builder's
estimate, because the response registers' gated branch stayed late while the rest came 20 to 33 ps earlier once
routed. A tighter ``-max_skew`` of 15 ps gave the same tree. The ECO now sizes the tree's buffers on the extracted
wires in two passes, 42.1 to 24.4 ps and 25.0 to 19.9 ps of late spread. At the top the leaves of three spare
flip-flops stayed 39 to 44 ps ahead at the smallest buffer (42.3 ps of skew) until they could take RVT delay cells.
Re-hanging them on the nearest leaf within the lead gave 62.1 ps and was taken back.

``make check-clocks``, on wires extracted afresh, without the clock port's driver:

=============  ==========  =================  =================  =================
level          bound       2.4, SS / FF       2.5, SS / FF       2.5 mean, SS / FF
=============  ==========  =================  =================  =================
``rule_bank``  25 ps       22.3 / 17.0 ps     20.8 / 19.2 ps     220.7 / 130.9 ps
``hdr_pipe``   30 ps       23.9 / 15.0 ps     22.8 / 14.0 ps     194.1 / 112.6 ps
``upf_slice``  30 ps       29.8 / 22.9 ps     17.6 / 11.3 ps     381.2 / 237.4 ps
=============  ==========  =================  =================  =================

Leads in flat timing at SS, as the top's flow measures them (release 2.4's from run 41's second table): the banks
19.1, 18.5, 20.0 and 21.3 ps ahead (2.4: 16.5 to 21.2 ps) and ``hdr_pipe`` 1.9 ps behind (2.4: 3.1 ps). With midway
arrivals on both sides the banks come 2 to 6 ps after the top's registers. The top's own final layout reads the banks
15.1 to 18.1 ps ahead (``make check-port-buffers``), about 3 ps less than flat timing, where the bank's timing view
loads the delay buffer. The ECO aims at 16.5 ps for that reason, and takes a size inside the window first: with the
middle of the window as aim and LVT sizes alone, ``u_bank2`` read 26.1 ps in flat timing and, aimed lower, 12.2 ps
on the top's layout.

Timing, power and area
----------------------

Flat timing meets setup by 19.3 ps at SS and hold by 7.4 ps at FF in ``func``, and in ``shift`` setup by 880.6 ps and
hold by 7.4 ps. Every partition port keeps both sides within its share, the least by 8.4 ps (the top's side of
``hout_desc[38]``), and in ``shift`` every scan pin's top side keeps at least 270.3 ps of its 1,000 ps. The
flow reads the top's held budgets 17 ps short on the stream ports, as in release 2.4 (-5.9 ps there), which flat
timing does not confirm.

``hdr_pipe`` draws 45.849 mW at TT (sign-off ``power``), above release 2.1's 45.490 mW. Against release 2.4's layout,
timed by the same sign-off command (45.490 mW), its combinational cells draw 0.244 mW more, the clock tree 0.059 mW
and the memories 0.049 mW. Power recovery in ``hdr_pipe``'s ECO, to 10 ps and to 6 ps of setup, reached only
45.759 and 45.693 mW, and at 6 ps the flow's setup fell to 3.3 ps, so it was taken back (commit 934823c). The build
before the port buffers were sized drew 45.625 mW but failed the drop. ``make check-targets`` fails on this figure.

Sign-off
--------

Sign-off with ``--record`` on the last build (``runs/signoff/*_1g2.txt``): SIGNOFF PASS at all three levels. Bank
37.749 mW, +28.7 ps setup, +11.3 ps hold, 26.2 ps of skew by sign-off's own figure; ``hdr_pipe`` 45.849 mW, +12.6 ps,
+9.0 ps, 22.0 ps, drop 0.65%; top +25.2 ps, +3.9 ps, 14.5 ps, drop 1.53%, slice 200.421 mW, of which 3.576 mW are the
top's own cells. The top's hold at FF is on the timestamp inputs, whose delay cells and nets repair must not change;
the flow read them 7.4 ps and sign-off 3.9 ps, as release 2.4 noted 2 to 6 ps between the two on the west edge.
``make check-floorplan-rule_bank`` and ``make check-floorplan-upf_slice`` fail: the global route after repair on the
global routes leaves one M6 edge one track over the adjusted capacity (at (115.1, 12.5) um in the bank), with free
tracks left, which detailed routing cleared.

The layout picture of the top is ``runs/43/upf_slice_gds.png``. Commit 17dc887 guards the false path to SI for
synthesized netlists, which CI's early sign-off reads before scan insertion. Rebuilt from that commit, every level's
final database is bit for bit run 43's, and sign-off's sdc, exceptions and constrained checks pass at every level
with it. CI (``.ci/run``, empty HOME) then passed 14 steps in 16 min 20 s.

Open
----

- ``hdr_pipe``'s power, 45.849 mW against 45.490 mW.
- One track over on one M6 edge after the tree, in the bank and at the top.
- The top's hold at FF, +3.9 ps at sign-off against the 5 ps margin.
- The bank's skew by sign-off's own figure, 26.2 ps, where ``make check-clocks`` reads 20.8 ps against 25 ps.
- The top's tree builder still leaves single-register leaves near the root far ahead of its mean, which the ECO
  covers with delay cells.
- The views' clock pins load the banks' delay buffers about 3 ps differently from the banks themselves.
