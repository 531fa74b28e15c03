Run 11: the bank's power grid by column
=======================================

Design review B2 found the bank's static drop at 1.04% of VDD, against its 1% share, with every cell at the default
activity. The worst point lay in the action column, which had one full-height M5 pair, because the platform's pattern
puts M5 pairs on one 5.4 um pitch across the core and the pairs that fall in the macros' halos feed nothing.

A script of the project's own, ``make ir-default-activity``, now measures the bank's drop at the default activity. It
reads the final layout and SPEF at TT, leaves the activity at the timer's default (inputs 0.1 a cycle, propagated),
gives each memory its Liberty power plus the 2.5 mW of the limits, and feeds the grid at the bank's M6 pins. It did
not reproduce the review's figure. On the release 1.0 bank it reads 0.69% on VDD and 0.62% on VSS with 8.53 mW of
cells, with the worst VDD point in the action column, at (80.78, 34.83) um. The FF libraries (11.0 mW, 0.88%), an
input activity of 0.2 (11.8 mW, 0.86%) and clock gates held on (21 mW of cells) did not give 1.04% either. Fed the
sign-off run's own power of each instance, the script reads 0.63% and 0.56% where sign-off reads 0.51% and 0.46%, so
it reads about 1.2 times sign-off and is an estimate beside it.

Every trial started from commit 21a3ed2 with only the grid changed, and built the bank alone.

=====================================  ===========  ===========  =======  ===================  ===================
trial                                  pairs, M5    overflow     M3 use   default, VDD / VSS   workload, VDD / VSS
=====================================  ===========  ===========  =======  ===================  ===================
0. release 1.0, one 5.4 um pitch       pattern      0 / 0        40.3%    0.69% / 0.62%        0.51% / 0.46%
1. pattern plus pairs at column ends   not routed   not routed   n/a      not measured         not measured
2. by query, columns at most 2.7 um    7, 4, 3, 4   0 / 0        43.9%    0.21% / 0.20%        0.14% / 0.14%
3. by query, columns at most 5.4 um    4, 3, 2, 3   0 / 0        41.6%    0.32% / 0.30%        0.18% / 0.19%
=====================================  ===========  ===========  =======  ===================  ===================

Pairs are counted in the update, action, key and port columns. Overflow is global route's at placement and after the
tree. The workload figures are sign-off's ``ir`` check (trial 2 from ``--only power,ir``, trial 3 from a whole
sign-off). Trial 1 kept the pattern and added pairs at both ends of each column, and was dropped at the floorplan: a
new VDD strap at the port column's east edge overlapped a pattern VSS strap and was left out, and the pattern still put
pairs in the halos. Trials 2 and 3 place every M5 pair by query, over each run of abutting macros (inset 0.2 um onto
the macros' M4 supply pins, at most 5.4 um apart) and over each column of rows (both ends, inset 0.12 um onto the
rails). Both route clean. Trial 3 was taken: it holds the drop under a third of the share at the default activity,
takes fewer M3 tracks and cells (13,009 against 13,286) and leaves more room for the spare cells and later fixes.

Trial 3 passed a whole sign-off of the bank (SIGNOFF PASS, setup +53.5 ps at SS, hold +6.8 ps at FF, DRC clean) and
its floorplan check, and its abstract is the release 1.0 LEF byte for byte. The router's via stacks under the new
pairs raise the markers of the ten stock DRC rules that sign-off does not judge from 12,496 to 15,804. The top and flat
timing with the new bank were first run in the release run.

``make ir-default-activity-case`` sees the script fail on two bad inputs: with every VDD M5 strap of the action column
removed it reports "FAIL  rule_bank VDD grid: 7572 unconnected shapes, the first on M1 at (73.06, 1.34) um in column
73.06 to 81.38 um", and with a missing SPEF "FAIL  rule_bank parasitics: no SPEF at ...".
