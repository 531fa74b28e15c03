Gwyniad-UPF release 2.5
=======================

Release 2.5
-----------

Release 2.5 is release 2.4's RTL with each mode timed as the plan runs it. Mode ``func`` holds ``scan_en`` and
``scan_in`` low and cuts the shift paths at SI, so no path of the test network is timed at 833 ps, and mode ``shift``
times ``scan_en`` as a signal at 100 MHz with budgets of its own at the partitions' scan pins. Hold is repaired with
``func`` at SS and FF and ``shift`` at FF loaded together after the tree, on the global routes and in the ECO. The
bank's ECO balances its routed tree, the top's ECO pads hold at the endpoints that need it and gives single-register
leaves delay cells, and ``hdr_pipe`` sizes its stream inputs' port buffers into delay cells. ``make check-clocks`` and
``make check-scan-paths`` are new checks of the project's own, run by ``make signoff`` with their bad inputs. Run 42
records release 2.4's shift paths in ``func``, and run 43 the builds of release 2.5.

Every level of the candidate build gives SIGNOFF PASS (run 43), and flat timing, ``make check-clocks``, ``make
check-scan-paths`` and ``make check-port-buffers`` pass on it. Three targets of the project's own are missed:
``hdr_pipe`` draws 45.849 mW against release 2.1's 45.490 mW (``make check-targets``), global routing after the tree
leaves one track over on one M6 edge in the bank and at the top (``make check-floorplan-LEVEL``), and the top's hold at
FF reads +3.9 ps at sign-off, on the timestamp inputs, under the 5 ps margin. No release run was made, so release 2.5
is not released, and release 2.4 stays the released design.

Release 2.4
-----------

Release 2.4 is release 2.3's RTL in a new bank grid and a new top flow. The bank's M5 straps stand 1.35 um apart over
its update and action columns, where the written refill's product rows lie, in place of 5.4 um, so its static drop with
every cell at the timer's default activity falls from 1.50% to 0.81% on VDD and from 1.53% to 0.83% on
VSS, within the bank's 1% share (runs 37 and 40). The top's floorplan places and fixes a BUFx2 on each of the 1,182
stream and timestamp ports that have a load, and they keep their places through the clock step and the ECO. A sized
buffer at each bank's clock pin holds the banks' registers 15.3 to 20.0 ps ahead of the top's, against 46 ps, and the
ECO sizes down the clock leaves that come more than 15 ps before the top's mean, which holds the top's skew at 27.3 ps
against its tree's 30 ps (run 39). The top then takes 68 hold cells, against 298, and its own cells draw 3.559 mW with
release 2.4's bank views and 3.584 mW with release 2.3's, both within 3.721 mW.

Release 2.4 is commit 44e6311. Its release run, run 40 (``runs/40-release.rst``), is one ``make signoff`` from a clean
clone of that commit into an empty ``build/``: SIGNOFF PASS at all three levels and every check of the project's own passed, bad
inputs included, "25 passed, 0 failed" in 69 minutes. Its layouts are run 39's bit for bit. The documents and records of release 2.4 were committed after
the release commit.

Changes from release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~

- Bank grid. ``column_strap_pitch {1.35 1.35 5.4 5.4}`` in ``flow/rule_bank/setup.tcl`` sets the M5 pairs' pitch a
  column (commit 7a04bb4). The drop at the worst instance, split by layer and via from the M6 pin to the rail, is in
  run 37, with ``make ir-split``. The bank's view latency at SS is 230.4 ps against 233.5 ps, and it draws 37.674 mW
  against 37.856 mW.
- Top's port buffers. ``flow::port_buffers`` in ``flow/upf_slice/floorplan.tcl`` finds the ports by query and places
  their buffers (commit d767f9a); ``make check-port-buffers`` compares them at the final layout with the floorplan's
  places and gives the banks' lead, with its bad input (commits 88ec67a and 0ea26a8).
- Top's clock. A buffer at each bank's clock pin is sized at the clock step and again on the routed wires in the ECO
  (commit 0eb7554), and the ECO sizes down early leaves (commit 47d1837).
- Checks. ``make flat-timing-case`` reads the hand-off constraints, as ``make flat-timing`` does (commit 6a7f346), and
  ``make power-breakdown`` counts the banks' clock delay buffers as clock tree cells (commit 7185bdd).
- Records. Run 37 gives the drop's cause and the bank's grid trials, run 38 the port buffers and the banks' clock pins,
  run 39 the early leaves and the top built with both bank views, and run 40 is the release run. The README is cut to
  one page, and the history of releases 1.0 to 2.3 is in this file.

Figures
~~~~~~~

==========================  ==================  ==================  ==================
figure (run 40)             ``rule_bank``       ``hdr_pipe``        ``upf_slice``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
configuration               ``rule_bank_1g2``   ``hdr_pipe_1g2``    ``upf_slice_1g2``
power at TT, workload       37.67 mW            45.49 mW            199.74 mW, slice
release 2.3's power         37.86 mW            45.49 mW            200.63 mW, slice
die (um)                    171.342 x 92.340    184.518 x 96.120    366.066 x 300.510
start utilization           52.3%               52.0%               not sized by it
setup WNS at SS, ``func``   +17.1 ps            +7.0 ps             +21.7 ps
hold WNS at FF              +11.5 ps            +11.8 ps            +12.1 ps
clock skew                  23.7 ps             22.7 ps             27.3 ps
static IR drop, worst rail  0.15%               0.92%               1.52%
placed cells                14,147              32,613              5,976
SLVT share                  13.5%               5.3%                2.0%
spare cells, used           425, 0              1,292, 0            170, 0
==========================  ==================  ==================  ==================

Flat timing across the three levels meets setup by +8.4 ps at SS and hold by +11.9 ps at FF, shift setup by +897.7 ps,
and every partition port keeps both sides within its budget, the least by 11.2 ps (``hdr_pipe``'s side of
``hin_data[97]``). The top's own cells are 3.559 mW, the slice's SLVT share 10.0% (9,498 of 95,177 cells) and the
static drop 2.44% at worst, through ``hdr_pipe`` and the top. The project's estimate of the slice's power is 183.9 mW
at SS, 189.6 mW at TT and 199.0 mW at FF, and the four bank instances draw 147.196 mW from their own traffic against
139.980 mW as four copies of ``u_bank0`` (34.995 to 38.613 mW, 10.3% apart). The README's table gives the targets
against these figures and release 2.3's, and its list of open items stands for release 2.4.

Release 2.3
-----------

