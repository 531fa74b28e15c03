Gwyniad-UPF plan
================

Gwyniad-UPF is the user-plane rule-match and GTP-U edit engine of a DPU. One slice serves one 400 Gb/s port, and the
DPU carries two. Rules for elephant flows are offloaded to the slice by software, and every packet that no rule covers
is punted to the Arm cores. The slice takes one 128-byte header every two cycles (600 Mpps) at 1.2 GHz in ASAP7, line
rate for 400 Gb/s of 64-byte frames. This is release 2.5, release 2.0's function and speed at less power. Release 1.2
has the same function at 1.0 GHz, in the same outline and with the same pins. The slice is built in three levels: the
top ``upf_slice``, the header pipeline partition ``hdr_pipe``, and the rule bank partition ``rule_bank``, which is
placed four times from one abstract.

Everything seen at the ports and registers (stream framing, descriptors, key and hash, memory words, configuration
packets, edits and reset behaviour) is specified in *Gwyniad-UPF interface* and is not repeated here.

Operation
---------

An uplink packet arrives from the radio network as a GTP-U tunnel packet. The slice parses its outer IPv4, UDP and
GTP-U headers with the PDU session container and the inner IPv4 five-tuple, and normally removes the tunnel. A
downlink packet arrives from the data network as plain IPv4, is keyed on its destination (the UE), and normally
receives a new tunnel. The result leaves as two beats with a descriptor that tells the packet buffer how to splice
the rest of the packet.

Each rule is one entry that joins packet detection with the forwarding and QoS action, following the merged
detection-and-forwarding entry of the CA-UPF paper ("DPU-driven software and hardware collaborative UPF", Journal on
Communications, vol. 47, section 3.2). A single lookup therefore returns the whole 128-bit action. Rules are placed
by the two-candidate scheme of the same section. Two hashes of TEID, QFI and outer address name two buckets in
different banks, both are searched in the same cycle, and software installs a rule in whichever candidate has a free
slot.

Each rule has volume counters and two-rate token buckets of its own. They are kept in SRAM in the rule's bank and
changed only by that bank's update unit, which follows the per-channel metering state behind one update unit
described in "High-speed network packet processing hardware acceleration technology" (Luo, Xie and Xie, section 4.4).
One meter datapath per bank then serves all 512 of its rules.

A header flows as follows. ``hdr_pipe`` accepts the two beats, writes them into its delay memory, parses them, matches
the outer destination against the local address table and computes both candidates. The lookup goes to two banks,
which compare the four slots of the bucket and return the best hit with its action. ``hdr_pipe`` picks the winner and
sends one update to its bank, which counts the packet, runs the meter and returns the colour. The edit stage then
reads the header back from the delay memory, applies the action and the colour, and drives the output register.
Configuration packets use the same slots and leave in stream order.

Levels and units
----------------

=================  =========  ==============================================================================
level              instances  units
=================  =========  ==============================================================================
``upf_slice``      1          reset synchronizer and reset copies, timestamp registers and ``meter_time``,
                              crossbar with request and return registers, bank arbiters and collision flag,
                              configuration steering, scan wiring
``hdr_pipe``       1          input staging, header delay memory, parser, local address match, hash,
                              request stage, precedence resolve, update request, answer hold, edit and
                              checksum, output register, registers, credit count
``rule_bank``      4          seven rule macros, tag and key compare for one row, precedence select over
                              two rows, action select, update unit with row bypass, sweep, clear after
                              reset
=================  =========  ==============================================================================

The banks are ``u_bank0`` to ``u_bank3``. The configuration unit at the top only steers a configuration access to
its bank and its answer back on the A path, because the registers are held in ``hdr_pipe``.

The slots per bucket (``SLOTS``) are 4. A bucket is two rows of the bank's macros, so a bank has 128 buckets and the
slice still holds 2,048 rules. All rules of one tunnel (downlink, of one UE) hash to the same two buckets, so a tunnel
can hold up to 8 rules across its two candidates. The plan started from 2 slots (256 buckets a bank, four rules a
tunnel) and allowed 4. The first synthesis came out far below the estimated size (run 01), so 4 was taken. The two
comparators of a bank serve both rows, and the change cost about 490 cells a bank (run 04).

Pipeline
--------

Cycles below are counted from ``a1``, the cycle in which beat 1 of a header is accepted. Even cycles are header slots
and odd cycles are update slots at every level.

==========================================  =========================
event                                       cycle
==========================================  =========================
``hdr_pipe`` request register (``s``)       ``a1 + 5``
lookup response in ``hdr_pipe``             ``s + 8``
update request register                     ``s + 9``
colour in ``hdr_pipe``                      ``s + 17``
beat 0 on ``hout``                          ``a1 + 29``
==========================================  =========================

The lookup bound is met by registering each hop and giving all banks the same fixed pipeline. The wire lengths are
those routed in run 07, where the arbiters stand in the spine at y = 156 to 200 and the upper banks' pins at y = 209
to 253.

===========================================================  ======  ==============================================
hop                                                          cycles  path
===========================================================  ======  ==============================================
``hdr_pipe`` request register to top crossbar register       1       up the spine to the crossbar, up to 224 um
top crossbar register to bank input register                 1       to the inner half of a port edge, up to 112 um
bank input register to bank output register                  4       two row reads, compare, select
bank output register to top return register                  1       up to 86 um
top return register to ``hdr_pipe`` response register        1       down the spine, up to 122 um
total                                                        8
===========================================================  ======  ==============================================

Inside the bank the lookup reads the bucket's two rows in consecutive cycles.

=====  ======  ==========================================================================================
stage  cycle   work
=====  ======  ==========================================================================================
1      even    the input register addresses the first row of K0, K1, T, A0 and A1 directly
2      odd     the first row arrives and its two slots are compared, while the second row is addressed
3      even    the second row arrives and its two slots are compared by the same two comparators
4      odd     the best of the four slots is selected by precedence, with its action word, into the output
               register at the port edge
=====  ======  ==========================================================================================

Each row's match, precedence and action words are registered as the row arrives, so the select works only on
registers. An update takes four bank stages and the same top hops, so each bank needs one response port and the
responses keep the parity of their requests.

Because each top hop is one register stage wherever the bank stands, the latency is 8 cycles for all four banks by
construction. Distance only has to fit the top's share of the port budget (see `Budgets`_).

``hdr_pipe`` has 16 credits. A header takes one when its beat 0 is accepted and returns it when its read from the
delay memory lands in one of the edit stage's two windows, and a window is freed when beat 1 enters the output
register. At most 19 headers are therefore between beat 0 accepted and beat 1 sent: 16 with credits, two in the edit
windows and one whose beat 1 waits in the output register. At full rate with ``hout_ready`` high the credit returns in
cycle ``a1 + 28``, 29 cycles after it was taken, so the credits never hold back the input.

Memories
--------

Every macro is single-ported without a write mask. A bank holds seven ``fakeram_256x128`` (16.72 x 84 um) and
``hdr_pipe`` four ``fakeram7_64x256`` (33.25 x 46.8 um).

==================  =========================================  ===========================================
macros              read                                       written
==================  =========================================  ===========================================
K0, K1, T           lookups in both cycles, configuration in   configuration in even cycles without a
                    even cycles without a lookup               lookup, T cleared after reset
A0, A1              lookups in both cycles, configuration and  configuration in even cycles without a
                    the sweep's rates in even cycles without   lookup
                    a lookup
C, M                update unit, one cycle of each pair        update unit, the other cycle, and cleared
                                                               after reset
header delay        edit stage, once per header                input, once per header
==================  =========================================  ===========================================

Every macro can be busy in every cycle at full rate. A lookup reads K, T and A in the even cycle of its header slot
and again in the odd cycle after it, and the next lookup starts in the following even cycle. Configuration accesses of
K, T and A and the sweep's read of the rates take an even cycle in which the bank has no lookup, so they never meet a
second row read. C and M serve one update every two cycles, and the header delay macros one header every two cycles,
with reads and writes in alternate cycles. A delay macro holds a quarter of a header per row, and a beat that arrives
in the read cycle waits one cycle in a 512-bit staging register.

An update reads its C and M row before the previous update has written its row back. The update unit therefore
keeps the row it last computed and bypasses it when the next update names the same row, whichever slot.
Each write merges its own slot's half into that newest copy, so two rules in one bucket that are hit alternately both
keep their counts.

Memories are not reset. Each bank writes zero to every row of T, C and M after reset (256 cycles) before it raises
``ready``.

Each bank memory is clocked through a clock gate in its wrapper, opened by its chip enable, so that it sees a clock
edge only in a cycle with an access (see `Power`_). The delay memories of ``hdr_pipe``, accessed in almost every
cycle, take the free clock.

Meter loop and sweep
--------------------

Packets of one flow can hit one meter every two cycles. The loop from the update unit's result register through the
bypass, the refill, the colour decision and the token subtraction back to that register must therefore close in two
cycles, and it cannot be lengthened. The update unit is placed under C and M so that no long wire enters the loop.

The meter time is 24 bits of 64 ns, so it wraps after 2^24 x 64 ns = 1.074 s, and an elapsed time is right only while
it is shorter than that. The sweep keeps every metered half within half the wrap (2^23 ticks, 0.537 s). A sweep step
reads the rates from A0 and A1 in an even cycle in which the bank has no lookup and no key, tag or action access, and
holds them. It refills the row in the first odd cycle, three or more cycles after the read, in which the bank has no
update and no counter or meter access, and that cycle may belong to a later header slot. Unused slots between the two
make no further step.

A bank whose sweep has not advanced for 2^N header slots (N = 19 at reset) raises ``sweep_due``, and ``hdr_pipe`` leaves
one header slot empty. That slot gives every bank an even cycle and, nine cycles later, an odd cycle with no access.
Counted at ``hin``, it comes at most 7 slots after the bank's 2^N-th slot without progress, and the refill that it
allows ends in time for the bank to count again from the seventh slot after it. Under the worst load a bank therefore
advances one row every 2^19 + 13 slots. A header slot is two cycles, 1.667 ns at 1.2 GHz, so a full pass over 256
rows takes 256 x (2^19 + 13) x 1.667 ns = 224 ms, or 2^21.74 ticks, well under the 2^23 bound. The empty slot frees
every bank at once, so at most one slot in 2^19 + 1 is lost (1.9 ppm), even when the two candidate banks of one
elephant flow are both saturated.

The banks take any value of register 7 above 19 as 19. The limit was set at 1.0 GHz, where a pass at N = 20 took
2^23 ticks and reached the bound. At 1.2 GHz it would take 2^22.74 ticks and stay under the bound, and only N = 21
(2^23.74 ticks) would exceed it. The RTL keeps the limit at 19, which is now one step more cautious than the clock
needs.

The sweep leaves the colours unchanged only while a rule's rates stay the same and its meter stays enabled, because a
step refills the time before it with the rates it read and refills only the halves whose action enables the meter.
Software that changes a rule's rates or sets its meter bit must therefore write the rule's meter word afterwards
(*Gwyniad-UPF interface*, Counters and meters), so that later colours do not depend on when the sweep passed.

Clocks, resets and modes
------------------------

=====  =========  ==================================================
mode   ``clk``    conditions
=====  =========  ==================================================
func   1.2 GHz    ``scan_en`` low
shift  100 MHz    ``scan_en`` high, every chain shifts one bit a cycle
=====  =========  ==================================================

