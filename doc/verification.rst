Gwyniad-UPF verification
========================

The slice is verified by one self-checking testbench at the ports of ``upf_slice``, written from *Gwyniad-UPF interface*
alone. It drives the header input at the full beat rate, the timestamp and the output ready, and a reference model
predicts every output beat, descriptor and configuration answer from the headers that the slice has accepted. Nothing
inside the design is probed, so the same bench checks the RTL, the synthesized netlists and the final netlist. Each
partition is signed off through the same bench, with the rest of the slice as RTL around it.

The bench is locked. ``tb/`` is the locked copy, which sign-off's lock check compares file by file, so the project
cannot change it, and the project's open items stand in ``tb/pending``. The bench takes its clock period from the
design description of each level, 0.833 ns in release 2.0, and runs at that period on the RTL and on the gate-level
netlists of every level through the level's 1.2 GHz configuration (``signoff/LEVEL_1g2.toml``). With the simulator's
1 ps precision each half cycle is rounded to 417 ps, so the runs apply 0.834 ns, which sign-off reports and accepts.

Testbench structure
-------------------

=====================  ========================================================================================
file                   contents
=====================  ========================================================================================
``tb/upf_tb.sv``       the top: clock, the slice as ``dut``, and the pins driven and sampled at the falling edge
``tb/upf_bench.sv``    the driver, the scoreboard, the watchdogs and every run
``tb/upf_stim.sv``     rules, action words, uplink and downlink headers, and configuration commands
``tb/upf_model.sv``    the reference model: parsing, the candidate hash, rule match, meters, edits, answers
``tests/cases/``       known answers worked out outside the model (DSCP marking checksums, candidate buckets)
=====================  ========================================================================================

Inputs are driven and outputs sampled at the falling edge, half a cycle away from the rising edge that takes them.
A header is accepted when ``hin_valid`` and ``hin_ready`` are both high, and its beat 1 cycle is recorded as
``a1``. The model processes the header in cycle ``a1 + 13`` with the timestamp of that cycle, which is the meter time
that the interface specifies, so that configuration packets ahead of it have taken effect in the model as in the
slice. Every output beat is compared with the oldest expected header. The descriptor must match in full and the data
bytes below ``wlen`` must match, except a word read by configuration that was never written, and a meter word, which
is compared as the next section describes.

Every run starts with the known answers of ``tests/cases/``, then resets the slice and waits for ``hin_ready``. The
bench also checks at every cycle that:

- beat 0 is accepted only in even cycles and beat 1 only in odd cycles, counted from the first ``hin_ready``,
- no transfer completes on either stream while ``rst_n`` is low or before the banks are ready,
- an output beat does not change while ``hout_ready`` is low,
- a header that leaves after 30 cycles of ``hout_ready`` high sends its beat 0 29 cycles after ``a1``.

A run ends with ``BENCH PASS`` only if no error was reported. A cycle limit (200,000 by default) and a limit of 4,000
cycles without a transfer while work is outstanding stop a run that hangs. A stimulus search runs in zero time, so it
has its own limit. A header that the stimulus means as one kind but that the model sees as another is reported as a
stimulus error, because the check it was meant for would otherwise pass without being made.

Reference model
---------------

The model keeps every word of the seven memories of each bank, the local address table and ``sweep_limit``. Words
that the slice clears after reset (T, C and M) start at zero, and any use of a word that was never written is a
stimulus error. The model parses the window, looks up the local address, hashes both candidates, matches every slot
of both buckets, resolves precedence (lowest value, ties to the lower slot and then to candidate A), updates the
counters and the two-rate meter, and builds the edited window, the descriptor and the configuration answer.

The sweep runs at times that the ports do not show. Because a refill adds up, two refills over ``dt1`` and ``dt2``
leave the same tokens as one over ``dt1 + dt2``, so a meter is exact at every header without modelling the sweep.
Only a meter word read shows where the sweep has been. The bench therefore refills the earlier of the model's half
and the read half to the other's time before it compares them, and treats a read half whose time is 2^23 ticks or
more behind the read as an error, since the sweep must keep every row closer than that. The model refreshes its own
meters every 2^21 ticks so that its ``dt`` never wraps.

Runs
----

A run is selected with ``+test=NAME``. ``+seed=N`` reseeds the stimulus, ``+headers=N`` sets the workload's length
and ``+cycles=N`` the cycle limit. Cycles and wall times below are release 2.0's, for seed 1 at 0.833 ns in Verilator
as sign-off runs them (run 21). A run takes the same cycles at any period.

================  ======  =====  ==========================================================================
run               cycles  s      checks
================  ======  =====  ==========================================================================
``workload``      13,913  0.27   6,000 headers at the full beat rate, 5% of them misses, over 128 metered
                                 rules in every slot and both candidates, with overlapping masks and
                                 precedence ties between rows and between candidates. Throughput, the
                                 lookup latency of every bank and the activity for power.
``config``         1,217  0.02   every word of every bank written amid traffic and read back, every
                                 register, refused commands, and a local address rewritten between two
                                 headers of one rule
``backpressure``   6,725  0.10   ``hout_ready`` random in every cycle, low after most first beats, and in
                                 long random runs, with counter reads in the stream, and dropped
                                 headers held through output stalls (see `The change of release 1.2`_)
``reset``          6,284  0.08   five resets cutting a header between its beats, with beat 1 late, and
                                 after beat 0 has left. The stray beat is dropped, settings return to their
                                 reset values and a beat waits for the first cycle of ``hin_ready``. Three
                                 more resets with a non-local or wrongly typed header first after them.
