Run 08: release 1.0
===================

Run 08 is the sign-off of release 1.0, commit f6f6fb9. It is one ``make signoff`` from a clean checkout of that
commit, with ``build/`` a link to an empty folder, run end to end: ``make handoff`` builds every level from the RTL to
GDS, the sign-off command judges ``rule_bank``, ``hdr_pipe`` and the top in turn, and the project's own checks follow.
The run took 2,055 s (34 minutes) and ended with "10 passed, 0 failed".

==============================  =========  ==========
step                            verdict    time (s)
==============================  =========  ==========
``make handoff``                PASS       313
sign-off of ``rule_bank``       PASS       249
sign-off of ``hdr_pipe``        PASS       806
sign-off of ``upf_slice``       PASS       646
floorplan check, ``rule_bank``  PASS       0
floorplan check, ``hdr_pipe``   PASS       1
floorplan check, ``upf_slice``  PASS       0
``make flat-timing``            PASS       20
``make check-targets``          PASS       2
``make check-netlist``          PASS       18
==============================  =========  ==========

The sign-off excerpts of every level are in ``runs/signoff/`` and their main figures in ``runs/signoff.csv``, whose
record check each level passed.

Sign-off
--------

==========================  ==================  ==================  ==================
figure                      ``rule_bank``       ``hdr_pipe``        ``upf_slice``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
checks passed               29                  29                  30
die (um)                    169.938 x 92.340    183.978 x 96.120    366.066 x 300.510
synthesized cells           10,450              24,151              3,202
placed cells                12,774              30,142              5,939
setup WNS, ``func``, SS     +39.3 ps            +60.6 ps            +91.1 ps
hold WNS, ``func``, FF      +7.9 ps             +11.2 ps            +12.3 ps
setup WNS, ``shift``, SS    +9039.3 ps          +9060.6 ps          +904.6 ps
clock skew                  21.7 ps             21.7 ps             16.1 ps
static IR drop, worst rail  0.51% (VDD)         0.76% (VDD)         1.44% (VDD)
power on the workload, TT   41.11 mW            38.92 mW            206.06 mW, slice
route DRC                   0                   0                   0
==========================  ==================  ==================  ==================

The top's power counts each partition copy with its own run's power. Its slack is timed by the partitions' Liberty
views and so leaves out paths inside them, which flat timing covers.

Project checks
--------------

The floorplan check passes at every level, with no global-route overflow at placement. ``make flat-timing`` meets
setup by 27.7 ps at SS and hold by 11.7 ps at FF in ``func``, and by 901.2 ps and 11.7 ps in ``shift``. Every crossbar
and spine port is inside its share on both sides, with the least margin on the top's side of ``u_hdr_pipe/req_valid``
(694.5 ps of 700 ps) and of ``u_bank1/rsp_src[0]`` (621.0 ps of 650 ps). The stream ports, which it reports together
with the scan ports and does not judge, also keep their shares when the two are read apart from the same run's
netlists (the top's side took 534.5 ps of 550 ps on ``hin_data[482]`` and 613.4 ps of 640 ps on ``hout_data[338]``),
and ``hdr_pipe``'s scan ports' top side reads up to 454.1 ps at the functional clock against 450 ps. The banks' scan
ports, in the same run, read 502.3 to 590.4 ps into ``scan_in`` and 499.0 to 536.4 ps out of ``scan_out``, which this
record first left out; run 09 gives them and the budgets derived from them. The shift period covers both. Every
boundary keeps at least 90.2 ps of setup slack and 34.5 ps of hold slack, so the top's tree was left as it is. The
clock reaches every register of the slice between 340.8 and 424.5 ps at SS (83.6 ps) and between 209.0 and 257.8 ps at
FF (48.8 ps). ``make check-targets`` passes every target: SLVT 0% at every level, the die's aspect ratio 1.218, the
start utilization 52.4% in the bank and 52.0% in ``hdr_pipe``, every pin on its edge in the layout and in the slice's
LEF, no signal above M6 in a partition or M7 at the top, 1,907 of 1,907 reserved M7 tracks blocked and unused in the
layout and free in the LEF, and the IR split (2.20% at worst through ``hdr_pipe`` and the top, 1.95% through a bank).
``make check-netlist`` shifts every chain (2 of 1,230 in a bank, 4 of 2,728 in ``hdr_pipe``, 236 and 237 at the top),
finds no unknown control output from the fifth cycle of reset, and reads 8 cycles at every bank as candidate A and B
over 54 lookups.

The partitions' layouts are those of run 07 bit for bit (``final.def`` and ``final.spef`` of a clean build of commit
626b753), since only comments and the top's settings changed after it. The first clean run of this kind, at commit
6f6d65c, passed sign-off at every level and every check but the top's floorplan check, which found one M5 edge over
in global route at placement, beside the arbiters in the spine. The top now holds back 10% of M5 and above instead
of 15% (commit e52e878).

CI ran on a clean clone of the release commit with an empty ``HOME``: "13 passed, 0 failed" in 591 s.

The top's picture of the merged GDS (``make gds-picture-upf_slice``), its routed picture (``make
route-upf_slice``) and its congestion maps at placement and after the tree (``make congestion-map-upf_slice``) are
in ``runs/08/``. The partitions' pictures are those of ``runs/07/``.

Not run
-------

Dynamic IR drop, power at SS and FF, and the clock arrival across the slice at TT. The GDS files are not bit for bit
the same between builds, since the merge writes its own time stamp, while the DEF, SPEF and netlists are.
