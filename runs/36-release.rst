Run 36: release 2.3
===================

Run 36 is the release run of release 2.3, commit 35e3b38: one ``make signoff`` from a clean clone of that commit, with
``build/`` a link to an empty folder, in a folder where the sign-off command's lock check applies. It built every
level from the RTL to GDS with its hand-off views, signed off ``rule_bank_1g2``, ``hdr_pipe_1g2`` and
``upf_slice_1g2``, ran the project's checks and ran each check on its bad inputs. It took 68 minutes and ended with
"21 passed, 2 failed".

=============================================  =========  ========
step                                           verdict    time (s)
=============================================  =========  ========
``make handoff``                               PASS       640
sign-off of ``rule_bank_1g2``                  PASS       402
sign-off of ``hdr_pipe_1g2``                   PASS       1674
sign-off of ``upf_slice_1g2``                  PASS       885
floorplan checks, three levels                 PASS       3
``make flat-timing``                           PASS       20
``make check-targets``                         PASS       5
``make check-netlist``                         PASS       26
``make ir-default-activity``                   FAIL       2
``make check-refill``                          PASS       125
bad input of the floorplan check               PASS       1
bad inputs of flat timing                      PASS       13
bad inputs of the target check                 PASS       24
bad inputs of the hand-off constraints         PASS       54
bad inputs of the bank's drop estimate         FAIL       2
bad inputs of the area breakdown               PASS       22
bad inputs of the clock tree report            PASS       7
bad input of the refill check                  PASS       151
bad inputs of the scan, reset and latency      PASS       18
checks
=============================================  =========  ========

All three levels gave SIGNOFF PASS with their lock and record checks (29, 29 and 30 checks passed), and every
``final.def`` equals run 35's bit for bit. The bank's ``rtl`` check proved its 154 outputs, 2,340 next states and 973
macro inputs, so no compare point of any level rests on random cycles. ``make check-targets`` held the bank to
37.856 mW, ``hdr_pipe`` to 45.490 mW, the slice to 200.627 mW and the top's own cells to 3.712 mW, each at most release
2.1's figure, with the slice's report counting both partitions' own runs, and the bank to 171.342 x 92.340 um. The
static drop adds up to 2.44% through ``hdr_pipe`` and the top and 1.67% through a bank and the top. The sign-off
reports are in ``runs/signoff/`` (``rule_bank_1g2.txt``, ``hdr_pipe_1g2.txt``, ``upf_slice_1g2.txt``).

The failed step is the project's estimate of the bank's static drop with every cell at the timer's default activity:

::

    rule_bank final layout at TT 0.70 V: cells 19.40 mW at the default activity, 7 memories
    FAIL  rule_bank VDD static drop 1.50% (10.50 mV) at (20.55, 59.67) um in column 19.82 to 36.13 um, at remap2569, share 1.0%
    FAIL  rule_bank VSS static drop 1.53% (10.69 mV) at (20.55, 59.40) um in column 19.82 to 36.13 um, at remap2569, share 1.0%

Release 2.1's bank read 0.48% and 0.49% (run 29). The timer starts every input at 0.1 transitions a
cycle and adds up densities through each gate, and the written product's rows of XOR gates carry them to 2.5e10
transitions a second on ``remap2569``'s output (21 a cycle) and 4.3e10 on ``_20288_``'s (36 a cycle), which no
cycle-based activity reaches: a net of a zero-delay run changes at most once a cycle. The hot columns, 19.82 to 36.13
um and 73.66 to 82.30 um, hold those rows. Sign-off's ``ir`` check, on the workload's activity, reads 0.15% on VDD
and 0.15% on VSS. The bad-input step removes the action column's VDD straps and sees the check fail as it must, but it
also expects the VSS drop to pass, which the same hot columns now prevent. The estimate is left as it is, and both
steps stand in ``tb/pending``.

``make power-corners`` and ``make power-banks`` on this build estimate the slice at 184.6 mW at SS, 190.5 mW at TT and
200.2 mW at FF from one bank's traffic, and the four bank instances at 147.9 mW from their own traffic against
140.7 mW as four copies of ``u_bank0`` (35.17 to 38.80 mW, 10.3% apart). ``.ci/run`` passed on a clean clone of
commit 924543c, this release with run 35's record, with an empty HOME: "14 passed, 0 failed" in 1,052 s, beside this
run.
