Run 31: release 2.1's release run, every step passed
====================================================

Run 30, the release run of release 2.1, ended with two failed bad inputs, which commit 76c82cb fixed afterwards, so no
commit of release 2.1 had a ``make signoff`` that passed every step. Run 31 is one ``make signoff`` from a clean clone
of commit 597e717 (release 2.1's design, 20068b2, with the bad inputs of 76c82cb and run 30's record), with ``build/``
a link to an empty folder, in a folder where the sign-off command's lock check applies. It took 70 minutes and ended
with "19 passed, 0 failed".

=============================================  =========  ========
step                                           verdict    time (s)
=============================================  =========  ========
``make handoff``                               PASS       726
sign-off of ``rule_bank_1g2``                  PASS       533
sign-off of ``hdr_pipe_1g2``                   PASS       1614
sign-off of ``upf_slice_1g2``                  PASS       1126
floorplan checks, three levels                 PASS       2
``make flat-timing``                           PASS       21
``make check-targets``                         PASS       6
``make check-netlist``                         PASS       27
``make ir-default-activity``                   PASS       3
bad input of the floorplan check               PASS       1
bad inputs of flat timing                      PASS       17
bad inputs of the target check                 PASS       31
bad inputs of the hand-off constraints and     PASS       66
the bank's drop
bad inputs of the scan, reset and latency      PASS       16
checks
=============================================  =========  ========

The three levels gave SIGNOFF PASS with their lock and record checks (29, 29 and 30 checks passed), and every
``final.def`` equals run 29's and run 30's bit for bit, so the figures of release 2.1 stand as run 29 gives them.
Release 2.1's release run is therefore run 31, at commit 597e717, beside run 30 at commit 20068b2.