Release 2.3 is release 2.1's function at 1.2 GHz (833 ps), one header every two cycles at 600 Mpps, in the slice outline
and with the pins of releases 1.2 to 2.2, with every compare point of every level proved by sign-off's equivalence
check. The bank's meter refill is the product ``rate * ticks`` written out as radix-4 rows and carry-save levels, which
the check pairs with the RTL point for point. With synthesis's operator, 89 of the bank's 8,531 points had been left to
random runs. The bank's update unit gives up 218 flip-flops to make room for the written product (run 32), so the bank
is 171.342 um wide against 171.774 um, 0.432 um narrower than release 2.1's. The bank's clock leaves are clustered
within 60 um, which holds its tree at release 2.1's latency. The top's flow counts the partitions' budgets from their
midway clock arrival, recovers power on its logic in the ECO and repairs hold once on the extracted wires (run 35). On
the sustained workload at TT the slice draws 200.627 mW, the bank 37.856 mW and the top's own cells 3.712 mW, each level
at or below release 2.1's figure. The plan's section Bank area gives the bank's area and the outcome.

Release 2.3 is commit 35e3b38. Its release run, run 36 (``runs/36-release.rst``), is one ``make signoff`` from a clean
clone of that commit into an empty ``build/``. It rebuilt every level bit for bit as run 35 and gave SIGNOFF PASS at
all three levels with their lock and record checks, and every check of the project's own passed but one: "21 passed,
2 failed" in 68 minutes. The two failed steps are the project's estimate of the bank's static drop with every cell at
the timer's default activity (``make ir-default-activity``), which read 1.50% on VDD and 1.53% on VSS against the
bank's 1% share, and its bad-input step, which expects the other rail to pass. The timer propagates the default
activity through the written product's rows of XOR gates to 21 to 36 transitions a cycle on single nets, where
release 2.1's multiplication read 0.48%. Sign-off's own ``ir`` check on the workload reads 0.15% in the bank and 2.44%
through ``hdr_pipe`` and the top. The miss is listed in ``tb/pending``, so release 2.3 is not signed off in full by the
project's definition, which asks that every script of ``make signoff`` pass. The documents and records of release 2.3
were committed after the release commit.

Changes from release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~

- Written refill. The bank's ``rb_refill`` is the written product with the rate digits of ``rb_rate_digits``, and the
  update unit keeps its counter word in one cycle, its meter time from ``s2_last`` and its burst codes in s3 (the
  plan's section Bank area, review findings A1 to A8). ``make check-refill`` compares the unit with the plain
  multiplication, now the test file ``tests/refill/rb_refill_product.sv``, at all 4,299,317,248 input sets.
- Bank clock tree. The bank clusters its clock leaves within 60 um, which keeps its tree at 7 to 8 levels and its
  latency at 233.5 ps at SS, against release 2.1's 232.8 ps (run 35). Its clock pin takes 13.5 fF against 10.3 fF.
- Top's flow. The held partition budgets count from the partition's midway clock arrival, as flat timing does, the
  ECO recovers power on the synthesized gates down to 10 ps of setup beside the stream-port buffers, and hold on the
  global routes is repaired only where it fails, with the ECO's repair to 10 ps on the extracted wires (run 35,
  review findings D1 to D6). The top's own cells draw 3.712 mW against 3.720 mW.
- Checks. ``make clock-tree`` tabulates a level's clock tree by depth and by clock gate, with its bad inputs. ``make
  check-targets`` and ``make power-corners`` fail where the slice's sign-off counted a partition whose own run judged
  another layout.
- Records. Run 35 gives the bank's tree, the top's builds and their figures, and run 36 is the release run.

Figures
~~~~~~~

==========================  ==================  ==================  ==================
figure (run 36)             ``rule_bank``       ``hdr_pipe``        ``upf_slice``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
configuration               ``rule_bank_1g2``   ``hdr_pipe_1g2``    ``upf_slice_1g2``
power at TT, workload       37.86 mW            45.49 mW            200.63 mW, slice
release 2.1's power         37.96 mW            45.49 mW            201.03 mW, slice
die (um)                    171.342 x 92.340    184.518 x 96.120    366.066 x 300.510
start utilization           52.3%               52.0%               not sized by it
setup WNS at SS, ``func``   +10.0 ps            +7.0 ps             +10.9 ps
hold WNS at FF              +11.7 ps            +11.8 ps            +11.3 ps
clock skew                  22.1 ps             22.7 ps             28.5 ps
static IR drop, worst rail  0.15%               0.92%               1.52%
placed cells                14,559              32,613              6,250
SLVT share                  12.3%               5.3%                3.5%
spare cells, used           425, 0              1,292, 0            170, 0
==========================  ==================  ==================  ==================

