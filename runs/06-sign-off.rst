First sign-off of every level
=============================

Commit 3a1061a, ``make handoff`` from a clean build, then ``signoff run signoff/<level>.toml --record`` on the
partitions and the top, and the project's own checks.

Flat timing and the hold fix
----------------------------

The first flat run across the three levels (``make flat-timing``, at commit 3af0034) met setup but missed hold at
FF by 7.8 ps in both modes, on ``hin_data`` into ``u_hdr_pipe/u_input.beat1``, where the top alone read +1.3 ps::

    FAIL  flat hold slack -7.8 ps, mode func, corner FF
    FAIL  top to u_hdr_pipe: worst hold slack -7.8 ps

The stream inputs run from the slice's pins to ``hdr_pipe``'s pins with no register between, and at FF they reached
the partition up to 15 ps before its own mean clock arrival, which ``hdr_pipe``'s hold repair had taken as the
reference with a minimum input delay of 0. The partition now takes -25 ps on ``hin_*`` and ``hout_ready``, so its own
repair pads those paths.

===========================  ==========  =========
flat timing                  before      after
===========================  ==========  =========
setup, ``func``, SS          +41.5 ps    +41.5 ps
hold, ``func``, FF           -7.8 ps     +2.0 ps
setup, ``shift``, SS         +794.9 ps   +906.2 ps
hold, ``shift``, FF          -7.8 ps     +2.0 ps
top to ``u_hdr_pipe`` hold   -7.8 ps     +20.1 ps
===========================  ==========  =========

Sign-off
--------

=============  ===============  ============  ============  ===========  ==========  =============
level          verdict          setup SS      hold FF       IR drop      power       placed cells
=============  ===============  ============  ============  ===========  ==========  =============
``rule_bank``  SIGNOFF PASS     +46.0 ps      +4.3 ps       0.29%        41.1 mW     13,234
``hdr_pipe``   SIGNOFF PASS     +69.2 ps      +8.1 ps       0.57%        38.7 mW     34,139
``upf_slice``  failed, see      +52.3 ps      +9.4 ps       1.27%        205.3 mW    5,158
               below
=============  ===============  ============  ============  ===========  ==========  =============

Both partitions pass every check that applies, with DRC and LVS clean (ASAP7 has no LVS deck. The command traces
the GDS's metal to every pin, and no device is extracted.), routing clean, coverage and mutants above their bars, and
gate simulation of the routed netlist from random starts. Setup in ``shift`` is +9046 ps and +9069 ps. Paths to the
fakeram macros are estimates, since their timing views are typical only, and the macros' power is the 2.5 mW that the
limits state for each.

Of the project's own checks at this commit, ``make check-netlist`` passes (every chain shifts at its stitched length, no
control output is unknown after reset, and every bank answers in 8 cycles as candidate A and B), and ``make check-targets``
passes the SLVT share (0%), the outline (aspect 1.067), pin edges, layers and the M7 reservation.

The top
-------

The first whole run of the top (commit 3a1061a, M7 straps every 186 tracks) failed four checks::

    FAIL  structure    fail unread_input: 40 unread inputs not listed ... ts_ns[0], ts_ns[1], ts_ns[2], ts_ns[30] ...
    FAIL  electrical   fail port_buffers: 1158 ports meet logic with no buffer or pad between: hin_data[0] ...
    FAIL  crossings    fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.first_stage
    FAIL  ir           fail drop/VSS: 2.202 % (at most 2), 15.4 mV at u_hdr_pipe (190.629, 48.573)

The meter time uses ``ts_ns[29:6]`` alone, so the other 40 bits are listed as unread inputs with that reason, and
``rst_n`` is listed as the one asynchronous input, a reset that enters only the synchronizer. The drop came from the
top's single-track M7 straps. Halving their pitch to 90 tracks (5.76 um) a rail took it to 1.27% (8.9 mV), and with
each partition's own drop the worst path from the M7 pins to a cell is 1.85% (``make check-targets``).

The second whole run (the strap change of commit aa51c80, with the entries above) passed 28 checks and failed one:
``port_buffers``. The 1,158 stream ports run about a micron from the slice's pins to ``hdr_pipe``'s pins, whose own
port buffers stand just inside the partition, and the top has no row there for a buffer of its own. The item is
listed in ``signoff/pending`` and reads OPEN with it (``signoff run --only electrical``). The fix is a strip of rows
between the south pins and ``hdr_pipe``. The top is not signed off.

=========================  =================  =================
top figure                 straps 186 tracks  straps 90 tracks
=========================  =================  =================
setup, ``func``, SS        +39.4 ps           +52.3 ps
hold, ``func``, FF         +7.1 ps            +9.4 ps
setup, ``shift``, SS       +903.5 ps          +811.6 ps
IR drop, worst rail        2.20%              1.27%
DRC violations             0                  0
=========================  =================  =================

Setup in ``shift`` is bounded by the 1000 ps maximum delay on ``rst_n``, not by the 10 ns period.

With the top's new straps, flat timing reads +41.5 ps setup at SS and +6.1 ps hold at FF in ``func`` (+815.9 ps setup
in ``shift``). The same script now measures the clock across the levels, which the sign-off command cannot, since it
counts one level's registers only. With the derates, the registers of the whole slice are clocked between 346.0 and
441.1 ps at SS (95.1 ps of spread, with 374.1 to 438.8 ps for the top's own, 346.0 to 435.7 ps in ``hdr_pipe`` and about
355 to 441 ps in each bank) and between 214.8 and 272.6 ps at FF (57.9 ps).

