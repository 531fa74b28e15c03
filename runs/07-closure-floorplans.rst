Run 07: floorplans for the outline goals
========================================

Run 07 redraws every level for the outlines that 52% starting utilization gives, gives the top its own stream-port
buffers, and takes the hold cells of ``hdr_pipe`` down at their cause. Each layout was judged at global route, at
placement and after the clock tree, before detailed routing. The trials below were each run from the floorplan to the
final layout, since a partition goes from floorplan to extraction in about a minute and a half. The final figures come
from the build at commit 626b753, which a clean build reproduces bit for bit, and the sign-off runs listed in
`Sign-off`_.

Bank floorplan
--------------

The first routed bank (run 05) kept all of its logic in a band along the inner edge, so every memory pin net ran the
length of an 84 um plain channel to reach it, and the bank was 21,991 um2 at 25.6% utilization with scan flip-flops.
The bank now has a column of rows between the two macros of each pin-facing pair and beside T, with the macros over
the whole core height, and the rows for 52% are shared out over the four columns. Trials 1 to 10 used the same
netlist, with 1,716.7 um2 of cells with scan flip-flops, and trial 11 the netlist of the final constraints, with
1,722.2 um2, which gives a die of 169.938 x 92.340 um (15,692 um2) at 52.4%.

=====  ================================================  ============  ===========  =========  ========
trial  floorplan                                         overflow,     overflow,    setup WNS  hold WNS
                                                         placement     after tree   SS (ps)    FF (ps)
=====  ================================================  ============  ===========  =========  ========
1      band of rows 2.7 um below the macros, weights     19            not routed   +54.3      +20.8
       0.45, 0.22, 0.13, 0.20                                                       placed     placed
2      no band, same weights                             11            not routed   +60.5      +20.6
                                                                                    placed     placed
3      no band, weights 0.42, 0.21, 0.18, 0.19           5             9            +59.4      +10.7
4      3 with the pins over the whole port edge          3             14           +40.8      +8.2
5      3 with a 4 um strip without rows below the        1             0            +21.4      +8.5
       macros
6      5 with weights 0.45, 0.20, 0.17, 0.18             7             11           +42.3      +4.1
7      6 with a 2.16 um strip above the macros           1             2            +24.7      +10.0
8      7 with weights 0.43, 0.23, 0.16, 0.18             4             3            +29.4      +11.9
9      8 with 10% of M5 and M6 held back, not 15%        0             1            +41.7      +12.2
10     9 with the chains stitched again by clock leaf    0             0            +24.3      +13.6
11     10 with the bank's output budget at 320 ps        0             0            +27.7      +4.4
=====  ================================================  ============  ===========  =========  ========

Weights are those of the update, action, key and port columns. Overflow counts the gcell edges over capacity in global
route. Setup and hold are those of the final layout unless marked placed.

In trial 1 the band filled with cells and every overflowing edge lay in it, under K0 at x = 103 to 109 um. In trial 2
the key column (4.4 um) was full while the action column was half empty, and the overflowing edges lay on M6 at the
macro edges beside the key column and along the top edge of the die. The overflowing edges of trials 3, 6 and 8 lay on
M6 where the key and action columns meet the macros, at y = 4 to 19 um. The nets there run from A0 and A1 to lookup
word registers in the key and port columns, because every lookup word register takes its bit from all five lookup
memories. The strips without rows above and below the macros (trials 5 and 7) and the smaller reserve on M5 and M6,
which over the macros carry only these wires (trial 9), removed the last of them. Spreading the pins over the whole
port edge (trial 4) made it worse, so they stay on the inner half. Trial 11, which differs from trial 10 only in the
constraints that synthesis and repair see (see `Budgets`_), is the layout that goes forward. Its worst setup path lies
inside the update unit (``s4_take_c`` to ``result_m[61]``, a 24-bit carry chain), and its worst hold path is
``meter_time`` into its input register, which flat timing times with the top's wire (see `Sign-off`_).

``hdr_pipe`` at 52%
-------------------

``hdr_pipe`` is sized for 52% of its cell area with scan flip-flops, which takes the logic from 98.66 to about 107 um
wide. With the final constraints synthesis gives 5,243.2 um2, and the die is 183.978 x 96.120 um (17,684 um2).

=====  ===============================================  ============  ===========  =========  ========
trial  placement                                        overflow,     overflow,    setup WNS  hold WNS
                                                        placement     after tree   SS (ps)    FF (ps)
