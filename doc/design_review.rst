Gwyniad-UPF design review
=========================

The plan was reviewed against the requirements by reviewers who had no part in it, working concrete cases through it.
Every finding below was shown with a failing case and is fixed in the plan and in the interface specification.
Findings R1 to R10 come from the first review and S1 to S3 from a second review of the revised plan. L1 to L3 are
changes to the architecture that layout runs forced, reviewed in the same way, B1 to B5 come from a review of the
bank's new floorplan (L3) by a reviewer who had no part in it, and C1 to C6 from a review of the spare cells, the scan
port budgets with the top's held side, and the bank's grid by column. E1 to E16 come from a review of the release 1.2
ECO plan (*Release 1.2 ECO plan*) by one reviewer who had only the requirements and that plan; all of its equations
were found correct, and the findings are on what the plan showed and tested. They were covered in release 1.2, whose
``eco-*`` and ``release-*`` make targets stay in its own commit. G1 to G6 come from a review of the 1.2 GHz grade
(section *Speed grade 1.2 GHz* of the plan) by one reviewer who had only the requirements and the plan; it found the
budgets, the line rate, the sweep bound, the spine's tracks and the beat registers' loading sound, and the findings
are on margins that the plan did not show. P1 to P6 come from a review of the plan's section *Power* for release 2.1
by one reviewer who had only the requirements and the plan; it recomputed the memory clock power, the totals, the
savings of every recovery and the enables' time at 833 ps, and the findings are on what the section left unstated or
miscounted. A1 to A8 come from a review of the plan's section *Bank area* for release 2.2 by one reviewer who had only
the requirements and the plan; it worked back-to-back updates, writes, reads, sweep steps and the write-back through
the changed update unit, found their values sound, and checked every area figure. The change was built and signed off
in run 33 and not released, because the top's own cells then drew more power than in release 2.1 (plan, *Bank area*),
so its tests and runs below are those of run 33. D1 to D6 come from a review of release 2.3's changes, the bank's tree
clustered within 60 um and the top's flow with its held budgets counted from the partitions' midway clock arrival, its
second power recovery and its hold repair on the extracted wires, by one reviewer who had the requirements, the plan
and the change with its figures, and their tests and runs are those of run 35. M1 to M5 come from a review of release
2.5's plan, the modes' new constraints and the flow's changes, against the flow and the sign-off rules. It was made by
reading, before the change was built, and their runs are those of run 43. Tests named ``+test=`` are runs of the
top-level testbench, and runs are the records in ``runs/``. The change to four slots a bucket fixed no fault and is a
sizing decision of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rules in slots 0 and 1 of one bucket are hit alternately at full rate. The second update reads the row before
       the first writes it back and then rewrites the whole row, so half of the counts and token subtractions are
       lost. Installing a rule in one slot also overwrote the live rule in the other.
     - high
     - The update unit works on whole rows of C and M. Its bypass matches the row, and each write merges its own
       slot's half into the newest copy. Counter and meter writes name a slot.
     - ``+test=row_merge``
   * - R2
     - Under full-rate traffic to one bank a counter read in the header slot reaches C before the updates of the
       headers ahead of it, so the answer misses their counts. A rule removed and reinstalled just after a hit is
       overwritten by that hit's late update.
     - high
     - Counter and meter accesses go through the update unit in the configuration packet's own update slot and
       answer at the update latency. ``hdr_pipe`` holds every answer for its place in the stream.
     - ``+test=config_order``
   * - R3
     - One flow saturating a bank leaves its sweep no cycle, and an idle bank has no time input. A rule idle for
       slightly more than one wrap of the meter time (1.07 s) is refilled for the remainder only and turns red.
     - high
     - ``meter_time`` goes to every bank. The sweep runs in unused header slots, and after 2^19 slots without
       progress ``sweep_due`` makes ``hdr_pipe`` leave one header slot empty (at most 2 ppm).
     - ``+test=sweep``
   * - R4
     - With ``hout_ready`` registered at the pins, a single-cycle drop after beat 0 loses beat 1, and the return of
       ready repeats a beat.
     - high
     - The output register loads when ``hout_ready`` is high or it holds no beat, with no registered copy of
       ``hout_ready`` on the way. ``hin_ready`` stays registered and is raised only with room for a whole header.
     - ``+test=backpressure``
   * - R5
     - ``hin_ready`` stays high for two cycles after ``rst_n`` falls, until the registered reset reaches
       ``hdr_pipe``. Beats offered then complete and are lost, and a held beat 1 is later taken as beat 0.
     - high
     - Every level enters reset in the same cycle, and ``hin_ready`` and ``hout_valid`` are gated by that reset
       after their registers. The handling of a cut header is specified.
     - ``+test=reset``
   * - R6
     - Downlink headers have TEID and QFI zero and no outer address, so all of them hash to one pair of buckets
       with room for four rules. The fifth UE is punted at line rate.
     - high
     - A downlink packet hashes on its destination address and takes the reserved address index 7.
     - ``+test=downlink``
   * - R7
     - Decapsulation with DSCP 46 rewrites the inner TOS to 0xb8 but keeps the checksum 0x0416, where 0x035e is
       right, so every marked packet is dropped downstream.
     - high
     - The inner IPv4 checksum is updated incrementally (RFC 1624) whenever its TOS changes.
     - ``+test=dscp``
   * - R8
     - With ``hdr_pipe`` and the banks abutting, partitions cover every column between the entry corner and the
       spine, and over a partition the top has only vertical M7. Clock, reset copies and scan cannot reach the
       spine.
     - high
     - A top channel between ``hdr_pipe`` and the lower banks joins the corners and the foot of the spine. It is
       10.8 um tall, because at 10 um it overflowed by 2 tracks at the foot of the spine (run 03).
     - top global route on the partition abstracts after pin placement, no unrouted net or overflow
   * - R9
     - ``hdr_pipe``'s north pins between the delay macro pairs face top-level area only under the 24 um spine,
       where about 595 signals need half of every M3 and M5 track.
     - high
     - The ports spread over the whole port region and reach the spine through the top channel. Every partition
       pin faces top-level area.
     - top pin placement and global route without overflow at the spine foot, floorplan check of pin sides
   * - R10
     - Two delay macros facing each other across a 12 um plain channel put 1,042 nets onto 583 vertical tracks
       (179%).
     - medium
     - Delay macros face standard-cell area, never a channel, in two stacks since L1. Bank pairs (534 nets, 92%)
       keep M5 and M6 over the macros open for escape, and 4 um below the macros with a placement density of 0.45
       keep the channel mouths clear.
     - global route of both partitions after macro placement and the power grid, without overflow. In run 05
       neither partition overflows at placement. After routing ``rule_bank`` has none, ``hdr_pipe`` one track
       over on 2 edges and the top on 1, with detailed routing clean. After the tree the top overflowed by one M4
       track below the corner of ``u_bank2`` beside the spine until its clock trunks kept off M4 (run 26). In run 29
       global route after the tree overflows at no level, and the floorplan check fails on any track over there.
   * - S1
     - A packet dropped by its action or its meter is punted like a miss, so the Arm cores receive line-rate
       traffic that should be discarded.
     - high
     - The output descriptor has a drop flag apart from punt, with its own reasons.
     - ``+test=punt``
   * - S2
     - The empty header slot frees a saturated bank's lookup cycle but not the update cycle that follows it, so the
       sweep still cannot read the rates and refill the row.
     - high
     - The sweep reads the rates in the free lookup cycle, holds them, and refills the row in the first later odd
       cycle with no update and no counter or meter access, which may belong to a later header slot.
     - ``+test=sweep``
   * - S3
     - T has no write mask, so writing one rule's tag word erases the other rule of the row.
     - high
     - The tag word is the whole T row, and software changes one slot by read-modify-write.
     - ``+test=row_merge``, ``+test=config``
   * - L1
     - ``hdr_pipe``'s delay macros stood in back-to-back pairs with the logic band behind them, so every macro pin
       net crossed a macro on M6, the only horizontal layer free over it. M6 over the pairs was 77 to 93% used, and
       global route overflowed by 1,175 tracks (runs 02 and 03).
     - high
     - The four macros stand in two stacks at the die ends with their pins facing inward, so no cell lies behind a
       macro. The stream data pins are placed by beat half, each half next to the stack that holds it.
     - global route of ``hdr_pipe`` in run 03, no overflow and M6 at 27%
   * - L2
     - One memory-clear select net steered the write data, address and enables of T, C and M along the bank's whole
       macro row. It became a repeater tree of about 400 pins, and the first placement of ``rule_bank`` missed setup
       by 673.7 ps (run 02).
     - high
     - Each cleared macro has its own register copy of the clear select.
     - placement timing of ``rule_bank``. In run 04 the worst path no longer passes the clear select. Its miss of
       84.4 ps on the update address to M came from setup repair before legalization, and the bank meets setup
       by 41.5 ps after routing (run 05).
   * - L3
     - The bank's logic stood in one band along its inner edge, so every memory pin net ran the length of an 84 um plain
       channel to reach it, and the band had to be 27 um tall only to carry those wires. The bank was 21,991 um2 with
       25.6% of its rows used by its cells with scan flip-flops, against a goal of 18,600 um2 at 52% (run 06).
     - high
     - Each pin-facing pair of memories has a column of rows between its two macros, with the unit that reads it, and
       T has the port column. The macros fill the core's height, and the rows for 52% are shared out over the columns
       by unit size. The bank is 169.938 x 92.340 um (15,692 um2) at 52.4%.
     - global route of the bank in run 07, no overflow at placement or after the tree,
       and ``make check-targets`` on the start utilization
   * - B1
     - At SS the top's side of the partition outputs exceeded its 600 ps share: 648 ps from ``u_hdr_pipe/req_valid``
       through the bank select to its arbiter register (216 um of wire), and 610 ps from each bank's ``rsp_src`` to
       the return register. Flat slack stayed positive only because the partitions used 118 and 168 ps of their
       370 ps, and no check judged the top's side. The crossbar and return registers are clocked about 60 ps before
       the partitions' registers at SS.
     - medium
     - The split of a partition output follows the routed distances: 700 ps for the top and 270 ps for ``hdr_pipe``
       on the requests, 650 and 320 ps on the bank responses. ``make flat-timing`` judges both sides of every
       crossbar and spine port in ``func``. The top's tree stays as it is while every partition port keeps at least
       20 ps of flat slack.
     - ``make flat-timing``, its port budget lines, in run 07
   * - B2
     - With every cell toggling at the default activity (11.5 mW of cells) and 5.4 mW a memory, the bank's static
       drop reads 1.04% on VDD and 1.00% on VSS against its 1% share. The worst point is in the action column, which
       has one full-height M5 pair, because the straps that fall in the macros' halos stop there.
     - medium
     - The bank's M5 pairs are placed by query, at both ends of every column of rows and at most 5.4 um apart, and
       over each run of abutting macros, so none stands in a halo and the action column has three pairs. On the
       release 1.0 grid ``make ir-default-activity`` read 0.69% on VDD and 0.62% on VSS (8.5 mW of cells), with the
       worst VDD point in the action column, so the review's 1.04% was not reproduced. On the new grid it reads
       0.32% and 0.30% (9.2 mW of cells), and sign-off reads 0.18% and 0.19% on the testbench's activity, where
       release 1.0 read 0.51% and 0.46% (run 11). With the spare cells of release 1.1 the default activity reads
       0.42% on VDD (10.1 mW of cells) and sign-off 0.17% and 0.19% (run 12). Global route overflows nowhere.
     - ``make ir-default-activity`` and its bad inputs (``make ir-default-activity-case``), the sign-off command's
       ``ir`` check of ``rule_bank``
   * - B3
     - The plan gave up to 74 um from the crossbar to a bank and about 172 um from a ``hdr_pipe`` pin to the crossbar.
       The routed top has 112 um to ``u_bank1/req_addr[0]`` and 224 um from ``u_hdr_pipe/req_data[91]``.
     - low
     - The plan's pipeline table and budgets give the routed lengths. Every hop is still one register stage, so each
       bank keeps its 8 cycles.
     - ``make check-latency``, ``make flat-timing``
   * - B4
     - The plan and the bank's scripts still described the logic band, the clock strip, the old outline and its
       utilization.
     - low
     - The plan's floorplan, clock tree, budget and freeze sections and the bank's scripts describe the columns.
     - this review
   * - B5
     - ``reports/congestion_route.rpt`` listed an overflowing edge that the last global route did not have, because
       the router writes the report only where it finds congestion and an earlier run's report stayed.
     - low
     - Each global route step removes its report first, and the first route of the route step writes its own.
     - the congestion maps of run 07
   * - C1
     - Before the clock tree the top's held port budgets added each partition's clock latency (190.8 ps in
       ``hdr_pipe``, 223.3 ps in a bank), while the top's registers and the slice's reference stood at the ideal edge.
       ``hout_data[400]`` read -104.0 ps at placement, 591 slice outputs failed and placement resized 3,968 cells,
       while ``u_bank0/req_addr[0]`` was allowed 818 ps against its 600 ps share.
     - medium
     - Before the tree the shares count from the ideal edge, with no latency. After it they count from the
       partition's ``clk`` pin plus its latency.
     - placement timing of the top, run 12
   * - C2
     - The held delays serve every corner of a repair session, with the slow corner's latency. At FF they stand up to
       77.7 ps late (``hdr_pipe``'s FF latency is 113.1 ps), and the top's flow read -7.1 ps of setup at FF on
       ``hout_data[19]``.
     - low
     - Each corner of the top's repair sessions has constraints of its own, whose held delays count from that
       corner's latency, and the top's timing at each corner reads that corner's latency. The top's own setup at FF
       went from -23.3 to +29.4 ps, and its ECO no longer upsized 978 cells.
     - ``make flat-timing``, sign-off of ``upf_slice`` with ``--only timing``, runs 12, 26 and 29
   * - C3
     - On ``hout_ready`` the top's flow read -8.3 ps where flat timing gave 32.9 ps of margin. 18.2 ps came from the
       reference of the slice's own delays, which flat timing took from every register of the slice and the top's
       flow from the top's own registers, 18.0 ps from the partition's ``clk`` pin taken at its early arrival with
       no reconvergence credit, and 5 ps from the wire margin. The top's ECO upsized 1,306 cells for misses that flat
       timing passes.
     - low
     - Flat timing reads the slice's hand-off constraints, whose reference is the top's register that sign-off picks.
       The flow's remaining pessimism costs repair work and no slack.
     - ``make flat-timing``, run 12
   * - C4
     - The top's stages after the floorplan did not rerun when a partition's timing views or latency changed and its
       LEF did not, and placement did not rerun when the functional constraints changed.
     - low
     - Those stamps hold the partitions' views and latency, and placement's and global placement's hold the
       functional constraints.
     - the stamps of the run 12 build
   * - C5
     - The plan gave 277 to 301 um from the slice's scan pins to a bank's. The layout gives 230 to 325 um (261 to
       290 um to ``scan_in``, the most to ``u_bank1/scan_en``), and 237 and 155 um to ``hdr_pipe``'s ``scan_in`` and
       ``scan_out``.
     - low
     - The plan, the constraints and run 09 give the measured lengths. The shares hold: ``u_bank1/scan_en`` takes
       406.2 ps of its 450 ps.
     - ``make flat-timing``, run 12
   * - C6
     - The plan and run 10 cited run 12 before its record, and a comment in the flat timing script still said that
       input shares are reported and not judged.
     - low
     - Run 12's record lands with release 1.1, and the comment is gone.
     - this review
   * - E1
     - The planned PDU types (0, 2, 15, and type 1 with one low bit set) pass a type check that leaves out bit 5, 6
       or 7, which would accept type 3, 5 or 9.
     - medium
     - The testbench sends every type from 0 to 15, and mutants leave out or stick single bits of the check.
     - ``+test=punt``, ``make eco-mutants``
   * - E2
     - The plan estimated 50 ps for the parse term's two gates, named no path of run 13's miss, and gave no slack for
       the new path from the type flops through ``eco_pdu_ok``.
     - medium
     - Run 13's path is named (``u_input.beat0[187]`` through ``_13523_`` to ``u_parse.parsed[252]``). The slack at
       ``remap5440/C`` after the ECO, 75.3 ps, is the worst of both inputs of the new NAND2.
     - run 15, sign-off of ``hdr_pipe`` after the ECO
   * - E3
     - The timing table held release 1.1's figures only, and hold on the changed paths and the paths through the
       eight nets that gain a load was argued, not measured.
     - medium
     - The table gives both, and sign-off times the whole level at every corner in both modes.
     - run 15, sign-off of ``hdr_pipe`` and ``upf_slice`` after the ECO, ``make release-flat-timing``
   * - E4
     - A packet of a wrong type whose destination is not local was not tested; were reason 3 to win, it would be
       dropped instead of punted.
     - medium
     - Two of the non-local packets carry type 2 and must come out as reason 2, punted.
     - ``+test=punt``
   * - E5
     - Configuration answers were not in the tests, and their descriptor bits load from the same reason gates.
     - medium
     - Answers carry reason 7, which neither set holds in either release. The configuration runs pass unchanged on
       the patched design.
     - ``+test=config``, ``+test=config_order``
   * - E6
     - Release 1.1's uplink traffic might carry a type other than 1 and stop making lookups, so that the workload and
       latency runs would measure punted packets.
     - medium
     - The uplink stimulus sends type 1. The workload's figures equal release 1.1's, and every bank answers in 8
       cycles on the ECO's netlists.
     - ``+test=workload``, ``make release-check-netlist``, sign-off record
   * - E7
     - "The released design's tree and the like" did not say that the checks read the ECO's netlist and parasitics.
     - medium
     - The plan names each target and what it reads and reports.
     - run 17
   * - E8
     - Other readers of the reason code and of the punt and drop bits were not listed.
     - low
     - Only the output descriptor reads the punt and drop sets, and the reason code's other readers do not change.
     - ``make eco-eq``
   * - E9
     - Reason 3 was tested next to hits only.
     - low
     - The release 1.1 runs pass on the patched design, and reason 3 is placed back to back with every other reason.
     - ``+test=punt``, coverage of the patched design
   * - E10
     - A packet of a wrong type as the first header after a reset was not tested.
     - low
     - The reset run sends one after a reset as well as a non-local one.
     - ``+test=reset``, ``make release-check-netlist``
   * - E11
     - No test held a reason 3 descriptor in the output register through a stall.
     - low
     - The backpressure run stalls the output with reason 3, 1 and 5 descriptors held and queued.
     - ``+test=backpressure``, ``make eco-eq``
   * - E12
     - Downlink packets with every value of byte 41's high nibble were not tested.
     - low
     - The downlink run sends all 16 values and expects release 1.1's outcome.
     - ``+test=downlink``
   * - E13
     - The plan's fallback covered timing only, and the 24-net bound left no room for a neighbour's detour.
     - low
     - The plan gives the metal fix for each kind of miss, and any change of a goal goes into the ``[frozen]`` table
       with its reason. The router moved no neighbour.
     - sign-off of ``hdr_pipe`` after the ECO (drc, electrical, frozen)
   * - E14
     - The bit-for-bit rebuild of release 1.1 had no check.
     - low
     - The release run rebuilds release 1.1 from a clean checkout and compares the layouts' digests with the build
       that the ECO was planned on.
     - run 17
   * - E15
     - The patched testbench was not shown to fail on release 1.1's RTL.
     - low
     - Release 1.1's RTL is one of the mutants, and must fail a run.
     - ``make eco-mutants``
   * - E16
     - The plan did not say which hand-off views are rebuilt after the ECO.
     - low
     - The plan lists them.
     - ``make handoff``, ``make release-flat-timing``
   * - G1
     - The delay buffer in front of ``hdr_pipe``'s clock pin is added while the lag exceeds half a buffer, so up to
       16 ps of lag can be left either way. With the plan's figures of the trial (stream outputs 37 ps of margin, 31 ps
       moved to the inputs) an overshoot of more than 6 ps would fail the outputs, and the text's margins did not match
       the budget table.
     - medium
     - The plan gives the lag left (4.7 ps in run 22) and the margins of run 22 across both levels, 42.7 ps on the
       inputs and 73.2 ps on the outputs, which hold the 16 ps either way. The skew between the two levels of a stream
       port is judged by flat timing against the budgets, and each level's sign-off holds its own port registers.
     - ``make flat-timing``; sign-off ``clocks`` at every level
   * - G2
     - At a minimum input delay of -5 ps flat hold on the stream inputs was 3.8 ps, so they reach ``hdr_pipe`` more than
       10 ps before its mean clock arrival once its repair margin is counted, and the plan still gave release 1.2's
       -15 ps with 9 ps of room. ``hout_ready`` takes the same path.
     - medium
     - The stream inputs and ``hout_ready`` take -15 ps, and flat hold across that boundary is the bound: 6.6 ps at FF
       in run 29. The plan states both once, in its Budgets section.
     - ``make flat-timing`` (hold at FF, top to ``u_hdr_pipe``)
   * - G3
     - The plan's only figure for the bank's clock skew was 30.0 ps, at the 30 ps bound, and nothing in the grade
       lowered it.
     - medium
     - The bank's tree is built to a skew of 25 ps, below the 30 ps of the plan. Sign-off reads 24.5 ps in run 22,
       with 17.8 ps of setup slack.
     - sign-off ``clocks`` of ``rule_bank_1g2`` (``clock_skew_ns``)
   * - G4
     - The spare flip-flops were said to carry no dont_touch while the check held every spare to it, they had no name,
       and the spare area table left them out (a bank's spares are 43.4 um2, not 34.3).
     - medium
     - The plan states the check as the script makes it: gates and ties FIRM with dont_touch, flip-flops FIRM without
       it, clocked through the tree and on a chain. The flip-flops are named ``spare_CLUSTER_sdfh_0`` and counted.
     - ``make check-targets``, ``make check-targets-cases`` (a spare flop off its chain)
   * - G5
     - The RTL freeze and the top's floorplan table gave release 1.2's figures (bank 169.938 um, spine 24.03 um, 47% of
       its tracks), and the SLVT shares that the grade relies on were not stated.
     - low
     - The plan gives the 2.0 outlines, the spine at 20.682 um (54% of its tracks in run 22), the RTL change and the
       SLVT share of each level and of the slice.
     - ``make check-targets`` (outline and pins against release 1.2, SLVT per level and across the slice)
   * - G6
     - Hold is repaired to 5 ps on the routes, while flat timing reads hold 4 to 6 ps worse than a partition alone, so a
       path can pass alone and fail flat.
     - low
     - No change: flat timing judges every path of the slice at FF and must pass. It reads 10.2 ps at worst in run 22,
       so the 5 ps margin stands.
     - ``make flat-timing`` (hold at FF)
   * - P1
     - The section said both that the memory's clock gate is a sink of the tree and that the macro's clock pin stays
       balanced with the registers. A gate on the sink side would clock each macro one gate delay late, about 31 ps
       at SS, against the bank's 17.8 ps of setup on the memory reads and 10.2 ps of hold on their inputs.
     - high
     - The plan says how the tree is built: the gated net below each gate is balanced with the registers, and the
       gate is early by its own delay and one buffer's. Run 27 gives the macro pins between 267.3 and 278.0 ps at SS,
       inside the registers' 264.7 to 282.0 ps, and the gates about 73 ps ahead.
     - sign-off ``slack`` and ``clocks`` of ``rule_bank_1g2`` (run 28); run 27
   * - P2
     - Each new gate adds a test-enable endpoint to ``scan_en``, whose bank side had 29.9 ps left, and an early gate
       with 65 ps of setup could overrun it.
     - medium
     - No change to the budgets: ``scan_en`` reaches the gates within the partition's side, which flat timing judges
       at every bank instance and at ``hdr_pipe``.
     - ``make flat-timing`` (port budgets in mode ``func``); sign-off ``slack`` in ``func``
   * - P3
     - Sign-off counts one bank's run four times. Once a bank's memories are clocked only with its accesses, a busy
       bank counted four times over-counts the slice and an idle one under-counts it.
     - medium
     - ``make power-banks`` estimates each bank instance from its own activity and compares the sum with four copies
       of ``u_bank0``. The target stays sign-off's figure.
     - ``make power-banks`` (run 28)
   * - P4
     - The section called the workload's stream full while a header enters in 48.5% of its cycles, so either the
       throughput or the power was measured below the line rate.
     - medium
     - The plan states the workload: rules installed, 6,000 headers back to back at 2.0 cycles a header, then a drain
       and read-back, and power averaged over all 13,914 cycles, of which about 86% run at the full rate.
     - sign-off ``goals`` (``bench_cycles_per_header``)
   * - P5
     - The slice's clock row read 19.776 mW where the levels give 18.776 mW, and the repair cells that C2 can recover
       were given as the slice's 1.50 mW, of which 1.17 mW lies in ``hdr_pipe``.
     - low
     - The row is corrected, and recovery 8 is bounded by the top's own 0.33 mW.
     - ``make power-breakdown`` (run 25)
   * - P6
     - The power check held the bank to 49.6 mW and ``hdr_pipe`` to 47.4 mW against release 2.0's 49.566 and
       47.351 mW, and the top's own cells to nothing.
     - low
     - The check takes the exact figures and holds the top's own cells to 3.917 mW.
     - ``make check-targets``; ``make check-targets-cases`` (a bank at 49.580 mW, a top at 4.000 mW)
   * - A1
     - With ``result_c`` loaded in age 3, an update two cycles behind on the same row reads it through the bypass and
       loads ``result_c`` again in the same cycle. The counter word gets a loop of one cycle, which the section
       called no loop, and chaining the two old stages' delays (627 and 697 ps) would miss 833 ps by about 400 ps.
     - high
     - The section states the one-cycle counter loop and gives its timing from the placed and routed trial instead
       of from the old stages: ``result_c`` to ``result_c`` +108.0 ps at SS. The adders now read the current word
       beside the write merge, so the old s3 stage's delay, most of it in that merge, does not add to theirs.
     - run 32; sign-off ``slack`` of ``rule_bank_1g2`` (run 33)
   * - A2
     - The equality of ``s2_last`` and ``s3_time`` was argued for updates only. A sweep step refills both halves, and
       a half that the step leaves unmetered would write a stale meter time.
     - medium
     - The section states that a sweep step sets ``s1_meter`` for each half whose action word enables the meter, so
       ``s2_last`` is loaded for exactly the halves whose time is written, for updates and sweep steps alike.
     - ``+test=sweep``; sign-off ``rtl`` and ``bench`` (run 33)
   * - A3
     - The section rejected source 4 because a draw moves the area by 2% either way, yet relied on a net margin of
       22.4 um2 (1.2%) computed from flip-flop counts alone.
     - medium
     - The change is taken on the measured figure with a stated rule: at most 1,808.9 um2 of cells with scan
       flip-flops, the most that release 2.1's core width holds at 52% on its site grid. Synthesis gives 1,786.2 um2.
     - run 32; ``make check-targets`` (utilization at the start)
   * - A4
     - The timing figures came from release 2.1's netlist, with release 2.0's product, so the claim that the burst
       decoder adds no delay to the meter loop had no support with the written product.
     - medium
     - The section gives the trial's figures with the written product and the decoder: refill +10.3 ps, meter loop
       +77.0 and +70.2 ps, against +27.6, +53.1 and +98.2 ps in release 2.1.
     - run 32; sign-off ``slack`` (run 33)
   * - A5
     - The section did not say whether the bank keeps release 2.1's outline or is sized again, and so gave no bank
       size, bank positions or spine width for the integrator.
     - medium
     - The bank is sized from its cells as before: 171.342 um wide, the spine 21.222 um, ``u_bank1`` and
       ``u_bank3`` 0.432 um further east, and the slice's outline, pins and ``hdr_pipe`` unchanged.
     - ``make check-targets`` (outline and pins); sign-off ``goals`` of ``upf_slice_1g2`` (run 33)
   * - A6
     - The section's 17.874 um spine did not follow from its 1.22 um without the site grid, the plan elsewhere said
       66 um2 and 1.4 um, the spine's floor stopping the floorplan was not told apart from the overflow at 17.8 um,
       and the track figures led to no conclusion.
     - low
     - The figures now name the grid (1.242 um), the floor and the overflow run apart, the RTL section follows the
       new figures, and the spine paragraph gives the M7 share that the narrow spine would have needed (93%).
     - ``make spine-tracks`` (run 32)
   * - A7
     - The section left unstated which register answers a counter read, where a write's data joins ``result_c``,
       what ``s4_count`` fed, where the sweep's codes come from, the new scan chain lengths, the update column's
       weight and how the ports were shown unchanged.
     - medium
     - The section states each: the read is answered from ``cur_c`` in age 3, a write joins ``result_c`` through
       the merge at the end of its age 3, ``s4_count`` selected the adders, the sweep already holds the codes,
       the chains shorten to 1,168 and 1,171 flip-flops and the update column keeps its weight. The bench's
       row-merge and sweep cases check every response and read-back against the model.
     - ``+test=row_merge``, ``+test=sweep``; ``make check-scan`` (run 33)
   * - A8
     - "An update never writes" read as if the write-back did not happen, and "not needed" gave no reason for a
       wider spine.
     - low
     - The reason is worded as it is meant (an update carries no write data), and a wider spine is not possible
       because release 1.2's outline fixes the core.
     - this plan
   * - D1
     - The top's flow now counts each partition's share from the clock pin's midway arrival. At ``hdr_pipe``'s pin
       the early arrival at SS stands 13.4 ps before it, and no level's own check holds that derate of the top's
       tree: a partition that used its whole share in its own sign-off and a top that used its whole held share
       would leave a stream input at -8.4 ps in flat timing, against +5.0 ps before the change. At a bank's pin
       the same gap is about 9 ps.
     - high
     - Flat timing counts that derate on the partition's side of the port, so its side check fails such a
       partition, and its path check holds the +5 ps. Both sides of every port keep margin: ``hdr_pipe``'s side
       of ``hin_*`` 281.0 of 291 ps and the top's 497.6 of 512 ps. The partitions' own constraints keep their
       shares, because the derate is the top's tree's.
     - ``make flat-timing``, side and path checks at SS for ``hdr_pipe`` and every bank instance (run 35)
   * - D2
     - If the credit also moved the minimum delays at FF, hold at a partition input would be judged 5% of the
       pin's arrival away from flat timing, on the stream inputs that keep only a few ps of hold.
     - medium
     - The held budgets are maximum delays only. Hold at the partitions' pins is timed through their views in the
       flow and across both levels in flat timing.
     - ``make flat-timing`` at FF: +14.0 ps into ``hdr_pipe``, +38.2 ps out of it (run 35)
   * - D3
     - With no margin on the global routes, an end left at 5 ps that extraction leaves unchanged gets no repair,
       and flat timing reads hold 4 to 6 ps worse than a level alone.
     - medium
     - The top's ECO runs whenever hold on the extracted wires is under 10 ps and repairs it to 10 ps, so no end
       stays below 10 ps in the top's own timing.
     - sign-off hold at FF, +11.3 ps; ``make flat-timing`` at FF, +11.9 ps (run 35)
   * - D4
     - The bank's latency grows more at FF than at SS (+3.0 against +0.7 ps), so the top's paths into a bank lose
       a little hold at FF against release 2.1.
     - low
     - None needed: the paths into the banks keep more than 70 ps of hold.
     - ``make flat-timing`` at FF: 70.1 ps at least into a bank (run 35)
   * - D5
     - The top's own cells come to 3.712 mW against 3.721 mW, 9 uW of margin from one build, while builds with
       other flow settings drew 3.72 to 3.86 mW.
     - low
     - The build is repeatable: the release run rebuilds it from a clean clone, and ``make check-targets`` holds the
       figure. Run 35 gives what moved the top's power between builds.
     - ``make check-targets``; the release run (run 36)
   * - D6
     - The change gave no flat timing, SLVT share or hold cell figures.
     - high
     - Run 35 gives them.
     - ``make flat-timing``, ``make check-targets`` (run 35)
   * - M1
     - One timing view a corner serves both of the top's modes. Written with ``scan_en`` held low, the partitions'
       views lose the checks of their scan pins, and shift goes untimed across the boundary. Written with it free,
       they keep the ``scan_in`` checks, and the top's ``func`` times the paths into every partition's ``scan_in``
       at 833 ps.
     - high
     - The views are written from mode ``shift``. The top feeds the partitions' ``scan_in`` pins from the slice's
       ``scan_in`` ports, which its ``func`` holds low, so no path reaches their checks there. A false path to them
       was dropped, because sign-off found it matching no path (run 43).
     - sign-off of ``upf_slice`` in ``shift`` at SS and FF, which times the paths into every partition's
       ``scan_in``; ``make check-scan-paths`` at the top, which finds none in ``func``
   * - M2
     - The kit's clock gates hold their falling CLK to GCLK arc under ``(ENA) + (!ENA * SE)``. With ``scan_en``
       held low in ``func`` a timer reads the condition as ENA, and one that keeps it can lose the clock through
       every gate, so the gated registers appear unclocked.
     - high
     - Every flow session, the view writer, flat timing and the clock checks read the sequential libraries from a
       copy without the condition, as sign-off reads them.
     - ``check_setup -no_clock`` in ``make check-clocks`` at every level in ``func``; sign-off's ``constrained``
       check in both modes
   * - M3
     - Once ``func`` cuts SI, the chains' hops are timed in ``shift`` alone. The routed ECO repaired on ``func``
       alone, so a hop that routing left short of hold at FF stayed so, and a hold cell put in for ``func`` could
       cost the shift paths their hold unseen.
     - high
     - Every repair session after the tree, on the global routes and in the ECO times three scenes, ``func`` at
       SS, ``func`` at FF and ``shift`` at FF, and the ECO's trigger reads all three.
     - sign-off's hold in ``shift`` at FF at every level; run 43's hold cells by mode and stage
   * - M4
     - Taking every scan pin out of ``func`` would also drop ``scan_out``'s output delay. The last register of each
       chain still drives ``scan_out`` in ``func``, and a clocked port keeps its hold check.
     - medium
     - ``scan_out`` keeps its ``func`` output delays: 500 ps at a bank, 480 ps at ``hdr_pipe`` and 200 ps outside
       the slice, each with a minimum of 0.
     - sign-off's ``constrained`` and ``sdc`` checks at every level
   * - M5
     - A clock check that holds skew alone, on the wires that the flow extracted for its own repair, passes a tree
       whose insertion delay has moved, and a bad input that is not shown over its bound can fail the check for
       another reason.
     - medium
     - ``make check-clocks`` holds the mean and latest insertion delay to ``flow/clock_targets.tcl`` within 5 ps,
       extracts each final layout afresh, and its cases print each bad input's own figure over its bound before
       the check runs.
     - ``make check-clocks-cases``
