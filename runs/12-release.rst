Run 12: release 1.1
===================

Run 12 is the sign-off of release 1.1, commit 75ea952. It is one ``make signoff`` from a clean clone of that commit,
with ``build/`` a link to an empty folder, run end to end with only the tools' paths in the environment: ``make
handoff`` builds every level from the RTL to GDS and loads every hand-off constraints file, the sign-off command judges
``rule_bank``, ``hdr_pipe`` and the top in turn, and the project's own checks and their bad inputs follow. The run
took 2,315 s (39 minutes) and ended with "19 passed, 0 failed".

=======================================  =========  ========
step                                     verdict    time (s)
=======================================  =========  ========
``make handoff``                         PASS       418
sign-off of ``rule_bank``                PASS       268
sign-off of ``hdr_pipe``                 PASS       833
sign-off of ``upf_slice``                PASS       662
floorplan check, ``rule_bank``           PASS       1
floorplan check, ``hdr_pipe``            PASS       0
floorplan check, ``upf_slice``           PASS       1
``make flat-timing``                     PASS       17
``make check-targets``                   PASS       3
``make check-netlist``                   PASS       20
``make ir-default-activity``             PASS       2
bad inputs of flat timing                PASS       12
bad inputs of the targets                PASS       7
bad inputs of the hand-off constraints   PASS       55
bad inputs of the default-activity drop  PASS       3
bad input of the floorplan check         PASS       0
faulty netlist, scan                     PASS       3
faulty netlist, reset                    PASS       5
faulty netlist, latency                  PASS       5
=======================================  =========  ========