=====  ===============================================  ============  ===========  =========  ========
1      no limit                                         3             10           +62.2      +5.4
2      12 um above the south edge at 50%                1             2            +86.1      +7.8
3      2 with 10 x 12 um at 50% beside each stack's     0             3            +83.4      +11.7
       joint, chains stitched again by clock leaf
4      3 with the stream minimum input delay at -15 ps  0             2            +71.5      +11.7
5      2 with 6 um along each stack's pin edge at 60%,  0             1            +42.2      +10.2
       in place of the joints
6      5 with 8 um at 50% along the pin edges           2             9            +63.0      +9.5
7      5 with the wide and-or cells padded by a site    0             1            +48.7      +10.6
8      7 with the output budgets and the stream         0             0            +53.2      +11.7
       budgets of `Budgets`_
=====  ===============================================  ============  ===========  =========  ========

In trial 1 the overflowing edges lay above the south edge in the middle of the logic (x = 98 um, y = 6 to 11 um),
where the 1,158 stream pins' port buffers and their wires meet, and beside the east stack at y = 31 to 55 um. The
limits are placement blockages that only global placement sees. Detailed placement reads a partial blockage as a full
one over the taps, so the step deletes them before legalization. Trials 5 and 7 left one edge in the middle of the
logic just above the south strip (x = 92.3 to 92.9 um, y = 17 to 21 um), among the output registers of ``hout``, their
selects and 428 cells, 87 of them AO332 and 82 AO221, in 12 x 9 um. The padding in trial 7 keeps one site free on both
sides of the six- to eight-pin and-or cells. Each change of a constraint resynthesizes the partition and moves single
edges about. A stream output budget of 680 ps instead of 640 ps, for example, gave 2 edges after the tree. Trial 8 is the layout that
goes forward, with no overflow at placement or after the tree.

Top
---

The top's outline follows from the new partitions, with a 6.48 um strip of rows below ``hdr_pipe`` for the stream
ports' own buffers. Every input gets its buffer from the port buffering step, and every output driven straight by a
partition pin now gets one too, so each of the 1,158 stream ports has a buffer of the top between its pin and
``hdr_pipe``. The die follows the partitions' synthesized areas, which move by a few um2 with each synthesis, so
it was 365.850 x 300.510 um at commit 2d5b211 and is 366.066 x 300.510 um (110,007 um2, aspect 1.218) in the layout
that goes forward. Global route overflows by one edge on a vertical layer at placement and nowhere after the tree,
and detailed routing is clean. Sign-off of the top at commit 2d5b211 passed ``port_buffers``.

Hold cells in ``hdr_pipe``
--------------------------

Hold repair put 6,862 cells into ``hdr_pipe`` at commit 4511c60, 5,222 behind the tree and 1,640 on the global routes.
Each endpoint under the 10 ps margin before repair was classed by the start and end of its worst path at FF in mode
``func``, and each new cell by the worst path through its input.

==========================================  ===========  ========  ============  ===========
class                                       endpoints    failing   worst slack   hold cells
                                            under 10 ps            (ps)
==========================================  ===========  ========  ============  ===========
flip-flop to next flip-flop's scan input    3,259        298       -7.3          4,843
flip-flop to delay macro pins               806          622       -15.3         925
stream inputs to flip-flops                 1,139        1,090     -46.9         709
other inputs to flip-flops                  302          298       -23.2         323
flip-flop to flip-flop data                 4            0         +7.7          57
``scan_in`` to scan input                   4            4         -7.3          6
==========================================  ===========  ========  ============  ===========

The scan hops are a clock matter. The chains were stitched by location before the tree existed, so chain neighbours
hung on different leaves, and launch and capture of a hop differed by about 35 ps, of which only 4 ps were a shared
clock path. The flow now stitches each chain again after the tree, with the flip-flops of one leaf taken together, and
10,171 of the 10,908 hops share a leaf instead of 3,135. The macros are ordinary sinks of the register tree, clocked
about 3 ps before the registers' mean at FF, and their view asks 50 ps of hold on every input at every corner. Clocking
them 17 to 20 ps early by feeding their leaf buffers from the level above saved 353 cells behind the tree but the route
step added most of them back, so that change was not taken. The stream inputs are a budget matter (see `Budgets`_).

=====================================  ================  ================
``hdr_pipe``                           before            after
=====================================  ================  ================
hold cells, behind the tree / routes   5,222 / 1,640     2,102 / 614
cells routed, without taps and fill    34,143            29,985
hold WNS at FF, func                   +8.4 ps           +10.7 ps
setup WNS at SS, func                  +63.5 ps          +55.0 ps
scan hop wire, placed                  12.5 mm           28.8 mm
=====================================  ================  ================