Flat timing across the three levels meets setup by +6.2 ps at SS and hold by +11.9 ps at FF, and every partition port
keeps both sides within its budget, the least by 10.0 ps. The sign-off bench gives 2.0 cycles a header over 6,000
headers, 600.24 Mpps at 833 ps, and 8 lookup cycles at every bank, and on the routed netlists every bank answers in 8
cycles as candidate A and B. Global route after the clock tree overflows at no level. The slice's SLVT share is 9.4%
with the four banks counted, and the static drop adds up to 2.44% at worst, through ``hdr_pipe`` and the top. The
project's estimate of the slice's power is 184.6 mW at SS, 190.5 mW at TT and 200.2 mW at FF, from one bank's traffic
counted four times.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure below comes from release 2.3's release run, run 36 at commit 35e3b38, whose layouts are run 35's bit for
bit, unless the row names another source. ``hdr_pipe`` is release 2.1's layout, so its figures are also run 29's.
Sign-off figures are the sign-off command's own (``report.json`` of each level) through ``signoff/LEVEL_1g2.toml``,
with excerpts in ``runs/signoff/`` (``LEVEL_1g2.txt``) and the recorded figures in ``runs/signoff.csv``. Release 2.1's
figures are run 29's, and releases 2.1 and 2.2 share them. Layout runs are tabled in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 16 16

   * - target
     - specification (2.3)
     - result (2.3)
     - releases 2.1 and 2.2
     - source
   * - power
     - no level above release 2.1 at TT on the workload: bank 37.956 mW, ``hdr_pipe`` 45.490 mW, the top's own cells
       3.721 mW, slice 201.032 mW
     - slice 200.627 mW; ``rule_bank`` 37.856 mW, ``hdr_pipe`` 45.490 mW, the top's own cells 3.712 mW
     - slice 201.032 mW; 37.956, 45.490 and 3.720 mW
     - sign-off ``power``; ``make check-targets``
   * - power at SS and FF
     - (hand-off) estimates beside sign-off's TT
     - slice 184.6 mW at SS, 190.5 mW at TT, 200.2 mW at FF (estimates, one bank's traffic four times); the four bank
       instances 147.9 mW from their own traffic against 140.7 mW as four copies of ``u_bank0``
     - 184.5, 190.5, 200.2 mW; 148.0 against 140.7 mW
     - ``make power-corners``, ``make power-banks``
   * - clock, ``func``
     - 1.2 GHz (833 ps) at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty; at least 5 ps of setup at every level and
       flat
     - setup slack at SS: ``rule_bank`` +10.0 ps, ``hdr_pipe`` +7.0 ps, top +10.9 ps; flat across all levels +6.2 ps
       (``ts_ns[15]`` into ``ts_q[9]``)
     - +30.0, +7.0, +16.3; flat +8.4 ps
     - sign-off; ``make flat-timing``
   * - hold
     - 8 ps uncertainty at SS and FF; at least 5 ps at every level and flat
     - hold slack at FF: ``rule_bank`` +11.7 ps, ``hdr_pipe`` +11.8 ps, top +11.3 ps; flat +11.9 ps
     - +11.1, +11.8, +9.4; flat +11.3 ps
     - sign-off; ``make flat-timing``
   * - mode ``shift``
     - scan shift at 100 MHz
     - setup at SS: flat +887.1 ps; hold as in ``func``
     - flat +880.1 ps
     - sign-off; ``make flat-timing``
   * - I/O
     - header input 450 ps, header output 500 ps, timestamp input 550 ps, as in release 1.2
     - constrained so at the slice's pins in both modes; met at every corner
     - the same
     - ``constraints/upf_slice.*.sdc``, sign-off
   * - header rate
     - one header every two cycles; at least 595.24 Mpps for 400 Gb/s of 64-byte frames
     - 2.0 cycles a header over 6,000 headers, 600.24 Mpps at 833 ps
     - the same
     - bench run ``workload`` at sign-off; sign-off ``goals``
   * - lookup latency
     - at most 8 cycles without contention, identical at every bank
     - 8 cycles at ``u_bank0`` to ``u_bank3``, as candidate A and B, on the routed netlists (table below) and in the
       sign-off bench
     - the same
     - ``make check-latency``; sign-off ``goals``
   * - port budgets
     - one abstract and one set of budgets for the four banks, both sides of every partition port within its share in
       flat timing
     - every partition port within its share on both sides at every bank instance and ``hdr_pipe``; least margin
       10.0 ps (``hdr_pipe``'s side of ``hin_data[299]``, 281.0 of 291 ps), the top's side of the stream inputs 497.6
       of 512 ps; at least 24.7 ps of setup and 14.0 ps of hold across every boundary
     - least margin 9.9 ps
     - ``make flat-timing``
   * - clock tree
     - one clock; each level's tree built to 30 ps of skew, the bank's to 25 ps
     - skew at sign-off 22.1 ps (bank), 22.7 ps (``hdr_pipe``), 28.5 ps (top); port registers within 11.1, 12.6 and
       21.0 ps of their level's mean (limit 41.65 ps); the bank's latency 233.5 ps at SS in its view
     - 18.3, 22.7, 28.3 ps; port 24.3 ps; 232.8 ps
     - sign-off; run 35
   * - outline
     - release 1.2's outline and pins; the bank within release 2.1's
     - 366.066 x 300.510 um, all LEF pins as in release 1.2; ``hdr_pipe`` 184.518 x 96.120 um; bank 171.342 x
       92.340 um
     - bank 171.774 um wide
     - sign-off ``goals``; ``make check-targets``
   * - utilization at the start
     - 52% in the banks and ``hdr_pipe``
     - bank 52.3%, ``hdr_pipe`` 52.0%
     - 52.4%, 52.0%
     - ``make check-targets``
   * - plain channels
     - at most 12 um
     - none between macros: every pin edge faces rows
     - the same
     - the plan, ``make check-floorplan-rule_bank``
   * - layers
     - partitions M1 to M6; top M1 to M7, one M7 track in three empty
     - no signal above M6 in a partition or M7 at the top; every reserved M7 track blocked and unused
     - the same
     - ``make check-targets``
   * - Vt mix
     - SLVT at most 25% at every level and across the slice
     - ``rule_bank`` 12.3%, ``hdr_pipe`` 5.3%, top 3.5%; slice 9.4% (9,124 of 97,099 cells)
     - 11.1%, 5.3%, 3.6%; 8.7%
     - ``make check-targets``
   * - static IR drop
     - 3% per rail at 3.0 mW a memory: 1% in each partition, 2% at the top
     - ``rule_bank`` 0.15%, ``hdr_pipe`` 0.92%, top 1.52%; 2.44% at worst through ``hdr_pipe`` and the top
     - 0.20%, 0.92%, 1.52%; 2.44%
     - sign-off ``ir``; ``make check-targets``
   * - IR drop at the default activity
     - (estimate) the bank within its 1% share with every cell at the timer's default activity
     - missed: 1.50% on VDD, 1.53% on VSS, 19.40 mW of cells, with the written product's XOR rows at up to 36
       transitions a cycle; listed in ``tb/pending``
     - 0.48%, 0.49%
     - ``make ir-default-activity``
   * - global route
     - no overflow at placement or after the tree (design review R10)
     - none at any level, at placement and after the tree
     - none
     - ``make check-floorplan-LEVEL``
   * - equivalence
     - every compare point of every level proved, every routed netlist proved equal to its RTL
     - every compare point of every level proved (the bank's 154 outputs, 2,340 next states and 973 macro inputs),
       none on random runs; every routed netlist equal to its RTL
     - the bank's 89 refill and colour points on 64 random runs
     - sign-off ``rtl``; ``make eq-LEVEL``
   * - written refill
     - equal to the multiplication at every rate and tick count, seen to fail on a wrong row
     - 4,299,317,248 input sets, no difference; a row shifted by one bit gives 4,863,312 differences
     - the same, as a test file
     - ``make check-refill``, ``make check-refill-case``
   * - cells
     - about 111,000 placed (estimate)
     - placed 14,559 a bank, 32,613 ``hdr_pipe``, 6,250 top (97,099)
     - 96,685
     - sign-off; ``make check-targets``
   * - spare cells
     - (hand-off) gates and one scan flip-flop in every cluster
     - 425 a bank, 1,292 in ``hdr_pipe``, 170 at the top, none used, each type within reach of every row; every spare
       flip-flop clocked through the tree and on a chain
     - the same
     - ``make check-targets``
   * - scan
     - every flop on a chain
     - 16 chains: 1,168 and 1,171 a bank, 2,746 to 2,750 in ``hdr_pipe``, 237 to 241 at the top; 5,564 bits shifted
       through the routed netlists
     - 1,238 and 1,247 a bank
     - ``make check-scan``
   * - reset
     - no control output unknown after reset
     - none from cycle 5 of reset to cycle 622, over 48 headers, on the routed netlists
     - the same
     - ``make check-reset-x``
   * - sign-off
     - SIGNOFF PASS at every level
     - ``rule_bank_1g2`` PASS, ``hdr_pipe_1g2`` PASS, ``upf_slice_1g2`` PASS in the release run (run 36), with the lock
       and record checks
     - PASS at every level (runs 30, 31 and 34)
     - sign-off
   * - CI
     - within about 20 minutes
     - 14 passed, 0 failed in 1,052 s on a clean clone of commit 924543c with an empty HOME, beside the release run
       (run 36)
     - 14 passed in 893 s (run 34)
     - ``.ci/run``

Lookup latency per bank
~~~~~~~~~~~~~~~~~~~~~~~

``make check-latency`` measures the latency on the routed netlists of run 36, from ``req_valid`` at ``u_hdr_pipe`` to
its response register.

=============  ===========  ============  ===========  ============
bank instance  candidate A  lookups as A  candidate B  lookups as B
=============  ===========  ============  ===========  ============
``u_bank0``    8 cycles     9             8 cycles     8
``u_bank1``    8 cycles     7             8 cycles     7
``u_bank2``    8 cycles     7             8 cycles     4
``u_bank3``    8 cycles     4             8 cycles     8
=============  ===========  ============  ===========  ============

Closed items
~~~~~~~~~~~~

Release 2.3 closes the specification and its reviews (design review D1 to D6 for release 2.3's changes), the reference
model, the RTL with release 2.1's clock gates and release 2.3's written refill, the locked testbench, and coverage and
mutants above their bars at every level. It also closes the constraints for both modes at 833 ps, synthesis, scan,
floorplans at 52% starting utilization in release 1.2's outline and pins, spare cells with spare flip-flops, placement,
clock trees within their bounds, global route without overflow at every level, routing, GDS, and the abstracts and
hand-off views of every level. Sign-off proves every compare point of every level, and the routed netlist of every
level is equal to its RTL. Flat timing keeps 5 ps of margin and judges both sides of every partition port against its
budget. The scan shift through every chain, the per-bank lookup latency and the reset check pass on the routed
netlists. The IR-drop split holds, the power targets are held to release 2.1's figures, and every level gives SIGNOFF
PASS. ``tb/pending`` lists the one miss below.

Open items
~~~~~~~~~~

These stay open in release 2.3, each for the reason given.

- The SRAM views are typical only and are derated by 10% at every corner, so the macros' timing and power are
  estimates, and so is the saving of the memory clock gates, which follows the model's charge on every clock edge.
- Power at SS and FF is the project's estimate from one bank's traffic, and the four bank instances draw up to 10.3%
  apart with their own traffic (``make power-banks``), which sign-off's count of one bank's run four times leaves
  out. Dynamic IR drop and the clock arrival across the slice at TT were not measured.
- The top's own cells draw 3.712 mW and keep 9 uW to their limit of 3.721 mW. In run 35 they ran from 3.71 to
  3.86 mW across builds, mostly with where repair left the stream-port buffers, which set their output wires between
  3,111 and 7,170 um. The top's tree is one level deeper than release 2.1's, the banks' registers stand 46 ps ahead of
  the top's, and the ECO puts 290 hold cells on the banks' responses for it.
- The held budgets count from the partitions' midway clock arrival, so the derate of the top's tree up to a
  partition's pin falls on the partition's side, as flat timing counts it, and is held only by flat timing (design
  review D1). The top flow's own setup figure (-0.8 ps at SS) lies below sign-off's +10.9 ps, which times the
  partitions by their views.
- Margins are thinnest on the stream and timestamp inputs: ``hdr_pipe`` keeps +7.0 ps of setup at sign-off and
  10.0 ps of its 291 ps share in flat timing, and flat setup into ``ts_q[9]`` is +6.2 ps.
- ``make ir-default-activity`` reads the bank's drop at 1.50% on VDD and 1.53% on VSS against its 1% share with every
  cell at the timer's default activity. The timer adds up transition densities through the written product's XOR rows
  to up to 36 transitions a cycle on one net, which no cycle-based activity reaches, and the bank's cells come to
  19.40 mW against 3.97 mW on the workload, where sign-off's ``ir`` check reads 0.15%. Release 2.1 read 0.48%. The
  estimate stays as it is, and the miss and its bad-input step stand in ``tb/pending``.
- The beat registers' clock gates still open on ready alone (0.004 mW on the workload). A trial with gates at their
  registers missed setup at the stream inputs (run 27).

Release 2.2
-----------

Release 2.2 is release 2.1's design, built bit for bit as release 2.1: the same function at 1.2 GHz, one header every
two cycles at 600 Mpps, in the slice outline and with the pins of releases 1.2 to 2.1, at 201.0 mW. It adds the work of
an attempt to prove every compare point of the bank, which was not released (run 33). Release 2.2 is commit bfa314a. Its
release run, run 34 (``runs/34-release.rst``), is one ``make signoff`` from a clean clone of that commit into an empty
``build/``: every level bit for bit as run 29, SIGNOFF PASS at all three levels with their lock and record checks, and
every check of the project's own and every bad input passed, "22 passed, 0 failed" in 72 minutes.

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Written refill. The bank's meter refill product written out as radix-4 rows and carry-save levels is proved at every
  compare point by sign-off's equivalence check, and the bank's update unit can give up 218 flip-flops to make room
  for it inside release 2.1's outline (runs 32 and 33, the plan's section Bank area with review findings A1 to A8).
  Every level with it passed sign-off and flat timing, but the top's own cells drew 3.90 to 4.18 mW in five builds
  against release 2.1's 3.72 mW, so the bank keeps release 2.1's RTL and its 89 refill and colour points still rest
  on random cycles. The written product was kept as a test file in release 2.2, and ``make check-refill`` compared
  it with the bank's multiplication at 4,299,317,248 inputs (every rate and tick count) and failed on a copy
  with one row shifted.
- Checks. ``make check-targets`` holds every level's power to release 2.1's sign-off figures rounded up to the
  microwatt (bank 37.956 mW, ``hdr_pipe`` 45.490 mW, the top's own cells 3.721 mW, the slice 201.032 mW) and the
  bank's die to release 2.1's outline. ``make area-breakdown`` splits a level's cell area by unit and kind at
  synthesis, placement and final, and ``make spine-tracks`` counts the top's spine's tracks and wires by layer.
  ``make check-refill`` runs in CI and in ``make signoff``, with its bad input in ``make signoff``.
- Records. Run 31 is release 2.1's release run with every step passed. Run 32 gives the bank's area and the trial at
  placement, and run 33 the builds with the written refill.

Release 2.2's figures are release 2.1's (below), since every layout is the same.

Release 2.1
-----------

Release 2.1 is release 2.0's function at 1.2 GHz, one header every two cycles at 600 Mpps, in the outline and with the
pins of releases 1.2 and 2.0, at less power. On the sustained workload at TT the slice draws 201.0 mW, against
249.5 mW in release 2.0 and the 224.5 mW that this release is held to. Release 2.1 is commit 20068b2. The figures
below are those of run 29, the build and sign-off of every level at that commit
(``runs/29-release-2.1-build.rst``). Its release run, run 30
(``runs/30-release.rst``), is one ``make signoff`` from a clean clone of that commit into an empty
``build/``. It rebuilt every level bit for bit as run 29 and gave SIGNOFF PASS at all three levels with their lock and
record checks, and every check of the project's own passed on the build: "17 passed, 2 failed" in 71 minutes. The two
failed steps are bad inputs whose expectations still followed release 2.0's netlists (a gate pin of the reset case,
and the flat-timing case's count of failures). Both were fixed in commit 76c82cb and fail their checks as they must on
the same build. Run 31 (``runs/31-release-2.1-run.rst``), one ``make signoff`` from a clean clone of commit 597e717,
release 2.1's design with those fixes, passed all 19 steps and rebuilt every level bit for bit as run 29, so it is
release 2.1's release run beside run 30.

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Power. Run 25 split release 2.0's power by unit and category. The memories draw 83% of it, and their model charges
  the clock pin on every edge, so each bank memory is now clocked through a clock gate in its wrapper, opened by its
  chip enable (10.9 mW a bank expected, 11.6 mW measured). ``hdr_pipe`` gates its parse record, its three request
  stages and its configuration registers, each behind the registered valid bit of the stage before or a register
  write (1.3 mW expected, 1.9 mW measured). Every new gate is held open in mode ``shift`` by ``scan_en``. The plan's
  section Power gives each recovery, its cause and expected saving, and the ones not taken with their reasons.
- Function. Nothing changes at the ports. The interface now states that a partition port's fields are undefined
  without their valid bit, which the gated request stages rely on.
- Equivalence. ``hdr_pipe`` writes out the carry-save levels of the outer header sum, and sign-off's equivalence check
  now proves every compare point of ``hdr_pipe`` (run 28). The bank keeps release 2.0's refill product: a written
  form was proved in full, but it widened the bank by 1.4 um, and the narrower spine overflowed global route.
- Top flow. Each repair session of the top times every corner with that corner's partition latency and views (design
  review C2), so the top no longer repairs misses at FF that do not exist. The top's clock trunks are priced and
  routed on M5 to M7, and its skew at sign-off is 28.3 ps against release 2.0's 42.5 ps (run 26).
- Global route after the tree. The floorplan check now also holds the route step's global route to no overflow
  (design review R10). ``hdr_pipe``'s low-density strips along its macro pin edges are 9 um wide, and the bank's global
  route holds back 5% of M5 and M6. The ECO step routes again any net that detailed routing leaves with a violation.
- Budgets. ``hdr_pipe``'s stream inputs and ``hout_ready`` take a minimum input delay of -15 ps and are split 512 ps
  for the top and 291 ps for ``hdr_pipe``, because the gated beat registers came 17 ps after the partition's mean clock
  arrival.
- Checks. ``make check-targets`` holds every level's power to release 2.0's figure, the top's own cells to 3.917 mW
  and the slice to 224.5 mW. ``make flat-timing`` holds every path to 5 ps of slack. ``make power-breakdown`` splits a
  sign-off's power by unit and category, ``make power-estimate-LEVEL`` and ``make power-corners`` estimate power at a
  stage and corner, and ``make power-banks`` estimates each bank instance from its own activity.

Figures
~~~~~~~

==========================  ==================  ==================  ==================
figure (run 29)             ``rule_bank``       ``hdr_pipe``        ``upf_slice``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
configuration               ``rule_bank_1g2``   ``hdr_pipe_1g2``    ``upf_slice_1g2``
power at TT, workload       37.96 mW            45.49 mW            201.0 mW, slice
release 2.0's power         49.57 mW            47.35 mW            249.5 mW, slice
die (um)                    171.774 x 92.340    184.518 x 96.120    366.066 x 300.510
start utilization           52.4%               52.0%               not sized by it
setup WNS at SS, ``func``   +30.0 ps            +7.0 ps             +16.3 ps
hold WNS at FF              +11.1 ps            +11.8 ps            +9.4 ps
clock skew                  18.3 ps             22.7 ps             28.3 ps
static IR drop, worst rail  0.20%               0.92%               1.52%
placed cells                14,504              32,613              6,056
SLVT share                  11.1%               5.3%                3.6%
spare cells, used           425, 0              1,292, 0            170, 0
==========================  ==================  ==================  ==================

Flat timing across the three levels meets setup by +8.4 ps at SS and hold by +11.3 ps at FF, and every partition port
keeps both sides within its budget, the least by 9.9 ps. The sign-off bench gives 2.0 cycles a header over 6,000
headers, 600.24 Mpps at 833 ps, and 8 lookup cycles at every bank, and on the routed netlists every bank answers in 8
cycles as candidate A and B. Global route after the clock tree overflows at no level. The slice's SLVT share is 8.7%
with the four banks counted, and the static drop adds up to 2.44% at worst, through ``hdr_pipe`` and the top. The
project's estimate of the slice's power is 184.5 mW at SS, 190.5 mW at TT and 200.2 mW at FF, from one bank's traffic
counted four times.

Open items
~~~~~~~~~~

These stay open in release 2.1, each for the reason given.

- The SRAM views are typical only and are derated by 10% at every corner, so the macros' timing and power are
  estimates. The saving of the memory clock gates follows the model, which charges the clock pin on every edge.
- Power at SS and FF is the project's estimate, and the four bank instances draw up to 10.5% apart with their own
  traffic, which sign-off's count of one bank's run four times leaves out. Dynamic IR drop and the clock arrival
  across the slice at TT were not measured.
- Sign-off's equivalence of the bank rests on 64 random runs of 20,000 cycles for 89 of 8,531 compare points, the
  meter refill registers and the response colour. The proof of a written refill product (run 28) cost the bank 1.4 um
  of width, which the fixed outline takes from the spine, and the spine then overflowed global route after the tree.
- The top's own flow times its side of the partition ports against their budgets, so its setup figure (+0.6 ps at
  SS) lies below sign-off's (+16.3 ps). At FF the two agree within 1 ps.
- Margins are thinnest on the stream inputs: ``hdr_pipe`` keeps +7.0 ps of setup at sign-off and 9.9 ps of its
  291 ps share in flat timing.
- The beat registers' clock gates still open on ready alone (0.004 mW on the workload, up to 0.70 mW on a sparse
  stream). Gates at their registers missed setup on the stream inputs in a trial (run 27).

Release 2.0
-----------

Release 2.0 is the Gwyniad-UPF slice at 1.2 GHz, one header every two cycles at 600 Mpps, which carries 400 Gb/s of
64-byte frames (595.24 Mpps with preamble and gap). It has the function of release 1.2, with that release's change in
its RTL, and is built as new base layers of every level at 833 ps, in the outline and with the pins of release 1.2.
Release 2.0 is commit a9094d0. Its release run is run 24 (``runs/24-release.rst``), one ``make signoff`` from a clean
clone of that commit, which passed all 19 steps and rebuilt every level bit for bit as run 22. The figures below are
those of run 22, the closure of the top and the build and sign-off of every level at commit ede84b9
(``runs/22-closure-top-833ps.rst``). A first release run on commit 57b8647 failed two bad inputs only (run 23).

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- Clock. ``clk`` runs at 1.2 GHz (833 ps) in mode ``func``. The port delays in picoseconds at the slice's pins, the
  latency and throughput in cycles, the layers and the IR-drop shares are those of release 1.2, and each memory is
  taken at 3.0 mW, 1.2 times its 1.0 GHz figure (*Gwyniad-UPF plan*, Speed grade 1.2 GHz).
- Function. Nothing changes at the ports. Release 1.2's two rules (PDU type 1 on uplink, reason 3 dropped) stand in
  ``rtl/`` and ``tb/`` instead of a patch, and the testbench is release 1.2's patched bench.
- RTL. The clock gates of ``hdr_pipe``'s beat registers open on ready alone (commit 26598d7), because ``hin_valid``
  reached their enables 17.5 ps late at 833 ps. A beat is read only after its write strobe, which still takes
  ``hin_valid``.
- Synthesis and repair. Every level is synthesized for 833 ps with LVT and RVT. SLVT is open to every repair step of
  the layout flow at every level, and the clock tree keeps to LVT buffers. Repair closes setup with the hold delay
  cells barred and then hold with them free. The bank's input port nets are held from repair, which may resize a port
  buffer but puts no cell between the port and it. Each timestamp input of the top runs through its port buffer and
  one HB4xp67 delay cell, both held from repair.
- Floorplan. The slice keeps release 1.2's outline and every pin, each pin shape written exactly as release 1.2's
  abstract has it. The bank, sized for its cells at 833 ps, is 171.612 um wide, and the spine narrows to 20.682 um.
  The gap between the bank rows is blocked on M2 to M7 once the grid stands, and the 24 timestamp registers are held
  in a 12 um strip along the west edge. ``hdr_pipe`` is 184.356 um wide, its stream pins stand four tracks apart, its
  edit window band is placed at 55% density, its wide and-or cells keep two sites free, and global routing holds back
  10% of its M5 and M6. The bank's pins stand two tracks apart, the lowest 6 um from its corner.
- Clock tree. The top's tree takes drive 8 and 12 buffers and clusters sinks within 80 um, and the top puts a delay
  buffer in front of ``hdr_pipe``'s clock pin, which brings ``hdr_pipe``'s registers level with the top's own. The
  bank's tree is built to 25 ps of skew. No spare flip-flop starts or ends a scan chain.
- Budgets. The partition budgets are derived again from flat timing at 833 ps, one set for both modes, and the bank's
  responses are split 530 ps outside and 273 ps inside. The stream inputs and ``hout_ready`` of ``hdr_pipe`` take a
  minimum input delay of -10 ps, and hold on the routes is repaired to 5 ps at every level.
- Spare flip-flops. Every spare cluster holds one ``SDFHx1`` on a scan chain, so a fix that needs a register can be
  made in metal. The spare lists mark a flip-flop as used once its D has left its cluster's low tie net.
- Checks. ``make check-targets`` holds the SLVT share across the slice and compares the slice's abstract with
  release 1.2's, outline and every pin shape, and it checks that every spare flip-flop is clocked through the tree and
  on a chain. ``make timing-classes-LEVEL`` classes the failing setup endpoints of a level.
- Sign-off. Every level is signed off through ``signoff/LEVEL_1g2.toml``, which includes the locked
  ``LEVEL_1g2.limits.toml``. The testbench in ``tb/`` is locked, and the open items stand in ``tb/pending``.
- ECO machinery. Release 1.2's patch, its metal-only ECO stage with its make targets, and the released tree in
  ``build/eco`` are no longer in the head. ``make handoff`` builds every level in ``build/`` and writes
  ``build/handoff/``.

Figures
~~~~~~~

==========================  ==================  ==================  ==================
figure (run 22)             ``rule_bank``       ``hdr_pipe``        ``upf_slice``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
configuration               ``rule_bank_1g2``   ``hdr_pipe_1g2``    ``upf_slice_1g2``
die (um)                    171.612 x 92.340    184.356 x 96.120    366.066 x 300.510
start utilization           52.4%               52.0%               not sized by it
setup WNS at SS, ``func``   +17.8 ps            +5.5 ps             +12.9 ps
hold WNS at FF              +10.2 ps            +10.3 ps            +7.1 ps
clock skew                  24.5 ps             25.5 ps             42.5 ps
static IR drop, worst rail  0.19%               0.94%               1.72%
power at TT, workload       49.6 mW             47.4 mW             249.5 mW, slice
placed cells                14,603              32,349              6,398
SLVT share                  11.7%               5.3%                21.8%
spare cells, used           425, 0              1,292, 0            170, 0
==========================  ==================  ==================  ==================

Flat timing across the three levels meets setup by +7.2 ps at SS and hold by +10.2 ps at FF, and every partition port
keeps both sides within its budget, the least by 8.0 ps. The sign-off bench gives 2.0 cycles a header over 6,000
headers, 600.24 Mpps at 833 ps, and 8 lookup cycles at every bank, and on the routed netlists every bank answers in 8
cycles as candidate A and B. The slice is 110,007 um2 with an aspect ratio of 1.218, and its LEF equals release 1.2's
in size and every pin shape. Its SLVT share is 10.2% with the four banks counted, and the static drop adds up to 2.65%
at worst, through ``hdr_pipe`` and the top.

Open items
~~~~~~~~~~

These stay open in release 2.0, each for the reason given.

- The SRAM views are typical only and are derated by 10% at every corner, so the macros' timing and power are
  estimates.
- Dynamic IR drop, power at SS and FF, and the clock arrival across the slice at TT were not measured.
- The top's flow holds its side of the port budgets with the slow corner's partition latency at every corner (design
  review C2). Its own figures read +0.1 ps of setup at SS (``u_bank2/scan_out[0]`` to ``scan_out[8]``) and -23.3 ps
  at FF (``hout_data[49]``), where sign-off and flat timing, which judge the budgets at SS, pass.
- Margins are thin at 833 ps. Flat timing meets setup by 7.2 ps, ``hdr_pipe`` meets it by 5.5 ps at sign-off, and
  the top meets hold by 7.1 ps on the timestamp inputs.
- The top's tree reads 42.5 ps of skew at sign-off, above the 30 ps of the plan. Its port registers keep within
  34.9 ps of the level's mean (limit 41.65 ps), and flat timing passes.
- ``hdr_pipe``'s static drop reads 0.94% on VSS against its 1% share, at the port buffers of the stream inputs on the
  south edge, with each memory at 3.0 mW, and through ``hdr_pipe`` and the top the drop adds up to 2.65% of 3%.
- After the clock tree, global route of the top leaves 1 track over on one edge at the south-east corner of
  ``u_bank2`` beside the spine. Detailed routing clears it with no DRC.
- Sign-off's equivalence of a partition's routed netlist to its RTL rests on random simulation for a few compare
  points: 84 of 8,526 in the bank (the meter refill registers ``u_update.s3_refill_c``) and 2 of 34,676 in
  ``hdr_pipe`` (``u_back.u_result.outer_sum[14]`` and ``[16]``), with no difference in 64 runs of 20,000 cycles.

Release 1.2
-----------

Release 1.2 of the Gwyniad-UPF slice is commit 8b5eb81. It makes the first late change of the specification after
release 1.1 in the metal layers alone: ``hdr_pipe`` is release 1.1's routed layout with ten spare gates rewired and 24
nets routed again, and ``rule_bank`` and the top's layout are release 1.1's. It passes sign-off at ``rule_bank``,
``hdr_pipe`` after the ECO and ``upf_slice`` with it, in one ``make signoff`` from a clean checkout that rebuilds
release 1.1 and applies the ECO, and the figures below come from that run (``runs/17-release.rst``). The files and
make targets that this section names for release 1.2 stand in that commit.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Parsing. An uplink tunnel packet must carry PDU type 1 (UL PDU SESSION INFORMATION) in bits 7:4 of byte 41, or it is
  unparsed (reason 2, punted). Bits 3:0 stay free.
- Reason 3. An uplink packet whose outer destination is not a local address is dropped (``drop`` set, ``punt`` clear,
  sent unedited) instead of punted.
- Nothing else changes at the ports: other packets, configuration answers, lookups, counters, meters, latency,
  throughput and output order are release 1.1's. The workload gives the same figures.
- Implementation. The RTL, model and testbench change is ``eco/release_1.2.patch``, applied by make to a copy of
  release 1.1's design, whose ``rtl/``, ``tb/``, ``constraints/`` and flow scripts are unchanged. A scripted stage
  (``flow/lib/step_metal_eco.tcl`` with ``flow/hdr_pipe/release_1.2.tcl``) finds the logic and the spares by query
  on release 1.1's routed ``hdr_pipe``, rewires the spares and routes the changed nets incrementally. No cell is
  added, removed, moved or resized (*Release 1.2 ECO plan*). The equivalence checker proves the ECO's netlist equal to
  the patched RTL.
- Sign-off runs ``hdr_pipe`` after the ECO (``signoff/hdr_pipe_eco.toml``) and the top with it
  (``signoff/upf_slice_eco.toml``), each with the level's locked limits and a ``[frozen]`` table against release 1.1.
- The hand-off (``make handoff``, in ``build/eco/handoff/``) carries ``hdr_pipe``'s views from the ECO's layout, the
  slice's GDS with it, and spare lists that mark the ten used spares. The target check counts the spares left and
  measures their reach without the used ones.
- The testbench sends every PDU type, non-local packets among hits, beside every other reason, through output stalls
  and as the first header after a reset, and downlink packets with every value of byte 41. ``make eco-mutants``
  plants eleven faults of the change, release 1.1's RTL among them, and each fails a run.

Figures
~~~~~~~

==========================  ==================  ==================  ==================
figure (run 17)             ``rule_bank``       ``hdr_pipe``        ``upf_slice``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
configuration               ``rule_bank``       ``hdr_pipe_eco``    ``upf_slice_eco``
die (um)                    169.938 x 92.340    183.978 x 96.120    366.066 x 300.510
start utilization           52.4%               52.0%               not sized by it
setup WNS at SS, ``func``   +45.5 ps            +46.1 ps            +79.0 ps
hold WNS at FF              +8.9 ps             +12.0 ps            +14.6 ps
static IR drop              0.19%               0.75%               1.44%
placed cells                13,268              30,895              6,281
cells added, removed,       (release 1.1)       0, 0, 0, 0          0, 0, 0 (netlist)
resized, moved
nets rerouted               (release 1.1)       24, bound 24        none (a copy)
spare cells, used           400, 0              1,216, 10           160, 0
==========================  ==================  ==================  ==================

Flat timing across the three levels with the ECO's ``hdr_pipe`` meets setup by +36.2 ps at SS and hold by +12.2 ps at
FF, and every partition port keeps both sides within its budget, as in release 1.1. Every bank answers a lookup in 8
cycles on the routed netlists, as candidate A and B. The slice is 110,007 um2 with an aspect ratio of 1.218, and no
SLVT cell is used. Release 1.1's figures (run 12) are the same at every level, since the ECO moved no path that bounds
them.

Open items
~~~~~~~~~~

These stay open in release 1.2, each for the reason given.

- Sign-off's frozen check refuses a start layout that equals the final one, and the top's layout in release 1.2 is
  release 1.1's, copied. The top's ``[frozen]`` table therefore compares its ports, netlist, clock tree and logic with
  release 1.1's routed netlist, and placement, pins, outline and base layers rest on the copy (tool: the check cannot
  take an unchanged layout as its own start).
