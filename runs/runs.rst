Runs
====

Every run that decided something has its own record in this folder. The table gives each level's figures at the last
stage that the run reached, and a cell that the run did not measure says so, or says that its record does not give
the figure. Setup and TNS are taken in mode ``func`` at SS, hold in mode ``func`` at FF. Overflow counts the tracks by
which global route exceeds its capacity, at placement in runs 02 to 04, after detailed routing in run 05 and after the
clock tree in runs 07 to 12, 20 to 24, 26, 27, 29 to 37 and 39 to 40 (at placement for run 32), and route DRC counts the violations that detailed routing leaves. Utilization is the cell area over the row area as the flow reports it at
that stage. The top's figure is small because the corners beside ``hdr_pipe`` hold rows but few cells.

===================================  =======  =============  ===============  ==================  ============  =================  ============  ============  =================  ============
run                                  commit   level          stage reached    setup WNS, SS (ps)  TNS (ps)      hold WNS, FF (ps)  overflow      route DRC     die (um)           utilization
===================================  =======  =============  ===============  ==================  ============  =================  ============  ============  =================  ============
01-first-synthesis.rst               7bf9c6f  ``rule_bank``  synthesis        +3, estimate        not measured  not measured       not measured  not measured  not measured       not measured
01-first-synthesis.rst               7bf9c6f  ``hdr_pipe``   synthesis        +8, estimate        not measured  not measured       not measured  not measured  not measured       not measured
01-first-synthesis.rst               7bf9c6f  ``upf_slice``  synthesis        -7, estimate        not measured  not measured       not measured  not measured  not measured       not measured
02-first-placement.rst               b0f49c5  ``rule_bank``  placed           +48.3               not measured  not measured       not measured  not measured  177.4 x 104.5      42.4%
02-first-placement.rst               b0f49c5  ``hdr_pipe``   placed           +61.4               not measured  not measured       1,175         not measured  243.6 x 67.8       64.5%
02-first-placement.rst               b0f49c5  ``upf_slice``  placed           +84.9               not measured  not measured       0             not measured  381.1 x 305.4      not measured
03-floorplan-fixes.rst               4acd9af  ``rule_bank``  placed           -29.0               not measured  not measured       3             not measured  177.4 x 115.3      not measured
03-floorplan-fixes.rst               4acd9af  ``hdr_pipe``   placed           +99.7               not measured  not measured       0             not measured  175.6 x 95.9       not measured
03-floorplan-fixes.rst               4acd9af  ``upf_slice``  placed           +78.3               not measured  not measured       0             not measured  381.1 x 339.7      not measured
04-four-slots.rst                    3fdb636  ``rule_bank``  placed           -84.4               -231.8        not measured       5             not measured  not measured       not measured
04-four-slots.rst                    3fdb636  ``hdr_pipe``   placed           +71.2               0             not measured       0             not measured  not measured       not measured
04-four-slots.rst                    3fdb636  ``upf_slice``  synthesis        not measured        not measured  not measured       not measured  not measured  not measured       not measured
05-first-routing.rst                 91dcccd  ``rule_bank``  routed to GDS    +41.5               0             +6.2               0             0             177.444 x 123.930  29.2%
05-first-routing.rst                 91dcccd  ``hdr_pipe``   routed to GDS    +68.9               0             +7.9               2             0             175.338 x 96.120   64.7%
05-first-routing.rst                 91dcccd  ``upf_slice``  routed to GDS    +54.1               0             +1.3               1             0             381.078 x 357.210  2.6%
06-sign-off.rst                      3a1061a  ``rule_bank``  sign-off         +46.0               0             +4.3               not measured  0             177.444 x 123.930  29.2%
06-sign-off.rst                      3a1061a  ``hdr_pipe``   sign-off         +69.2               0             +8.1               not measured  0             175.338 x 96.120   64.7%
06-sign-off.rst                      3a1061a  ``upf_slice``  sign-off         +39.4               0             +7.1               not measured  0             381.078 x 357.210  2.6%
06-sign-off.rst                      aa51c80  ``upf_slice``  sign-off         +52.3               0             +9.4               not measured  0             381.078 x 357.210  2.6%
07-closure-floorplans.rst            626b753  ``rule_bank``  sign-off         +39.3               0             +7.9               0             0             169.938 x 92.340   58.8%
07-closure-floorplans.rst            626b753  ``hdr_pipe``   sign-off         +60.6               0             +11.2              0             0             183.978 x 96.120   57.8%
07-closure-floorplans.rst            626b753  ``upf_slice``  sign-off         +88.6               0             +11.8              0             0             366.066 x 300.510  3.0%
08-release.rst                       f6f6fb9  ``rule_bank``  sign-off         +39.3               0             +7.9               0             0             169.938 x 92.340   58.8%
08-release.rst                       f6f6fb9  ``hdr_pipe``   sign-off         +60.6               0             +11.2              0             0             183.978 x 96.120   57.8%
08-release.rst                       f6f6fb9  ``upf_slice``  sign-off         +91.1               0             +12.3              0             0             366.066 x 300.510  2.9%
09-scan-budgets.rst                  2a4c185  ``rule_bank``  sign-off         +35.8               0             +2.5               0             not measured  169.938 x 92.340   59.1%
09-scan-budgets.rst                  2a4c185  ``hdr_pipe``   sign-off         +32.8               0             +9.8               0             not measured  183.978 x 96.120   57.6%
09-scan-budgets.rst                  2a4c185  ``upf_slice``  routed to GDS    +19.4, flow         0             +14.9              0             not measured  366.066 x 300.510  3.1%
10-spares.rst                        3102d6e  ``rule_bank``  sign-off         +45.5               0             +8.9               not measured  not measured  169.938 x 92.340   not measured
10-spares.rst                        3102d6e  ``hdr_pipe``   sign-off         +46.1               0             +12.0              not measured  not measured  183.978 x 96.120   not measured
10-spares.rst                        3102d6e  ``upf_slice``  sign-off         +43.9               0             +14.6              not measured  0             366.066 x 300.510  not measured
11-bank-grid.rst                     3680433  ``rule_bank``  sign-off         +53.5               0             +6.8               0             0             169.938 x 92.340   not measured
12-release.rst                       75ea952  ``rule_bank``  sign-off         +45.5               0             +8.9               0             0             169.938 x 92.340   59.9%
12-release.rst                       75ea952  ``hdr_pipe``   sign-off         +46.1               0             +12.0              3             0             183.978 x 96.120   58.4%
12-release.rst                       75ea952  ``upf_slice``  sign-off         +79.0               0             +14.6              0             0             366.066 x 300.510  3.2%
13-eco-one-cluster.rst               0138ff6  ``hdr_pipe``   ECO              -19.7, flow         not measured  +12.2, flow        not measured  0             183.978 x 96.120   not measured
14-eco-split-clusters.rst            0138ff6  ``hdr_pipe``   ECO              +36.2, flow         not measured  +12.2, flow        not measured  0             183.978 x 96.120   not measured
15-eco.rst                           0138ff6  ``hdr_pipe``   sign-off         +46.1               0             +12.0              not measured  0             183.978 x 96.120   not measured
15-eco.rst                           c6ec6cb  ``upf_slice``  sign-off         +79.0               0             +14.6              not measured  0             366.066 x 300.510  not measured
16-release-attempt.rst               3148b0c  ``rule_bank``  sign-off         +45.5               0             +8.9               not measured  0             169.938 x 92.340   not measured
16-release-attempt.rst               3148b0c  ``hdr_pipe``   sign-off         +46.1               0             +12.0              not measured  0             183.978 x 96.120   not measured
16-release-attempt.rst               3148b0c  ``upf_slice``  sign-off         +79.0               0             +14.6              not measured  0             366.066 x 300.510  not measured
17-release.rst                       8b5eb81  ``rule_bank``  sign-off         +45.5               0             +8.9               not measured  0             169.938 x 92.340   not measured
17-release.rst                       8b5eb81  ``hdr_pipe``   sign-off         +46.1               0             +12.0              not measured  0             183.978 x 96.120   not measured
17-release.rst                       8b5eb81  ``upf_slice``  sign-off         +79.0               0             +14.6              not measured  0             366.066 x 300.510  not measured
18-release-1.2-at-833ps.rst          c422434  ``rule_bank``  timed at 833 ps  -126.5, flow        -36,788       +38.5, flow        not measured  not measured  169.938 x 92.340   not measured
18-release-1.2-at-833ps.rst          c422434  ``hdr_pipe``   timed at 833 ps  -130.8, flow        -146,120      +36.2, flow        not measured  not measured  183.978 x 96.120   not measured
18-release-1.2-at-833ps.rst          c422434  ``upf_slice``  timed at 833 ps  -167.9, flow        -170,469      +42.4, flow        not measured  not measured  366.066 x 300.510  not measured
19-trial-833ps.rst                   fd9ee47  ``rule_bank``  routed to GDS    +26.8, flow         not recorded  +11.3, flow        not recorded  not recorded  171.720 x 92.340   not recorded
19-trial-833ps.rst                   fd9ee47  ``hdr_pipe``   routed to GDS    -9.5, flow          not recorded  +11.0, flow        not recorded  not recorded  not recorded       not recorded
19-trial-833ps.rst                   fd9ee47  ``upf_slice``  routed to GDS    -26.1, flow         not recorded  +11.8, flow        not recorded  not recorded  369.630 x 300.510  not recorded
20-closure-833ps.rst                 d5d0c1c  ``rule_bank``  sign-off         not recorded        not recorded  not recorded       2             not recorded  171.720 x 92.340   not recorded
20-closure-833ps.rst                 d5d0c1c  ``hdr_pipe``   routed to GDS    +0.1, flow          not recorded  +10.8, flow        0             not recorded  not recorded       not recorded
20-closure-833ps.rst                 d5d0c1c  ``upf_slice``  routed to GDS    -1.6, flow          not recorded  not recorded       not recorded  not recorded  366.066 x 300.510  not recorded
21                                   c1d03b2  ``rule_bank``  sign-off         +4.6                0             +14.9              0             0             171.720 x 92.340   59.8%
21                                   c1d03b2  ``hdr_pipe``   sign-off         +5.5                0             +10.3              0             0             184.356 x 96.120   59.5%
21                                   c1d03b2  ``upf_slice``  routed to GDS    +1.3, flow          0             not recorded       1             0             366.066 x 300.510  3.4%
22-closure-top-833ps.rst             ede84b9  ``rule_bank``  sign-off         +17.8               0             +10.2              0             0             171.612 x 92.340   60.8%
22-closure-top-833ps.rst             ede84b9  ``hdr_pipe``   sign-off         +5.5                0             +10.3              0             0             184.356 x 96.120   59.5%
22-closure-top-833ps.rst             ede84b9  ``upf_slice``  sign-off         +12.9               0             +7.1               1             0             366.066 x 300.510  3.3%
23-release-attempt.rst               57b8647  ``rule_bank``  sign-off         +17.8               0             +10.2              0             0             171.612 x 92.340   60.8%
23-release-attempt.rst               57b8647  ``hdr_pipe``   sign-off         +5.5                0             +10.3              0             0             184.356 x 96.120   59.5%
23-release-attempt.rst               57b8647  ``upf_slice``  sign-off         +12.9               0             +7.1               1             0             366.066 x 300.510  3.3%
24-release.rst                       a9094d0  ``rule_bank``  sign-off         +17.8               0             +10.2              0             0             171.612 x 92.340   60.8%
24-release.rst                       a9094d0  ``hdr_pipe``   sign-off         +5.5                0             +10.3              0             0             184.356 x 96.120   59.5%
24-release.rst                       a9094d0  ``upf_slice``  sign-off         +12.9               0             +7.1               1             0             366.066 x 300.510  3.3%
25-power-breakdown.rst               29dfb03  ``rule_bank``  power breakdown  not measured        not measured  not measured       not measured  not measured  not measured       not measured
25-power-breakdown.rst               29dfb03  ``hdr_pipe``   power breakdown  not measured        not measured  not measured       not measured  not measured  not measured       not measured
25-power-breakdown.rst               29dfb03  ``upf_slice``  power breakdown  not measured        not measured  not measured       not measured  not measured  not measured       not measured
26-top-flow.rst                      d9c44e3  ``upf_slice``  timing sign-off  +24.9               0             +4.6               0             0             366.066 x 300.510  3.4%
27-power-trial.rst                   b01b0f3  ``rule_bank``  routed           +21.4, flow         0             +9.0, flow         2             0             171.774 x 92.340   not measured
27-power-trial.rst                   b01b0f3  ``hdr_pipe``   routed           +6.9, flow          0             +7.0, flow         0             0             184.518 x 96.120   not measured
28-equivalence-proof.rst             596d9ea  ``rule_bank``  sign-off checks  +19.7               0             +10.7              not measured  0             172.908 x 92.340   not measured
28-equivalence-proof.rst             596d9ea  ``hdr_pipe``   sign-off checks  +17.0               0             +6.8               not measured  0             184.302 x 96.120   not measured
29-release-2.1-build.rst             20068b2  ``rule_bank``  sign-off         +30.0               0             +11.1              0             0             171.774 x 92.340   60.3%
29-release-2.1-build.rst             20068b2  ``hdr_pipe``   sign-off         +7.0                0             +11.8              0             0             184.518 x 96.120   59.5%
29-release-2.1-build.rst             20068b2  ``upf_slice``  sign-off         +16.3               0             +9.4               0             0             366.066 x 300.510  3.2%
30-release.rst                       20068b2  ``rule_bank``  sign-off         +30.0               0             +11.1              0             0             171.774 x 92.340   60.3%
30-release.rst                       20068b2  ``hdr_pipe``   sign-off         +7.0                0             +11.8              0             0             184.518 x 96.120   59.5%
30-release.rst                       20068b2  ``upf_slice``  sign-off         +16.3               0             +9.4               0             0             366.066 x 300.510  3.2%
31-release-2.1-run.rst               597e717  ``rule_bank``  sign-off         +30.0               0             +11.1              0             0             171.774 x 92.340   60.3%
31-release-2.1-run.rst               597e717  ``hdr_pipe``   sign-off         +7.0                0             +11.8              0             0             184.518 x 96.120   59.5%
31-release-2.1-run.rst               597e717  ``upf_slice``  sign-off         +16.3               0             +9.4               0             0             366.066 x 300.510  3.2%
32-bank-area.rst                     e898d27  ``rule_bank``  placed           +32.4, flow         0             not measured       0             not measured  171.342 x 92.340   56.8%
32-bank-area.rst                     e898d27  ``upf_slice``  placed           +11.0, flow         0             not measured       0             not measured  366.066 x 300.510  not measured
33-written-refill-build.rst          e898d27  ``rule_bank``  sign-off         +7.8                0             +8.8               0             0             171.342 x 92.340   60.3%
33-written-refill-build.rst          e898d27  ``hdr_pipe``   sign-off         +7.0                0             +11.8              0             0             184.518 x 96.120   59.5%
33-written-refill-build.rst          f33eba9  ``upf_slice``  sign-off         +10.5               0             +17.7              0             0             366.066 x 300.510  not measured
34-release.rst                       bfa314a  ``rule_bank``  sign-off         +30.0               0             +11.1              0             0             171.774 x 92.340   60.3%
34-release.rst                       bfa314a  ``hdr_pipe``   sign-off         +7.0                0             +11.8              0             0             184.518 x 96.120   59.5%
34-release.rst                       bfa314a  ``upf_slice``  sign-off         +16.3               0             +9.4               0             0             366.066 x 300.510  3.2%
35-bank-tree-top-flow.rst            35e3b38  ``rule_bank``  sign-off         +10.0               0             +11.7              0             0             171.342 x 92.340   60.3%
35-bank-tree-top-flow.rst            35e3b38  ``upf_slice``  sign-off         +10.9               0             +11.3              0             0             366.066 x 300.510  3.3%
36-release.rst                       35e3b38  ``rule_bank``  sign-off         +10.0               0             +11.7              0             0             171.342 x 92.340   60.3%
36-release.rst                       35e3b38  ``hdr_pipe``   sign-off         +7.0                0             +11.8              0             0             184.518 x 96.120   59.5%
36-release.rst                       35e3b38  ``upf_slice``  sign-off         +10.9               0             +11.3              0             0             366.066 x 300.510  3.3%
37-bank-grid-refill-rows.rst         7a04bb4  ``rule_bank``  sign-off         +17.1               0             +11.5              0             0             171.342 x 92.340   59.6%
38-top-port-buffers-bank-clock.rst   0eb7554  ``upf_slice``  sign-off, part   +14.5               0             +12.1              not measured  not measured  366.066 x 300.510  not measured
39-top-clock-leaves.rst              47d1837  ``upf_slice``  sign-off         +21.7               0             +12.1              0             0             366.066 x 300.510  3.1%
40-release.rst                       44e6311  ``rule_bank``  sign-off         +17.1               0             +11.5              0             0             171.342 x 92.340   59.6%
40-release.rst                       44e6311  ``hdr_pipe``   sign-off         +7.0                0             +11.8              0             0             184.518 x 96.120   59.5%
40-release.rst                       44e6311  ``upf_slice``  sign-off         +21.7               0             +12.1              0             0             366.066 x 300.510  3.1%
41-clock-checks.rst                  dee0a01  ``rule_bank``  clock checks     not measured        not measured  not measured       not measured  not measured  not measured       not measured
41-clock-checks.rst                  dee0a01  ``hdr_pipe``   clock checks     not measured        not measured  not measured       not measured  not measured  not measured       not measured
41-clock-checks.rst                  dee0a01  ``upf_slice``  clock checks     not measured        not measured  not measured       not measured  not measured  not measured       not measured
42-scan-paths-before.rst             e67d566  ``rule_bank``  scan paths       not measured        not measured  not measured       not measured  not measured  not measured       not measured
42-scan-paths-before.rst             e67d566  ``hdr_pipe``   scan paths       not measured        not measured  not measured       not measured  not measured  not measured       not measured
42-scan-paths-before.rst             e67d566  ``upf_slice``  scan paths       not measured        not measured  not measured       not measured  not measured  not measured       not measured
43-modes-as-run.rst                  934823c  ``rule_bank``  sign-off         +28.7               0             +11.3              1             0             171.342 x 92.340   59.3%
43-modes-as-run.rst                  934823c  ``hdr_pipe``   sign-off         +12.6               0             +9.0               0             0             184.518 x 96.120   59.7%
43-modes-as-run.rst                  934823c  ``upf_slice``  sign-off         +25.2               0             +3.9               1             0             366.066 x 300.510  3.1%
===================================  =======  =============  ===============  ==================  ============  =================  ============  ============  =================  ============