Mode ``func`` holds ``scan_en`` and ``scan_in`` low by case analysis at every level. ``scan_in`` then reaches only SI
and has no function, and is held low so that no path starts at it. The kit's SDFH times SI by an unconditional check
beside the two that depend on SE, so case analysis alone leaves every SI timed (all 2,339 of release 2.4's bank).
``func`` therefore cuts the paths to every SI pin. The partitions' ``scan_in`` pins, whose timing views keep their
checks, are fed at the top from the slice's ``scan_in`` ports, so no path reaches them in ``func``. ``scan_out`` keeps its ``func`` output delay and hold check, because the last register
of a chain still drives it. Mode ``shift`` times ``scan_en`` as a signal at 100 MHz, with ``scan_in`` and
``scan_out``, so that its change around the capture edge is checked too (see `Budgets`_). The timing views are
written from ``shift``'s constraints, with ``scan_en`` free, and one view a corner serves both of the top's modes.

There is one clock. ``clk`` enters on the west edge in the south-west corner and its top tree runs through the top
channel to the foot of the spine, where ``hdr_pipe`` has its clock pin on its north edge, and up the spine to the
crossbar, where each bank has its clock pin on the inner half of its port edge. Each partition builds its own tree
from its pin. The top balances its tree against the partitions' insertion delays, and any skew left between the two
registers of a partition port is taken from the top's share of the port budget. After the tree the top puts a delay
buffer in front of ``hdr_pipe``'s clock pin, which brings ``hdr_pipe``'s registers level with the top's own, and one
in front of each bank's clock pin, which holds the banks' registers 15 to 24 ps ahead of the top's.
`Clock tree and routing`_ describes the trees as they are built.

``rst_n`` is synchronized once at the top in the south-west corner. A top register drives ``rst`` to each partition,
each partition registers it once at its port, and the top delays its local copy by the same cycle, so that all levels
enter reset together. Flip-flops use synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.

SRAMs, clock gates and the reset synchronizer are used only through wrappers. The clock gates take ``scan_en`` as
their test enable, so that gated flip-flops shift.

Scan
----

The top has 16 chains, and each partition exports its own.

========  ===========================  =========================================
chains    level                        split
========  ===========================  =========================================
0 to 3    ``hdr_pipe``                 4 chains
4 to 11   ``u_bank0`` to ``u_bank3``   2 chains each, ``u_bank0`` first
12 to 15  ``upf_slice``                4 chains through the top's own flip-flops
========  ===========================  =========================================

The top wires each partition chain straight to one pair of top-level ports. No chain crosses a level boundary, so the
flip-flops of a chain share one clock tree and no lockup latch is needed. Within a level the chains are stitched in
placement order and balanced in length. The longest chain sets the shift time at 10 ns a bit.

Floorplan
---------

The data flow sets the plan. Headers enter and leave on the south edge, requests go north to a crossbar between the two
rows of banks, and the four banks stand around it so that their port edges are equally far from ``hdr_pipe``. The
outline of each partition is derived by its floorplan script from the macros and the synthesized cell area. Each
partition is sized for 52% utilization as `Budgets`_ defines it, counting the scan flip-flops that the scan swap puts in
after the floorplan. The top keeps the outline and pins of release 1.2, and the partitions are placed inside it. The
first estimates, made at about 0.12 um2 a cell before any synthesis, and the first routed outlines are kept below for
comparison. Coordinates are in um from the south-west corner of the die, and every level has a 1.08 um margin between
die and core. A run cited by number is the record of that number in ``runs/``, and *Runs* lists them all.

=============  ===================  =================  =================  ==================  =======
level          first estimate (um)  first routed (um)  outline (um)       goal, area (um2)    source
=============  ===================  =================  =================  ==================  =======
``upf_slice``  348 x 285            381.078 x 357.210  366.066 x 300.510  110,007 of 122,400  run 22
``hdr_pipe``   233 x 57             175.338 x 96.120   184.518 x 96.120   17,736 of 19,600    run 29
``rule_bank``  162 x 109            177.444 x 123.930  171.774 x 92.340   15,862 of 18,600    run 29
=============  ===================  =================  =================  ==================  =======

Top
~~~

The die is release 1.2's, 366.066 x 300.510 um with a core of 363.906 x 298.350 um, and every signal pin stands where
release 1.2's abstract has it, so that either speed grade fits the same place in the DPU. The floorplan script reads the
size and the pins from a table of that abstract (``tests/fixtures/upf_slice_release_1.2.pins``), and after placing each
pin it sets the pin's shape exactly as the table gives it, because ``place_pin`` rounds a pin's centre to the database
grid and made 43 pins on the west edge 70 nm long where the table has 69 nm (run 22). The spine takes the width that two
banks leave, 363.906 - 2 x 171.774 = 20.358 um, and the script stops if that falls below 18 um, where the ``hdr_pipe``
signals would fill 62% of the spine's tracks. The port strip, ``hdr_pipe``, the top channel and two rows of banks take
6.48 + 96.12 + 10.8 + 2 x (92.34 + 0.048) = 298.18 um of the core's height. Each bank row keeps one M4 pitch (0.048 um)
above it, because a partition can move that far onto the track grid when it is placed, and the 0.17 um left over lies
between the bank rows. That gap, 0.22 um in all, is too thin to route in, but global routing took it for one or two M4
tracks where it meets the spine and overflowed there after the tree, so it is blocked on M2 to M7 over the width of both
bank rows (run 22). The obstructions go in once the grid stands, because pdngen cut the M7 straps at them and left the
upper banks' supply pins off the grid. Release 1.2 derived this die from two banks and a 24 um spine and from the same
stack, which sets the height, because the 1.25 limit needs only 291.12 um. The aspect ratio is 1.218.

==============  ===========  =======  =======  ===============
object          orientation  x        y        size
==============  ===========  =======  =======  ===============
port strip                   90.86    1.08     184.52 x 6.48
``hdr_pipe``    R0           90.86    7.56     184.52 x 96.12
top channel                  1.08     103.68   363.91 x 10.84
``u_bank2``     MX           1.08     114.52   171.77 x 92.34
``u_bank3``     R180         193.21   114.52   171.77 x 92.34
``u_bank0``     R0           1.08     207.07   171.77 x 92.34
``u_bank1``     MY           193.21   207.07   171.77 x 92.34
spine                        172.85   114.52   20.36 x 184.90
entry corner                 1.08     1.08     89.78 x 102.60
east corner                  275.38   1.08     89.60 x 102.60
==============  ===========  =======  =======  ===============

The orientations put every bank's port edge against the spine and the inner half of that edge, which carries the
bank's pins, against the crossbar near y = 207, where the arbiters and the return path sit. The configuration
steering sits below them in the spine. The ``hin_*`` and ``hout_*`` pins stand on the south edge under ``hdr_pipe``,
with the data bits 511 to 256 of both streams under its west half and bits 255 to 0 under its east half. They keep
release 1.2's places, while ``hdr_pipe``'s own stream pins now stand four tracks apart, so a partition pin lies up to
44 um along the edge from its slice pin (5.8 um on average, run 21). Between the pins and ``hdr_pipe`` the port strip
holds the top's own buffer for each of the 1,158 stream ports, so no stream port meets a partition pin directly.

Over a partition the top has only M7, which is vertical, so every partition pin must face top-level area. The top
channel joins the entry corner, the foot of the spine and the east corner. It carries the clock, the reset copies,
``meter_time`` and scan, and the ``hdr_pipe`` ports that lie beside the spine. At 10 um the channel overflowed global
route by 2 tracks where it turns into the foot of the spine, so it is 10.8 um (40 rows) tall (run 03).

The corners beside ``hdr_pipe`` hold 18,420 um2, 17% of the die. Their size follows from the bank rows, which are 180 um
wider than ``hdr_pipe``, so no floorplan of this arrangement removes them. The entry corner holds the reset
synchronizer, the timestamp registers, the root of the clock tree and the west pins (``clk``, ``rst_n``, ``ts_ns`` and
scan, between y = 2.1 and 114.5). The 24 timestamp registers are held in a strip 12 um wide along the west edge, from
the core's foot to the highest ``ts_ns`` pin (y = 113.6), by a placement region. Placed freely they stood toward the
meter time registers, and the wire from a pin took 47 ps and a repeater 68 ps of the 253 ps that the 550 ps input
delay leaves (run 22). The east corner holds no logic of its own. Both are filled with decap cells, which
serve the supply of ``hdr_pipe`` and the spine.

=====================================================  ==============================================
check                                                  figure
=====================================================  ==============================================
``hdr_pipe`` north signals up the spine                545 on 989 M3 and M5 tracks (55%)
signals along the channel beside the spine foot        about 225 on 393 M4 and M6 tracks (57%)
top cells at synthesis (run 21), in the spine          469 of 3,824 um2 (12%)
stream-port buffers in the port strip                  1,158, 140 um2 of 796 um2 of rows (18%)
=====================================================  ==============================================

The spine is 20.358 um wide, which gives 565 M3 and 424 M5 tracks, and the channel 10.8 um tall, which gives 225 M4 and
168 M6 tracks. The top's cells grow to 811 um2 by the end of routing (run 22), the port strip's buffers and the top's
spare cells among them. The floorplan puts in the 1,182 stream and timestamp port buffers and fixes them, each in a
slot of eight sites so that repair may size it: a stream input's buffer in the row under the ``hdr_pipe`` pin that it
feeds, a stream output's and a timestamp input's beside the slice's pin. Placed by repair instead, they moved from
build to build, and their output wires ran from 3,111 to 7,857 um. Fixed, they keep 3,106 um, every one a BUFx2 (run
38), and ``make check-port-buffers`` fails any that moves. The strip's rows stop 2 um short of ``hdr_pipe``, at its halo, so 16 rows (4.32
um) of its 6.48 um hold cells.

``rule_bank``
~~~~~~~~~~~~~

Every memory has all of its signal pins on one 84 um edge, so the bank is built around the seven pin edges. The macros
stand in one row, in pin-facing pairs (C and M, A0 and A1, K0 and K1, from the outer corner inward) with T nearest the
port edge and its pins toward the port column. Between the two macros of each pair there is a column of rows, and
each column holds the unit that reads that pair: the update unit between C and M, the action select, the rate reads
of the sweep and the action word registers between A0 and A1, and the key compare between K0 and K1. The port column
beside T holds the request and response registers, the tag compare and the lookup control. Between the pairs the
macros stand back to back and abut exactly (M and A0, A1 and K0, K1 and T), because snapped to the site grid they stood
20 nm apart and their M4 obstructions broke the minimum spacing (run 05). The macros fill the core's height, with a
strip without rows above and below them. The sizes below are for the R0 copy, whose port edge is east, and every
signal pin stands on the inner (south) half of that edge.

The rows that 52% of the cell area with scan flip-flops needs (3,462 um2 for 1,800.0 um2 synthesized at 833 ps) are
shared out over the four columns by weight: 0.43 for the update unit, 0.23 for the action column, 0.16 for the key
compare and 0.18 for the port column. The weights follow the units' register counts (1,318 in the update unit, about 700
in the lookup and 341 at the ports) and were set at global route, where a key column of 4.4 um was full and the action
column half empty (run 07).

==============================================================  ===============
item                                                            figure
==============================================================  ===============
macro row, 7 x 16.72 um                                         117.04 um
halos at the pin edges, 7 x 2 um                                14.0 um
update column (C and M)                                         16.58 um
action column (A0 and A1)                                       8.87 um
key column (K0 and K1)                                          6.17 um
port column (T)                                                 6.94 um
core width, on the 0.054 um site grid                           169.614 um
strip without rows below the macros                             4.0 um
macro height                                                    84.0 um
strip without rows above the macros                             2.17 um
core height, on the 0.27 um row grid                            90.18 um
die, with the margins                                           171.774 x 92.340 um (15,862 um2)
rows                                                            3,478 um2
cells at floorplan, with scan flip-flops                        1,808.6 um2 (52.4%)
==============================================================  ===============

The figures are those of run 22. Synthesized at 833 ps the bank's cells with scan flip-flops take about 78 um2 more
than at 1.0 GHz, which makes the core 1.674 um wider than release 1.2's 167.778 um. In run 21, with the responses'
inside share at 263 ps, they took 1,806.1 um2 and the die was 171.720 um wide. The macros stand at y = 5.088 um. Every
column is a plain stack of rows from the bottom of the core to its top, and the taps stand at both ends of each row
segment, so the narrow columns need no rule of their own. The memories' clock, enable and address pins stand at the top
of each pin edge, so the clock leaves that drive them stand in the column rows beside them and the ten rows of clock
strip above the macros are no longer needed.

Signals between the columns cross the macros on M6, the only free horizontal layer over them, and along the strips above
and below them on M2 and M4. Every lookup word register takes its bit from all five lookup memories, so about 500 nets
cross the macros. The strip below the macros is 4 um (halo 3.78 um), because with a band of rows there the band filled
with cells and overflowed global route by 19 tracks, and with no strip at all 5 to 11 edges at the macro edges did. The
strip above is 2.16 um, because with the macros against the core edge the address and enable nets along the top
overflowed 7 edges. Global routing keeps only 10% of the M5 and M6 tracks back, because over the macros those layers
carry only the column-to-column wires. Spreading the pins over the whole port edge was tried and gave 14 overflowing
edges after the clock tree instead of 9, so the pins stay on the inner half. There they stand at least two M4 tracks
apart, because packed on every track at 833 ps global route left 2 M6 edges over beside them after the tree (run 20).
The lowest pins stand 6 um above the core's corner (y = 7.08 um in the R0 copy), away from the gap between the bank
rows where it meets the spine. Global route then overflows nowhere, at placement or after the tree (runs 07, 21 and
22).

The bank's grid keeps the platform's M1 and M2 rails and its M6 stripes, which are the bank's supply pins, but its
M5 pairs are placed by query. A pair stands at each end of every column of rows and over each run of abutting
macros, inset so that it lands on the rails or on the macros' M4 supply pins, and the rest are spread evenly at most
5.4 um apart. The update, action, key and port columns get 4, 3, 2 and 3 pairs, and each run of two macros 8. On one
5.4 um pitch across the core, pairs fell in the macros' halos, where neither rails nor macro pins run, and the action
and key columns had one pair each, so their rails carried the bank's worst drop. With every cell at the default
activity (``make ir-default-activity``) the worst static drop went from 0.69% to 0.32% on VDD and from 0.62% to
0.30% on VSS, and on the testbench's activity sign-off read 0.18% and 0.19% (run 11). At 1.2 GHz, with 3.0 mW a
memory, sign-off reads 0.19% on VDD and 0.18% on VSS, and with every cell at the default activity the estimate reads
0.81% and 0.89%, worst in the update column (run 22). The via stacks under the new pairs take M3 from 40.3%
to 41.6% of its tracks after the clock tree, and global route still overflows nowhere.

