Run 24: release 2.0
===================

Run 24 is the sign-off of release 2.0, commit a9094d0. It is one ``make signoff`` from a clean clone of that commit,
with ``build/`` a link to an empty folder, in a folder where the sign-off command's lock check applies. It built every
level from the RTL to GDS with its hand-off views, signed off ``rule_bank_1g2``, ``hdr_pipe_1g2`` and
``upf_slice_1g2``, ran the project's checks and made each check fail on its bad inputs. The run took 4,157 s
(69 minutes) and ended with "19 passed, 0 failed".

=============================================  =========  ========
step                                           verdict    time (s)
=============================================  =========  ========
``make handoff``                               PASS       740
sign-off of ``rule_bank_1g2``                  PASS       397
sign-off of ``hdr_pipe_1g2``                   PASS       1563
sign-off of ``upf_slice_1g2``                  PASS       1215
floorplan checks, three levels                 PASS       4
``make flat-timing``                           PASS       31
``make check-targets``                         PASS       9
``make check-netlist``                         PASS       33
``make ir-default-activity``                   PASS       3
bad inputs of the floorplan and flat timing    PASS       22
bad inputs of the target check                 PASS       33
bad inputs of the hand-off constraints and     PASS       89
the bank's drop
bad inputs of the scan, reset and latency      PASS       18
checks
=============================================  =========  ========

Every ``final.v``, ``final.def`` and ``final.spef`` of the three levels equals run 22's and run 23's bit for bit, so
the figures of run 22 are release 2.0's. Each level passed its lock check against the locked bench and limits, and
its record check against ``runs/signoff.csv``. The sign-off reports of this run are in ``runs/signoff/``
(``rule_bank_1g2.txt``, ``hdr_pipe_1g2.txt``, ``upf_slice_1g2.txt``).

=========================  =================  =================  =================
figure                     ``rule_bank``      ``hdr_pipe``       ``upf_slice``
=========================  =================  =================  =================
verdict                    SIGNOFF PASS (29)  SIGNOFF PASS (29)  SIGNOFF PASS (30)
setup slack, SS            +17.8 ps           +5.5 ps            +12.9 ps
hold slack, FF             +10.2 ps           +10.3 ps           +7.1 ps
static IR drop             0.19%              0.94%              1.72%
power at TT                49.6 mW            47.4 mW            249.5 mW
=========================  =================  =================  =================

``make flat-timing`` passed with +7.2 ps of setup at SS and +10.2 ps of hold at FF, and every partition port within
its share on both sides. ``.ci/run`` passed on a clean clone of the same commit with an empty ``HOME``, run beside
this run: 13 passed, 0 failed in 890 s.