``row_merge``      1,383  0.03   two rules in one row hit alternately at full rate, and a rule installed
                                 into the other half of a row in use
``config_order``   1,695  0.03   a counter read straight after four hits, a rule removed and reinstalled
                                 after a hit, both counts wrapping, and counter and meter reads and writes
                                 amid full-rate traffic to one bank with no collision in the status
``sweep``         51,455  0.75   the cycle whose time meters a header, the empty slots of a busy bank, and
                                 idle rules after more than one wrap of the meter time (see below)
``downlink``       2,147  0.03   16 downlink rules, six of them sharing a first candidate, every header
                                 a hit, and every value of byte 41 in downlink hits and misses
``dscp``             797  0.01   a known inner header marked in all three colours, and every operation
                                 marked in all three colours
``punt``           2,717  0.04   misses, every unparsed case, short windows, no local address, action
                                 mismatch, action drop and red drop, with gaps and late beats, every PDU
                                 type, and non-local packets beside every other reason
``refill``        11,137  0.18   the meter refill to the byte over tick counts whose leading one is on
                                 every bit (see below)
``precedence``     2,253  0.04   the choice between two candidates that both hit (see below)
================  ======  =====  ==========================================================================

All twelve runs take about 1.6 s, well inside the 40 s that sign-off allows for the runs together.

Sweep
~~~~~

The run sets ``sweep_limit`` to 4. Two flows keep one bank busy in every header slot, and each flow has another
bank as its second candidate, so that every other bank has free slots and only the busy bank can ask for sweep
slots. In update mode both flows hit in the busy bank. In lookup mode they hit elsewhere, so that the bank looks up
in every slot and never updates. Each bank is kept busy in turn in both modes for 2,048 cycles while the meter time
jumps 2^20 ticks. The bench counts the header slots that the source offers between two empty ones and fails when
there are more than 48. That limit is the 16 slots of the least ``sweep_limit`` and 32 more for the request, the
empty slot and the refill to pass through the pipeline. Measured gaps are 28 slots in update mode and 25 in lookup
mode.

A busy bank gets about one sweep step every 57 cycles, so a full pass takes about 14,600 cycles. The jumps add
7.5 million ticks in that time, under the 2^23 that the sweep must keep.

The empty slots of a busy bank come at a fixed period. Once three have come at one period, the source leaves out
the header slot before the next one. The bank has asked for that slot already, so it must still stay empty. This is
done four times.

Two idle rules share one row in every bank, in half 0 and half 1, with a committed and peak rate of one byte a tick
and the largest bursts. Their buckets are emptied, and 2^24 + 300 ticks later a 1,500-byte header of each must be
green. A row that the sweep missed would compute 300 ticks of refill and turn red. This is done once with the banks
kept busy and once across a gap with no traffic.

Refill
~~~~~~

Two rules share one row in every bank, one in each half. Before each jump of the meter time their action words get
new rates and their buckets are set to a few hundred bytes. After the jump one header per rule and a read of every
row check the tokens to the byte. The jumps put the leading one of the tick count on every bit from 0 to 22, once
as an exact power of two and once with random lower bits. On each bit the committed rate of every rule, and then
the peak rate, is the power of two that takes the product just past 2^21 (``2^(21-k)`` for bit ``k`` of 10 or
more). The low bits of such a product are small, so a refill that missed the saturation would show. The other
rates are random, and the other bursts small or large, so that some buckets refill only partly and others fill. One
header in four is between 20,000 and 65,535 bytes long, so that the colour also shows a short refill.

Since release 2.3 the bank's ``rb_refill`` is the product written out as radix-4 rows and carry-save levels, with the
rate digits of ``rb_rate_digits``, which sign-off's equivalence check proves point for point (runs 28 and 35). The
plain multiplication that releases up to 2.2 used is kept as a test file (``tests/refill/rb_refill_product.sv``).
``make check-refill`` builds both into a simulator model and compares the two at every rate and every tick count with ``ticks_over`` clear, and at every rate with 1,062
tick counts (every 1,025th, and 2^k and 2^k - 1) with it set: 4,299,317,248 input sets, no difference, in about three
minutes on four threads (runs 33 and 34). It fails when the number of input sets checked falls short. ``make
check-refill-case`` shifts one row of the written product by one bit in a copy and must see the check fail (4,863,312
differences).

Precedence
~~~~~~~~~~

Every bank is candidate A of one tag and candidate B of another, with the other candidate in the next bank. All
four slots of both buckets hold rules of the tag, one per key, with these precedences:

======  ===========  ===========  ===========
key     candidate A  candidate B  winner
======  ===========  ===========  ===========
0       0x0000       0x0000       A (tie)
1       0x0001       0x0000       B
2       0xffff       0xffff       A (tie)
3       0xffff       0xfffe       B
======  ===========  ===========  ===========

A bank that reported any one fixed or stale precedence would choose the wrong winner for one of these keys, as
candidate A or as candidate B. Headers of all keys come in random order, one in four a miss of the same tag. Then
both candidates trade precedences, one tag row at a time amid traffic, and the headers run again.

Figures
-------

============================  ======================================================================
figure                        derivation
============================  ======================================================================
``cycles``                    cycles of the run, from the first cycle after the bench starts
``cycles_per_header``         in ``workload``, the cycles between the first and the last accepted
                              header divided by the headers less one, which must be 2.0
``headers``                   headers in that measurement
``lookup_cycles_bankN``       the beat 0 latency less 21 for each timed header that looked up in bank
                              N, which must be 8 in all banks without variation