The written refill's product rows, in the update and action columns, draw up to 0.18 mA a cell at the default
activity, where the timer adds transition densities through their XOR gates to 25 to 45 a cycle. At 5.4 um the
estimate read 1.50% on VDD and 1.53% on VSS there (release 2.3), split at the worst pin into 3.0 mV along the M5
strap, 4.3 mV through the via stack from M5 to M2 and 3.2 mV along the rails. The pairs over those two columns
therefore stand at most 1.35 um apart (13 and 7 pairs), and the estimate reads 0.81% and 0.83% (run 37).

``hdr_pipe``
~~~~~~~~~~~~

A delay macro has 521 pins, 256 of them on consecutive M4 tracks, so its pin edge must face standard-cell area and
never a plain channel. The four macros stand in two stacks, one at each end of the die, with their pins facing inward
(``u_dly0`` and ``u_dly2`` at the west end mirrored, ``u_dly1`` and ``u_dly3`` at the east end). No cell lies behind a
macro, so no pin net has to cross one. The two macros of a stack stand six M4 tracks (0.288 um) apart, because at one
track their obstructions broke the M4 spacing rule, and abutted, the wires into the pins next to the joint did
(run 05). The west stack holds the upper half of both beats and the east stack the lower half, and the data pins of
``hin`` and ``hout`` are placed by beat half along the south edge, each half on the side of the logic next to the
stack that holds it. The other stream pins spread over the whole logic width. Every stream pin stands at least four
tracks from the next, because packed on every track of M3 and M5, as the pin placer put them over 8 um of the south
edge, they left global route over above them after the tree at 833 ps (run 20). The request, response and register
ports, clock, reset and scan spread along the north edge of the logic.

==============================================================  ===============
item                                                            figure
==============================================================  ===============
stack, 2 x 46.8 um, the 0.288 um gap and one M4 track           93.936 um
core height, on the 0.27 um row grid                            93.96 um
delay macros, 2 x 33.25 um                                      66.5 um
halos beside the pin edges, 2 x 4 um                            8.0 um
logic width, 5,268 um2 of cells with scan at 52% over 93.96 um  107.8 um
core width, on the 0.054 um site grid                           182.358 um
die, with the margins                                           184.518 x 96.120 um (17,736 um2)
rows                                                            10,127 um2
==============================================================  ===============

The figures are those of runs 21 and 22, with the cells synthesized at 833 ps. The stacks set the height and the cell
area sets the width. The extra M4 track lets the lower macro step up onto the track grid, and the macros stand at y =
1.104 and 48.192 um.

At 52% global placement packed the port buffers of the 1,158 stream pins and their wires into the rows above the south
edge, and 3 edges overflowed at placement and 10 after the clock tree. Global placement therefore fills a 12 um strip
above the south edge to half and a 6 um strip along each stack's pin edge to 60%. Above the south strip the middle
third of the logic holds the edit window, whose select cells, buffered select lines and gated clock leaves share the
M2 and M4 tracks, so a 20 um band there is filled to 55%. Global placement aims at 58% elsewhere, and the wide and-or
cells of the parse and edit selects (``AO332``, ``AO221`` and their kin, with six to eight pins on M1) keep two sites
free on either side. Detailed placement and repair see no such limit. At 833 ps without the band, the padding and the
pin spacing, global route after the tree overflowed by 3 to 7 tracks above the pins and in the edit window, and with
them it overflows nowhere, at placement or after the tree (runs 20 and 21). The back-to-back pairs of the first
floorplan overflowed global route by 1,175 tracks (run 02), which the design review records as L1.

Layers and power
----------------

Partitions route on M1 to M6 and have their supply pins on M6, as stripes across their whole width, so that the top's
straps cross every stripe of every copy whatever its orientation. The top routes on M1 to M7 and keeps every third M7
track, counted from the die's west edge, under a routing blockage over the whole die for the DPU's buses. The
floorplan reserves 1,907 of the 5,720 M7 tracks.

The M7 width table allows 32 nm or at least 160 nm, and a 160 nm strap would cover a reserved track, so the top's M7
straps are single 32 nm tracks placed off the reserved ones. They are fed from the chip's M8 mesh, whose crossings
stand every 20 um along each strap.

The static IR-drop limit of 3% per rail is split between the levels, because their drops add.

==============================================================  ======  ==========
share                                                           limit   at 0.7 V
==============================================================  ======  ==========
each partition, from its M6 pins                                1%      7 mV
top, from the M7 feed points to the partition pins              2%      14 mV
==============================================================  ======  ==========

The strap pitch was first 186 M7 tracks (11.904 um) a rail, with VSS half a pitch after VDD, so the 381 um die took 32
straps of each rail, 64 tracks in all. A strap segment between two feed points is fed from both ends, so its largest
drop is ``D x p x L^2 x r / (8 x V)`` for a load density ``D``, with pitch ``p``, segment length ``L`` = 20 um and
``r`` = 12.5 ohm/um for a 32 nm M7 wire.

=================================================================  ============  =================
load                                                               density       drop at 12 um
=================================================================  ============  =================
bank macros spread over the bank, 7 x 2.5 mW over 15,692 um2       1.12 uW/um2   11.9 mV
pipeline macros over ``hdr_pipe``, 4 x 2.5 mW over 17,684 um2      0.57 uW/um2   6.1 mV
one ``fakeram_256x128`` alone, 2.5 mW over 16.72 x 84 um           1.78 uW/um2   19.1 mV
=================================================================  ============  =================

Spread over the partitions, the macros leave about 2.1 to 7.9 mV of the top's 14 mV for the cells, the V6 vias and the
top's lower grid. The smaller bank of run 07 packs the same memories into 71% of the area, which raises its density by
40%, so the banks take most of the top's share at the 12 um pitch. Over a macro alone the drop would exceed the top's
share, so the pitch relies on each partition's M5 and M6 grid to spread a macro's current to the straps around it. The
cell power is not known until the sustained testbench run gives its activity, and these figures stay estimates until
sign-off reports the static drop of each level in ``runs/signoff/``. If the routed design's analysis exceeds 2% in the
top, the pitch halves to 6 um a rail, which gives 9.5 mV over a macro.

Sign-off of the routed top read 2.20% on VSS (15.4 mV at ``hdr_pipe``'s centre) at the 186-track pitch, so the pitch
is now 90 tracks (5.76 um) a rail, still on tracks 1 mod 3, with 66 straps of each rail. The top then reads 1.27%
(8.9 mV), ``hdr_pipe`` 0.57% and each bank 0.29% from their own pins, 1.85% through ``hdr_pipe`` and the top in all
(run 06). The sign-off command feeds each rail over the whole length of its M7 straps, which are the
top's supply pins, not at the 20 um crossings of the M8 mesh, so the top's figure assumes a mesh at least that dense.

At 1.2 GHz each memory is taken at 3.0 mW, 1.2 times the 2.5 mW above, so the macros' part of every drop grows by a
fifth. Sign-off in run 22 reads 0.78% on VDD and 0.94% on VSS in ``hdr_pipe`` (6.55 mV at the port buffers of the
stream inputs on the south edge), 0.19% and 0.18% in a bank, each within its 1%, and 1.59% and 1.72% at the top
(12.0 mV over ``u_bank0``), within its 2%. Through ``hdr_pipe`` and the top the drop adds up to 2.65% on VSS, and
through a bank and the top to 1.91%, both within 3%.

Synthesis maps the logic to RVT and LVT. In the layout flow SLVT is barred unless a level's settings open it, and at
1.2 GHz all three levels do. It is then open to every repair step (design repair of slew, capacitance and fanout,
setup repair and hold repair alike), while the clock tree takes only its listed LVT buffers. In run 22 none of the
cells that hold repair put in is SLVT. The share of SLVT is held to at most 25% of the logic cells of each level and
of the whole slice (see `Flat timing and targets`_).

Clock tree and routing
----------------------

Every level builds its tree after placement from a BUFx12f root with LVT buffers, and a cluster has at most 24
sinks. In the partitions the tree takes buffers of drive 4, 8 and 12 and clusters sinks within 40 um in ``hdr_pipe``
and 60 um in the bank. With the written refill's update unit the bank's tree at 40 um had 8 to 9 levels and a latency
of 255.8 ps at SS, against release 2.1's 232.8 ps, and at 60 um it has 7 to 8 levels and 233.5 ps (run 35). The top's
registers and its five partition clock pins are spread over the whole die, and with the partitions' settings its
registers came 25 to 50 ps later from one bank layout to the next, which the slice's ports and the return path lost to
the derates. The top's tree therefore takes only the drive 8 and 12 buffers and clusters sinks within 80 um (run 22).
The tree builder is bounded to 30 ps of skew at the top and in ``hdr_pipe``, and to 25 ps in the bank. Built to 30 ps at
833 ps the bank read 29.4 ps of skew at sign-off, with 4.6 ps of setup slack (run 21). Built to 25 ps it reads
24.5 ps, with 17.8 ps of setup slack (run 22).

With the bank's tree at 25 ps, setup repair drove ``meter_time[8]`` from a pair of inverters and left the port without
a buffer of its own, which sign-off fails. The bank therefore holds the net of every input port but ``clk`` from
repair, so that repair may resize the port buffer but puts no cell between the port and it (run 22).

Placement buffers every input port and repairs slew and fanout before it repairs setup, and both steps pass by a net
that case analysis holds constant. Placement therefore frees ``scan_en`` and ``scan_in`` from ``func``'s case analysis
while it buffers the ports and repairs the design, so that ``scan_en`` gets its port buffer and its buffer tree, and
holds them low again for setup repair. Held throughout, ``scan_en`` got no port buffer and drove 2,300 scan enables
from its port at 950 ps of slew in the first build of the bank (run 43).

The tree builder and the placement estimates price a clock trunk by the layers that it may be routed on, and the wire
setting for clocks does not change that. In the partitions the trunks are priced over M2 to M6 and routed on M4 to M6.
At the top they are priced and routed on M5 to M7 at every stage, which puts them on M6 along the channel and on M5 up
the spine. Priced over M2 to M7 and routed on M4 to M7, the long trunks along the channel to the timestamp strip and
the spare flip-flops in the corners came out up to 28 ps faster than those up the spine, and the top's tree read
42.5 ps of skew at sign-off (run 26).

The memories stay on the tree as ordinary sinks. Taken off and hung on the nearest leaf afterwards, they loaded leaves
50 to 90 um away and were clocked about 180 ps after the registers, and hold repair stopped at -61 ps after 2,535
buffers (run 05). Built with them, the tree clocks the memories within the registers' own spread. The bank's
memories have their clock, enable and address pins at the top of the 84 um macros, and the column rows beside each
pin edge run up to them, so the leaves that drive them stand next to the pins. Driven from a band 80 um away, the
first routed bank read 70 to 107 ps of slew at those pins at TT against a limit of 60 ps (run 05).

The scan chains are stitched by location after the first global placement, before the tree exists, so neighbours on a
chain often hang on different clock leaves. Launch and capture of such a hop differ by about 35 ps, of which only a
few ps are a shared clock path, and hold repair padded every one of them. Once the tree stands, each chain is
therefore stitched again over the same flip-flops and ports, with the flip-flops of one leaf taken together, in the
order of the chain's path. That took the hold cells of ``hdr_pipe`` from 6,862 to 2,716 and those of a bank from
1,361 to 855, with every chain as long as before (run 07). No spare flip-flop starts or ends a chain, because there it
is a port register, which sign-off holds to the port's clock window. Alone in a corner of the top, one was clocked
48 ps before the level's mean (48.2 ps of port skew against 41.65 ps), so the re-stitch moves such a spare in from
the end, next to the nearest function flip-flop (run 22). In run 22 no chain needed it.

At the top the partitions' clock pins are sinks whose insertion delay is the latency in their timing views. The top's
tree therefore reaches the banks' clock pins early, at about 170 ps at SS, and its own registers at 365 to 465 ps, so
that the two registers of every partition port line up (run 22).

The tree builder clocks ``hdr_pipe``'s registers about 30 ps before the top's own, which the stream inputs cannot
spare, since they reach ``hdr_pipe`` from the slice's pins after the 450 ps input delay. After the tree the top's clock
step therefore measures the difference, as the mean arrival at the top's registers less the arrival at
``u_hdr_pipe/clk`` and the partition's latency. It puts a BUFx4 (LVT) in front of ``u_hdr_pipe/clk`` while the
difference exceeds half a buffer (12.5 ps), and stops with an error after four buffers. In run 22 the difference was
37.3 ps, and one buffer left 4.7 ps. The stream outputs, which leave ``hdr_pipe`` for the slice's pins, give up the
same time. A whole BUFx4 is about 25 ps, so the difference left can be up to half of that. With release 2.5's bank
views the tree left ``hdr_pipe`` 40.5 ps early and one BUFx4 8.1 ps, and the stream inputs kept 0.8 ps of the top's
side in flat timing. The clock step therefore sizes the last delay buffer to the size that brings ``hdr_pipe``'s
registers nearest the top's, and the ECO sizes it again on the routed wires. The LVT sizes from BUFx2 to BUFx6f span
only 1.4 ps there, so the RVT BUFx2 to BUFx4 are tried as well. A BUFx4 (RVT) leaves 3.1 ps the other way, and the
stream inputs keep 12.8 ps of the top's side in flat timing (run 43).

The tree builder also clocks the banks' registers early, 46 ps ahead of the top's in release 2.3, which the banks'
responses into the return registers paid for with 290 hold cells. The clock step puts a buffer in front of each
bank's clock pin and sizes it, from BUFx2 to BUFx16f, to bring the lead (the top's mean register arrival less the
pin's arrival and the bank's latency) nearest 19.5 ps, the middle of release 2.1's 15 to 24 ps. On the final wires the
clock step's choice came out up to 10 ps off, so the ECO sizes each buffer again on the routed wires before its
repair. The lead then reads 15.1 to 19.8 ps at the four banks, and the top takes 108 hold cells (run 38).
``make check-port-buffers`` fails a bank outside 15 to 24 ps.

