First synthesis of every level
==============================

Commit 7bf9c6f, ``make synth``, slow corner (SS, 0.63 V, 100 C), LVT and RVT, two slots a bucket. Cells are
counted as synthesis wrote them, before scan flops, taps and repair.

=============  ==========  =======  ======  ===============================
level          estimate    cells    flops   synthesis slack estimate (ps)
=============  ==========  =======  ======  ===============================
``rule_bank``  19,000      10,884   2,205   +3
``hdr_pipe``   22,000      24,156   10,910  +8
``upf_slice``  13,000      3,192    946     -7 (partition pins by guess)
=============  ==========  =======  ======  ===============================

With four banks the slice came to about 70,900 cells against the plan's 111,000. The bank came to about half of its
estimate and the top to a quarter, because the top holds little more than the crossbar and the registers live in
``hdr_pipe``. This decided the slots per bucket. Four slots come
nearer the planned size than two, so ``SLOTS`` became 4 (run 04). The estimate in the plan is corrected rather than
padded.