- The ECO stage times every changed pin and the whole level on its new wires and stops on a miss, but has no scripted
  fix for one. Release 1.2 caused no miss, and a later metal fix that misses would need the buffers or the reroute
  that the plan names written into its change script.
- The SRAM views are typical only and are derated by 10% at every corner, so the macros' timing and power are
  estimates.
- Dynamic IR drop, power at SS and FF, and the clock arrival across the slice at TT were not measured.
- The top's flow holds its side of the port budgets with the slow corner's partition latency at every corner, so its
  own setup figures at FF read a few ps short where sign-off and flat timing, which judge the budgets at SS, pass
  (design review C2).
- The bank's clock skew reads 30.0 ps at sign-off, at the plan's bound of 30 ps, up from 21.7 ps in release 1.0 with
  the spare clusters in its columns. The port registers keep within 18.1 ps of the bank's mean arrival (limit
  50 ps).
- After the clock tree, global route leaves 3 tracks over in ``hdr_pipe``, a few um west of a spare cluster, where
  release 1.0 had none. Detailed routing clears them with no DRC, and sign-off's routing and DRC checks pass.
- GDS files differ between builds in their time stamps only, and DEF, SPEF and netlists rebuild bit for bit.

Release 1.1 and its changes from release 1.0
--------------------------------------------

