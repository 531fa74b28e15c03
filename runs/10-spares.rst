Run 10: spare cells
===================

Release 1.0 had no spare cells, so a fix after tape-out would need new base layers. A stage between the scan stitch
and placement now puts clusters of spare gates into every level, as the plan (Spare cells) gives them: 14 gates and a
tie pair a cluster, 25 clusters in a bank, 76 in ``hdr_pipe`` and 10 at the top. This record gives the trials that
decided the mix and the places.

Spares on release 1.0
---------------------

The first trial added the spares to the layout scripts of commit 21a3ed2 and built every level in a folder of its own.
Sign-off ran whole at both partitions and by groups (logic, timing, layout) at the top.

=========================  ==================  ==================  ===================  ====================
figure, release 1.0 to     ``rule_bank``       ``hdr_pipe``        ``upf_slice``        source
with spares
=========================  ==================  ==================  ===================  ====================
setup WNS, ``func``, SS    +39.3 to +50.8 ps   +60.6 to +37.1 ps   +91.1 to +62.1 ps    sign-off
hold WNS, ``func``, FF     +7.9 to +4.7 ps     +11.2 to +10.4 ps   +12.3 to +11.2 ps    sign-off
static IR drop, VDD        0.51% to 0.53%      0.76% to 0.76%      1.44% to 1.44%       sign-off
placed cells               12,774 to 13,385    30,142 to 31,017    5,939 to 6,110       sign-off
=========================  ==================  ==================  ===================  ====================

Every check passed but ``record``, whose figures the spares move by more than 2%. The bank's clock skew rose from 21.7
to 28.2 ps. ``hdr_pipe``'s worst path stayed ``hin_valid`` into ``u_input.ready_q``, and a build without the clusters
in the south strip and at the output unit read +25.7 ps at routing against +36.5 ps with them, so its loss of setup is
placement noise, not one cluster in the way. Flat timing of this trial failed the top's side of ``u_bank2/rsp_src`` by
up to 44 ps, with and without the top's spares. That is the fault that run 09 fixed in the top's flow, and on the
current flow the same spares pass.

Flip-flops
----------

25 spare ``SDFHx1`` were added to the bank, on ``clk``, with their inputs tied, FIRM and without dont_touch, which
would stop the clock tree builder. Sign-off's structure, equivalence, crossing, clock and slack checks passed, and the
re-stitch by clock leaf kept both chains at 1,230 flip-flops. The project's scan checks failed: the floorplan check
found 2,460 of 2,485 scan flip-flops on chains, and the chain lengths of the netlist check did not match. A spare
flop would also load the tree while it serves nothing. The levels carry no spare flip-flops, and the plan says why.

Places at the top
-----------------

A top cluster among the timestamp registers in the channel took sites that legalization gave their hold cells
before, and flat hold fell from +12.2 to +6.7 ps at FF. That cluster was dropped, and the top has 10. The east end of
the channel, 101.4 um from the nearest cluster, is then the top's farthest row point, against the plan's bound of
110 um.

On the current flow
-------------------

With the spares on commit 209259c (the scan budgets and the top's held side of run 09, and the bank's grid of run 11),
every level was built again.

==========================================  ===============  ===============  ===============
figure                                      ``rule_bank``    ``hdr_pipe``     ``upf_slice``
==========================================  ===============  ===============  ===============
spare cells                                 400              1,216            160
spares' share of the final cell area        1.7%             1.8%             1.7%
farthest row point from a spare of a type   14.4 of 16 um    13.2 of 15 um    101.4 of 110 um
start utilization, without the spares       52.4%            52.0%            not sized by it
setup WNS, ``func``, SS (sign-off)          +45.5 ps         +46.1 ps         +43.9 ps
hold WNS, ``func``, FF (sign-off)           +8.9 ps          +12.0 ps         +14.6 ps
static IR drop, VDD (sign-off)              0.19%            0.75%            0.45%
==========================================  ===============  ===============  ===============

``make flat-timing`` passed with +36.2 ps of setup and +12.2 ps of hold in ``func`` and a least budget margin of
27.7 ps. ``make check-targets``, ``make check-netlist`` and every floorplan check passed. Every spare's line in the
spares stage's DEF equals its line in the final DEF at all three levels, so no repair, legalization or tree step moved
or resized one, and ``make check-targets`` now checks that on every build. Sign-off needed no entry for the spares:
its structure check takes their open outputs and tied inputs, and equivalence leaves out logic that drives nothing.

The top's flow missed its own held budgets by 8.3 ps at the end (``hout_ready`` into ``u_hdr_pipe``), after the ECO
had taken the routed layout from -15.5 ps. Flat timing, which judges the budget across both levels, gives that port
32.9 ps of margin, so the flow's view of the partition's latency is the more pessimistic one there. Not run in this
trial: a whole sign-off of the top, ``make ci``, and ``hdr_pipe``'s clock, SDC and DRC checks, which passed on the
release base. The release run (run 12) runs all of them.