``sweep_cycles_per_header``   in ``sweep``, the same ratio over the whole busy phase, which must lie
                              above 2.0 and at most at 2.25
============================  ======================================================================

Beat 0 leaves 29 cycles after ``a1``. The request register is entered 5 cycles after ``a1`` and the response
register 8 cycles later, so 21 of the 29 cycles lie outside the lookup.

Coverage
--------

The sign-off coverage check of each level counts the modules of that level, against a bar of 90% of lines and of
branch arms, with no exclusion. The check of ``upf_slice`` counts every module of the slice, and in release 1.2 the
twelve runs reached all 817 lines and all 315 branch arms (run 17). In run 22, at 1.2 GHz, they reached all 283 lines
and 111 branch arms of ``rule_bank``, all 431 lines and 192 branch arms of ``hdr_pipe`` and all 817 lines and 315
branch arms of the slice. Toggle coverage is not measured, because every module has procedures and branches.

Mutants
-------

The sign-off mutation check draws 30 mutants over all the RTL of a level and 20 more in its control logic, and the
bench must fail for 26 and 14 of them. A partition's mutants are made in ``u_bank0`` or ``u_hdr_pipe`` and run
through this bench. The table gives the results with all twelve runs. Mutants that a proof shows to change no
output, or that only change a RAM's idle pins, are redrawn and not counted (one in ``hdr_pipe``, four in
``rule_bank`` and one in ``upf_slice``).

=============  ========================  ===========  ===============  ==============
level          release (run)             all          control          survivors
=============  ========================  ===========  ===============  ==============
``rule_bank``  1.1 (run 12)              29 of 30     15 of 20         6
``hdr_pipe``   1.1 (run 12)              30 of 30     19 of 20         1
``upf_slice``  1.1 (run 12)              30 of 30     18 of 20         2
``rule_bank``  2.0 at 1.2 GHz (run 22)   29 of 30     15 of 20         6
``hdr_pipe``   2.0 at 1.2 GHz (run 22)   30 of 30     19 of 20         1
``upf_slice``  2.0 at 1.2 GHz (run 22)   30 of 30     18 of 20         2
``rule_bank``  2.1 (run 29)              30 of 30     15 of 20         5
``hdr_pipe``   2.1 (run 29)              30 of 30     18 of 20         2
``rule_bank``  written refill (run 33)    30 of 30     16 of 20         4
``rule_bank``  2.3 (run 35)              30 of 30     16 of 20         4
``upf_slice``  2.3 (run 35)              30 of 30     18 of 20         2
=============  ========================  ===========  ===============  ==============

In run 22 the survivors are the same mutants as in release 1.1 and are described below. In run 29 the bank's five
survivors are release 2.0's 100, 105, 107, 110 and 113, on lines that release 2.1 did not change. The two survivors of
``hdr_pipe`` lie in the request stages that release 2.1 rewrote for its clock gates, and both change only the first
cycles of reset, as release 2.0's 105 did.
In run 33, with the written refill and the update unit's recoveries (not released), the bank's four survivors are
100, 106, 108 and 111, release 2.0's 100, 105, 107 and 110 renumbered, on lines of ``rule_bank.sv`` that the change
left alone. 19 of the 30 mutants over all the bank's RTL and 1 of the 20 in its control logic lay in the rewritten
update unit, refill or rate digits, and the bench caught all 20. Release 2.2's RTL is release 2.1's. Release 2.3
takes the RTL of run 33, and in run 35 the bank's survivors are again 100, 106, 108 and 111, and the slice's 105 and
108, release 1.1's 104 and 107 renumbered. ``hdr_pipe`` is release 2.1's.

The ``sweep``, ``refill`` and ``precedence`` runs were written for mutants that had survived the first ten runs.

==========================  ==========================================================================
test                        mutants it catches
==========================  ==========================================================================
``sweep``, busy banks       ``sweep_done`` wrong in a bank (``rule_bank`` 23 in lookup mode,
                            ``upf_slice`` 97 in update mode)
