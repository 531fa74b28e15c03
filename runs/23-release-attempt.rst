Run 23: the first release run of release 2.0
============================================

Run 23 was ``make signoff`` from a clean clone of commit 57b8647, with ``build/`` a link to an empty folder. It built
every level from the RTL to GDS, signed off all three, and passed the project's checks, but two bad inputs did not
fail as their steps expect, so 17 of its 19 steps passed and the run did not make a release.

=============================================  =========  ========
step                                           verdict    time (s)
=============================================  =========  ========
``make handoff``                               PASS       717
sign-off of ``rule_bank_1g2``                  PASS       374
sign-off of ``hdr_pipe_1g2``                   PASS       1738
sign-off of ``upf_slice_1g2``                  PASS       1274
floorplan checks, three levels                 PASS       4
``make flat-timing``                           PASS       31
``make check-targets``                         PASS       8
``make check-netlist``                         PASS       34
``make ir-default-activity``                   PASS       3
bad inputs of the floorplan and flat timing    PASS       21
bad inputs of the target check                 FAIL       13
bad inputs of the hand-off constraints and     PASS       97
the bank's drop
bad input of the scan check                    PASS       5
bad input of the reset check                   FAIL       2
bad input of the latency check                 PASS       7
=============================================  =========  ========

The reset case ties off the reset input of the gate in front of ``u_input.waiting_q``. At 2.0 the reset reaches that
gate, an AND2, on pin B, and pin A carries the wait logic, so the case's edit found no reset and refused to run:

.. code-block:: text

    netlist_edit: _37806_.A comes from None, not a reset register
    netlist reset upf_slice on tests/cases/netlist_reset_missing.txt: FAIL, the case does not apply

With pin B tied the check fails as it should, since the slice never becomes ready. Two expected messages of the
target check's spare cases named the row of the farthest free spare at release 1.2's coordinates (x = 170.6 um in
the bank, y = 47.9 um in ``hdr_pipe``), while the check reported 170.5 um and 47.1 um and failed as intended. The
expected messages now allow the bank's narrower outline and ``hdr_pipe``'s rows (commit a9094d0), and every bad
input of the target check fails as expected.

Every ``final.v``, ``final.def`` and ``final.spef`` of the three levels equalled run 22's bit for bit, and each level
passed its record check against ``runs/signoff.csv``. From the clone's folder the sign-off command's lock check had
nothing to compare and was not applicable, so the release run is made from a folder where it applies.
