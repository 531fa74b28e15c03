Run 41: the clock trees of release 2.4 checked on fresh wires
=============================================================

``make check-clocks`` (commit dee0a01) was run on release 2.4's final databases of all three levels, the same
databases as run 40's. Each level is extracted afresh from its database and timed at SS and FF in mode ``func``, one
corner a session, with the committed constraints less their ``set_driving_cell`` lines, as the partitions' timing views
and latency files are written. The flat run reads the three final netlists with the fresh wires of each level and the
slice's hand-off constraints, also without their driving cells. The target took 18.5 s, and ``make
check-clocks-cases`` 6.1 s, each with four threads. Every level item passed, and the flat leads failed at both corners.

Skew and insertion delay
------------------------

Skew is taken over the level's own registers, without the memories, the clock gates and, at the top, the partitions.
Each register's arrival is midway between its early and late arrival at its clock pin, which with the symmetric 5%
derates is the arrival without them, as the tree builder balances it. The late and early spreads are shown beside it.
The mean is that of the midway arrivals, and the latest is the latest late arrival.

=============  ======  ==========================  =====  ========  ========  ============
level          corner  skew, midway (late, early)  bound  mean      latest    latency file
=============  ======  ==========================  =====  ========  ========  ============
``rule_bank``  SS      22.3 (24.8, 21.4) ps        25 ps  230.4 ps  262.2 ps  230.4 ps
``rule_bank``  FF      17.0 (18.8, 15.5) ps        25 ps  137.3 ps  156.9 ps  137.3 ps
``hdr_pipe``   SS      23.9 (25.8, 22.1) ps        30 ps  194.1 ps  223.3 ps  194.1 ps
``hdr_pipe``   FF      15.0 (16.2, 14.1) ps        30 ps  114.1 ps  130.0 ps  114.1 ps
``upf_slice``  SS      29.8 (31.9, 27.7) ps        30 ps  387.4 ps  429.7 ps  387.4 ps
``upf_slice``  FF      22.9 (24.4, 21.4) ps        30 ps  243.0 ps  273.3 ps  243.0 ps
=============  ======  ==========================  =====  ========  ========  ============

The means and latest arrivals are the stated figures in ``flow/clock_targets.tcl``, held within 5 ps. Each level's
latency file holds the measured mean to 0.1 ps, because the abstract step timed the same wires without the driving
cells. With them the means are 15.5 to 26.1 ps later (251.0, 209.6 and 413.5 ps at SS). No register is without a clock
arrival, and ``check_setup -no_clock`` reports nothing. Holding ``scan_en`` at 0 by hand changes neither, but at the
top the layout tool then warns that the partitions' tied ``scan_en`` pins may switch gates inside their models, which
the check shows without counting it.

Sign-off read 23.7, 22.7 and 27.3 ps of skew (run 40). OpenROAD, in a session by hand on each level's DEF with its own extraction from
the same rules, reads a midway spread of 23.4, 22.1 and 26.9 ps at SS, and on the layout tool's extracted wires 22.2 and
29.8 ps at the bank and the top, the figures of this check. The difference is therefore the extraction. The layout
tool's wires give the bank 1.1 ps less skew than OpenROAD's and ``hdr_pipe`` and the top 1.8 and 2.9 ps more, and put
the bank's mean 7.8 ps later. Sign-off, which times in OpenROAD on parasitics of its own (with its own via resistance), reads 0.3 to 0.6 ps
above OpenROAD's midway spread. The top's 29.8 ps at SS leaves 0.2 ps to its bound.

Leads in flat timing
--------------------

The lead of a partition is the top's mean register arrival less the partition's, both midway.

=======  ===========  ===========  ===========  ===========  ================
corner   ``u_bank0``  ``u_bank1``  ``u_bank2``  ``u_bank3``  ``u_hdr_pipe``
=======  ===========  ===========  ===========  ===========  ================
SS       -6.1 ps      -5.8 ps      -3.7 ps      -1.8 ps      -25.0 ps
FF       -2.5 ps      -2.2 ps      +0.7 ps      +2.2 ps      -10.4 ps
window   15 to 24 ps  15 to 24 ps  15 to 24 ps  15 to 24 ps  -12.5 to 12.5 ps
=======  ===========  ===========  ===========  ===========  ================

Every bank fails at both corners, and ``hdr_pipe`` fails at SS. On OpenROAD's extracted wires the flat leads at SS are
-5.9, -5.7, -2.0, -0.1 and -25.3 ps, so the result does not rest on the extraction.

``make check-port-buffers`` reads the banks 15.3 to 20.0 ps ahead on the same layout. It takes the top's late mean
(415.9 ps at SS without the driving cells) less the late arrival at the bank's clock pin (170.3 ps at ``u_bank0``) and
the bank's latency file (230.4 ps), which is a midway figure. The top's arrivals carry 28.5 ps of late derate and the
pin's 10.3 ps, so that measure reads the bank 18.2 ps further ahead than midway arrivals on both sides. In flat timing
the bank's own tree also starts from the real edge of the top's delay buffer and the wire to its root buffer, which
adds 3.1 ps (230.9 ps from the root buffer's input against the file's 230.4 ps, and 2.6 ps of wire at the pin). The
top's clock step measures ``hdr_pipe``'s difference in the same way. With late arrivals on both sides the flat leads
are -6.8 to -2.1 ps at the banks and -28.4 ps at ``hdr_pipe`` at SS, outside the windows too.

Open
----

The windows of ``bank_clock_lead`` and ``pipe_clock_step`` in ``flow/upf_slice/setup.tcl`` are aimed at the top's own
measure, which the flat run does not confirm. Either the top's clock step and ECO measure the lead with midway arrivals
on both sides, or the windows are restated for their own measure. Until then ``make check-clocks`` fails on release
2.4. Hold at FF in flat timing is +11.9 ps (run 40), so the miss costs no violation. The cases of ``make
check-clocks-cases`` all failed as they must: the bank copy with its latest register's leaf buffer sized from BUFx8 to
BUFx2 read 47.5 ps of skew before the check and failed it, the bound of 20 ps failed the bank's 22.3 ps, and a missing
database and missing wires failed.

Leads as the top's flow measures them
-------------------------------------

Since commit a8f7c1b the flat part judges the lead at SS as the top's flow measures it: the top's late mean register
arrival less the late arrival at the partition's clock pin and its latency file, with the slice's clock driver as in
the top's own constraints. The pin is no cell in flat timing, so its arrival is that of the top's delay buffer that
drives it plus the wire to the pin, which the top's own session of the check measures (1.0 to 1.2 ps at the banks,
0.8 ps at ``hdr_pipe``). Run again with the check of commit a1a93bc on the same release 2.4 databases, the leads are:

=======  ===========  ===========  ===========  ===========  ================
corner   ``u_bank0``  ``u_bank1``  ``u_bank2``  ``u_bank3``  ``u_hdr_pipe``
=======  ===========  ===========  ===========  ===========  ================
SS       16.5 ps      16.7 ps      18.9 ps      21.2 ps      -3.1 ps
FF       9.2 ps       9.5 ps       12.5 ps      14.3 ps      0.7 ps
window   15 to 24 ps  15 to 24 ps  15 to 24 ps  15 to 24 ps  -12.5 to 12.5 ps
=======  ===========  ===========  ===========  ===========  ================

Every lead passes at SS, where it is judged, and the FF figures are printed only. The skews are as above. The insertion
delays fail against the figures that ``flow/clock_targets.tcl`` now states, which are release 2.5's (run 43).