``sweep``, slot left out    ``hdr_pipe`` taking the sweep slot in an even cycle (``upf_slice`` 19)
``refill``                  saturation of the refill product missed (``rule_bank`` 28, ``upf_slice`` 29)
``precedence``              a bank's ``rsp_prec`` never loaded (``rule_bank`` 99)
==========================  ==========================================================================

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants below change nothing at the slice's ports, or only what the interface leaves free, so no test at the
ports can catch them. Each was run against all twelve runs and checked by reading the RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 6 34 50

   * - level
     - number
     - change
     - reason
   * - ``rule_bank``
     - 7
     - the clock of the sweep's held-rates gate inverted
     - The rates are loaded at the falling edge in the middle of the capture cycle instead of at its end. The
       action words were read at the rising edge that began that cycle and do not change before its end, so the
       same values are loaded.
   * - ``rule_bank``
     - 100
     - ``u_c.we`` stuck at 1
     - Every read of C in the update slot also writes the result register into the row read. The read returns
       the old word, and the same operation writes the row back four cycles later. The only reads of that row in
       between are the operations two and four cycles later, which take the row from the bypass.
   * - ``rule_bank``
     - 105
     - ``req_op_q == BOP_LOOKUP`` stuck at 1 in ``lookup_start``
     - The term changes only requests in even cycles that are neither lookups nor key, tag or action accesses.
       ``hdr_pipe`` sends updates and counter and meter accesses only in odd cycles.
   * - ``rule_bank``
     - 107, 110
     - ``target == TGT_C`` or ``target == TGT_M`` stuck at 1 in ``counter_target``
     - The term changes only key, tag or action accesses in odd cycles. ``hdr_pipe`` sends those only in even
       cycles.
   * - ``rule_bank``
     - 113
     - ``req_op_q == BOP_WRITE`` stuck at 1 in ``config_op``
     - The term changes only lookups and updates, and each of them starts on its own operation whatever
       ``config_op`` says.
   * - ``hdr_pipe``
     - 105
     - ``req_valid`` set instead of cleared by reset
     - A slot request is sent in the first cycle after reset. Its record is computed from held data through the
       hash, which never names one bank for both candidates, so the crossbar sees no collision, and it reaches
       the banks while they clear, which ignore it.
   * - ``hdr_pipe``
     - 105 (2.1)
     - reset of ``hold_request_valid`` removed
     - The register takes ``key_request_valid`` in every cycle of reset instead of a zero. Reset clears
       ``key_request_valid`` at its first edge, so from the second cycle of reset on both are clear. After a reset
       of one cycle the old value reaches ``req_valid`` a cycle later, as a request that arrives while the banks
       clear, which ignore it, as for 106.
   * - ``hdr_pipe``
     - 106 (2.1)
     - ``req_valid`` set instead of cleared by reset
     - Release 2.0's survivor 105 on the rewritten register: a slot request is sent in the cycles of reset, from
       held data that the hash never gives one bank for both candidates, so the crossbar sees no collision, and it
       reaches the banks while they clear, which ignore it.
   * - ``upf_slice``
     - 104
     - bit 7 of the sweep row's reset value inverted in ``u_bank1``
     - The bank's sweep starts at row 128 instead of row 0. The interface says only that the rows are swept in
       order, so the start row is free.
   * - ``upf_slice``
     - 107
     - the hold term of ``sweep_due`` removed in ``u_bank3``
     - The request follows the limit compare instead of holding. The slot count stops at the limit, so the two
       differ only when ``sweep_limit`` is raised while a request stands. The bank then withdraws its request,
       which the interface allows, since the new limit has not been reached.

Netlist checks
--------------

The project's own checks simulate the routed netlists of every level with cell models taken from the typical Liberty
of each Vt and with the macro models of ``tb/models/``. ``make check-scan`` holds ``scan_en`` high with a 10 ns clock
and shifts a walking one followed by a random word, twice as long as the longest chain, into every ``scan_in``. Each
``scan_out`` must repeat its own input after exactly the length that the spares stage wrote once it had put the spare
flip-flops on the chains, and those lengths must add up to the number of scan flops. With the spare flip-flops the
chains of run 22 are 1,238 and 1,247 flops in ``rule_bank``, 2,746 to 2,749 in ``hdr_pipe``, and 237 to 242 in the
top's own logic, 5,562 bits in all.

``make check-reset-x`` starts the whole slice from unknown values and holds ``rst_n`` low for 16 cycles, with
``hout_ready`` low, then sends 48 headers while ``hout_ready`` changes at random. From the fifth cycle of reset on,
``hin_ready`` and ``hout_valid`` must never be unknown, and neither may ``hout_last`` or the config, punt and drop bits
of ``hout_desc`` while ``hout_valid`` is high. The descriptor's other bits and an idle ``hout_last`` are data
registers, which reset leaves alone.

``make check-latency`` sends downlink headers that miss, one at a time, until every bank has answered at least four
lookups as candidate A and four as candidate B. It counts the cycles from ``req_valid`` at ``u_hdr_pipe`` to its
response register, and every count must be 8. On the routed netlists of release 2.0 (commit ede84b9, run 22) all
54 lookups took 8 cycles, as they did in releases 1.0 and 1.1 (runs 08 and 12), and the table below is run 22's. The
sign-off bench also measured 8 lookup cycles at every bank on the RTL, and passed all twelve runs on the synthesized
and final netlists of every level from four starting states, with its check that beat 0 leaves 29 cycles after
``a1``.

==============  ==============  ==============  ===============  ===============
bank instance   candidate A     lookups as A    candidate B      lookups as B
==============  ==============  ==============  ===============  ===============
``u_bank0``     8 cycles        9               8 cycles         8
``u_bank1``     8 cycles        7               8 cycles         7
``u_bank2``     8 cycles        7               8 cycles         4
``u_bank3``     8 cycles        4               8 cycles         8
==============  ==============  ==============  ===============  ===============

Flat timing (``make flat-timing``) holds across every bank instance. On the netlists of release 1.1 (run 12) each bank's
ports keep at least 47.2 ps of hold slack at FF and 211.0 ps of setup slack at SS across the boundary, and the whole
slice meets setup by 36.2 ps and hold by 12.2 ps. On the netlists of run 22, at 833 ps, the whole slice meets setup by
7.2 ps and hold by 10.2 ps, and each bank's ports keep at least 47.9 ps of hold slack and 60.6 ps of setup slack across
the boundary.

Each check fails on a faulty netlist copy described in ``tests/cases/netlist_*.txt``: two scan links swapped, a control
register without its reset, and one bank's response a cycle late (``make check-latency
CASE=tests/cases/netlist_bank_delay.txt``). ``make signoff`` runs all three copies, and each must fail with the check's
own verdict. The reset and latency traffic is misses, unparsed headers and status reads only, and the latency is
measured on the valid bits without contention. Hits, updates and a reset in mid-traffic are covered by the testbench on
RTL and by the sign-off command's gate simulation, not here.

Flat timing and target checks
-----------------------------

