Run 28: full equivalence proof of the refill product and the outer sum
======================================================================

Release 2.0 passed the sign-off check ``rtl`` at both partitions, but not by proof alone. In run 24 the check left 84
of 8,526 compare points of the bank (every bit of ``u_update.s3_refill_c`` and ``u_update.s3_refill_p``) and 2 of
34,676 of ``hdr_pipe`` (``u_back.u_result.outer_sum[14]`` and ``[16]``) undecided, and passed them on 64 random runs
of 20,000 cycles. Run 28 rebuilt both partitions of release 2.0 (commit a9094d0) with the changes of commits 316374d
and 596d9ea, in a build of their own, to their final layouts and ran the checks ``rtl``, ``equiv``, ``size``,
``structure``, ``slack`` and ``bench`` of the sign-off command on them, with the project's own equivalence check
(``make eq-rule_bank``, ``make eq-hdr_pipe``).

Cause
-----

The check builds its reference from the RTL with a product of AND rows and an adder tree of its own, and spends a
bounded effort on each point. Synthesis built the refill product ``rate * ticks`` of each meter half as one operator, as its
estimate report listed it four times::

    55.4   121.682   754.746  21 bits, sum of product 20 x 12 in digits of radix 4, for speed

A product in radix-4 digits shares no inner node with one in AND rows, so nothing of the tree could be paired and
every product bit stayed open. The outer header sum of ``hdr_pipe`` adds five header words and the constant 0x4011.
Synthesis moved the constant from the first addition (``res_outer_length + 19'h04011``) to the end of the gathered
sum and built all of it as one tree (``19 bits, sum of 5 rows, for speed``), with the constant's bits folded into its
columns. The undecided bits are bit 14, the constant's top bit, and bit 16, where its carries end. The same sum built
on its own was proved, so the open points come from the tree that the timing of the full partition shaped. No
register was moved: both registers are kept under their names (``stages/ladder.txt``).

Fix
---

The refill now takes the rate's radix-4 digits (times one, times two, and a sign that is clear for a digit of 0) from
registers ``s2_digits_c`` and ``s2_digits_p``, loaded in s2 from the rate in s1 beside the ticks. The seven rows and
the carry-save levels down to three rows are written out, and synthesis builds only the last three-row sum. The
outer sum writes its two carry-save levels down to three rows, with the constant as a row. Synthesis keeps written
logic as it stands, so the check pairs every node with the reference. The meter loop keeps its two cycles and the
lookup its eight. The new refill equals the old one for every rate and tick count (all 2^32 pairs, with the overrun
flag clear, and a sample with it set), and the new ``hp_result`` was proved equal to the old one register by
register.

Results
-------

Run 24 is release 2.0 (commit a9094d0), run 28 is release 2.0 with commits 316374d and 596d9ea. Synthesis figures are by ideal clocks, before
repair.

=====================================  ======================  ======================  ======================  ======================
figure                                 ``rule_bank``, run 24   ``rule_bank``, run 28   ``hdr_pipe``, run 24    ``hdr_pipe``, run 28
=====================================  ======================  ======================  ======================  ======================
``rtl`` compare points proved          8,442 of 8,526          8,741 of 8,741          34,674 of 34,676        34,685 of 34,685
``rtl`` registers proved               2,395 of 2,479          2,550 of 2,550          10,968 of 10,970        10,979 of 10,979
``equiv``                              PASS                    PASS                    PASS                    PASS
``make eq-LEVEL``                      not recorded            equivalent              not recorded            equivalent
synthesis cells                        11,219                  11,582                  24,274                  24,262
synthesis registers                    2,460                   2,532                   10,912                  10,912
synthesis area (um2)                   11,252.3                11,308.4                10,534.0                10,532.5
synthesis worst slack (ps)             -34.0                   -21.1                   -127.1                  -122.2
synthesis TNS (ps)                     -270.5                  -92.6                   -25,428.7               -17,382.7
worst slack into the rebuilt sum (ps)  -13.1                   -21.1                   +5.1                    +25.8
sign-off setup, SS (ps)                +17.8                   +19.7                   +5.5                    +17.0
sign-off hold, FF (ps)                 +10.2                   +10.7                   +10.3                   +6.8
die (um)                               171.612 x 92.340        172.908 x 92.340        184.356 x 96.120        184.302 x 96.120
=====================================  ======================  ======================  ======================  ======================

The bench passed all 15 runs at both levels with the figures of run 24 (13,913 cycles, 2 cycles a header, 8 lookup
cycles at every bank). The refill registers take their latest path 8 ps later than in run 24, while the worst slack
and TNS of the bank are better, because the memory address path of the bank was drawn anew. The bank's rows grow
with its cell area, so its outline is 1.296 um wider, and the top's spine between the banks narrows from 20.682 to
18.090 um, above its minimum of 18 um.

Not run: a whole sign-off of either partition (its record check will see the bank's synthesized cells 3.2% above
``runs/signoff.csv``), gatesim, coverage and mutants, the top's layout with the new abstracts, and flat timing.

Release 2.1 keeps ``hdr_pipe``'s outer sum of this run and release 2.0's refill product in the bank. With the power
recoveries the written refill made the bank 173.016 um wide, and the two banks left the top a spine of 17.874 um,
whose global route after the tree kept 2 to 3 tracks over, where 869 nets must cross about 905 tracks (run 29).