``make check-clocks`` extracts each level's final layout afresh and times it at SS and FF in mode ``func``, without
the driving cells of the constraints, as the partitions' views are written. Each arrival is taken midway between early
and late. It holds the skew over each level's own registers to the bounds above, the mean and latest insertion delay
to the figures in ``flow/clock_targets.tcl`` within 5 ps, and, in flat timing at SS, the lead of each partition to
the two windows. The lead is judged as the top's flow measures it (the top's late mean register arrival less the late
arrival at the partition's clock pin and its latency file), with the pin's arrival taken at the top's cell that
drives it plus the wire to the pin, since the pin is no cell in flat timing, and the lead with midway arrivals on both
sides is printed beside it. Taken at the first cells inside the banks, the arrival read the banks up to 10 ps less far
ahead, because the latency file already holds the wire from the clock port to them (run 43). On release 2.4 the trees read 22.3, 23.9 and 29.8 ps of skew at SS, but
in flat timing the banks' registers come 1.8 to 6.1 ps after the top's and ``hdr_pipe``'s 25.0 ps after them. The
top's own measure compares its late arrivals with the partitions' latency files, which carry no derate, and so reads
the banks about 18 ps further ahead (run 41).

The bank's routed tree came out with its registers' late arrivals 42.1 ps apart, where the placement's estimates had
16 ps, against the 25 ps bound (run 43). The bank's ECO therefore runs whenever that spread exceeds the bound, and
balances the tree on the extracted wires before its repair. Each buffer of the tree in turn takes the size that
narrows the spread most, over two rounds, as long as setup keeps 12 ps or what it had, if less. The buffers may take
every LVT size and the smaller RVT ones; the clock gates keep their size, because the netlist simulations model only
the one that the wrapper instantiates. With the tree builder's six sizes alone the spread stayed at 24.7 ps, 25.1 ps on
fresh wires. The ECO balances, repairs and routes twice, with a fresh extraction between, because the first reroute
moved a gated branch by up to 25 ps. ``make check-clocks`` then reads 20.8 ps of skew at SS and 19.2 ps at FF (run 43).
Balanced, the bank clocks its response registers near its mean, where release 2.4's tree clocked them among its
latest.

At the top the ECO sizes the early leaves first, since that moves the top's mean by about 3 ps, and then the delay
buffers at the partitions' clock pins. A leaf with one or two registers may take an RVT delay cell (HB1 to HB3): the
leaves of the spare flip-flops in the west strip and the east corner stayed 39 and 44 ps ahead of the mean at the
smallest buffer, which read 42.3 ps of skew. The banks' buffers take RVT sizes too, for steps finer than the LVT ones
(12.2, 22.1 and 25.3 ps at ``u_bank2`` from BUFx2 to BUFx4), and a size inside the window comes before one nearer the
aim. The aim is 16.5 ps, 3 ps under the middle of the window, because flat timing reads each bank about 3 ps further
ahead than the top does on its own final layout, where the bank's timing view loads the delay buffer (run 43).

The top's hold repair put 152 cells, most on the banks' responses, to bring 5 endpoints of the routed top to its 10 ps
margin, and in trials 350 and 297 cells at margins of 8 and 6 ps (run 43). The ECO therefore pads each endpoint under
the margin at its own pin, with the first of BUFx2 (RVT) and HB1 to HB4 that brings it to the margin with setup kept
in every scene. In ``hdr_pipe`` the repair with both modes' scenes put a delay cell after each stream input's port
buffer, where release 2.4's had sized 401 port buffers into delay cells, and the two cells of every input along the
south edge took the static drop to 1.10%. After the tree each stream input's port buffer therefore takes the first of
BUFx2, HB1 and HB2 that brings its register to the hold margin with setup kept, and is held. ``hdr_pipe``'s ECO also
always recovers power, down to 10 ps of setup, with the port buffers held.

Once a tree stands, the constraints are read again with the clock propagated, so that the port budgets count from its
mean arrival. The repair sessions after the tree, on the global routes and in the ECO time three scenes together:
``func`` at SS for setup, and ``func`` at FF and ``shift`` at FF for hold. Setup is repaired first with the hold delay
cells (``HB*``) barred and hold after it with them free. ``func`` cuts the chains' hops at SI, so their hold is timed
in ``shift`` alone, and with both modes loaded no hold cell costs the other mode's timing unseen. Each scene has
constraints of its own, and at the top its held partition budgets count from that corner's latency, because a delay in
the constraints has no corner. With the slow corner's latency at both corners, the top's own timing read -23.3 ps of
setup at FF that sign-off did not see, and repair upsized 978 cells for it (run 26). Left free for every repair, the
delay cells served as port buffers and slew repeaters too, and one stream input of ``hdr_pipe`` took four of them in a
row, 180 ps at SS (run 20). Hold is repaired to a margin of 10 ps behind the tree and 5 ps on the global routes in the
partitions, which covers what flat timing reads worse than a partition alone (4 to 6 ps). At the top the global
routes' repair mends only hold that fails, with a margin of -0.1 ps, because with 5 ps it padded 324 ends on the
banks' responses that it judged met too narrowly, and the ECO, which repairs the top's hold to 10 ps on the extracted
wires, then put 290 hold cells in all (run 35), and 108 with the banks' clock pins held back (run 38). ``hdr_pipe``
kept 10 ps on the routes until release 2.0, because its stream inputs come from the top's port buffers with no
register between, and with 5 ps and no such buffers ``hin_data`` missed hold at the top by 1.9 ps (run 05). The stream
inputs and ``hout_ready`` now carry that margin in their minimum input delay of -15 ps (see `Budgets`_).

Global routing holds back a quarter of the tracks on M2 to M4, which reach cell and macro pins, and 10% on M5 and
above, where wires only pass. Over the bank's macros and in the spine M5 and M6 carry only long wires (see
`rule_bank`_), and in ``hdr_pipe`` they are under a quarter used, where 15% left one M4 edge over in the edit window
after the tree at 833 ps. With a quarter everywhere, 3 to 14 edges stayed over on M2 to M4 while M5 and M6 were 28%
used. Global routing runs every one of its 50 congestion rounds. Design and timing repair then run on the global
routes' parasitics, the moved cells are legalized and routed again, and decap and filler cells go in before detailed
routing, so that the router sees their rails. Detailed routing runs up to 64 iterations, and the layout is extracted.
An ECO stage repairs the routed layout where it misses setup in any of the three scenes or keeps less than the 5 ps of
hold margin, and in the bank also where its registers' late clock arrivals spread wider than 25 ps. Otherwise the
routed layout is the final one. In run 22 the routed bank met setup by 12.6 ps, so its routed layout is final.
``hdr_pipe`` read -6.7 ps and the top -31.7 ps against its held budgets, and the stage's repair brought both to +0.1
ps in their own flows. The top's ECO then recovers power, first on the stream-port buffers down to 0 ps of setup and
then on the synthesized gates down to 10 ps with every other cell held. Repair on the global routes had moved about
600 of those gates to SLVT for paths that keep 60 ps and more once routed, and recovered together with the port
buffers the stream inputs fell below zero and the whole recovery was taken back (run 35).

=============  ==========  ====================  ==============  =============  =====================  =========
level          clock skew  clock arrival, SS     setup WNS (SS)  hold WNS (FF)  global-route overflow  route DRC
=============  ==========  ====================  ==============  =============  =====================  =========
``rule_bank``  24.5 ps     363.7 to 450.2 ps     +17.8 ps        +10.2 ps       0                      0
``hdr_pipe``   25.5 ps     397.4 to 489.1 ps     +5.5 ps         +10.3 ps       0                      0
``upf_slice``  42.5 ps     365.2 to 464.9 ps     +12.9 ps        +7.1 ps        1                      0
=============  ==========  ====================  ==============  =============  =====================  =========

The figures are those of run 22, the build and sign-off of commit ede84b9 at 833 ps, with extracted parasitics and the
typical-only SRAM models derated by 10%, so the timing is an estimate. Skew, slack and route DRC are the sign-off
command's, each level alone, the top with the partitions' timing views. The clock arrival is that of flat timing at
the registers of each level, counted from the slice's ``clk`` pin with the 5% OCV derates, over all four banks for
``rule_bank``, and its spread holds the derates too. Flat timing across the three levels met setup by 7.2 ps at SS and
hold by 10.2 ps at FF. Global routing overflows nowhere at placement, and after the tree only by 1 track on one edge
at the south-east corner of ``u_bank2`` beside the spine, where the channel's wires turn north, which detailed routing
clears. With the clock trunks on M5 to M7 the top overflows nowhere after the tree (run 26). In release 1.1 (run 12)
the partitions met setup by 45.5 and 46.1 ps at 1000 ps. In run 05 the top's worst hold path was on ``hin_data`` into
``hdr_pipe``, whose nets then ran from the top's pins without a repeater, and hold repair put about 6,200 cells into
``hdr_pipe``, 2,716 after the re-stitch by clock leaf (run 07).

In run 22 the top's tree read 42.5 ps of skew at sign-off, above the 30 ps that it is built to (8.3 ps in release 1.2
at 1.0 GHz, run 17), because its trunks were priced over M2 to M7. Priced and routed on M5 to M7, the same tree reads
17.5 ps, its port registers keep within 11.0 ps of the 41.65 ps that sign-off allows, and the top meets setup at SS by
24.9 ps and hold at FF by 4.6 ps at sign-off (run 26).

Spare cells
-----------

Every level carries clusters of spare cells, so that a functional fix found after tape-out can be made in the metal
layers alone. A cluster holds 14 gates, one scan flip-flop and a tie pair of its own. Every input of a spare gate is
tied and every output is left open. NAND, AOI and inverter inputs are tied low and NOR, OAI and buffer inputs high, so
that the series stack of each spare is off. The kit has no mux, and an AOI22 with one of the inverters makes one.

==============  =====  ==========  ========
cell (RVT)      count  area (um2)  inputs
==============  =====  ==========  ========
``NAND2x1``     3      0.262       low
``NOR2x1``      3      0.262       high
``INVx1``       2      0.087       low
``BUFx2``       2      0.146       high
``AOI21x1``     1      0.117       low
``OAI21x1``     1      0.117       high
``AOI22x1``     1      0.146       low
``OAI22x1``     1      0.146       high
``TIELOx1``     1      0.044
``TIEHIx1``     1      0.044
``SDFHx1``      1      0.365       D low
cluster         17     1.736       6.43 um of row
==============  =====  ==========  ========

The spares are RVT, one of the two thresholds that synthesis maps the logic to, so that a patch mapped from changed RTL
lands on them cell for cell, and they leak less than LVT. They have the x1 and x2 drives that repair also uses, because
a weaker cell would make a patched path slower than the logic around it.

Spare flip-flops
~~~~~~~~~~~~~~~~

Every cluster also holds one ``SDFHx1`` (RVT), the scan flip-flop that every register of the design already is, so
that a fix that needs a new register can be made in the metal layers. Its D is tied low by the cluster's own TIELO,
its SE is on ``scan_en`` and its clock pin is on the root net of ``clk``, so the clock tree builder takes it as a sink
like any other register. It is placed FIRM with the gates of its cluster but carries no dont_touch, because a
dont_touch flip-flop stops the tree builder. Repair cannot resize it, since scan flip-flops are barred from repair.

The spare flip-flops sit on the scan chains. The spares stage splices each one into the chain of the stitched
flip-flop nearest to it, right after that flip-flop. It gives the chain's tail cell the parity of the new length (an
inverter on an odd chain, a buffer on an even one), so that ``scan_out`` still repeats ``scan_in``, and writes the
chain lengths again. The re-stitch after the clock tree then orders them by clock leaf with the rest, never at
either end of a chain (see `Clock tree and routing`_). The checks that
hold every scan flip-flop of a level on a chain therefore hold, and a register that a fix puts to use is tested by the
shift like any other. A fix rewires D and adds loads to QN, but leaves SI, SE and CLK alone, so the chains and their
lengths stay as they were. ``SDFH`` has no reset, so a fix that needs a register with reset gates its D with a spare
NAND or NOR.

One flip-flop a cluster gives every row a free spare flip-flop within the reach of each single gate of the mix. Most
fixes that need a register add one or two bits (a flag, or one more stage of a control signal), and a wider fix takes
flip-flops from the neighbouring clusters, one pitch away (11 to 18 um in a bank, about 13 um in ``hdr_pipe``). A
second flip-flop in every cluster would add another 0.365 um2 a cluster, half a point of each level's function
cells, for a need that few fixes have. The slice carries 186 spare flip-flops, 100 of them in the four banks.