``make flat-timing`` and ``make check-targets`` are described in *Gwyniad-UPF plan*, under Flat timing and
targets. Each of their checks fails on a bad input of ``tests/cases/``, and each case must fail with the check's own
message.

``make flat-timing-case`` runs two cases. One slows the top's wire into ``u_bank3/req_addr[1]`` by 600 ps, which must
fail flat setup at that bank and its port budget on the top's side. The other moves a gate onto a bank's port net,
which must fail that port's resolution to its buffer and nothing else. That check also failed once on the real
netlists, on 15 descriptor bits that ``hdr_pipe`` never reads, which led to its rule for ports that nothing inside
reads or drives.

``make check-targets-cases`` runs sixteen cases. The spare flip-flop, the slice's SLVT share and the moved slice
pin came with release 2.0, and the power reports with release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - bad input
     - check that must fail
   * - a stream pin of ``hdr_pipe`` moved to its north edge
     - pin edges in the layout
   * - a bank with every second logic cell on SLVT
     - SLVT share of the level
   * - a missing sign-off report
     - IR drop of a level and through the levels, and power of a level
   * - rows removed until the start utilization is over 53%
     - start utilization
   * - a bank whose port column has lost its spares
     - spare count, reach and places
   * - ``hdr_pipe`` with its AOI21 spares near the middle used
     - spare reach without the used spares
   * - a stream pin moved to the east edge of the slice's LEF
     - pin edges in the LEF
   * - an M7 obstruction on a reserved track in the LEF
     - reserved M7 tracks
   * - an unparsed LEF line
     - LEF reader
   * - a missing LEF
     - LEF reader
   * - a bank with one spare flip-flop off its chain and another on an undriven clock net
     - spare flip-flops on the tree and on a chain, and no other check
   * - a bank with every second logic cell on SLVT, read as all four banks of the slice
     - SLVT share of the slice, while the top's own share passes
   * - a slice pin moved 0.576 um along its own edge in the LEF
     - pins against release 1.2's abstract, here a table of the abstract as built, while the edge and size checks pass
   * - a missing hand-off view
     - hand-off manifest
   * - sign-off reports with a bank at 49.580 mW, a bank's report in place of ``hdr_pipe``'s and a top report
       without ``power_mw``
     - power of each level, of the slice and of the top's own cells, and no other check
   * - sign-off reports that leave 4.000 mW to the top's own cells
     - power of the top's own cells, and no other check

Scan paths and clock trees
--------------------------