Run 01 gives synthesis's own slack estimate, by ideal clocks and wires estimated by fan-out, and the top's figure
there guessed the partition pins. Runs 02 to 04 time the placed design with placement parasitics and ideal clocks. Run
04 placed the partitions at commit 3fdb636, after the four-slot change of commits afab78d to 37ffccd, and synthesized
the top without placing it. Run 05 times the final layouts with extracted parasitics and propagated clocks, and its
record also gives each level at placement. Runs 06 to 08 give the sign-off command's figures, at SS for setup and FF
for hold, from its own extraction, and run 08 is the release run of release 1.0. Run 09 gives sign-off's timing checks
of the partitions and the top's own flow figure, which holds the top's side of the port budgets and so reads lower
than sign-off. Run 10 gives sign-off's figures from runs of some of its checks, run 11 a whole sign-off of the bank,
and run 12 is the release run of release 1.1. Runs 13 to 15 are the ECO of release 1.2 on release 1.1's routed
``hdr_pipe``: runs 13 and 14 give the ECO stage's own figures, both corners in one session, with an earlier cluster
choice than the stage of commit 0138ff6 (the stage stopped in run 13; run 14 left rows beyond the spares' reach), and
run 15 gives sign-off's, whose run of the top failed only its frozen check (the record says why). Run 16 was the first
release run of release 1.2, which failed only a bad input, and run 17 is its release run. Every figure rests on
typical-only SRAM models derated by 10%, so it is an estimate.

Runs 18 to 22 are the 1.2 GHz grade of release 2.0, at 833 ps. Run 18 times release 1.2's routed levels (the layouts
of run 17, commit 8b5eb81) with the classing scripts of commit c422434, report only, and its figures are the flow
timer's. Run 19 gives the flow's figures of the first trial build of every level, in the variant that the grade kept,
with SLVT open to setup repair alone. Run 20 is the series of builds that closed the stream inputs and global route
after the tree, and its rows give the first build of every level in one tree. Its bank passed sign-off, whose figures
the record does not give, and its top read -1.6 ps against its held budget of the bank's ``scan_en``. Run 21 is the
build and sign-off of commit c1d03b2, and it has no record of its own. Both partitions passed sign-off, the top was not
signed off, and flat timing across the three levels met setup by 1.3 ps at SS and hold by 10.8 ps at FF. Run 22 is the
series of builds from commit 7d67b09 to commit ede84b9 that closed the top, and the build and sign-off of every level
at commit ede84b9, whose figures the documents of release 2.0 give. Its rows give that build. All three levels passed
sign-off, flat timing across the three levels met setup by 7.2 ps at SS and hold by 10.2 ps at FF, and the one track
over after the tree lies at the top, which detailed routing clears. Run 23 was the first release run of release 2.0,
on commit 57b8647, and failed only the bad inputs of the target and reset checks, whose expectations still followed
release 1.2's layouts. Run 24 is the release run of release 2.0, one ``make signoff`` from a clean clone of commit
a9094d0, which passed all 19 steps. Runs 23 and 24 built every level bit for bit as run 22. Run 25 builds nothing. It
splits release 2.0's power at TT by unit and by category, from run 22's sign-off outputs, with the script of commit
29dfb03, and measures no figure of this table. Run 26 is the series of builds from release 2.0 to commit d9c44e3 that
timed the top's repair at each corner with that corner's partition latency and put its clock trunks on M5 to M7. Its
row gives the top at commit d9c44e3, timed by the timing group of sign-off alone, with the partitions bit for bit as
in run 22. Flat timing met setup by 12.6 ps at SS and hold by 10.8 ps at FF. Run 27 built the partitions with the
power recoveries, placed, routed and measured by sign-off's power check, and its rows give the flow's own figures of
the routed partitions. Run 28 rebuilt both partitions of release 2.0 with the refill product and the outer header sum
of commits 316374d and 596d9ea, which the equivalence check proves in full, and ran only the sign-off checks that its
record names, so its rows give those checks' figures. Run 29 is the series of builds from commit b01b0f3 to commit 20068b2 that closed release 2.1, and the build and
sign-off of every level at commit 20068b2, whose figures the documents of release 2.1 give. The top's row gives its
slack after the last ECO change, from sign-off's slack check, with its whole run in run 30. Run 30 is the release run of release 2.1, one ``make signoff`` from a clean clone of commit 20068b2, which
built every level bit for bit as run 29, gave SIGNOFF PASS at every level and failed only two bad inputs whose
expectations still followed release 2.0's netlists (fixed in commit 76c82cb). Run 31 is the release run of release 2.1
at commit 597e717, with those fixes, which passed every step and built every level bit for bit as run 29. Run 32 splits
release 2.1's bank and spine by unit, kind and layer and tries the bank with the written refill and its recoveries at
placement; its rows give the flow's own figures at placement. Run 33 built and signed off every level with the written
refill; its top row is the build with LVT timestamp port buffers, one of five top builds in its record, none of which
held the top's own cells to release 2.1's power. Run 34 is the release run of release 2.2, which keeps release 2.1's
design.

