Run 16: the first release run of release 1.2
============================================

Run 16 was ``make signoff`` from a clean clone of commit 3148b0c, with ``build/`` a link to an empty folder. It rebuilt
release 1.1's databases, applied the ECO and signed off every level, and 23 of its 24 steps passed. The bad input of
the equivalence check failed, so the run did not make a release.

=======================================  =========  ========
step                                     verdict    time (s)
=======================================  =========  ========
build: release 1.1, the ECO, synthesis   PASS       308
of the patched RTL
``make eco-eq``                          PASS       8
``make handoff``                         PASS       94
sign-off of ``rule_bank``                PASS       227
sign-off of ``hdr_pipe`` after the ECO   PASS       788
sign-off of ``upf_slice`` with it        PASS       798
project checks, mutants, bad inputs      PASS       17 steps
bad input of the equivalence check       FAIL       559
=======================================  =========  ========

The case checked release 1.1's netlist against the patched RTL and expected the checker to find them unequal, as it
had in 4 minutes on the working build. Here it gave no answer:

.. code-block:: text

    diagnosis: no trace: runs made paired registers differ, but no port showed it; 81 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

The case's recipe could not have passed on any answer either: its test of the exit status stood after the recipe's own
``exit``, so that make stopped on the checker's non-zero status. Commit 8b5eb81 replaced the case with a copy of the
ECO's netlist in which one input of the low PDU type gate reads the flop's inverted output. The checker finds that
copy unequal to the patched RTL in 54 s, the same in each of two runs, and only that answer passes the case.

Every level reached SIGNOFF PASS, with the figures that run 17 repeats, and every ``final.def``, ``final.spef`` and
``final.v`` of release 1.1 and of the ECO equalled the working build's, which run 12's layouts had been copied into,
bit for bit. From the clone's folder the sign-off command's lock check had nothing to compare and was not
applicable; run 17 ran from a folder where it applies.