=============  ===========  ===============================  ===========================
level          spare flops  chain lengths with them          chain lengths without them
=============  ===========  ===============================  ===========================
``rule_bank``  25           1,238 and 1,247                  1,230 each
``hdr_pipe``   76           2,746, 2,746, 2,749 and 2,747    2,728 each
``upf_slice``  10           242, 238, 239 and 237            236, 237, 236 and 237
=============  ===========  ===============================  ===========================

The chain lengths are those of run 22, after the re-stitch by clock leaf.

The cluster counts were set for about 2% of each level's function cells with the gates alone, which are the cells
with scan flip-flops that the start utilization counts (see `Budgets`_). With the flip-flop a cluster takes 1.736 um2
instead of 1.371 um2, and the spares take about 2.5%.

=============  ==============  ========  ==============  ==========
level          function cells  clusters  spares (um2)    reach (um)
=============  ==============  ========  ==============  ==========
``rule_bank``  1,800 um2       25        43.4 (2.4%)     16
``hdr_pipe``   5,260 um2       76        131.9 (2.5%)    15
``upf_slice``  538 um2         10        17.4 (3.2%)     110
=============  ==============  ========  ==============  ==========

The reach is the bound on the distance from any point of any row to the nearest spare of each type, measured from the
point on the row's middle line to the spare's centre, along x plus along y.

In the bank the clusters stand on the middle line of each column, spread evenly over its 90.18 um height. The update
and action columns, where a late fix is most likely, take 8 and 7 clusters, and the key and port columns 5 each. A row
point then lies within half a pitch above or below a cluster and half a column beside it. A cluster covers about 1.7
by 1.7 um, so a cell of one type can stand up to 2 um from its cluster's middle, and the bound is 16 um.

=======  ==========  ========  ==========  ==========
column   width (um)  clusters  pitch (um)  reach (um)
=======  ==========  ========  ==========  ==========
update   16.47       8         11.3        13.9
action   8.75        7         12.9        10.8
key      6.05        5         18.0        12.0
port     6.97        5         18.0        12.5
=======  ==========  ========  ==========  ==========

``hdr_pipe`` has 64 clusters on an 8 by 8 grid over the 107.68 x 93.96 um of logic between the stacks, at a pitch of
13.5 by 11.7 um, so that every row point lies within 6.7 + 5.9 = 12.6 um of a cluster's middle. The parse, edit and
output units take 4 more each. A unit's flip-flops are split into quarters at their median x and y, and a cluster
stands at the middle of each quarter. The bound is 15 um.

The top's own cells are few, and 2% of them would make 8 clusters, but its rows spread over the spine, the channel,
the port strip and both corners. It takes 10. In the spine one stands at each bank's arbiter, one at the return
registers and one at the request source registers, which steer a configuration access, so that the crossbar, the
arbiters and the configuration unit have 6. One stands in the middle of the rows of each corner, of the port strip and
of the channel above ``hdr_pipe``. The farthest row points, the two ends of the channel, lie 44 + 57 = 101 um from the
corner clusters, and the bound is 110 um. No cluster stands at the timestamp registers. Their input
hold is the slice's tightest, and with a cluster among them flat hold at FF fell from 12.2 to 6.7 ps.

The spares go in at a stage of their own, after the scan stitch and before placement's repair and legalization. Each
level's spares script gives its mix and finds its cluster points by query, from the macros, the rows and the units'
flip-flops, whose names keep the RTL's hierarchy. Every cell is placed FIRM on the free sites nearest its cluster's
point, in the orientation of its row. The gates, the tie cells and the tie nets carry dont_touch, so that no repair
sizes, moves or buffers them, and the flip-flops do not, as said above. The start utilization is counted on the layout
of the scan swap, before the spares, so it stays at 52% of the function cells.

=======================  =======================================
object                   name
=======================  =======================================
spare gate               ``spare_CLUSTER_TYPE_N``, for example ``spare_update3_nand2_1``
spare flip-flop          ``spare_CLUSTER_sdfh_0``, for example ``spare_update6_sdfh_0``
tie cells                ``spare_CLUSTER_tielo``, ``spare_CLUSTER_tiehi``
tie nets                 ``spare_CLUSTER_lo``, ``spare_CLUSTER_hi``
=======================  =======================================

An ECO finds every spare by the pattern ``spare_*``. ``make handoff`` writes a list of them beside each level's views
(``LEVEL_spares.txt``), one line a cell with its level, instance, type, the lower-left corner of the placed cell in um
and its orientation. The slice's list holds the top's own spares and those of every partition instance in slice
coordinates, with the instance path (``u_bank2/spare_update0_nand2_0``), turned and moved as the top's DEF places the
instance. The last column marks a spare gate as used once a metal fix has wired its output ``Y`` to a net, and a
spare flip-flop once its D has left its cluster's low tie net. Every other spare is free.

``make check-targets`` checks at each level the count of every type against the clusters and the mix above, the
flip-flop included, and the reach of every type against the level's bound, sampling every row each micron along its
length. A spare counts as used by the same rules as in the hand-off list. A used spare still counts as placed, but
the reach is measured to the free spares alone, against the same bounds. The check compares every spare of the final
layout with the layout of the spares stage (master, place and orientation), so a repair that had moved or resized a
spare would fail it. It holds every spare FIRM, the gates and tie cells with dont_touch and the flip-flops without
it. It also checks that every spare flip-flop is clocked from ``clk`` through the tree, tracing its clock net back
through buffers and inverters to the clock port, and that it sits on one of the level's chains, traced from a
``scan_in`` as the shift test walks it. It reports the spares' own share of the final cell area beside the final
utilization. ``make check-targets-cases`` must fail on a bank whose port column has lost its spares, on an
``hdr_pipe`` whose AOI21 spares near the middle of the die are used, and on a bank with one spare flip-flop off its
chain and another on an undriven clock net.

Sign-off needs no entry for the spares. Its structure check takes the gates' open outputs and tied inputs, and
equivalence leaves out logic that drives nothing. A spare flip-flop is a register like any other, since its QN drives
the next flip-flop's scan input and its SI, SE and CLK are live. Only its D is tied.

The spares take sites that legalization would otherwise give to the cells around them, so the clock tree and repair
end differently and the worst paths move by tens of ps either way. Run 10 records the trials that decided the mix and
the places, run 12 the figures of release 1.1, run 21 the first with spare flip-flops and run 22 those of release
2.0.

Budgets
-------

======================================  =========================================================================
budget                                  figure
======================================  =========================================================================
clock, ``func`` at SS 0.63 V 100 C      833 ps, 30 ps setup uncertainty, 8 ps hold uncertainty (also at FF
                                        0.77 V 0 C), 5% OCV
SRAM read stage                         833 - 30 uncertainty - 240 clock to output (218 ps typical-only model
                                        plus 10%) - 42 OCV - 30 setup leaves about 490 ps of logic (estimate)
``hout_ready`` to output enables        833 - 512 input delay - 30 uncertainty leaves 291 ps, about 278 ps after
                                        OCV, for 578 loads
``ts_ns`` to its pin register           833 - 550 input delay - 30 uncertainty leaves 253 ps
meter loop                              two cycles, never more
lookup                                  8 cycles, identical for every bank
throughput                              one header every two cycles, less at most 1.9 ppm of sweep slots
utilization                             52% in both partitions at the start, except as derived in `Floorplan`_
IR drop                                 1% in each partition, 2% in the top
======================================  =========================================================================

Every partition port is registered on both sides, with the partition's register next to its pin and the top's register
in the spine or the channel. The top wire is the long part (up to 224 um routed from a ``hdr_pipe`` pin to the
crossbar in run 07), so it gets most of the period. Each port's 833 ps are split between the two sides, with 30 ps of
setup uncertainty on top. A partition is constrained with the top's side as its input or output delay in ``func``.
The split follows flat timing of the trial builds at 833 ps (runs 19 and 20). Since run 22 the bank's responses are
split 530 and 273 ps, 10 ps more for the bank than the 540 and 263 ps of the trials, in which the bank's side had taken
up to 231 ps in flat timing. In release 2.1 the stream inputs and ``hout_ready`` are split 512 and 291 ps, 8 ps more for
``hdr_pipe`` than before, because padding them for 15 ps of early arrival left ``hdr_pipe``'s own sign-off 2.7 ps of
setup on them while the top's side used 492 of its 520 ps (run 29). The last two columns give each side's largest use in flat timing at SS of run 22, over all
four banks for a bank's ports.

==============================================  ========  ==============  ====================  ====================
ports                                           top (ps)  partition (ps)  top's side used (ps)  partition's used (ps)
==============================================  ========  ==============  ====================  ====================
bank inputs: requests, meter time, sweep limit  500       303             429.6                 267.0
``hdr_pipe`` inputs: responses, bank status     470       333             301.0                 286.2
``hdr_pipe`` requests to the crossbar           590       213             519.6                 175.0
bank responses to the return registers          530       273             507.3                 248.2
``hdr_pipe`` stream inputs                      512       291             491.5                 273.5
``hout_ready``                                  512       291             485.4                 266.9
``hdr_pipe`` stream outputs and ``hin_ready``   620       183             563.4                 175.0
bank ``scan_en``                                455       348             424.4                 318.1
``hdr_pipe`` ``scan_en``                        380       423             323.7                 377.3
bank ``scan_in``                                540       263             497.7                 211.4
bank ``scan_out``                               500       303             466.9                 249.5
``hdr_pipe`` ``scan_in`` and ``scan_out``       480       323             360.8                 266.2
==============================================  ========  ==============  ====================  ====================

The stream ports' top side holds the slice's own I/O delays, the top's port buffers, the strip's wires and the delay
buffer in front of ``hdr_pipe``'s clock pin (see `Speed grade 1.2 GHz`_). That buffer moves about 31 ps from the
stream outputs to the stream inputs, whose two sides together needed 818 ps of the 803 ps without it (run 19). In
run 22 the worst stream input path keeps 42.7 ps of setup across both levels and the worst stream output 73.2 ps.
``hdr_pipe``'s minimum output delay of -10 ps holds the stream outputs and ``hin_ready`` for 10 ps after its clock,
and the top repairs hold on its own side of them as well. The stream inputs
and ``hout_ready`` take a minimum input delay of -15 ps, because behind the delay buffer they reach ``hdr_pipe`` before
its mean clock arrival. At -5 ps flat hold across the boundary was 3.8 ps at FF (run 20), and at -10 ps 10.2 ps in
run 22. With release 2.1's gates in ``hdr_pipe`` the beat registers came 17 ps after the partition's mean clock
arrival, and at -10 ps flat hold fell to 2.0 ps, under the 5 ps margin, with the top's side unable to pad the stream
inputs without missing their setup. At -15 ps it is 6.6 ps (run 29). The split is the same for all four bank copies.

The slice's scan pins stand on its west edge at y = 103 to 114 um, and the partitions' scan pins face the spine. A
bank's scan pins lie 230 to 325 um of Manhattan distance from the slice's (261 to 290 um for ``scan_in``), and
``hdr_pipe``'s 237 um (``scan_in``) and 155 um (``scan_out``). ``scan_en`` reaches the upper banks through seven
repeaters. Until release 2.4 scan was timed at the functional clock, so that the shift paths got hold repair, with the
scan rows of the table. Since release 2.5 ``func`` gives ``scan_en`` and ``scan_in`` no share, and only ``scan_out``
keeps its row. In ``shift`` every partition scan pin has 1000 ps on the top's side, for the 200 ps that the slice
keeps outside its own scan pins plus the wire, and 8970 ps on the partition's side, the 10 ns period less the top's
side and 30 ps of setup uncertainty.

The partitions' constraints hold their side of each budget. The top's flow holds its own side in ``func`` with a
required time at every partition input pin and an arrival at every output pin, placed at the partition's share after
its mean clock arrival. That arrival is the clock at the partition's ``clk`` pin plus the latency inside the
partition, which each partition's abstract step writes beside its timing view at each corner, and every corner is
timed with its own. The clock pin is taken at its midway arrival, as flat timing and the partition's own constraints
take it. The timer gives the pin's early arrival for a required time and its late one for an arrival, so each held
delay gets back the 5% derate's share of that arrival, 13.5 ps at ``hdr_pipe``'s pin and about 9 ps at a bank's at
SS. Counted from the derated edge, the flow read ``hin_data[485]`` at -2.7 ps where flat timing gave the top's side
24.2 ps of its 512 ps, and repair moved the stream-port buffers to SLVT for it (run 35). The derate of the top's tree
up to the partition's pin then falls on the partition's side of the port, as flat timing counts it, and no level's own
constraints hold it, so flat timing's side check is what holds it (design review D1). 5 ps are kept for the wire from
a pin to the partition's port buffer. Without this, repair let the
top spend what a partition left unused (run 09). The budget table is a setting of the top's flow. *Gwyniad-UPF
integration* lists the budgets by port. ``make flat-timing`` measures both sides of every partition pin with extracted
parasitics across both levels and fails where either side of any port exceeds its share, in ``func`` at SS and at
the scan pins in ``shift`` at SS and FF.