The same step took a bank from 1,361 hold cells to 855 and from 13,245 routed cells to 12,772, with hold at FF from
+4.8 to +11.3 ps. Both figures were taken on the floorplans of commit 4511c60, and every chain kept its length.

Budgets
-------

With its own port buffers the top drives ``hdr_pipe``'s stream inputs at most 6 ps before the partition's mean clock
arrival at FF (16.5 ps before it without them), so their minimum input delay is -15 ps instead of -25 ps.

The review of the new bank floorplan (B1 in the design review) found the top's side of the partition outputs
over its 600 ps share at SS: 648 ps from ``u_hdr_pipe/req_valid`` through the bank select to its arbiter register,
and 610 ps from each bank's ``rsp_src`` to the return register. Flat slack stayed positive because the partitions used
118 and 168 ps of their 370 ps. The split of a partition output is now 700 ps for the top and 270 ps for
``hdr_pipe``, and 650 ps for the top and 320 ps for a bank, and ``make flat-timing`` judges both sides of every
partition pin in mode ``func`` against its split.

Sign-off
--------

The sign-off command ran twice on these floorplans, each level on its own, with ``--record`` the second time so that
``runs/signoff.csv`` holds the new figures. Both runs failed the record check the first time, because the recorded
figures were those of the first routed outlines, and the top failed its ``levels`` check for as long as the
partitions' reports did.

======================  ==========  =============  =============  ================  ===============  ========
level, commit           run time    setup WNS SS   hold WNS FF    static IR drop    die (um2)        verdict
======================  ==========  =============  =============  ================  ===============  ========
``rule_bank``, 2d5b211  255 s       +33.3 ps       +10.1 ps       0.47%             15,682           record
``hdr_pipe``, 2d5b211   747 s       +52.3 ps       +9.5 ps        0.84%             17,689           record
``upf_slice``, 2d5b211  566 s       +33.3 ps       +13.6 ps       1.42%             109,942          record,
                                                                                                     levels,
                                                                                                     pending
``rule_bank``, 626b753  358 s       +39.3 ps       +7.9 ps        0.51%             15,692           PASS
``hdr_pipe``, 626b753   784 s       +60.6 ps       +11.2 ps       0.76%             17,684           PASS
``upf_slice``, 626b753  619 s       +88.6 ps       +11.8 ps       1.44%             110,006          pending
======================  ==========  =============  =============  ================  ===============  ========

A verdict names the checks that failed. Both runs of the top passed ``port_buffers``, and failed only on the pending
row that asked for it, which commit eecdc20 removes. The worst paths at sign-off at commit 626b753 are below.

=============  ==========  =========================================================================
level          check       worst path
=============  ==========  =========================================================================
``rule_bank``  setup, SS   ``u_m`` read data to ``u_update.s2_ticks_over[0]``, +39.3 ps
``rule_bank``  hold, FF    ``req_data[122]`` to ``req_data_q[122]``, +7.9 ps
``hdr_pipe``   setup, SS   ``hin_valid`` to ``u_input.sweep_ignore_q[3]``, +60.6 ps
``hdr_pipe``   hold, FF    scan hop ``g_entry[5].result[24]`` to ``g_entry[3].result[24]``, +11.2 ps
``upf_slice``  setup, SS   ``hout_ready`` to ``u_hdr_pipe/hout_ready``, +88.6 ps
``upf_slice``  hold, FF    scan hop ``rst_bank[2]`` to ``g_arbiter[0].u_arbiter.req_addr[4]``, +11.8 ps
=============  ==========  =========================================================================

Flat timing across the three levels at commit 626b753 (``make flat-timing``) reads +27.7 ps of setup at SS and
+11.2 ps of hold at FF in ``func``, +900.8 ps and +11.2 ps in ``shift``, and no port budget exceeded. The worst flat
setup path lies inside a bank, where the bank alone read +39.3 ps. Every partition port keeps at least 91.2 ps of
setup and 33.5 ps of hold slack across its boundary, so the top's tree was left as it is. The clock reaches every
register of the slice between 343.9 and 427.0 ps at SS (83.1 ps, 95.1 ps in run 06) and between 210.5 and 259.0 ps
at FF (48.5 ps).

Pictures
--------

The congestion maps show, per micron, the global router's guides over the tracks of each direction (blue empty,
green half, red full), with the macros in white and any gcell over capacity circled in magenta
(``scripts/congestion_map.py``). Each level's maps at placement and after the tree and its routed layout are in
``runs/07/``.

Not done
--------

The trials were judged at global route and on the flow's own timing. Only the layouts that go forward had sign-off
runs. The congestion maps of trials other than the last were not kept.
