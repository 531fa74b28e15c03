Run 22: closure of the top at 833 ps
====================================

Run 22 is the series of builds from commit 7d67b09 to commit ede84b9 that took the top to sign-off, and the build and
sign-off of every level at commit ede84b9, whose figures the documents of release 2.0 give. Run 21 had left the bank's
tree at 30 ps of skew, global route after the tree one track over at the top, and the top not signed off. Each build
ran the flow of every level from synthesis to the final layout, with flat timing across the three levels.

The bank at 25 ps of skew
-------------------------

With the bank's tree bounded to 25 ps (commit d708527), setup repair drove ``meter_time[8]`` from a pair of inverters,
and the port had no buffer of its own, which sign-off fails. Repair may now resize an input's port buffer but puts no
cell between the port and it. The lowest port pins stand 6 um from the bank's corner, away from the gap between the
bank rows (commit 9d48f8f). The crossbar outputs are budgeted 530 ps outside and 273 ps inside, since the bank's side
of a response took at most 231 ps in flat timing (commit f8c255f).

The top's tree and the bank rows
--------------------------------

From one bank layout to the next, the top's registers moved 25 to 50 ps against the partitions' clock pins, and the
slice's ports and the return path lost that to the derates. The top's tree now takes only drive 8 and 12 buffers and
clusters sinks within 80 um. The 0.222 um between the bank rows beside the spine, where global route overflowed after
the tree, is blocked on M2 to M7 (commit e5dda3e).

With those, a sign-off of the top (slack and clocks only) failed twice:

.. code-block:: text

    setup  ts_ns[23] -> ts_q[17]          -2.6 ps   pin wire 47 ps, BUFx2 68 ps, HB1
    clocks port skew spare_east_sdfh_0    48.2 ps   limit 41.65 ps

The timestamp registers had been placed toward the meter time logic, far from their pins. They now stay in a 12 um
strip along the west edge beside the pins (commit e5dda3e). The spare flop at the end of a chain was a port register
of the top, alone in a corner and clocked 48 ps before the level's mean, and the scan restitch now moves spare flops
in from the ends of every chain (commit 6d58700).

Pin shapes
----------

The check of the slice's LEF against release 1.2's found 43 pins on the west edge 70 nm long where release 1.2 has
69 nm. ``place_pin`` rounds a pin's centre to the database grid, so the floorplan now writes every pin shape as the
table gives it (commit 5d9cc81).

The timestamp inputs
--------------------

The strip took the wire out of the timestamp paths, and their hold at FF then needed delay. The minimum input delay
of 0 ps counts from the slice's mean clock arrival, and the derates on the registers' own branches leave about 38 ps
of hold to find at FF, against 158 ps of setup at SS. Hold repair found it from a tree that the clock step, on
placement parasitics, timed up to 44 ps late at FF, and put in 110 to 163 ps of cells at SS:

.. code-block:: text

    clock step, FF    ts_q[9] clock at 294.9 ps, reference register at 249.7 ps
    final, FF         ts_q[9] clock at 250.8 ps, reference register at 228.8 ps

    550.0  993.2 v input external delay
     40.7 1036.4 v hold2879/Y (BUFx4_ASAP7_75t_R)
     41.1 1077.5 v hold2880/Y (BUFx4_ASAP7_75t_R)
     40.9 1118.4 v hold2881/Y (BUFx4_ASAP7_75t_R)
     40.7 1159.1 v hold2882/Y (BUFx4_ASAP7_75t_R)
     -7.6   slack (VIOLATED)

Each timestamp input now runs through its port buffer and one HB4xp67, both kept with their nets from repair
(commit 94670f8). At placement the cell takes 103 ps at SS.

=================================================  ==================  ============  ====================
build                                              flat setup, SS      flat hold     global route after
                                                                       FF            the tree, top
=================================================  ==================  ============  ====================
run 21 (commit c1d03b2)                            +1.3 ps             +10.8 ps      1
top tree, gap blocked, bank at 25 ps               +0.5 ps             +10.6 ps      0
and the timestamp strip, spare flops off the ends  +8.7 ps             +7.9 ps      1
and the pin shapes of release 1.2                  -0.1 ps             +10.8 ps      0
and 10 ps of setup kept by hold repair             -7.6 ps             +10.8 ps      1
a delay cell on each timestamp input (94670f8)     +7.2 ps             +10.2 ps      1
=================================================  ==================  ============  ====================

The top moved by up to 8 ps from one of these builds to the next while the partitions stayed bit for bit the same.

The supply grid
---------------

The first whole sign-off of the top failed its grid, macros and IR checks:

.. code-block:: text

    FAIL  grid         5 of 7 items passed, 104 s
            fail connected/VDD: 94 pins and shapes are cut off: u_bank0/VDD, u_bank1/VDD, ...
    FAIL  macros       10 of 11 items passed, 149 s
            fail supply/rule_bank: 4 faults: u_bank0/VDD does not reach the grid of VDD, ...
    ERROR ir           0 of 2 items passed, 361 s

pdngen had cut the M7 straps at the obstruction over the gap between the bank rows, and the upper banks' supplies
were left on straps of their own. The obstructions now go in once the grid stands (commit ede84b9). The signal routes,
the timing and the partitions came out the same as at commit 94670f8.
The one track over after the tree lies at the corner of ``u_bank2`` beside the spine, where the channel's wires turn
north. Detailed routing clears it, with no violation left, and it is open.

Sign-off at commit ede84b9
--------------------------

Every level passed sign-off with its ``_1g2`` configuration, each in a run of its own with ``--record``, and the
figures went to ``runs/signoff.csv``. The partitions were signed off on layouts built from commit 6d58700, and every
later build of this series gave the same partition netlists, DEF, SPEF, timing views and LEF, byte for byte. The
reports are in ``runs/signoff/LEVEL_1g2.txt``.

=========================  =================  =================  =================
figure                     ``rule_bank``      ``hdr_pipe``       ``upf_slice``
=========================  =================  =================  =================
verdict                    SIGNOFF PASS (28)  SIGNOFF PASS (28)  SIGNOFF PASS (29)
setup slack, SS            +17.8 ps           +5.5 ps            +12.9 ps
hold slack, FF             +10.2 ps           +10.3 ps           +7.1 ps
clock skew                 24.5 ps            25.5 ps            42.5 ps
port skew                  14.4 ps            16.4 ps            34.9 ps
static IR drop             0.19%              0.94%              1.72%
power at TT                49.6 mW            47.4 mW            249.5 mW
placed cells               14,603             32,349             6,398
=========================  =================  =================  =================

The top's power holds the partitions' and the memories' figures, and its sign-off gives 600.24 Mpps of headers.
``make check-targets`` passed, 80 checks: SLVT 11.7% in the bank, 5.3% in ``hdr_pipe``, 21.8% at the top and 10.2%
across the slice; IR drop through the bank and the top 1.91%, through ``hdr_pipe`` and the top 2.65%; the slice's LEF
equal to release 1.2's in outline and every pin shape. ``make check-netlist`` shifted every chain, found no unknown
control output after reset and read 8 cycles at every bank as candidate A and B. The floorplan checks of all three
levels passed, and so did the bank's drop at the default activity (0.89%).

The pictures in ``runs/22/`` are drawn by ``make gds-picture-LEVEL`` and ``make congestion-map-LEVEL`` from this
build.