Utilization is the standard-cell area after synthesis with scan flip-flops, before the clock tree and repair, divided
by the core area left after macros, halos and plain channels. The floorplan runs before the scan swap, so its script
adds the area that each flip-flop's scan twin will take and sizes the rows for 52% of that sum. ``make
check-targets`` holds each partition to 52% within one point on the layout right after the scan swap, which holds
exactly those cells. Placement, the clock tree and
repair add cells after that, and the spare cells come in before placement. The last two columns give the flow's own
figure at those stages, spares included (run 22). The first
routed partitions were sized otherwise, ``hdr_pipe`` for 48% without scan flip-flops (56.6% with them) and the bank by
its band and clock strip (25.6%).

=============  ==============================  =========================  ====================  ======  ======
level          sized for                       floorplan, without scan    with scan flip-flops  placed  routed
=============  ==============================  =========================  ====================  ======  ======
``hdr_pipe``   52% with scan flip-flops        44.1%                      52.0%                 55.3%   59.5%
``rule_bank``  52% with scan flip-flops        47.1%                      52.4%                 58.5%   60.8%
=============  ==============================  =========================  ====================  ======  ======

Cells at first synthesis
------------------------

Cells are counted as synthesis wrote them, at the slow corner with LVT and RVT, before scan flip-flops, taps and
repair. The top's count is its own logic, with the partitions as black boxes. Runs 01 and 04 synthesized for 1000 ps,
and run 22 for 833 ps with release 2.0's RTL.

=============  =========  ===============  ==================  ==================  ====================
level          instances  estimate         two slots, 1.0 GHz  four slots,         four slots, 1.2 GHz
                          per instance     (run 01)            1.0 GHz (run 04)    (run 22)
=============  =========  ===============  ==================  ==================  ====================
``upf_slice``  1          13,000           3,192               3,200               3,214
``hdr_pipe``   1          22,000           24,156              24,240              24,274
``rule_bank``  4          19,000           10,884              10,417              11,219
slice                     about 111,000    about 70,900        69,108              72,364
=============  =========  ===============  ==================  ==================  ====================

Mapped for 833 ps the bank takes 8% more cells, and ``hdr_pipe`` and the top stay within 1% of their counts at
1000 ps.

The estimate was wrong. ``hdr_pipe`` came close to it, but the bank came to little more than half of its figure and
the top to a quarter, because the top holds little more than the crossbar and the registers are in ``hdr_pipe``. The
estimates also counted about one hold buffer on each SRAM input (966 in a bank and 1,056 in ``hdr_pipe``), which
synthesis does not insert. No logic was added to reach the estimated size. The sizes in `Floorplan`_ are derived from
the synthesized cell area, not from these estimates.

Flat timing and targets
-----------------------

Flat timing and the targets that sign-off does not measure are checked by two scripts of the project. ``make
flat-timing`` reads the final netlists of all three levels, links the top and reads each level's SPEF, that of
``rule_bank`` once for each bank instance. The flow extracts one SPEF per level, so it serves both corners. Setup is
judged at SS and hold at FF, in both modes, one corner a session, with the top's constraints. Every path must have
at least 5 ps of slack, the margin that every level keeps. The script also reports the worst path across each side of every partition boundary, and measures
both sides of every partition pin against its budget, counted from the mean clock arrival at the partition's
registers, at the partition's own port buffer. In mode ``func`` it fails where either side of any port exceeds its
share, and where a port does not end at one cell of its own inside the partition (a buffer behind an input, and a
buffer, inverter, register or memory in front of an output). In mode ``shift`` only the scan pins have shares, and
both sides of each are judged at SS and at FF.

The first flat run found hold at FF 7.8 ps short on ``hin_data`` into ``hdr_pipe``, where the top alone read +1.3 ps.
These inputs then came straight from the slice's pins, and they reached ``hdr_pipe`` up to 16.5 ps before its mean
clock arrival, so ``hdr_pipe`` took a -25 ps minimum input delay on them (run 06). With the top's own port buffers in
the port strip they arrive at most 6 ps before that mean, so the minimum input delay became -15 ps (run 07). At
1.2 GHz the top's delay buffer in front of ``hdr_pipe``'s clock pin brings the partition's registers level with the
top's own, and the stream inputs and ``hout_ready`` then reach ``hdr_pipe`` ahead of its mean clock arrival again.
Their minimum input delay and the flat hold that it leaves across that boundary at FF are given once, in
`Budgets`_. The script also reports the clock arrival at the registers of every level, and across the whole slice,
which the sign-off command does not measure.

``make check-targets`` reads the final layout of each level. It checks that SLVT cells are at most 25% of the logic
cells, at each level and across the slice, where every partition instance is counted from that partition's final layout
(the top, four banks and ``hdr_pipe``). It checks the aspect ratio of the top die, the pin edges of the streams, clock,
reset, timestamp and scan, that no signal is routed above M6 in a partition or above M7 at the top, and that every third
M7 track is blocked over the whole die and carries no signal wire. It holds each partition's utilization, as defined
above, to 52% within one point on the layout right after the scan swap. It reads the slice's LEF from the hand-off and
checks that every pin lies on its planned edge, that the supply pins are on M7, and that no pin shape or obstruction
covers a reserved M7 track or its spacing to the neighbouring tracks. It compares that LEF with release 1.2's abstract
(the table in ``tests/fixtures/upf_slice_release_1.2.pins``) and requires the same size and every pin with the same
direction, layer and shape. It reads the IR drop of each level from that level's sign-off report, and checks each
against its own share and every partition's drop plus the top's against 3%. It reads the power of each level from the
same reports, at TT on the workload, and holds the slice to 224.5 mW, each partition to its release 2.0 figure
(49.566 mW for ``rule_bank``, 47.351 mW for ``hdr_pipe``) and the top's own cells, the slice less four banks and
``hdr_pipe``, to release 2.0's 3.917 mW. A missing report or figure fails, and so does a report of another level. It also checks the
spare cells of each level (see `Spare cells`_).

The SLVT shares below are those of ``make check-targets`` on the final layouts of run 29, over the logic cells without
taps, decap and fill.

=============  ====================  =========
level          SLVT cells            share
=============  ====================  =========
``rule_bank``  1,611 of 14,504       11.1%
``hdr_pipe``   1,728 of 32,613       5.3%
``upf_slice``  221 of 6,056          3.6%
slice          8,393 of 96,685       8.7%
=============  ====================  =========

In release 2.0 the top's share was the highest, 21.8%, because setup repair moved the stream-port buffers onto SLVT.
Release 2.1's ECO at the top recovers power on those buffers where setup allows, which sizes them down or moves them to
a slower Vt, and the top's share falls to 3.6%.

``make check-scan-paths`` checks that mode ``func`` times no path that only shift uses. On the final layout of each
level, with setup at SS and hold at FF, it counts the endpoints of the timed paths that start at ``scan_en`` or a
``scan_in`` port, or end at the SI or SE pin of a scan flip-flop, at the SE pin of a clock gate or, at the top, at a
partition's ``scan_en`` or ``scan_in`` pin. It fails where any such endpoint is timed. Paths into ``scan_out`` are
listed but not judged, because they start at a function flip-flop. The kit's SDFH cells keep an unconditional setup
and hold check on SI beside the two that apply only with SE high, so a case analysis on ``scan_en`` alone leaves every
SI timed. ``make scan-paths-report`` writes the counts, the worst slack of each class and its worst paths to
``build/scan_paths/``, with the cells on the ``scan_en`` networks and on the scan hops of each level, their area and
their leakage at TT. A hop cell is shift only where its output reaches nothing but scan inputs and ``scan_out``.
Leakage is each cell's unconditional figure in the Liberty, because the timer weighs a buffer's states as if its input
and output were independent and reads about half of it. ``make check-scan-paths-case`` must fail on release 2.4's bank
constraints (``tests/cases/scan_paths_at_speed.sdc``).

The check also requires every scan enable to be 0 by the timer's constant propagation in ``func``, which is what
makes the cut at SI a true false path. Release 2.4 timed scan at speed, so the check fails there at every level (run
42). Release 2.5 times no such path at any level, and its ``scan_en`` networks are buffered for slew alone (run 43).

=============  =========  ===============  ===========  ==========  ========================  ==========================
level          release    timed endpoints  worst setup  worst hold  ``scan_en`` network       shift-only hop cells
=============  =========  ===============  ===========  ==========  ========================  ==========================
``rule_bank``  2.4        4,696            16.9 ps      13.1 ps     233 cells, 29.5 um2       35 HB, 68 other repeaters
``rule_bank``  2.5        0                none         none        145 cells, 13.6 um2       59 HB, 94 other repeaters
``hdr_pipe``   2.4        22,056           16.1 ps      11.9 ps     448 cells, 50.6 um2       463 HB, 56 other repeaters
``hdr_pipe``   2.5        0                none         none        486 cells, 51.4 um2       357 HB, 42 other repeaters
``upf_slice``  2.4        1,935            1.7 ps       16.8 ps     58 cells, 7.5 um2         52 HB, 111 other repeaters
``upf_slice``  2.5        0                none         none        58 cells, 6.3 um2         4 HB, 149 other repeaters
=============  =========  ===============  ===========  ==========  ========================  ==========================

Release 2.4's ``scan_en`` repeaters were mostly SLVT, sized for 833 ps, and leaked 7.7 uW in a bank and 10.6 uW in
``hdr_pipe`` at TT. Release 2.5's leak 0.06 uW and 0.19 uW (run 43).

``make ir-default-activity`` estimates the bank's static drop with every cell at the timer's default activity, which
sign-off does not measure (see `Layers and power`_), and ``make check-handoff-sdc`` loads every hand-off constraints
file alone in OpenSTA (*Gwyniad-UPF integration*, Hand-off constraints). ``make flat-timing-case``, ``make
check-targets-cases``, ``make check-handoff-sdc-cases`` and ``make ir-default-activity-case`` must fail on the bad
inputs in ``tests/cases/``, and ``make signoff`` runs them all.


Speed grade 1.2 GHz
-------------------

The DPU's faster part needs line rate at the minimum frame: 400 Gb/s of 64-byte frames, 84 bytes on the wire with
preamble and gap, is 595.24 Mpps. One header every two cycles at 1.2 GHz (833 ps) gives 600 Mpps. Release 2.0 is the
function of release 1.2 closed at that clock, as new base layers of every level. Latency in cycles (8 for a lookup at
every bank, two for the meter loop), the throughput per cycle, the port delays in picoseconds at the slice's pins, the
layers, the IR-drop shares and the slice's outline and pins stay as they were. Each memory's power is taken at 1.2
times its 1.0 GHz figure, 3.0 mW.

Misses at 833 ps
~~~~~~~~~~~~~~~~

Release 1.2's routed levels were timed at 833 ps with everything else unchanged, report only (run 18). Every failing
endpoint was classed by its start, its end and the cause of its worst path. No hold check failed, and no class needs
more than 16% of its path's delay back.

=================================  =================  ===========  ======================================================
class                              endpoints          worst (ps)   cause
=================================  =================  ===========  ======================================================
meter loop                         bank 239           -126.5       22 cells of refill, colour and subtraction, mapped
                                                                   for 1000 ps
lookup and compare                 bank 131           -85.5        slot compare and precedence select into the response
SRAM read into logic, and address  bank 17, pipe 14   -71.0        the queue's read pointer into the delay macros'
                                                                   address, and reads of K and M
header parse and edit              pipe 816           -130.8       resolve into the edit stage's checksum, and the
                                                                   beat registers into the parse
crossbar and partition boundaries  top 120            -63.3        return and arbiter registers, with the 1.0 GHz split
input and output ports             bank 390, pipe     -167.9       the 1.0 GHz budgets, ``hin_valid`` into the beat
                                   3,298, top 1,265                registers' clock gates, ``ts_ns`` and ``scan_en``
hold at FF                         none               +36.2        (least slack)
=================================  =================  ===========  ======================================================

The internal classes are the netlists' own: synthesis mapped each level for 1000 ps and used LVT and RVT only.
Synthesized again at 833 ps and placed once with SLVT open to setup repair, every level came within 5% of the period
at placement (bank +46.0 ps, ``hdr_pipe`` +5.0 ps, top -28.7 ps against its held budgets), and after routing every
internal path of every level met timing (run 19). The meter loop, the lookup and compare, the SRAM paths, the parse
and edit and the crossbar therefore needed no RTL change, and the loop stays at two cycles.

What remained were the ports, and one structure that the clock could not carry.

The fixes
~~~~~~~~~

Synthesis maps every level for 833 ps with LVT and RVT, as before. The layout flow opens SLVT to every repair step at
every level, and the clock tree keeps to LVT (see `Layers and power`_). Repair first closes setup with the delay cells
barred and then hold with them free, because with them free in every repair they became port buffers and slew repeaters,
and one stream input took four of them in a row. `Flat timing and targets`_ gives the SLVT share of each level and of
the slice.

``hin_valid`` reached the enables of the beat registers' clock gates 18 ps late. A gate is clocked near the tree's
root, 166 ps before the registers that it feeds, and its setup is 65 ps, so a port cannot reach its enable in the same
cycle after a 540 ps input delay. The gates now open whenever the port is ready for their beat, valid or not. A beat
is read only after its write strobe, which still takes ``hin_valid``, so nothing seen at a port changes, and the bench
and its mutants pass as before. This is the one RTL change of the grade.