The sign-off excerpts of every level are in ``runs/signoff/`` and their main figures in ``runs/signoff.csv``, whose
record check each level passed. The figures were recorded from a build of the same layouts before the release commit
(every ``final.def`` and ``final.spef`` of this run equals that build's bit for bit).

Sign-off
--------

==========================  ==================  ==================  ==================
figure                      ``rule_bank``       ``hdr_pipe``        ``upf_slice``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
checks passed               29                  29                  30
die (um)                    169.938 x 92.340    183.978 x 96.120    366.066 x 300.510
synthesized cells           10,450              24,151              3,198
placed cells                13,268              30,895              6,281
setup WNS, ``func``, SS     +45.5 ps            +46.1 ps            +79.0 ps
hold WNS, ``func``, FF      +8.9 ps             +12.0 ps            +14.6 ps
setup WNS, ``shift``, SS    +9045.5 ps          +9046.1 ps          +911.3 ps
clock skew                  30.0 ps             25.3 ps             8.3 ps
static IR drop, worst rail  0.19% (VSS)         0.75% (VSS)         1.44% (VDD)
power on the workload, TT   41.09 mW            38.78 mW            206.10 mW, slice
route DRC                   0                   0                   0
==========================  ==================  ==================  ==================

The top's power counts each partition copy with its own run's power. Its slack is timed by the partitions' Liberty
views and so leaves out paths inside them, which flat timing covers.

Against release 1.0
-------------------

=======================================  =======================  =======================
figure                                   run 08 (1.0)             run 12 (1.1)
=======================================  =======================  =======================
bank setup / hold                        +39.3 / +7.9 ps          +45.5 / +8.9 ps
``hdr_pipe`` setup / hold                +60.6 / +11.2 ps         +46.1 / +12.0 ps
top setup / hold                         +91.1 / +12.3 ps         +79.0 / +14.6 ps
flat setup / hold                        +27.7 / +11.7 ps         +36.2 / +12.2 ps
bank / ``hdr_pipe`` / top IR drop        0.51 / 0.76 / 1.44%      0.19 / 0.75 / 1.44%
worst IR path, partition and top         2.20%                    2.19%
bank drop at the default activity        0.69%                    0.42%
start utilization, bank / ``hdr_pipe``   52.4 / 52.0%             52.4 / 52.0%
placed cells, bank / ``hdr_pipe`` / top  12,774 / 30,142 / 5,939  13,268 / 30,895 / 6,281
spare cells, bank / ``hdr_pipe`` / top   none                     400 / 1,216 / 160
least budget margin, flat                5.5 ps (crossbar)        21.3 ps (any port)
clock spread, every register, SS         83.6 ps                  94.9 ps
bank clock skew                          21.7 ps                  30.0 ps
overflow after the tree, by level        0 / 0 / 0                0 / 3 / 0
=======================================  =======================  =======================

Every mission target is at least as good as in release 1.0 except these, each with its cause. ``hdr_pipe``'s setup
and the top's are lower and still well positive. In ``hdr_pipe`` the loss came with the spare clusters, and run 10
found it a change of placement rather than one cluster in the way of a path. The top's flow now holds its side of every
partition port instead of spending the partitions' unused time (run 09), which moves slack from the top's own paths
to its budgets. The bank's clock skew rose from 21.7 to 30.0 ps, at the plan's 30 ps bound, and the clock spread
across the slice from 83.6 to 94.9 ps. With the spare cells alone on the release 1.0 layout the bank's skew rose to
28.2 ps (run 10), so the clusters in the bank's columns take most of it. Sign-off's own clock checks (tree, slew, port
skew of at most 18.1 ps against 50 ps) pass, and flat hold improved. The release 1.0 figure of the bank's
default-activity drop is the project script's reading of the release 1.0 layout (run 11). The overflow that global
route leaves in ``hdr_pipe`` after the tree is given below.

Project checks
--------------

The floorplan check passes at every level, with no global-route overflow at placement. After the clock tree, global
route leaves 3 tracks over in ``hdr_pipe`` (one on M2 and two on M3, at x = 39 to 42 um, y = 28 to 32 um, a few um
west of the spare cluster ``grid2_0``), where release 1.0 had none, and detailed routing clears them with no DRC. ``make flat-timing``, which now
reads the slice's hand-off constraints, meets setup by 36.2 ps at SS and hold by 12.2 ps at FF in ``func``, and by
915.9 ps and 12.2 ps in ``shift``. Every partition port, crossbar, spine, stream and scan alike, is inside its share on
both sides. The least margin is on the top's side of ``u_hdr_pipe/hout_ready`` (518.7 ps of 540 ps) and of
``hin_data[174]`` (521.4 ps of 550 ps). The scan ports' top side took up to 482.0 ps into a bank's ``scan_in`` (650 ps),
464.8 ps out of its ``scan_out`` (600 ps), 411.8 ps into ``hdr_pipe``'s (550 ps) and 388.3 ps on ``scan_en`` (450 ps).
Every boundary keeps at least 75.5 ps of setup slack (from the top into ``hdr_pipe``'s output register, through
``hout_ready``) and 35.8 ps of hold slack; this record first gave 157.7 ps, the least out of a partition. The clock reaches every register of
the slice between 338.1 and 433.0 ps at SS and between 204.2 and 260.8 ps at FF.

``make check-targets`` passes every target: SLVT 0% at every level, the die's aspect ratio 1.218, the start
utilization 52.4% in the bank and 52.0% in ``hdr_pipe``, every pin on its edge in the layout and in the slice's LEF, no
signal above M6 in a partition or M7 at the top, 1,907 of 1,907 reserved M7 tracks blocked and unused in the layout and
free in the LEF, the IR split (2.19% at worst through ``hdr_pipe`` and the top, 1.63% through a bank), and the spare
cells: every type's count as planned, every row within 14.4 um of a spare of each type in the bank, 13.2 um in
``hdr_pipe`` and 101.4 um at the top, and all 1,776 spares where the spares stage placed them, FIRM and dont_touch.
They are 1.7% of the bank's final cell area, 1.8% of ``hdr_pipe``'s and 1.7% of the top's. ``make check-netlist``
shifts every chain (2 of 1,230 in a bank, 4 of 2,728 in ``hdr_pipe``, 236 and 237 at the top), finds no unknown
control output from the fifth cycle of reset, and reads 8 cycles at every bank as candidate A and B over 54 lookups.
``make ir-default-activity`` reads 0.42% on VDD in the bank with its cells at 10.13 mW.

The hand-off has 43 views, a list of spare cells for every level among them. Each level's constraints file of each mode and
corner loaded alone in OpenSTA with the hand-off netlist, SPEF and Liberty, with no unmatched name and no
unconstrained endpoint. The reference pins are the registers nearest each level's mean clock arrival at that corner,
at most 0.004 ps from it.

Every project check failed on its bad inputs: flat timing on the slow boundary and the unresolved port, the targets on
ten cases (the spare cells removed from the bank's port column among them), the hand-off constraints on four, the
default-activity drop on two, the floorplan on the turned macro, and the netlist checks on their three faulty copies.
The reset copy needed a fix before this run: its edit stopped at a hold buffer that now stands between the reset gate
and ``u_input.waiting_q`` (commit 878bddd).

CI ran on a clean clone of the release commit with an empty ``HOME``, beside this run: "13 passed, 0 failed" in
624 s.

The GDS pictures of every level with the spare cells marked (``make spares-picture-LEVEL``) and the plain GDS pictures
(``make gds-picture-LEVEL``) are in ``runs/12/``.

Not run
-------

Dynamic IR drop, power at SS and FF, and the clock arrival across the slice at TT. The GDS files are not bit for bit
the same between builds, since the merge writes its own time stamp, while the DEF, SPEF and netlists are.
