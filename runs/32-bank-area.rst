Run 32: the bank's area and a trial of release 2.2 at placement
==============================================================

Run 32 finds the room for the bank's written refill product (run 28) at its causes and tries the result at
placement. It split release 2.1's bank (run 29's build, commit 20068b2) by unit and kind with ``make area-breakdown``
and the top's spine by layer with ``make spine-tracks``, synthesized the bank with the written refill in a build of its
own, and built the bank and the top with the recoveries of the plan's section *Bank area* through placement, the clock
tree and routing.

Cause
-----

The outline of the bank is sized from its cells at synthesis, with each flip-flop at the size of its scan twin, at 52%
of the rows. Release 2.1's bank takes 1,808.6 um2 so, which fills a core 169.614 um wide on the site grid. The
written refill on release 2.1's RTL synthesizes to 11,312.7 um2 with its macros, 51.9 um2 more, with 2,532 registers
instead of 2,460, so the cells with scan twins come to 1,865.7 um2 (+57.1), and the die to 173.016 um.

Release 2.1's bank by kind (um2, ``make area-breakdown`` on run 29's build):

=============  ==========  ==========  ======  ======  ======  ======  ==========  ==========
stage          registers   logic       gates   repair  hold    spares  clock tree  all cells
=============  ==========  ==========  ======  ======  ======  ======  ==========  ==========
synthesis      718.2       906.4       4.7     0       0       0       0           1,629.3
placement      897.5       902.0       4.7     110.5   0       43.4    0           1,958.2
final          897.5       904.5       4.7     138.0   51.4    43.4    43.8        2,083.2
=============  ==========  ==========  ======  ======  ======  ======  ==========  ==========

and by unit at final:

======================================  ==========  ==========  ======  ======  ==========  ==========
unit                                    registers   logic       repair  hold    clock tree  all cells
======================================  ==========  ==========  ======  ======  ==========  ==========
lookup and compare                      256.6       107.8       32.3    21.9    12.9        433.6
update and refill                       481.2       628.6       62.4    11.0    20.0        1,205.1
sweep                                   35.4        14.5        2.8     0.5     3.4         56.8
request, response and clear             124.3       147.2       38.1    17.8    6.0         334.0
no unit (spares 43.4)                   0           6.4         2.4     0.1     1.5         53.7
======================================  ==========  ==========  ======  ======  ==========  ==========

The update unit holds 1,318 of the 2,460 registers. Repair, hold, spare and clock cells are placed after the
outline is fixed and do not size it.

The top's spine in release 2.1 is 20.358 um wide and 184.896 um long (``make spine-tracks`` on run 29's final
layout). 1,858 nets cross its edges.

=====  ==========  ============  ======  ==================  ==========
layer  direction   tracks along  open    most wires at a cut  use
=====  ==========  ============  ======  ==================  ==========
M3     vertical    565           565     321                 57%
M5     vertical    423           407     275                 68%
M7     vertical    318           205     169                 82%
=====  ==========  ============  ======  ==================  ==========

M7 loses 106 tracks to the DPU's reservation and 7 to straps, M5 16 to straps. At 17.874 um the same M7 wires would
take 93% of the open tracks, and the top overflowed by 3 tracks there after the tree (run 29).

Synthesis aimed at area
-----------------------

The bank with the written refill was synthesized aimed at area, at the highest effort, and with the 5% of extra late
derate that synthesis keeps for the layout taken down to 2% and to none. None is kept.

========================================  ==========  ===========  ===================
synthesis of the written refill           area (um2)  against 2.1  estimated worst slack
========================================  ==========  ===========  ===================
as in release 2.1                         11,312.7    +51.9        -31.3 ps
aimed at area                             11,309.4    +48.5        -45.1 ps
highest effort                            11,302.9    +42.0        -58.4 ps
extra derate 2%                           11,304.7    +43.8        -88.4 ps
no extra derate                           11,284.7    +23.8        -58.5 ps
no extra derate, highest effort           11,266.6    +5.7         -78.4 ps
========================================  ==========  ===========  ===================

The registers stay at 2,532 in each, so the scan twins add 5.3 um2 to every row. The best saves 46 um2 of the 57 and
costs about 47 ps of estimated slack.

Trial
-----

The recoveries of the plan (commit e898d27): the counter word in one cycle without ``s4_c`` and ``s4_count``, the
meter time from ``s2_last``, and the burst codes in s3. Synthesis gives 11,249.1 um2 with 2,314 registers, and
1,786.2 um2 of cells with scan twins, 22.4 um2 under release 2.1.

====================================================  ==============  ==============
figure                                                release 2.1     trial
====================================================  ==============  ==============
registers                                             2,460           2,314
cells at synthesis (um2)                              1,629.3         1,617.5
cells with scan twins at synthesis (um2)              1,808.6         1,786.2
bank die                                              171.774 um      171.342 um
update unit: registers / logic at synthesis (um2)     385.2 / 633.7   341.9 / 675.5
cells at final (um2)                                  2,083.2         2,057.4
repair / hold / clock tree at final (um2)             138.0 / 51.4 /  128.1 / 56.1 /
                                                      43.8            45.3
utilization at final                                  60.3%           60.3%
bank, setup at placement (SS)                         +23.3 ps        +32.4 ps
bank, global-route overflow at placement / after tree none            none
spine                                                 20.358 um       21.222 um
top, setup at placement (SS)                          +17.1 ps        +11.0 ps
top, global-route overflow at placement / after tree  none            none
====================================================  ==============  ==============

Paths of the update unit at SS in the bank's final layout, from the flow's timing with ``scan_en`` held low:

=========================================  ============  ============
path                                       release 2.1   trial
=========================================  ============  ============
refill, s2 to s3                           +27.6 ps      +10.3 ps
meter loop, ``result_m`` to ``s4_m``       +53.1 ps      +77.0 ps
meter loop, ``s4_m`` to ``result_m``       +98.2 ps      +70.2 ps
counter, to ``s4_c``                       +318.6 ps
counter, ``s4_c`` to ``result_c``          +133.7 ps
counter loop, ``result_c`` to ``result_c``               +108.0 ps
burst codes to ``s4_m``                    +243.4 ps     +145.1 ps
=========================================  ============  ============

The refill product is the bank's worst path: the written rows and levels are slower than synthesis's own operator by
17 ps. The bench passed at the RTL (15 runs, 8 lookup cycles at every bank), and sign-off's ``rtl`` check proved every
register, output and macro input of the trial's bank (2,339 registers' next states, 154 outputs and 973 macro inputs)
with none left to random cycles.

Not run here: a whole sign-off of any level, the netlists' bench, coverage and mutants. Those are in run 33.
