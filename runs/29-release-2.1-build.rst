Run 29: build and sign-off of release 2.1
=========================================

Run 29 is the series of builds from commit b01b0f3, the first with both partitions' power recoveries, to commit
20068b2, and the build and sign-off of every level at that commit. It took in the top's flow of run 26 and the
outer sum of run 28, and closed the misses that the first builds showed, each at its cause.

Closure
-------

- First build of all three levels: flat hold 2.0 ps at FF into ``u_hdr_pipe/u_input.beat1[330]``, under the 5 ps
  margin. The gates of release 2.1 left ``hdr_pipe``'s beat registers 17 ps after its mean clock arrival, and the
  top's side could not pad the inputs with 13.1 ps of setup in hand. The stream inputs take -15 ps of minimum input
  delay (commit 54ec718).
- With -15 ps: ``hdr_pipe``'s global route after the tree 3 tracks over on M3 just beyond the 6 um low-density strips
  along its macro pin edges. The strips are 9 um wide (commit 8fc3965).
- With the wider strips: ``hdr_pipe``'s sign-off setup +2.7 ps, under 5 ps, on the padded stream inputs, while the
  top's side used 492 of its 520 ps. The split is 512 and 291 ps (commit 985d8ce).
- With the refill of run 28: the bank at 173.016 um left a spine of 17.874 um, under the 18 um floor, and the top's
  floorplan stopped. With the floor at 17.8 um the top's global route after the tree kept 3 tracks over in the
  spine, where 869 nets cross about 905 tracks.
- With release 2.0's refill in the bank: the bank's global route after the tree 2 tracks over on an M6 edge over K0
  beside the lowest port pins. The bank holds back 5% of M5 and M6 (commit f8073f0), and the ECO step routes its one
  remaining marker again (commit e91cff5).

Tries on the spine, each a full build of the top with the partitions of the refill proof:

==============================================================  ==========================================
try                                                             global route after the tree
==============================================================  ==========================================
spine 17.874 um (refill with registered digits)                 3 tracks over (M3 2, M5 1)
spine 18.522 um (refill without the 72 digit registers)         4 tracks over (M3 2, M7 2)
less held back on M3 and M5 over the spine only                 714 over at placement, capacity fell
lower spine at 25% density for the top's cells                  6,697 over, global route stopped
5% held back on M5 to M7 at the top                             1 track over, at placement too
release 2.0's refill, spine 20.358 um                           none
==============================================================  ==========================================

The fixed outline leaves the banks and the spine one width between them, so the bank keeps release 2.0's refill
product, and its refill registers rest on random cycles in the equivalence check, as in release 2.0.

Results
-------

Sign-off of every level at commit 20068b2, through its 1.2 GHz configuration:

==========================  ==================  ==================  ==================
figure                      ``rule_bank``       ``hdr_pipe``        ``upf_slice``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
power at TT, workload       37.956 mW           45.490 mW           201.03 mW, slice
setup WNS at SS             +30.0 ps            +7.0 ps             +16.3 ps
hold WNS at FF              +11.1 ps            +11.8 ps            +9.4 ps
clock skew                  18.3 ps             22.7 ps             28.3 ps
static IR drop, worst rail  0.20%               0.92%               1.52%
equivalence, points proved  8,442 of 8,531      all                 all
die (um)                    171.774 x 92.340    184.518 x 96.120    366.066 x 300.510
==========================  ==================  ==================  ==================

Power by unit at TT, sign-off's figures split by ``make power-breakdown`` (run 22 for release 2.0, this run for 2.1):

=====================================  ==========  ==========  ======================  ======================
unit                                   2.0 (mW)    2.1 (mW)    clock tree and          memory clock pins
                                                               register clocks (mW)    (mW)
=====================================  ==========  ==========  ======================  ======================
bank: lookup and compare               33.517      25.091      0.527 to 0.483          16.127 to 8.126
bank: update and refill                14.749      11.613      0.905 to 0.896          6.451 to 3.548
bank: sweep                            0.154       0.166       0.117 to 0.135
bank: request, response and clear      1.015       0.963       0.510 to 0.484
bank, in all                           49.566      37.956      2.151 to 2.079          22.578 to 11.674
``hdr_pipe``: parse                    1.119       0.794       0.717 to 0.381
``hdr_pipe``: edit                     29.802      29.824      1.182 to 1.228          12.902 to 12.902
``hdr_pipe``: hash and request         2.583       1.619       2.058 to 1.060
``hdr_pipe``: result queue             1.859       1.856       0.668 to 0.692
``hdr_pipe``: resolve and result       2.437       2.552       1.381 to 1.481
``hdr_pipe``: input and output         8.854       8.545       2.382 to 2.437
``hdr_pipe``: configuration registers  0.496       0.029       0.477 to 0.009
``hdr_pipe``, in all                   47.351      45.490      8.945 to 7.430          12.902 to 12.902
top's own cells                        3.917       3.718
slice                                  249.530     201.032
=====================================  ==========  ==========  ======================  ======================

Each bank memory is now clocked only in its accessed cycles, 44% (K0, K1) to 59% (A0, A1) of the workload's 13,914,
and the memories' clock pins draw 11.67 mW a bank against 22.58 mW. The gated parse and request stages of
``hdr_pipe`` draw 1.44 mW less at their clock pins and tree, and the configuration registers 0.47 mW less. The edit,
resolve and input units of ``hdr_pipe`` read 0.05 to 0.10 mW more, from a tree built anew around the new gates.

The top was signed off whole before its last two ECO changes, with hold at +4.5 ps on ``scan_in[12]`` into
``ts_q[2]`` and its own cells at 3.98 mW, over release 2.0's 3.917 mW, because setup repair had sized up the
stream-port buffers for the 8 ps that the top gave ``hdr_pipe``'s stream inputs (1.26 against 1.14 mW). The ECO now
repairs the top's hold to 10 ps (commit 7660583) and lets power recovery size down or slow those buffers where setup is
to spare, every other cell held (commit 37321dd; 411 sized down, 169 to a slower Vt). Sign-off's slack, placement, routing and power
checks of the top after both, recorded in ``runs/signoff.csv``, read setup +16.3 ps, hold +9.4 ps and 201.03 mW for
the slice, and the release run (run 30) signs the top off whole.

What the recoveries cost in timing, at sign-off against release 2.0: the bank gained 12.2 ps of setup (+17.8 to
+30.0 ps) and 0.9 ps of hold, because the memories' clock pins are balanced with the registers below gates that are
clocked about 73 ps earlier. ``hdr_pipe`` gained 1.5 ps of setup and 1.5 ps of hold, after its stream inputs took
15 ps of hold padding and 8 ps more of their budget. The top gained 3.4 ps of setup and 2.3 ps of hold. Flat timing
reads +8.4 ps of setup and +11.3 ps of hold, against +7.2 and +10.2 ps.

Flat timing, the target check, the netlist checks (scan through 16 chains, 5,564 bits; no unknown control output
after reset; 8 lookup cycles at every bank as A and B) and the floorplan check of every level passed on this build.
``make power-corners`` estimates the slice at 184.5 mW at SS, 190.5 mW at TT and 200.2 mW at FF, and
``make power-banks`` the four bank instances at 35.17, 38.86, 36.51 and 37.48 mW, 148.0 mW against 140.7 mW for four
copies of ``u_bank0``.

Not run on this build: dynamic IR drop, and the whole sign-off of the top after its last ECO change, which the release
run covers.