The stream inputs run from the slice's pins, after the 450 ps input delay, through the top's port buffers into the beat
registers of ``hdr_pipe``, and were 15 ps short across both levels in flat timing. The top's tree clocked the registers
of ``hdr_pipe`` about 31 ps before its own, which the inputs lost and the outputs gained. The top's clock step now
measures that lag after the tree and puts delay buffers in front of ``u_hdr_pipe/clk`` until it is less than half a
buffer, one BUFx4 of about 31 ps in practice, so what is left lies within 16 ps either way (4.7 ps in run 22). The
stream outputs pay for it. In flat timing of run 22 the inputs keep 42.7 ps across both levels and the outputs 73.2 ps,
so either way the rest of the lag stays inside both. Each level's sign-off holds its own port registers to 5% of the
period from its mean, and the skew between the two levels of a stream port is judged by flat timing and the budgets.

``hdr_pipe``'s stream pins stand at least four tracks apart, its cells are placed at a lower density, and its wide
and-or cells keep a site free on both sides, because global routing overflowed after the tree by 3 to 7 tracks where
the pin placer had packed the pins, and in the edit window, whose clock leaves and select buffers meet in the middle of
the south edge.

The slice keeps the outline and pins of release 1.2, so that either grade fits the same place in the DPU. The top's
floorplan takes its die and every pin from release 1.2's abstract, and the spine takes the width that the banks leave.
The bank, sized for 52% of its cells synthesized at 833 ps, is 171.612 um wide, 1.674 um more than before, so the
spine narrows from 24.03 to 20.68 um. It carries the 545 ``hdr_pipe`` signals on 54% of its M3 and M5 tracks.

``hdr_pipe``'s tree keeps its 30 ps skew bound, 3.6% of the new period and under the 5% that sign-off allows between
the registers of a port, and the bank's is built to 25 ps. The top's tree read 42.5 ps at sign-off in run 22, over its
bound, and reads 17.5 ps with its trunks priced on the layers that they are routed on (see `Clock tree and routing`_).
The meter time still counts ticks of ``ts_ns`` and does not follow the clock. A sweep pass at 2^19 slots takes 256 x
2^19 x 1.667 ns = 224 ms, 2^21.7 ticks, so the bound of 19 keeps its margin, and one slot in 2^19 + 1 still leaves
599.999 Mpps.

Closure of the top
~~~~~~~~~~~~~~~~~~

The top was signed off at 833 ps after a series of builds (run 22). Its tree takes only drive 8 and 12 buffers in
clusters of up to 80 um (see `Clock tree and routing`_), the gap between the bank rows is blocked and the timestamp
registers stand in their strip along the west edge (see `Top`_), and a spare flip-flop no longer ends a chain.

With the registers beside their pins, the timestamp inputs needed delay for hold instead. The minimum input delay of
0 ps counts from the slice's mean clock arrival, and the derates on the registers' own clock branches leave about
38 ps of hold to find at FF, against 158 ps of setup slack at SS. Hold repair found it from a tree that the clock step,
on placement parasitics, timed up to 44 ps late at FF, and put in 110 to 163 ps of cells at SS, so setup missed by 0.1
to 7.6 ps from one build to the next. Each timestamp input now runs through its port buffer and one HB4xp67 (RVT),
both put in at placement and held with their nets from repair. At placement the delay cell takes 103 ps at SS.


Power
-----

Power is judged as sign-off's power check measures it: the final netlist of each level with its extracted parasitics,
on the sustained workload of the bench at the signed-off period, at TT in mode ``func``. Each memory counts with what
its Liberty charges plus the 3.0 mW that the specification adds to it, and the top counts each partition with the
figure of that partition's own run. Release 2.0 drew 249.5 mW (run 22), 1.21 times release 1.2's 206.1 mW at
1.0 GHz, which is the ratio of the clocks. The workload installs 104 rules, sends 6,000 headers back to back (one
every 2.0 cycles, 12,000 cycles), drains and reads back counters, 13,914 cycles in all, and power is the average over
the whole run, so about 86% of its cycles are at the full header rate. Release 2.1 holds the slice to 224.5 mW, 10% below release 2.0, and no
level above its release 2.0 figure (``rule_bank`` 49.6 mW, ``hdr_pipe`` 47.4 mW), with the function, speed, outline
and pins of release 2.0. ``make check-targets`` holds every level, the top's own cells (3.917 mW) and the slice to these figures, to the
microwatt. Sign-off counts each bank with the figure of one bank's own run, that of ``u_bank0``. Once a bank's
memories are clocked only with its own accesses, its power follows its traffic, so ``make power-banks`` estimates each
of the four instances from its own activity and compares the sum with four copies of ``u_bank0``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run 25 splits release 2.0's sign-off power by unit and category (``make power-breakdown``). The memories draw 83% of
the slice. Their Liberty charges 1.345 pJ on every clock edge, with no condition on the chip enable, so each memory
draws 3.225 mW at its clock pin in every cycle, accessed or not.

================================  ===========  ===========  ===========  ===========
category (mW, run 25)             rule_bank    hdr_pipe     top's own    slice
================================  ===========  ===========  ===========  ===========
memory clock pins                 22.578       12.902       0            103.214
memory, locked 3.0 mW each        21.000       12.000       0            96.000
memory, rest of Liberty           1.519        1.921        0            7.997
clock tree and register clocks    2.151        8.945        1.227        18.776
register data and logic           1.646        7.612        0.788        14.984
repair, hold and port buffers     0.636        3.861        1.887        8.292
spares, fill and tap              0.037        0.110        0.015        0.273
total                             49.566       47.351       3.917        249.530
================================  ===========  ===========  ===========  ===========

A bank's seven memories are accessed in 44% (K0, K1) to 59% (A0, A1) of the workload's cycles, so more than half of
their clock pin power is spent in cycles without an access. The delay memories of ``hdr_pipe`` are accessed in 97% of
cycles. Of the logic, the parse and request registers of ``hdr_pipe`` (1,376 flip-flops) have no clock gate and are
clocked in every cycle, while a header enters in 48.5% of them, and the configuration registers (224 flip-flops of
local addresses) are clocked in every cycle and written once.

Recoveries
~~~~~~~~~~

Each recovery below answers one line of run 25's causes, with its expected saving in the slice at TT.

==  ==================================================  ===========  ====================================================
#   recovery                                            expected     decision
==  ==================================================  ===========  ====================================================
1   clock each bank memory only in cycles with an       43.6 mW      taken: a clock gate in the memory wrapper, opened by
    access                                                           the chip enable
2   load ``hdr_pipe``'s parse and request registers     0.97 mW      taken: three gates on the request stages and one on
    only behind a valid record                                       the parse record, each opened by a registered valid
3   clock the configuration registers only in reset     0.33 mW      taken: one gate opened by reset or a register write
    and register writes
4   clock the delay memories only with an access        0.38 mW      not taken: accessed in 97% of cycles, and the gate's
                                                                     delay would fall on the edit stage's read
5   open the beat registers' gates with ``hin_valid``   0.004 mW     not taken: a trial missed setup at the stream
    again                                                            inputs, see below
6   hold the wide compares, muxes and sums still when   see below    follows from 1 and 2
    unused
7   the clock tree's own power                          see below    follows from 1 to 3
8   repair and hold cells at the top                    at most      follows from design review C2, see below
                                                        0.33 mW
9   sizing and Vt recovery after routing                part of      not taken, see below
                                                        4.3 mW
==  ==================================================  ===========  ====================================================