Release 1.1 is commit 75ea952 (``runs/12-release.rst``). It changed the following from release 1.0, with the same RTL.


- Spare cells. Every level carries clusters of spare gates (NAND2, NOR2, INV, BUF, AOI21, OAI21, AOI22, OAI22, RVT)
  with tie cells of their own, placed by a stage of the flow before placement, FIRM and dont_touch, named
  ``spare_*``: 400 in a bank, 1,216 in ``hdr_pipe`` and 160 at the top, about 2% of the function cells. The hand-off
  lists every spare with its place, and ``make check-targets`` checks their count, their reach from every row and
  that no later stage moved or resized one. Release 1.1 has no spare flip-flops, which release 2.0 adds.
- Hand-off constraints. ``make handoff`` writes each level's ``func`` and ``shift`` constraints for each corner from
  its final layout, with the clock reference written out as a register clock pin, so that they load in a plain timer
  with the hand-off netlist, SPEF and Liberty. ``make check-handoff-sdc`` loads every file so, and the hand-off ends
  with it.
- The bank's grid. Its M5 pairs are placed by query in every column of rows and over every run of macros, which
  closes design review B2: the bank's static drop is 0.19% on the workload at sign-off (0.51% in release 1.0) and
  0.32% with every cell at the default activity (``make ir-default-activity``).
