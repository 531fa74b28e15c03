Run 17: release 1.2
===================

Run 17 is the sign-off of release 1.2, commit 8b5eb81. It is one ``make signoff`` from a clean clone of that commit,
with ``build/`` a link to an empty folder, run end to end with only the tools' paths in the environment. It rebuilt
release 1.1's three levels from the RTL to GDS, applied the patch to a copy of the design and synthesized it as the
reference, ran the ECO stage on ``hdr_pipe``, proved the ECO's netlist, wrote the released design's hand-off, signed off
``rule_bank``, ``hdr_pipe`` after the ECO and the top with it, and ran the project's checks on the released design
with their bad inputs. The run took 2,647 s (44 minutes) and ended with "25 passed, 0 failed".

=============================================  =========  ========
step                                           verdict    time (s)
=============================================  =========  ========
build: release 1.1, the ECO, patched reference PASS       337
``make eco-eq``                                PASS       9
``make handoff``                               PASS       110
sign-off of ``rule_bank``                      PASS       266
sign-off of ``hdr_pipe`` after the ECO         PASS       752
sign-off of ``upf_slice`` with it              PASS       584
floorplan checks, three levels                 PASS       1
``make release-flat-timing``                   PASS       12
``make release-check-targets``                 PASS       3
``make release-check-netlist``                 PASS       14
``make release-ir-default-activity``           PASS       3
``make eco-mutants``                           PASS       361
bad input of the equivalence check             PASS       55
bad input of the patched copy                  PASS       0
bad inputs of the mutant check                 PASS       48
bad inputs of the other checks (eight steps)   PASS       92
=============================================  =========  ========

Every ``final.def``, ``final.spef`` and ``final.v`` of release 1.1 that this run built equals run 12's bit for bit, and
so do the ECO's DEF, SPEF and netlist and the patched RTL's netlist the ones of run 15. The sign-off excerpts are in
``runs/signoff/`` (``rule_bank.txt``, ``hdr_pipe_eco.txt``, ``upf_slice_eco.txt``), and each level passed its record
check against ``runs/signoff.csv``.

Sign-off
--------

==========================  ==================  ==================  ==================
figure                      ``rule_bank``       ``hdr_pipe_eco``    ``upf_slice_eco``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
checks passed               29                  30                  31
synthesized cells           10,450              24,230, patched     3,198
placed cells                13,268              30,895              6,281
setup WNS, ``func``, SS     +45.5 ps            +46.1 ps            +79.0 ps
hold WNS, ``func``, FF      +8.9 ps             +12.0 ps            +14.6 ps
setup WNS, ``shift``, SS    +9045.5 ps          +9046.1 ps          +911.3 ps
clock skew                  30.0 ps             25.3 ps             8.3 ps
static IR drop, worst rail  0.19%               0.75%               1.44%
power on the workload, TT   41.09 mW            38.78 mW            206.11 mW, slice
frozen, against release     not frozen          7 of 7: ports,      4 of 4: ports,
1.1                                             pins, pin order,    netlist, clock
                                                outline, placement, tree, logic
                                                clock tree, base
                                                layers
cells added, removed,       not measured        0, 0, 0, 0          0, 0, 0, not
resized, moved                                                      measured
nets rerouted               not measured        24, bound 24        not measured
coverage, lines / branches  100% / 100%         100% / 100%         100% / 100%
mutants, all / control      29 of 30, 15 of 20  30 of 30, 19 of 20  30 of 30, 18 of 20
==========================  ==================  ==================  ==================

Lines of the top's run:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 30 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS upf_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's ``[frozen]`` table holds it to release 1.1's routed netlist, since the frozen check refuses a start layout
that equals the final one, and the top's layout is a copy of release 1.1's (the DEFs are equal byte for byte).

The project's checks
--------------------

``make release-flat-timing`` times the three levels flat with the ECO's ``hdr_pipe``: +36.2 ps of setup at SS and
+12.2 ps of hold at FF in ``func``, +915.9 ps and +12.2 ps in ``shift``, every partition port inside its share on both
sides with the least margin 21.3 ps (the top's side of ``hout_ready``), and every boundary at least 75.5 ps of setup and
35.8 ps of hold slack, all as in release 1.1. ``make release-check-netlist`` shifts 5,520 bits through the slice's 16
chains and every level's own, finds no unknown control output from cycle 5 of reset, and times 8 cycles at every bank
as candidate A and B (54 lookups) on the ECO's netlists. ``make release-check-targets`` passes every target, with
1,206 of 1,216 spares left in ``hdr_pipe`` and every row within 13.2 um of a free spare of each kind.
``make eco-mutants`` kills all 11 mutants of the change, release 1.1's RTL among them, and every bad input fails its
check.

Not run: a whole sign-off of release 1.1's ``hdr_pipe`` and top, which release 1.2 replaces (run 12 signed them off,
and their layouts here equal run 12's).