Run 35 built the bank's clustered tree and the top's flow of release 2.3, and run 36 is release 2.3's release run. Run
37 is the bank's grid over the written refill's product rows, and its row is the kept build's sign-off. Run 38 fixed
the top's port buffers and sized a buffer at each bank's clock pin; its row is sign-off's ``power`` and ``slack`` run on
the top with release 2.4's bank. Run 39 sized down the top's early clock leaves, and its row is the whole sign-off of
the top with release 2.4's bank; its record gives the build with release 2.3's bank beside it. Run 40 is release 2.4's
release run, whose layouts are run 39's bit for bit.

Run 02 also records the bank's first placement, which missed setup by 673.7 ps before setup repair rebuilt the clear
select as a tree. Run 05's record gives the bank's hold slack at placement as -5.9 ps, while the placement report of a
clean build at the same commit reads +4.0 ps at FF. The routed figures of the record and the reports agree.

Sign-off
--------

Sign-off results are recorded by the sign-off command itself. Each level's report, with every check and its verdict,
is written to ``runs/signoff/``, and the run's main figures to ``runs/signoff.csv``, under the name of the
configuration (``rule_bank_1g2`` and so on for release 2.0). ``rule_bank_1g2.txt``, ``hdr_pipe_1g2.txt`` and
``upf_slice_1g2.txt`` are run 43's, release 2.5's levels. ``rule_bank.txt``, ``hdr_pipe_eco.txt`` and
``upf_slice_eco.txt`` are run 17's, the released design of release 1.2, and ``hdr_pipe.txt`` and ``upf_slice.txt``
stay run 12's, release 1.1's levels. A later sign-off run fails its record check when one of those figures moves by
more than 2% from the file (a slack by more than 2% of the period), so the file is written again and committed after a
change that moves them. ``make signoff`` runs the command on every level.