- Scan port budgets. The partitions' scan ports carry budgets derived from the routed distances to the slice's scan
  pins (650/320 ps for a bank's ``scan_in``, 600/370 ps for its ``scan_out``, 550/420 ps for ``hdr_pipe``'s), and
  ``make flat-timing`` judges every partition port, scan and stream ports included. Release 1.0's documents quoted a
  scan port's top side as 454 ps against 450 ps, while a bank's read up to 590 ps in the same run.
- The top's flow holds its own side of every partition port budget, counted from each partition's mean clock arrival,
  because repair otherwise spent what a partition left unused.
- ``make signoff`` also runs the default-activity drop and every project check's bad inputs.

Contents
--------

=====================================  ==================================================================================
item                                   where
=====================================  ==================================================================================
RTL, SystemVerilog                     ``rtl/``, with release 1.2's change and the beat gates of commit 26598d7
testbench and reference model          ``tb/``, locked, with the open items in ``tb/pending`` and the known answers
                                       in ``tests/cases/``
constraints by mode                    ``constraints/``, ``func`` and ``shift`` for every level, at 833 ps
layout flow                            ``flow/``: synthesis, scan, floorplan, power grid, spare cells, placement, clock
                                       tree, routing and the routed repair stage, driven by make
sign-off configuration                 ``signoff/``, ``LEVEL_1g2.toml`` with the locked ``LEVEL_1g2.limits.toml`` of
                                       every level
