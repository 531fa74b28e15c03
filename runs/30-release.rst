Run 30: release 2.1
===================

Run 30 is the release run of release 2.1, commit 20068b2: one ``make signoff`` from a clean clone of that commit, with
``build/`` a link to an empty folder, in a folder where the sign-off command's lock check applies. It built every level
from the RTL to GDS with its hand-off views, signed off ``rule_bank_1g2``, ``hdr_pipe_1g2`` and ``upf_slice_1g2``, ran
the project's checks and ran each check on its bad inputs. The run took 71 minutes and ended with "17 passed,
2 failed".

=============================================  =========  ========
step                                           verdict    time (s)
=============================================  =========  ========
``make handoff``                               PASS       781
sign-off of ``rule_bank_1g2``                  PASS       380
sign-off of ``hdr_pipe_1g2``                   PASS       1644
sign-off of ``upf_slice_1g2``                  PASS       1232
floorplan checks, three levels                 PASS       5
``make flat-timing``                           PASS       29
``make check-targets``                         PASS       9
``make check-netlist``                         PASS       35
``make ir-default-activity``                   PASS       4
bad input of the floorplan check               PASS       0
bad inputs of flat timing                      FAIL       22
bad inputs of the target check                 PASS       35
bad inputs of the hand-off constraints and     PASS       96
the bank's drop
bad inputs of the scan and latency checks      PASS       14
bad input of the reset check                   FAIL       1
=============================================  =========  ========

All three levels gave SIGNOFF PASS with their lock and record checks (29, 29 and 30 checks passed), and every check
of the project's own passed on the build. Every ``final.def`` equals run 29's bit for bit, so run 29's figures are
release 2.1's, and the top's whole sign-off confirms the figures that run 29 took after the top's last ECO change:
setup +16.3 ps, hold +9.4 ps, 201.03 mW for the slice, skew 28.3 ps and a static drop of 1.52%. The sign-off reports
are in ``runs/signoff/`` (``rule_bank_1g2.txt``, ``hdr_pipe_1g2.txt``, ``upf_slice_1g2.txt``).

The two failed steps are bad inputs that did not fail the way their expectations say, not checks that failed on the
design:

- ``flat_port_unresolved.tcl`` moves a gate inside ``u_bank3`` onto its ``req_valid`` port. The check failed the port's
  resolution as it must, and also flat setup at -2.0 ps, because the moved gate now drives from the port's wire. The
  case allowed one failure only. It now allows the setup failure that the edit itself causes (commit 76c82cb).
- ``netlist_reset_missing.txt`` named pin B of the gate in front of ``u_input.waiting_q``, which in release 2.1's
  netlist no longer comes from the reset register. The case now names pin A, which does, and the reset check fails on
  it with its own verdict: ``hin_ready`` unknown, the slice never ready (commit 76c82cb).

Both cases were run again on run 29's build, bit for bit the same as this run's, and failed the checks as they must.
The release run was not repeated. ``.ci/run`` passed on a clean clone of commit 20068b2 with an empty ``HOME``, run
beside this run: 13 passed, 0 failed in 939 s.
