Run 34: release 2.2
===================

Run 34 is the release run of release 2.2, commit bfa314a: one ``make signoff`` from a clean clone of that commit, with
``build/`` a link to an empty folder, in a folder where the sign-off command's lock check applies. Release 2.2 keeps
release 2.1's design (run 33 gives why), so the run built every level from the RTL to GDS with its hand-off views,
signed off ``rule_bank_1g2``, ``hdr_pipe_1g2`` and ``upf_slice_1g2``, ran the project's checks, the written refill's
check among them, and ran each check on its bad inputs. It took 72 minutes and ended with "22 passed, 0 failed".

=============================================  =========  ========
step                                           verdict    time (s)
=============================================  =========  ========
``make handoff``                               PASS       712
sign-off of ``rule_bank_1g2``                  PASS       380
sign-off of ``hdr_pipe_1g2``                   PASS       1564
sign-off of ``upf_slice_1g2``                  PASS       1119
floorplan checks, three levels                 PASS       3
``make flat-timing``                           PASS       23
``make check-targets``                         PASS       7
``make check-netlist``                         PASS       27
``make ir-default-activity``                   PASS       2
``make check-refill``                          PASS       153
bad input of the floorplan check               PASS       0
bad inputs of flat timing                      PASS       25
bad inputs of the target check                 PASS       40
bad inputs of the hand-off constraints and     PASS       89
the bank's drop
bad inputs of the area breakdown               PASS       33
bad input of the refill check                  PASS       146
bad inputs of the scan, reset and latency      PASS       16
checks
=============================================  =========  ========

All three levels gave SIGNOFF PASS with their lock and record checks (29, 29 and 30 checks passed), and every
``final.def`` equals run 29's bit for bit, so release 2.2's figures are release 2.1's. ``make check-targets`` held
every level to release 2.1's power: the bank at 37.956 mW, ``hdr_pipe`` at 45.490 mW, the slice at 201.032 mW and the
top's own cells at 3.720 mW, each at most its limit, and the bank's die at release 2.1's 171.774 x 92.340 um. ``make
check-refill`` found no difference between the written refill and the bank's multiplication over 4,299,317,248 input
sets, and with one row shifted 4,863,312. The sign-off reports are in ``runs/signoff/`` (``rule_bank_1g2.txt``,
``hdr_pipe_1g2.txt``, ``upf_slice_1g2.txt``). ``.ci/run`` passed on a clean clone of commit bfa314a with an empty
``HOME``, run beside this run: 14 passed, 0 failed in 893 s.