specification                          ``doc/``: plan, interface, design review, verification, integration notes, and
                                       the ECO plan of release 1.2
run records                            ``runs/``, with the sign-off excerpts, the recorded figures and the pictures
hand-off views                         built by ``make handoff`` into ``build/handoff/`` with a ``MANIFEST``
=====================================  ==================================================================================

The hand-off views are the GDS, the LEF abstract, Liberty timing views at SS, TT and FF, the routed netlist, the SPEF,
the constraints of both modes at each corner and the spare cell list of every level, and the slice's flat netlist.
One abstract and one set of views serve the four bank instances.

Building and checking
---------------------

The test command is ``make ci`` (what ``.ci/run`` calls), which runs ``scripts/ci.sh`` in 14 steps, each with its own
verdict. It runs the sign-off command's lock, design, bench, coverage and mutant checks of every level's 1.2 GHz
configuration side by side with ``make check-refill``, and takes ``hdr_pipe`` through global placement and the scan
stitch with its constraint, macro and supply checks. It proves that netlist equal to the RTL, runs the floorplan check
on it and the bad inputs of the flow and floorplan checks, and runs an early sign-off of the placed ``hdr_pipe`` and of
the synthesized bank and top (the top after the partitions' abstracts). It ends with the count of steps passed and
failed, and fails on any failed step or a step without a verdict.

``make signoff`` runs ``scripts/signoff.sh``. It builds every level from synthesis to GDS with ``make handoff``, which
writes the hand-off views into ``build/handoff/`` and loads every constraints file in a plain timer. It then signs off
``rule_bank_1g2``, ``hdr_pipe_1g2`` and ``upf_slice_1g2`` in that order into ``build/signoff/CONFIG`` and runs the
floorplan check of each level and the project's own checks:

- ``make flat-timing``, flat timing across the three levels, with both sides of every partition port against its
  budget
- ``make check-targets``, the SLVT shares, outline and pins against release 1.2's abstract, start utilization, pin
  edges, layers, the M7 reservation, the IR split and the spare cells, power against release 2.1's figures and the
  bank's die against release 2.1's outline
- ``make check-netlist``, the scan shift through every chain, unknown control outputs after reset, and the lookup
  latency of each bank instance, on the routed netlists
- ``make ir-default-activity``, the bank's static drop at the default activity
- ``make check-refill``

Last, each of these checks must fail on its bad inputs from ``tests/cases/``.

Single stages are ``make synth-LEVEL``, ``floorplan-LEVEL``, ``place-LEVEL``, ``clock-LEVEL``, ``route-LEVEL``,
``gds-LEVEL``, ``abstract-LEVEL`` and ``eq-LEVEL``, and ``make timing-classes-LEVEL`` classes the failing setup
endpoints of a level's final layout. ``make gds-picture-LEVEL``, ``congestion-map-LEVEL`` and
``spares-picture-LEVEL`` draw the pictures into ``build/LEVEL/``. Power is split by unit and category from a level's
sign-off with ``make power-breakdown`` (its sign-off folder in ``SIGNOFF_DIR``), estimated at a stage and corner with
``make power-estimate-LEVEL STAGE=placed|final CORNER=SS|TT|FF``, for every level and corner with ``make
power-corners``, and for each bank instance from its own traffic with ``make power-banks``. ``make clock-tree``
tabulates a level's clock tree by depth and by clock gate (``CLOCK_LEVEL``, ``CLOCK_STAGE``). ``make area-breakdown``
splits a level's cell area by unit and kind at synthesis, placement and final (``AREA_LEVEL``, the bank by default),
and ``make spine-tracks`` counts the tracks and wires of the top's spine by layer. ``build/`` may be a link to a folder
with room for about 6 GB.

Building earlier releases
-------------------------

Release 1.2, release 1.1 and release 1.0 stay buildable from their own commits, 8b5eb81, 75ea952 and f6f6fb9, with
the same tools. Check the commit out into a clean tree, link ``build/`` to an empty folder and run ``make signoff``.
Each commit's ``runs/signoff.csv`` holds that release's figures, so the sign-off command's record check passes there,
and ``runs/17-release.rst``, ``runs/12-release.rst`` and ``runs/08-release.rst`` give what those runs should read.
Release 1.2's ``make signoff`` rebuilds release 1.1's databases on the way, and they come out bit for bit as release
1.1's own build.

Release 2.0 (commit a9094d0, run 24) stays buildable the same way from its own commit, with ``make signoff`` into an
empty ``build/``. Release 1.2 (commit 8b5eb81, ``runs/17-release.rst``) has the same function at 1.0 GHz. The locked
testbench and limits are those of release 2.0, so release 2.0's lock check still passes.

Every check of such a build runs as it did, except sign-off's lock check, which now fails at every level. The lock
check compares the checkout's locked files, the testbench and the limits files, with the project's locked copies, and
since release 2.0 those are release 2.0's, the testbench with release 1.2's change folded in and the
``LEVEL_1g2.limits.toml`` files of the 1.2 GHz grade. Release 1.2's tree holds release 1.1's testbench, with the
change only in its patch, and the 1.0 GHz limits, so its files differ from the locked ones and the 1.2 GHz limits
are missing. The earlier commits differ in the same way. Their ``make signoff`` therefore ends in a failure, though
the design, its layouts and every other check come out as before.