Recovery 1 saves 10.9 mW a bank. The saving follows the macro's Liberty, which charges the clock pin in every cycle,
and a real SRAM of this kind may draw far less in a cycle without an access, so it is an estimate like every memory
figure here. The clock gate stands in the memory wrapper beside the macro, whose clock pin is on its north end, and
its enable is the chip enable itself, two to four gates from the lookup and update units' registers. The tree builder
builds the gated net below each gate (one buffer to the macro's pin) and balances the macro's clock pin with the
registers, so the gate itself is clocked early by its own delay and that buffer's. In the routed bank of run 27 the
seven macro pins are clocked between 267.3 and 278.0 ps at SS, within the registers' 264.7 to 282.0 ps (mean 275.6),
and the gates between 193.8 and 203.7 ps, about 73 ps ahead of them. The read paths out of the memories therefore keep
their timing, and the enable and the test enable pay the gate's earliness. The enable is a few gates from registers,
so it keeps about 500 ps. ``scan_en`` reaches the gates' test enables from the bank's port, within the budget of the
port's partition side, which flat timing judges at every bank instance. In mode ``shift`` the gate is held open by
``scan_en``. The gated clock also holds the
memory's read port still in cycles without an access, where the model drives an unknown word, so the key compare and
the action mux downstream no longer toggle on it (recovery 6 in the bank).

Recovery 2 gates the payload of the parse record and of the three request stages (key, hold, slot) behind the valid
bit of the stage before, which is a register in every case, so each enable has nearly a whole cycle to reach its gate.
The valid bits themselves stay on the free clock, because they must fall. The payload of a stage without a valid
record is never read: the bank request, the register access and the result queue all take it with its valid bit,
and a partition port's fields are undefined without theirs (*Gwyniad-UPF interface*, Partition ports), so nothing seen
at a port changes. The crossbar's request wires at the top
then toggle only with a request.

Recovery 3 gates the local address and sweep limit registers, which load only in reset and in a register write. The
enable is the decoded access of the parse record, a few gates from its registers.

Recovery 5 would open each beat register's gate only when the beat is taken. Release 2.0 opens it whenever the port is
ready, because ``hin_valid`` reached the enable 18 ps late: a single gate for 561 registers is clocked 166 ps before
them, near the root of the tree. Over the workload's run the gates open in 49.0% and 48.5% of cycles against 48.5% with
``hin_valid``, because the stream is full while the 6,000 headers are sent and the port is seldom ready without a beat
during the install and the drain, and the saving is 0.004 mW. On a sparse stream the gates would still open in
about half the cycles, at up to 0.70 mW of clock pins. A trial split each beat register into eight groups of 64
bits behind gates of their own, opened by ``take0`` and ``take1``, so that each gate stands among its registers with a
shallow tree below it (run 27). The gates were then clocked 80 to 110 ps before their registers, and ``hin_valid``
reached them with 7.9 ps to spare at SS. The registers themselves came about 40 ps ahead of the partition's mean clock
arrival, from which the stream inputs' budgets count, so hold repair padded the stream inputs and their setup missed
by 1.9 ps. Recovery 5 would need the beat registers' clock balanced by hand against the stream budgets, at the level
with the least setup margin, for 0.004 mW on the workload that sets the target, so it is not taken.

The clock tree's own power (8.6 mW in the slice) is mostly the leaf buffers under each gate. Recoveries 1 to 3 stop
the leaves under the new gates in cycles without a load, and no other change is made to the tree. Hold repair put
1.50 mW of cells into the slice, 1.17 mW of it in ``hdr_pipe``, whose own flow times its own paths. Of the top's
0.33 mW some repaired misses at FF that do not exist, because the top's flow timed every corner with the slow corner's
partition latency. The top's flow now times each corner with that corner's partition views (design review C2), which
can recover at most that 0.33 mW. Leakage is
0.93 mW a bank, 0.55 mW in ``hdr_pipe`` and 0.02 mW at the top at TT, so swapping SLVT and LVT cells with slack to
spare for slower ones after routing could recover at most a part of 4.3 mW across the slice, against the thin hold
and setup margins that such swaps erode. It is not taken.


Results
~~~~~~~

Run 29 measured the taken recoveries at sign-off. A bank draws 37.96 mW, 11.61 mW less, of which 10.90 mW at the
memories' clock pins. ``hdr_pipe`` draws 45.49 mW, 1.86 mW less: its gated stages draw 1.80 mW less at their clock
pins and the tree below them, and the tree built anew around them costs the other units a little. The top's own cells
draw 3.72 mW, after power recovery on its stream-port buffers. The slice draws 201.0 mW, 19% below release 2.0 and
23.5 mW under the 224.5 mW target. Every level keeps at least 5 ps of setup and hold at sign-off and in flat timing
(see *Gwyniad-UPF release 2.1*).

Bank area
---------

Sign-off's ``rtl`` check proves each compare point of a level against a reference that it builds from the RTL, with
products as AND rows and an adder tree of its own. Synthesis builds the bank's meter refill ``rate * ticks`` as one
radix-4 operator, which shares no inner node with that reference, so in release 2.1 the 84 refill register bits and
the response colour (89 of 8,531 points) rest on random cycles. Run 28 wrote the product out as radix-4 rows with
their carry-save levels, which synthesis keeps and the check proves in full. The rate's digits are registered in s2,
a cycle after the rate, so that the rows start from registers. On release 2.1's RTL that text costs 51.9 um2 at
synthesis and 72 flip-flops (2,532 against 2,460), 57.1 um2 in all of the cell area with scan flip-flops that sizes
the bank (1,808.6 um2 in release 2.1). At 52% on a core 90.18 um high the bank grows by 57.1 / 0.52 / 90.18 =
1.22 um, 1.242 um on the 0.054 um site grid, and the top's spine, which takes what the two banks leave of release 1.2's
fixed core, narrows by twice that, from 20.358 um to 17.874 um. That is under the spine's 18 um floor, at which the
top's floorplan stops, and with the floor lowered to 17.8 um the top overflowed global route after the tree by 3
tracks (run 29).

The room for the written refill was looked for inside the bank, at the causes that the area breakdown of release 2.1
shows (run 32, ``make area-breakdown``). The recoveries below fit it, and every level met its timing, but the top's own
cells then drew more power than release 2.1's, so release 2.2 keeps release 2.1's multiplication (see `Outcome`_).

=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
stage (um2, run 32)    registers   logic       gates       repair      hold        clock tree  all cells
=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
synthesis              718.2       906.4       4.7         0           0           0           1,629.3
placement              897.5       902.0       4.7         110.5       0           0           1,958.2
final                  897.5       904.5       4.7         138.0       51.4        43.8        2,083.2
=====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The outline counts the cells at synthesis, with each flip-flop at the size of its scan twin (0.3645 um2 against
0.2916 um2), so only registers and logic at synthesis move it. Repair, hold, spare and clock cells come later and
fill the rows that the 48% left free. The update unit holds 1,318 of the 2,460 registers and 628.6 um2 of the
904.5 um2 of logic at final. Each source considered is listed with its expected change of the cell area with scan
flip-flops.

==  ============================================================  ==========  ============================================
#   source                                                        expected    decision
==  ============================================================  ==========  ============================================
1   the counter result a cycle earlier, without the s4 copy of    -47.4 um2   taken
    the counter word (``s4_c``, ``s4_count``, 130 flip-flops)
2   the meter time of a refill from ``s2_last`` instead of its    -8.7 um2    taken
    own copy ``s3_time`` (24 flip-flops)
3   the burst sizes held as their 4-bit codes in s3 instead of    -23.3 um2   taken
    20-bit byte counts (``s3_burst_c``, ``s3_burst_p``, 64
    flip-flops)
4   logic built smaller where the bank has slack to spare         -10 um2 at  not taken
                                                                  most
5   the second lookup row not registered, the precedence select   -51 um2     not taken
    moved into its arrival cycle
6   fewer repair and hold cells                                   none        does not move the outline
7   a wider spine in place of a smaller bank                      none        not possible
==  ============================================================  ==========  ============================================

Sources 1 to 3 remove 218 flip-flops, 79.5 um2, and leave the written refill 22.4 um2 inside release 2.1's cell area.
The change is taken only on the measured figure: the bank's cell area with scan flip-flops, synthesized from the
changed RTL, must be at most 1,808.9 um2, the most that release 2.1's core width of 169.614 um holds at 52% on its
site grid. Synthesis gives 1,786.2 um2 (run 32).

Source 1 follows from the update unit's stage registers, which each hold an operation for two cycles because updates
and sweep steps start only in odd cycles. The counter word needs one adder for each half (packets plus one, bytes
plus the length), yet it passed through two stages, s3 to ``s4_c`` and ``s4_c`` to ``result_c``. With both in one
cycle, ``result_c`` loads at the end of age 3 instead of age 4, from the same ``clk_s4`` gate as the meter's s4
registers. The adders read the current word (``cur_c``) directly, since an update carries no write data and a
counter write adds nothing, and a write's data joins ``result_c`` through the same merge as before, at the end of its
age 3. ``result_c`` then holds the operation in ages 4 and 5. The write-back at age 5, the bypass into an operation
two cycles behind (in its age 3, this one's age 5) and the bypass into one four cycles behind (in its age 1, this
one's age 5) read it in the same cycles as before. The operation two cycles ahead writes back from ``result_c`` in
this one's age 3, and ``result_c`` is overwritten at the end of that cycle, after the write. The counter word
therefore gets a loop of one cycle, from ``result_c`` through the bypass and the adders back to ``result_c``, where it
had two. The meter word keeps its s4 stage and its two-cycle loop.

Source 2 uses the refill's own tick base. ``s2_last`` of a half is loaded in age 1 with the meter time whenever
``s1_meter`` of that half is set, for an update and for a sweep step alike (a sweep sets it for each half whose action
word enables the meter), and it holds that value in ages 2 and 3. The meter time is written in age 3 only where
``s3_meter`` of the half is set, which is ``s1_meter`` of the same operation, so ``s2_last`` then equals the
``s3_time`` that it replaces, and ``s3_time`` had no other reader.

Source 3 moves the burst decoder (``min(2^(code+6), 2^20 - 1)``) behind the s3 register. The decoder has four inputs
and works beside the token sum, so it does not lengthen the fill compare. The sweep already holds the codes.

Source 4 was judged by synthesizing the bank with the refill three ways aimed at area or with a smaller share of the
period for the layout: the cell area fell by 3.4 to 9.8 um2 while the estimated worst slack fell from -31 to -45 and
-58 ps. Source 5 would put the precedence compare and the 4-to-1 word select behind the second row's key compare in
one cycle, on a path with 67.3 ps to spare at SS (run 29), where the select alone takes more than that. Source 6 leaves
the outline as it is, because the outline is set at synthesis. Source 7 is not possible, because release 1.2's outline
fixes the core, so the spine widens only as the banks narrow.

The bank is sized from its own cells as before, so it comes out 171.342 um wide, 0.432 um narrower than in release
2.1, and the spine widens by twice that to 21.222 um. The banks stay at the core's outer edges, so ``u_bank1`` and
``u_bank3`` stand 0.432 um further east (at x = 193.644 um), and the slice's outline, its pins and ``hdr_pipe`` stay as
they are. The spine gains 24 M3 and 18 M5 tracks. In release 2.1 at most 57% of its M3, 68% of its M5 and 82% of its open M7
tracks are used at any cut, and 1,858 nets cross its edges (run 32, ``make spine-tracks``). At 17.874 um the same
wires would take about 93% of the open M7 tracks.

===========================================  ==============  ==============
figure, trial of run 32 (SS, flow's timing)  release 2.1     written refill
===========================================  ==============  ==============
cell area with scan flip-flops               1,808.6 um2     1,786.2 um2
registers                                    2,460           2,314
bank, die width                              171.774 um      171.342 um
spine                                        20.358 um       21.222 um
refill, s2 to s3                             +27.6 ps        +10.3 ps
meter loop, first cycle                      +53.1 ps        +77.0 ps
meter loop, second cycle                     +98.2 ps        +70.2 ps
counter, s3 to ``s4_c``                      +318.6 ps
counter, ``s4_c`` to ``result_c``            +133.7 ps
counter loop, ``result_c`` to ``result_c``                   +108.0 ps
global-route overflow, bank and top          none            none
===========================================  ==============  ==============

Nothing seen at a port changes: a counter read is answered from ``cur_c`` in age 3, as before, and the response
leaves in the same cycle. The testbench checks every response and every counter and meter read-back against its
model: ``+test=row_merge`` sends one rule's headers every two cycles while the other half of its row is written and
read, then both halves alternately, and ``+test=sweep`` runs sweep steps between busy flows (sign-off ``bench``, at
the RTL and on the netlists). The bank's registers fall from 2,460 to 2,314, so its two scan chains shorten from
1,238 and 1,247 to 1,168 and 1,171 flip-flops (run 33), and the update column keeps its weight of 0.43 and gains the
room that its 146 fewer flip-flops leave.

Outcome
~~~~~~~

Run 33 built and signed off every level with the written refill and the three recoveries. The bank passed sign-off
with every compare point proved (8,094 of 8,094), 171.342 um wide, at 37.855 mW (release 2.1: 37.956 mW), with
+7.8 ps of setup at SS and +8.8 ps of hold at FF. ``hdr_pipe`` was release 2.1's. The slice came to 200.80 to
201.09 mW against release 2.1's 201.03 mW, but in each of five builds of the top its own cells drew more than
release 2.1's 3.72 mW:

=====================================================================  ==========  ===============
top build (run 33)                                                     own cells   ``hdr_pipe``'s lag
=====================================================================  ==========  ===============
first build with the new bank                                          3.97 mW     +3.7 ps
timestamp port buffers LVT                                             4.18 mW     +12.2 ps
one more BUFx2 in front of ``hdr_pipe``'s clock pin                    4.03 mW     -14.2 ps
a fine delay buffer sized to bring ``hdr_pipe`` near -3 ps             3.90 mW     -2.3 ps
the same with power recovery over every cell of the top                3.90 mW     -2.3 ps
=====================================================================  ==========  ===============

The top's flow times its side of every partition port against the budgets, so its repair and its hold cells follow
the partitions' views and the rest of ``hdr_pipe``'s clock lag left after the tree. The new bank's tree has one more
level (9 against 8) for fewer sinks, which makes its latency 23 ps later at SS (255.8 against 232.8 ps), and the top
put 386 to 590 hold cells, most of them on the bank's response paths, where release 2.1 has 79. The stream-port buffers took 1.11 to 1.42
mW against 1.00 mW. Power recovery in the top's ECO was taken back in full each time, because the flow's own worst
slack stood within a fraction of a picosecond of zero, while sign-off read +13.0 ps. Release 2.1's 3.72 mW is therefore
one draw of a top whose own cells came out between 3.90 and 4.18 mW here. Release 2.2 therefore kept the written
refill as a test file, which ``make check-refill`` showed equal to the multiplication at every input, and the bank
kept release 2.1's RTL, so its 89 refill and colour points still rested on random cycles. The next attempt was to hold the bank's tree to release 2.1's depth and time the top's recovery against the partitions'
views rather than their budgets.

Release 2.3 releases the written refill (run 35). The bank's tree clusters its leaves within 60 um, which gives 7 to 8
levels and a latency of 233.5 ps at SS, and the bank signs off at 37.856 mW with +10.0 ps of setup and +11.7 ps of
hold. With that bank the top's own cells first drew 3.859 mW. The top's flow now counts the partitions' budgets from
their clock pins' midway arrival (see `Budgets`_), its ECO recovers power on the synthesized gates as well as on the
stream-port buffers, and on the global routes it repairs only hold that fails. The top's own cells then draw 3.712 mW,
the slice 200.627 mW, and every level passes sign-off with every compare point of the bank proved. The top's tree is
still a level deeper than release 2.1's, its registers about 64 ps later and the banks' registers 46 ps ahead of them,
which the ECO's 290 hold cells on the banks' responses answer. A delay buffer at each bank's clock pin brought them
level, but the repair after it left the stream-port buffers nearer the slice's pins and their power higher, so it was
not kept. The project's estimate of the bank's drop with every cell at the timer's default activity reads 1.50%
against the 1% share, because the timer adds up transition densities through the written product's XOR rows to up
to 36 transitions a cycle on one net, and it stands as a listed miss beside sign-off's 0.15% on the workload (run 36).

RTL freeze
----------

The RTL was frozen at commit 3fdb636, and the routed sign-off runs of releases 1.0 and 1.1 called for no RTL change.
Release 1.2's change was made as a patch beside the RTL, and release 2.0 folds it into the RTL (commit f9e9fb0). For
the 1.2 GHz grade the RTL changed once more, in commit 26598d7. At 833 ps the timing of ``hdr_pipe`` read
``hin_valid`` 17.5 ps late at the enables of the beat registers' clock gates (run 20), so the gates now open on ready
alone (see `Speed grade 1.2 GHz`_). Release 2.1 changes the RTL for power, each change on a line of run 25's
breakdown (see `Power`_): the bank's memory wrapper gates the macro's clock with its chip enable (commit d3f6202), and
``hdr_pipe`` gates its parse record, request stages and configuration registers (commit b01b0f3). For the
equivalence proof ``hdr_pipe`` writes out the carry-save levels of the outer header sum (commit 596d9ea), which the
proof then matches point for point (run 28). The bank's refill product written the same way (commit 316374d) was also
proved in full, but its 57.1 um2 of cells with scan flip-flops widen the bank by 1.242 um, and the spine that the
fixed outline then leaves (17.874 um) overflowed global route after the tree, so release 2.1 keeps release 2.0's
product (commit 1dc99ee, run 29). For release 2.2 the update unit gave up 218 flip-flops to make room for the written
product (commit e898d27), which fitted, but the top's own cells then drew 3.90 mW or more against release 2.1's 3.72 mW,
so release 2.2 keeps release 2.1's RTL (commit e359857, see `Bank area`_).
Nothing seen at a port changes. Coverage is above 90% of lines and branches at every level, and
coverage runs in CI with the bench and the mutants. An RTL change needs a reason from a report, a review or a failing test.

The outline of the slice is 366.066 x 300.510 um (110,007 um2, aspect 1.218), the same as in release 1.2. ``hdr_pipe``
is 184.518 x 96.120 um and each bank 171.774 x 92.340 um, each partition sized for 52% utilization of its cells
synthesized at 833 ps (see `Floorplan`_). The first routed outline, 381.078 x 357.210 um, gave way to release 1.0's
without an RTL change, and release 1.2's partitions (183.978 x 96.120 and 169.938 x 92.340 um) gave way to these in
the same way.