``make check-scan-paths`` holds mode ``func`` to timing no path that only shift uses. For each level it reads the final
layout and its SPEF with the committed ``func`` constraints and times setup at SS and hold at FF, one corner a session.
It counts the endpoints of the timed paths that start at ``scan_en`` or a ``scan_in`` port, or that end at the SI or SE
pin of a scan flip-flop, at the SE pin of a clock gate or, at the top, at a partition's ``scan_en`` or ``scan_in`` pin,
and writes the worst slack and the worst paths of each class to ``build/scan_paths/``. Because the constraints cut
the shift paths at SI, which is true only where the flip-flop selects D, the check also requires every scan enable
(the flip-flops' SE, the clock gates' SE and, at the top, the partitions' ``scan_en`` pins) to be 0 by the timer's
constant propagation. A level passes only with both ``PASS`` lines at both corners. Paths into ``scan_out`` are listed
but not judged, because they start at a function flip-flop. The check cannot run, and fails, on a missing database, SPEF or constraints file, on a level
without scan flip-flops or scan ports, on a partition instance without its ``scan_en`` and ``scan_in`` pins, and on a
search that stops at its limit of 100,000 endpoints. A log with no verdict fails too.

``make check-clocks`` holds each level's clock tree and the partitions' place against the top's. Each final layout
is extracted afresh, not read from the flow's SPEF, and timed at SS and FF in mode ``func`` with the committed
constraints less their driving cells. The arrival of each register is taken midway between its early and late
arrival. For each level and corner the check fails on:

- a missing database, SPEF, constraints file or ``flow/clock_targets.tcl``, or targets not read as four figures,
- any line of ``check_setup -no_clock``, except the layout tool's notes that do not concern clocks, and any register
  of the level's own without a clock arrival,
- a skew over the level's own registers above 25 ps in the bank or 30 ps in ``hdr_pipe`` and the top,
- a mean or latest insertion delay more than 5 ps from its figure in ``flow/clock_targets.tcl``,
- a latency file beside the level's timing views that is missing or more than 1 ps from the measured mean.

The flat part reads the final netlists of all three levels with the fresh wires of each and the slice's hand-off
constraints, and fails on a missing input, on any line of ``check_setup -no_clock`` and on a register without a clock
arrival. At SS it holds each bank's registers 15 to 24 ps ahead of the top's and ``hdr_pipe``'s within 12.5 ps of
them, measured as the top's flow measures them: the top's late mean register arrival less the late arrival at the
partition's clock pin and its latency file. The clock pin is no cell in the flat netlist, so its arrival is taken as
that of the top's cell that drives it plus the wire to the pin, which the top's own session of the check measures and
writes beside its log. The lead with midway arrivals on both sides is printed beside it, and at
FF both are printed and not judged. Every log must end with its own verdict line.

Each check fails on bad inputs with its own message.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - bad input
     - check that must fail
   * - ``make check-scan-paths-case``
     - the bank with release 2.4's constraints, which time ``scan_en`` and ``scan_in`` at 833 ps
       (``tests/cases/scan_paths_at_speed.sdc``), at SS and at FF
     - the count of every class: ``scan_en``, ``scan_in``, flop SI, flop SE and gate SE, and the scan enables held
       low, none of which is
   * - ``make check-scan-paths-case``
     - a constraints file that does not exist
     - the check cannot run
   * - ``make check-clocks-cases``
     - a copy of the bank with the leaf buffer of its latest register sized down to a BUFx2
       (``tests/cases/clocks_leaf_sized_down.tcl``), whose skew is printed first and must exceed 25 ps
     - the bank's skew at SS
   * - ``make check-clocks-cases``
     - the bank's skew bound lowered to 20 ps (``tests/cases/clocks_bank_bound_low.tcl``), with the bank's own skew
       printed first, which must exceed 20 ps
     - the bank's skew at SS, and no other line
   * - ``make check-clocks-cases``
     - a missing bank database
     - the inputs, 1 of 4 missing
   * - ``make check-clocks-cases``
     - missing extracted wires in the flat part
     - the inputs, 4 of 8 missing

In run 41 the leaf copy read 47.5 ps of skew and the bank 22.3 ps. ``make signoff`` runs ``make check-clocks``,
``make check-scan-paths`` and both case targets as steps of their own.

Power estimate
--------------

Sign-off measures power at TT on the final layout alone. ``make power-estimate-LEVEL`` estimates the power of one
level at a layout stage and corner, where ``STAGE`` is ``placed`` or ``final`` (the default) and ``CORNER`` is ``SS``,
``TT`` (the default) or ``FF``::

    make power-estimate-rule_bank STAGE=placed CORNER=SS

The estimate runs the testbench's ``workload`` run at 0.833 ns with that stage's netlist of the level in place of its
RTL, the rest of the slice as RTL, and records the activity of the level's instance (``u_bank0``, ``u_hdr_pipe`` or the
slice's top) as SAIF. A router session then reads the corner's cell Liberty, the stage's layout, the ``func``
constraints with their port loads and drivers, the stage's wires and that activity. The final stage takes the flow's
extracted SPEF. The placed stage estimates its wires from the placement and has no clock tree, so its clock power
counts only the registers' clock pins on ideal nets, and the output says so. An estimate fails when the workload fails
on the netlist or when fewer than 95% of the pins take their activity from the run.

The memories have one typical Liberty view, which every corner reads, so their part is the same at SS, TT and FF. Each
memory also takes the 3.0 mW that the specification adds to it, as sign-off does. The top's figure is its own cells,
because its partitions' pins and the nets that they drive are counted in their own estimates. ``make power-corners``
runs the three levels on their final layouts at every corner and writes ``build/power/corners.rst``, with the slice as
four banks, ``hdr_pipe`` and the top, beside the sign-off reports' TT figures.

The table below is ``make power-corners`` on release 2.0's final layouts (commit a9094d0, run 24), with the scripts of
commit d32ccad. Every figure is an estimate in mW, and sign-off's top figure is the slice's less its partitions'.

=============  ======  ======  ======  ===========  ===================
level          SS      TT      FF      sign-off TT  TT against sign-off
=============  ======  ======  ======  ===========  ===================
``rule_bank``  47.25   47.68   48.53   49.57        -3.8%
``hdr_pipe``   44.06   47.96   53.91   47.35        +1.3%
``upf_slice``  3.36    3.98    5.08    3.92         +1.5%
slice          236.40  242.66  253.09  249.53       -2.8%
=============  ======  ======  ======  ===========  ===================

At TT the slice comes within 2.8% of sign-off. The bank is 3.8% under sign-off's figure, and the cause is the traffic,
not the power model. The testbench draws its headers with ``$urandom``, whose sequence differs between the simulator
of the estimate and the one that sign-off builds the testbench with, so the two runs carry different mixes of the same
6,000 headers. In the estimate's run ``req_valid`` of ``u_bank0`` toggles 5,510 times, against 6,464 in sign-off's, and
the bank's combinational power is 0.84 mW against 1.77 mW, while its memories differ by 0.5 mW in 45 mW.
``hdr_pipe`` and the top carry every header and lie 1.3% and 1.5% over. The estimate's activity also includes the
12.5 ns of reset, which sign-off leaves out, and sign-off reads its own TT extraction where the estimate reads the
flow's SPEF. On the placed bank the estimate is 46.68 mW at TT, 1.0 mW under the final layout, most of it the clock
tree that the placed stage lacks (its clock group is 0.16 mW, against 1.11 mW on the final layout).

Sign-off counts each bank with the figure of one bank's run. ``make power-banks`` estimates the four bank instances at
TT on the final layout, each from its own activity in the same workload, and prints their sum beside four copies of
``u_bank0``, because a bank whose memories are clocked only with its own accesses draws power with its own traffic.

Continuous integration
----------------------

CI runs ``scripts/ci.sh`` (``make ci``) on every landing, in 14 steps, each with its own verdict, and fails when any
step fails or leaves no verdict. Every sign-off step uses the level's 1.2 GHz configuration and passes only on its own
verdict line, ``SIGNOFF PARTIAL`` for a run of some checks and never ``FAIL`` or ``ERROR`` in any check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - what it runs
   * - ``bench_LEVEL``, one for each level
     - sign-off's lock, design, bench, coverage and mutants checks, the three levels side by side
   * - ``refill``
     - ``make check-refill``, beside the three bench steps
   * - ``flow``
     - ``hdr_pipe`` from synthesis through global placement and the scan stitch, checked in both modes, which fails on
       an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
   * - ``equivalence``
     - the last netlist of that flow against the RTL
   * - ``floorplan``
     - the floorplan and scan targets of that layout
   * - ``flow_cases``
     - the flow check's four bad inputs, one for each failure above
   * - ``floorplan_case``
     - the floorplan check's bad inputs, a bank whose tag macro is turned to face the key macro, and a global route
       after the tree with one track over
   * - ``early_hdr_pipe``
     - sign-off's early check on the stitched placement of ``hdr_pipe``
   * - ``synth_rule_bank``
     - synthesis of the bank
   * - ``synth_upf_slice``
     - synthesis of the top, after the partitions' abstracts
   * - ``early_rule_bank`` and ``early_upf_slice``
     - sign-off's early check on each synthesized netlist

``make signoff`` runs outside CI. It builds every level and the hand-off, signs off the three levels one after the
other with the top last, and runs the project's checks and every bad input above, each as a step of its own.

The RTL change of release 2.0
-----------------------------

In release 2.0 the clock gates of ``hdr_pipe``'s beat registers open whenever the port is ready for their beat, instead
of only when a beat is taken (commit 26598d7), because ``hin_valid`` arrives too late in the 833 ps cycle for a gate's
enable. The registers then also load in ready cycles without a transfer. A beat is read only after its write strobe,
which still takes ``hin_valid``, so nothing at the ports changes and no run was added. The runs that hold ``hin_valid``
low while the slice is ready cover it, ``punt`` with its gaps and late beats and ``reset`` with beat 1 late and a beat
waiting for the first cycle of ``hin_ready``. A register whose stray load was read would corrupt that header, and the
model would see it. The bench, its coverage and its mutants passed on the changed RTL in run 20, and in run 22
``hdr_pipe`` reads 431 of 431 lines, 192 of 192 branch arms and 30 of 30 and 19 of 20 mutants.

The change of release 1.2
--------------------------

Release 1.2 changed two rules of *Gwyniad-UPF interface*. An uplink tunnel packet whose PDU type (bits 7:4 of
``b[41]``) is not 1 is unparsed, and a packet with no local address (reason 3) is dropped instead of punted. In
release 1.2 the RTL, the model and the testbench of release 1.1 stayed as they were, and a patch beside them held the
change of all three, which make applied to a copy of the design for the sign-off of the ECO (commit 8b5eb81). Release
2.0 carries the change in ``rtl/`` and ``tb/``, so the runs below are part of the bench, and every level's sign-off
runs them.

The model checks the PDU type with the other fields of the PDU session container and sets the drop flag for
reason 3, so every run expects the new outcome wherever reason 3 occurs (``config``, ``backpressure``, ``reset`` and
``punt``). The new tests also state the outcome of each header they send: the reason, the punt and drop flags, the
colour, and ``wlen`` and ``rlen`` equal to ``in_valid``. None of these headers is edited, so the valid bytes of both
output beats must also equal the window that was accepted. The output must match the stated outcome as well as the
model, so that a rule that the model and the RTL get wrong in the same way still fails. A run fails unless every
header with a stated outcome has left and been checked.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - sends
     - asserts
   * - ``punt``
     - Uplink headers of an installed rule with every PDU type from 0 to 15, bits 3:0 random, then type 1 with each
       of bits 3:0 set alone and with all four set. Each follows a hit of an uplink rule and of a downlink rule, at
       the full beat rate.
     - Types other than 1 are unparsed (reason 2, punted, colour none). Type 1 is forwarded as the rule says
       (reason 0, green). Neither is edited.
   * - ``punt``
     - 16 headers with the rule's tunnel and key but an outer destination outside the table: 0, the rule's own
       address with one bit inverted, an unused address beside the table's, and a random one. Each follows a hit of
       the rule, and a read of the rule's counters comes after them. Two of the 16 also carry PDU type 2.
     - Reason 3 with drop set and punt clear, colour none, the packet unedited and not counted. The two with PDU
       type 2 are unparsed and punted, because parsing comes first.
   * - ``punt``
     - 25 headers in consecutive header slots, in which a reason 3 header stands before and after one header of each
       other reason. The other reasons come twice, in a new random order each time: a forward hit, a miss, an
       unparsed header, a downlink hit of a decapsulating rule, a hit of a dropping rule, and a hit of a metered
       rule with drop red set whose buckets hold 100 bytes, against headers of 150 to 300 bytes. The first round
       sends an uplink miss and a PDU type other than 1, the second a downlink miss and an outer IHL of 6.
     - Reasons 1, 2 and 4 are punted and reasons 3, 5 and 6 are dropped. The colour is green for the hits, red for
       the red drop and none for the rest, and no header is edited. The 25 headers must have been accepted two
       cycles apart.
   * - ``reset``
     - A sixth reset amid hits. While the slice is in reset, an uplink header of a rule installed before it is put
       at the port ahead of the beat held there. The reset empties the local address table, so that header's outer
       address is no longer local.
     - The header is the first one accepted after reset, with beat 0 in the first cycle of ``hin_ready``, and is
       dropped with reason 3.
   * - ``reset``
     - A seventh and an eighth reset in the same way, with PDU type 2 and then 0 in the header put at the port.
     - Each header is the first one accepted after its reset, in the first cycle of ``hin_ready``, and is unparsed
       and punted (reason 2). Without the type check it would be dropped with reason 3, since the table is empty.
   * - ``backpressure``
     - After the random phases, four times: a header of a dropping rule's tunnel to an address outside the table,
       followed in the next two header slots by a miss and a hit of that rule, in alternating order. ``hout_ready``
       is held low for 4 to 16 cycles from the first cycle in which beat 0 of the first header is on the output.
     - The stall falls on that beat for its whole length, and both headers behind it were accepted before it ended.
       The beat must not change while ``hout_ready`` is low. The three headers leave in order, reason 3 dropped,
       the miss punted with colour none and the action drop dropped with colour green, all unedited.
   * - ``downlink``
     - After the hits, for every value of bits 7:4 of byte 41 (payload in a downlink packet) with bits 3:0 random,
       a hit of an unmetered forwarding rule, a hit of a decapsulating rule and a miss. The 48 headers are 42 to
       300 bytes long and come at the full beat rate.
     - The outcome of release 1.1 for each: forward (reason 0, green), action mismatch (reason 4, punted, green)
       and miss (reason 1, punted, colour none), all unedited.

Types 0, 2 and 15 alone would not catch bit 7 of the type stuck at 0, which only type 9 shows, so every type is
sent. Four runs take more cycles with the change.

================  ===========  ===========  ===========
run               release 1.1  release 1.2  release 2.0
================  ===========  ===========  ===========
``backpressure``  6,465        6,725        6,725
``reset``         4,305        6,284        6,284
``downlink``      1,907        2,147        2,147
``punt``          2,317        2,717        2,717
================  ===========  ===========  ===========

The other runs take the cycles they took in release 1.1, and every figure of ``workload`` (13,913 cycles, 2.0 cycles
per header, 8 lookup cycles in every bank) and of ``sweep`` is unchanged.

Each of the last four cases was seen to fail on a faulty copy of the RTL, with the stated outcome reported as well
as the model's. A reason 3 header punted when the header before it was a mismatch or a drop failed ``punt`` alone.
The type check left off until the first header after reset failed ``reset`` alone. A stalled reason 3 descriptor
that sets its punt bit failed ``backpressure`` alone. The type check applied to downlink packets failed every run
with downlink traffic, and in ``downlink`` the stated outcomes of the hit, the mismatch and the miss failed for each
of the 15 values other than 1. A copy that makes only value 15 unparsed failed the same runs, and those three
headers alone. The earlier downlink traffic, whose byte 41 is random, reaches the limit of 20 errors first, so these
counts were taken with the limit raised in a copy of the testbench. Only the downlink fault is kept as a mutant
(``pdu_type_on_downlink``), because the others add registers to the change or alter logic outside it.

The sign-off command's checks on the patched copy gave these results in release 1.2 (run 17).

===================  ======  ================  ================  =============  ================
configuration        cycles  lines             branches          mutants, all   mutants, control
===================  ======  ================  ================  =============  ================
``hdr_pipe_eco``     13,913  431 of 431        192 of 192        30 of 30       19 of 20
``upf_slice_eco``    13,913  817 of 817        315 of 315        30 of 30       18 of 20
``hdr_pipe_1g2``     13,913  431 of 431        192 of 192        30 of 30       19 of 20
===================  ======  ================  ================  =============  ================

The last row is release 2.0's ``hdr_pipe`` in run 22, with the change in its RTL and the beat gates of commit 26598d7.
The survivors are ``hdr_pipe`` 105 and ``upf_slice`` 104 and 107, described above. In release 1.2 the command drew
its mutants from the whole RTL, and none of those drawn lay in the changed lines, so the change had a mutant check of
its own.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 planted its own mutants in the changed lines with ``make eco-mutants``, which took each mutant patch,
applied it to its own copy of the patched design and ran all twelve runs through the sign-off command's bench check.
A mutant was killed when every run was built and ran and at least one failed, and the check failed on a survivor and
on a mutant that did not apply or did not build. The target, its mutants and its bad inputs stay at commit 8b5eb81.
In release 2.0 the changed lines are ordinary RTL, from which the sign-off mutation check draws like any other.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - mutant
     - change
     - failing runs
   * - ``pdu_type_zero``
     - the PDU type compared with 0 instead of 1
     - all but ``downlink``
   * - ``pdu_type_low_bits``
     - the type taken from bits 3:0 of ``b[41]``
     - all but ``downlink``
   * - ``pdu_type_bit7_low``
     - bit 7 of ``b[41]`` stuck at 0 in the type check
     - ``punt``
   * - ``pdu_type_bit4_high``
     - bit 4 of ``b[41]`` stuck at 1 in the type check
     - ``punt``, ``reset``
   * - ``pdu_type_unchecked``
     - the type check left out
     - ``punt``, ``reset``
   * - ``pdu_type_on_downlink``
     - the type check applied to downlink packets as well
     - all but ``row_merge``, ``sweep``, ``refill`` and ``precedence``, which send uplink headers alone
   * - ``no_local_punted``
     - reason 3 back in the punt set and out of the drop set
     - ``backpressure``, ``config``, ``punt``, ``reset``
   * - ``no_local_both``
     - reason 3 in both sets
     - ``backpressure``, ``config``, ``punt``, ``reset``
   * - ``no_local_neither``
     - reason 3 in neither set
     - ``backpressure``, ``config``, ``punt``, ``reset``
   * - ``drop_without_action_drop``
     - reason 5 lost from the drop set
     - ``backpressure``, ``punt``
   * - ``release_1.1_rtl``
     - release 1.1's RTL under the patched testbench
     - ``backpressure``, ``config``, ``punt``, ``reset``

All eleven mutants were killed. ``make eco-mutants-case`` ran the same check on three bad patches: a comment added,
which must survive, a patch made against release 1.1, which does not apply, and a syntax error, which does not
elaborate. The check failed on each with its own verdict.
