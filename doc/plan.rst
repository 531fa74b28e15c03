Gwyniad-UPF plan
================

Gwyniad-UPF is the user-plane rule-match and GTP-U edit engine of a DPU. One slice serves one 400 Gb/s port, and
the DPU carries two. Rules for elephant flows are offloaded to the slice by software, and every packet that no rule
covers is punted to the Arm cores. The slice takes one 128-byte header every two cycles (500 Mpps) at 1.0 GHz in
ASAP7. It is built in three levels: the top ``upf_slice``, the header pipeline partition ``hdr_pipe``, and the rule
bank partition ``rule_bank``, which is placed four times from one abstract.

Everything seen at the ports and registers (stream framing, descriptors, key and hash, memory words, configuration
packets, edits and reset behaviour) is specified in ``doc/interface.rst`` and is not repeated here.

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

The lookup bound is met by registering each hop and giving all banks the same fixed pipeline.

===========================================================  ======  ==============================================
hop                                                          cycles  path
===========================================================  ======  ==============================================
``hdr_pipe`` request register to top crossbar register       1       up the spine to the crossbar, about 135 um
top crossbar register to bank input register                 1       to the inner half of a port edge, up to 74 um
bank input register to bank output register                  4       two row reads, compare, select
bank output register to top return register                  1       up to 74 um
top return register to ``hdr_pipe`` response register        1       down the spine, about 135 um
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

``hdr_pipe`` admits at most 16 headers between acceptance and the last output beat. At full rate a header holds its
credit for 32 cycles, from beat 0 accepted to beat 1 sent, so 16 credits are exactly enough only if the ``hin_ready``
register takes a credit back in the cycle in which the last beat leaves. One more register in that loop would lose
one header slot in 17.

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

Meter loop and sweep
--------------------

Packets of one flow can hit one meter every two cycles. The loop from the update unit's result register through the
bypass, the refill, the colour decision and the token subtraction back to that register must therefore close in two
cycles, and it cannot be lengthened. The update unit is placed under C and M so that no long wire enters the loop.

The meter time is 24 bits of 64 ns, so it wraps after 2^24 x 64 ns = 1.074 s, and an elapsed time is right only while
it is shorter than that. The sweep keeps every row within half the wrap (2^23 ticks, 0.537 s). A sweep step needs a
header slot in which its bank is not a candidate. The bank reads the rates from A0 and A1 in that slot's lookup cycle,
holds them, and refills both halves of the row in the slot's update cycle nine cycles later, which is free because the
packet of that slot went to other banks.

A bank whose sweep has not advanced for 2^N header slots (N = 19 at reset) raises ``sweep_due``, and ``hdr_pipe`` leaves
one header slot empty. Under the worst load a bank therefore advances one row every 2^19 slots, and a full pass over
256 rows takes 256 x 2^19 x 2 ns = 268 ms, or 2^22 ticks. That is half the 2^23 bound. The empty slot frees every
bank at once, so at most one slot in 2^19 + 1 is lost (1.9 ppm), even when the two candidate banks of one elephant
flow are both saturated.

With N = 20 the pass would reach the 2^23 bound, and from N = 21 an idle meter could alias. The banks therefore take
any value of register 7 above 19 as 19.

The sweep leaves the colours unchanged only while a rule's rates stay the same, because a step refills the time
before it with the rates it read. Software that changes the rates of a live rule must write the rule's meter word
afterwards, so that later colours do not depend on when the sweep passed.

Clocks, resets and modes
------------------------

=====  =========  ==================================================
mode   ``clk``    conditions
=====  =========  ==================================================
func   1.0 GHz    ``scan_en`` low
shift  100 MHz    ``scan_en`` high, every chain shifts one bit a cycle
=====  =========  ==================================================

There is one clock. ``clk`` enters on the west edge in the south-west corner and its top tree runs through the top
channel to the foot of the spine, where ``hdr_pipe`` has its clock pin on its north edge, and up the spine to the
crossbar, where each bank has its clock pin on the inner half of its port edge. Each partition builds its own tree
from its pin. The top balances its tree against the partitions' insertion delays, and any skew left between the two
registers of a partition port is taken from the top's share of the port budget. `Clock tree and routing`_ describes
the trees as they are built.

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

The data flow sets the plan. Headers enter and leave on the south edge, requests go north to a crossbar between the
two rows of banks, and the four banks stand around it so that their port edges are equally far from ``hdr_pipe``.
Every outline is derived by the floorplan script of its level from the macros and the synthesized cell area, and the
partitions' outlines set the top's. The first estimates, made at about 0.12 um2 a cell before any synthesis, are kept
below for comparison. Cell areas are those that the floorplan step reports for the four-slot netlists, before scan
flip-flops replace the plain ones. Coordinates are in um from the south-west corner of the die, and every level has a
1.08 um margin between die and core. A run cited by number is the record of that number in ``runs/``, and
``runs/runs.rst`` lists them all.

=============  ===================  =================  =====================
level          first estimate (um)  outline (um)       source
=============  ===================  =================  =====================
``upf_slice``  348 x 285            381.078 x 357.210  run 05
``hdr_pipe``   233 x 57             175.338 x 96.120   run 05
``rule_bank``  162 x 109            177.444 x 123.930  run 05
=============  ===================  =================  =====================

Top
~~~

The die is two banks and the spine wide, 2 x 177.444 + 24 = 378.89 um, which the site grid takes to 378.918 um of
core. It is ``hdr_pipe``, the top channel and two rows of banks tall, 96.12 + 10.8 + 2 x (123.93 + 0.048) = 354.88 um,
which the row grid takes to 355.05 um of core. Each bank row keeps one M4 pitch (0.048 um) above it, because a
partition can move that far onto the track grid when it is placed. With the margins the die is 381.078 x 357.210 um,
an aspect ratio of 1.067. The stack sets the height, because the 1.25 limit would allow a core only 303.1 um tall, so
0.17 um is left over at the crossbar. The positions below are those of the final layout, after each partition's
step onto the track grid.

==============  ===========  =======  =======  ===============
object          orientation  x        y        size
==============  ===========  =======  =======  ===============
``hdr_pipe``    R0           102.96   1.08     175.34 x 96.12
top channel                  1.08     97.20    378.92 x 10.80
``u_bank2``     MX           1.08     108.03   177.44 x 123.93
``u_bank3``     R180         202.55   108.03   177.44 x 123.93
``u_bank0``     R0           1.08     232.18   177.44 x 123.93
``u_bank1``     MY           202.55   232.18   177.44 x 123.93
spine                        178.52   108.03   24.03 x 248.10
entry corner                 1.08     1.08     101.88 x 96.12
==============  ===========  =======  =======  ===============

The orientations put every bank's logic band and port edge against the spine near y = 232, where the crossbar and
arbiters sit. The configuration steering sits below them in the spine. The entry corner holds the reset synchronizer,
the timestamp registers and the clock entry, and ``clk``, ``rst_n``, ``ts_ns`` and the scan ports have their pins on
the west edge between y = 2.1 and 107.9. The ``hin_*`` and ``hout_*`` pins stand on the south edge straight below the
matching pins of ``hdr_pipe``, between x = 141.3 and 239.9, so the data bits 511 to 256 of both streams lie under its
west half (x = 141.3 to 189.6) and bits 255 to 0 under its east half (x = 191.7 to 239.9). The nets between them are
about a micron long and are left out of repair, because hold buffers on them overflowed the strip below ``hdr_pipe``
by 6,213 tracks.

Over a partition the top has only M7, which is vertical, so every partition pin must face top-level area. The top
channel joins the entry corner, the foot of the spine and the south-east corner. It carries the clock, the reset
copies, ``meter_time`` and scan, and the ``hdr_pipe`` ports that lie beside the spine. At 10 um the channel overflowed
global route by 2 tracks where it turns into the foot of the spine, so it is 10.8 um (40 rows) tall (run 03).

=====================================================  ==============================================
check                                                  figure
=====================================================  ==============================================
``hdr_pipe`` north signals up the spine                545 on 1,167 M3 and M5 tracks (47%)
signals along the channel beside the spine foot        about 225 on 393 M4 and M6 tracks (57%)
top cells, 3,200 at synthesis (run 04), in the spine   469 of 5,962 um2 (8%)
=====================================================  ==============================================

The spine is 24.03 um wide, which gives 667 M3 and 500 M5 tracks, and the channel 10.8 um tall, which gives 225 M4 and
168 M6 tracks. The top's cells grow to 694 um2 by the end of routing (run 05), 12% of the spine even if every one of
them stood there.

``rule_bank``
~~~~~~~~~~~~~

The seven macros stand in one row along the outer edge, in pin-facing pairs across plain channels (C and M, A0 and A1,
K0 and K1, from the outer corner inward) with T nearest the port edge and its pins toward the port column. Between the
pairs the macros stand back to back and abut exactly (M and A0, A1 and K0, K1 and T), because snapped to the site grid
they stood 20 nm apart and their M4 obstructions broke the minimum spacing (run 05). Logic fills a band along the
inner edge and a column at the port edge, and every signal pin stands on the inner half of the port edge. The key
compare sits under K0 and K1, the action select under A0 and A1, and the update unit under C and M. A strip of ten rows
above the macro row, along the outer edge of the die, holds the clock cells that drive the memories' clock pins (see
`Clock tree and routing`_). The sizes below are for the R0 copy, whose port edge is east.

==============================================================  ===============
item                                                            figure
==============================================================  ===============
macro row, 7 x 16.72 um                                         117.04 um
plain channels, 3 at the 12 um limit                            36.0 um
halo at the pins of T                                           6.0 um
port column, at least 14 um for its taps                        16.2 um
core width, on the 0.054 um site grid                           175.284 um
logic band, 100 rows                                            27.0 um
halo below the macros                                           4.0 um
macro height                                                    84.0 um
halo above the macros                                           4.0 um
strip for the memories' clock cells, 10 rows                    2.7 um
core height, 121.7 um on the 0.27 um row grid                   121.77 um
die, with the margins                                           177.444 x 123.930 um
core                                                            21,344 um2
macros, plain channels and halos, without rows                  14,637 um2
rows                                                            6,707 um2
cells at floorplan, four slots                                  1,537 um2 (22.9%)
==============================================================  ===============

Each channel is placed on the site grid and never wider than asked, so the three come out 11.95 to 11.97 um wide and
the port column 16.3 um. The macros stand at y = 32.112 um, from x = 1.08 to 154.02.

The bank's outline is set by its macros, its logic band and the clock strip, not by the 52% starting utilization. The
script sizes the core height for 52% only when that needs more than the band, and with these cells 52% would need a
core of 96.7 um. The cells therefore fill 22.9% of the rows at floorplan, and 25.6% once the scan flip-flops are in.
The band is 27 um (100 rows) tall even so, because it carries every signal between the pair channels and the port
column, and at 16.2 um global route overflowed under the action and key macros by 252 tracks (run 03). The bank was
15 um wider than its first estimate from its first placement on (run 02), because of the halo at T and the port column
that the taps need. It is 14.9 um taller than the estimate, because of the taller band (run 03) and the wider halo
below the macros and the clock strip (run 05).

A pair puts 534 nets into its channel, which has 583 vertical tracks on M3 and M5 at 12 um (92%), so M5 and M6 over
the macros (which block only M1 to M4) stay open for escape apart from the supply straps. Global route of the bank
overflowed by 3 tracks in run 03 and by 5 in run 04, at the mouths of the channels, where the wires turn out of them
along the band. With 4 um below the macros instead of 2 um, and a placement density of 0.45 instead of 0.65 so that
the band's cells spread over its whole height, the overflow is 0 at placement and after routing (run 05).

``hdr_pipe``
~~~~~~~~~~~~

A delay macro has 521 pins, 256 of them on consecutive M4 tracks, so its pin edge must face standard-cell area and
never a plain channel. The four macros stand in two stacks, one at each end of the die, with their pins facing inward
(``u_dly0`` and ``u_dly2`` at the west end mirrored, ``u_dly1`` and ``u_dly3`` at the east end). No cell lies behind a
macro, so no pin net has to cross one. The two macros of a stack stand six M4 tracks (0.288 um) apart, because at one
track their obstructions broke the M4 spacing rule, and abutted, the wires into the pins next to the joint did
(run 05). The west stack holds the upper half of both beats and the east stack the lower half, and the data pins of
``hin`` and ``hout`` are placed by beat half along the south edge, each half on the side of the logic next to the
stack that holds it. The other stream pins spread over the whole logic width. The request, response and register
ports, clock, reset and scan spread along the north edge of the logic, 98.7 um wide.

==============================================================  ===============
item                                                            figure
==============================================================  ===============
stack, 2 x 46.8 um, the 0.288 um gap and one M4 track           93.936 um
core height, on the 0.27 um row grid                            93.96 um
delay macros, 2 x 33.25 um                                      66.5 um
halos beside the pin edges, 2 x 4 um                            8.0 um
logic width, 4,450 um2 of cells at 48% over 93.96 um            98.66 um
core width, on the 0.054 um site grid                           173.178 um
die, with the margins                                           175.338 x 96.120 um
==============================================================  ===============

The stacks set the height and the cell area sets the width. The extra M4 track lets the lower macro step up onto the
track grid, and the macros stand at y = 1.104 and 48.192 um. The logic is sized for its synthesized cells at 48%
utilization, below the 52% starting figure, because at 52% and at 50% single gcell edges in the logic still overflowed
global route by a track (run 03). Note that the scan flip-flops add 18% to the cell area, so counted as the plan
defines utilization (see `Budgets`_) the logic starts at 56.6%. The back-to-back pairs of the first floorplan
overflowed global route by 1,175 tracks (run 02), which the design review records as L1. After routing, 2 gcell edges
on M2 beside the south stream pins stay one track over in global route, and detailed routing is clean (run 05).

Layers and power
----------------

Partitions route on M1 to M6 and have their supply pins on M6, as stripes across their whole width, so that the top's
straps cross every stripe of every copy whatever its orientation. The top routes on M1 to M7 and keeps every third M7
track, counted from the die's west edge, under a routing blockage over the whole die for the DPU's buses. The
floorplan reserves 1,985 of the 5,955 M7 tracks.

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
bank macros spread over the bank, 7 x 2.5 mW over 21,991 um2       0.80 uW/um2   8.5 mV
pipeline macros over ``hdr_pipe``, 4 x 2.5 mW over 16,854 um2      0.59 uW/um2   6.4 mV
one ``fakeram_256x128`` alone, 2.5 mW over 16.72 x 84 um           1.78 uW/um2   19.1 mV
=================================================================  ============  =================

Spread over the partitions, the macros leave about 5.5 to 7.6 mV of the top's 14 mV for the cells, the V6 vias and the
top's lower grid. Over a macro alone the drop would exceed the top's share, so the pitch relies on each partition's M5
and M6 grid to spread a macro's current to the straps around it. The cell power is not known until the sustained
testbench run gives its activity, and these figures stay estimates until sign-off reports the static drop of each
level in ``runs/signoff/``. If the routed design's analysis exceeds 2% in the top, the pitch halves to 6 um a rail,
which gives 9.5 mV over a macro.

Sign-off of the routed top read 2.20% on VSS (15.4 mV at ``hdr_pipe``'s centre) at the 186-track pitch, so the pitch
is now 90 tracks (5.76 um) a rail, still on tracks 1 mod 3, with 66 straps of each rail. The top then reads 1.27%
(8.9 mV), ``hdr_pipe`` 0.57% and each bank 0.29% from their own pins, 1.85% through ``hdr_pipe`` and the top in all
(``runs/06-sign-off.rst``). The sign-off command feeds each rail over the whole length of its M7 straps, which are the
top's supply pins, not at the 20 um crossings of the M8 mesh, so the top's figure assumes a mesh at least that dense.

Cells are RVT and LVT. SLVT is used only on paths that need it and is held to at most 25% of the cells of each level.

Clock tree and routing
----------------------

Every level builds its tree after placement with the same settings. The root buffer is a BUFx12f, the tree uses LVT
buffers of drive 4, 8 and 12, and a cluster has at most 24 sinks within 40 um. The skew bound is 30 ps at every level.
Clock wires are priced as M5, where the tree is routed, because the platform's figure is the average of all layers and
nearly three times the resistance of M5. The router then keeps clock nets on M4 and above.

The memories stay on the tree as ordinary sinks. Taken off and hung on the nearest leaf afterwards, they loaded leaves
50 to 90 um away and were clocked about 180 ps after the registers, and hold repair stopped at -61 ps after 2,535
buffers (run 05). Built with them, the tree clocks the bank's memories at 253 ps, within the registers' own spread.
The bank's memories have their clock, enable and address pins at the top of the 84 um macros, over 80 um from the
band, so the tree cells that drive them stand in the ten rows above the macro row. Driven from the band, the clock
pins' slew read 70 to 107 ps at TT against a limit of 60 ps, and from the strip it reads 28 ps.

At the top the partitions' clock pins are sinks whose insertion delay is the latency in their timing views. The top's
tree therefore reaches them early, at about 160 ps, and its own registers at 430 to 457 ps, so that the two registers
of every partition port line up.

Once a tree stands, the constraints are read again with the clock propagated, so that the port budgets count from its
mean arrival. Setup at SS and hold at FF are then repaired together, in one session that times both corners. Hold is
repaired to a margin of 10 ps behind the tree and 5 ps on the global routes, which covers what flat timing reads worse
than a partition alone (4 to 6 ps). ``hdr_pipe`` keeps 10 ps on the routes as well, because the top drives its
stream inputs without a repeater and times them from its own mean clock arrival, which read 9 ps earlier at FF than
the partition's. With 5 ps, ``hin_data`` missed hold at the top by 1.9 ps.

Global routing holds back a quarter of the tracks on M2 to M4, which reach cell and macro pins, and 15% on M5 and
above, where wires only pass. With a quarter everywhere, 3 to 14 edges stayed over on M2 to M4 while M5 and M6 were
28% used. Global routing runs every one of its 50 congestion rounds. Design and timing repair then run on the global
routes' parasitics, the moved cells are legalized and routed again, and decap and filler cells go in before detailed
routing, so that the router sees their rails. Detailed routing runs up to 64 iterations, and the layout is extracted.
An ECO stage repairs setup or hold only where the routed layout misses at either corner, and otherwise the routed
layout is the final one. No level needed it in run 05.

=============  ============  ===============  ==============  =============  =====================  =========
level          clock skew    clock insertion  setup WNS (SS)  hold WNS (FF)  global-route overflow  route DRC
=============  ============  ===============  ==============  =============  =====================  =========
``rule_bank``  22 ps         243 to 266 ps    +41.5 ps        +6.2 ps        0                      0
``hdr_pipe``   27 ps         208 to 235 ps    +68.9 ps        +7.9 ps        2 edges on M2          0
``upf_slice``  not recorded  430 to 457 ps    +54.1 ps        +1.3 ps        1 edge on M3           0
=============  ============  ===============  ==============  =============  =====================  =========

The figures are those of run 05, with extracted parasitics and the typical-only SRAM models derated by 10%, so the
timing is an estimate. The timing reports at SS give 62 ps (bank) and 63 ps (``hdr_pipe``) of skew, because they
count the 5% OCV derates into it. The top's insertion is that of its own registers. Each overflowing edge is one track
over, the top's in the spine and ``hdr_pipe``'s beside the south stream pins, and detailed routing is clean at every
level. The top's worst hold path is on ``hin_data`` into ``hdr_pipe``, whose nets run from the top's pins without a
repeater. Hold repair put about 6,200 cells into ``hdr_pipe``.

Budgets
-------

======================================  =========================================================================
budget                                  figure
======================================  =========================================================================
clock, ``func`` at SS 0.63 V 100 C      1000 ps, 30 ps setup uncertainty, 8 ps hold uncertainty (also at FF
                                        0.77 V 0 C), 5% OCV
SRAM read stage                         1000 - 30 uncertainty - 240 clock to output (218 ps typical-only model
                                        plus 10%) - 50 OCV - 30 setup leaves about 650 ps of logic (estimate)
``hout_ready`` to output enables        1000 - 470 input delay - 30 uncertainty leaves 500 ps, about 475 ps after
                                        OCV, for 578 loads
``ts_ns`` to its pin register           1000 - 550 input delay - 30 uncertainty leaves 420 ps
meter loop                              two cycles, never more
lookup                                  8 cycles, identical for every bank
throughput                              one header every two cycles, less at most 1.9 ppm of sweep slots
utilization                             52% in both partitions at the start, except as derived in `Floorplan`_
IR drop                                 1% in each partition, 2% in the top
======================================  =========================================================================

Every partition port is registered on both sides, with the partition's register next to its pin and the top's register
in the spine or the channel. The top wire is the long part (up to about 172 um from a ``hdr_pipe`` pin to the
crossbar, 37 um across to the spine and 135 um up it), so it gets most of the period.

============================================================  ======
share of the 1000 ps period at a partition port               ps
============================================================  ======
top side (its register, wire, repeaters and port skew)        600
partition side, pin to register or register to pin            370
setup uncertainty                                             30
============================================================  ======

A partition is therefore constrained with 600 ps of input and output delay on its signal ports in ``func``. The split
is the same for all four bank copies. The stream pins of ``hdr_pipe`` lie straight above the slice's own pins and take
the top-level I/O delays plus 20 ps for the top's port buffer and wire. The scan ports of a partition get 450 ps
outside, which is the 200 ps that the top keeps at its own scan pins plus 250 ps of wire from the south-west corner.
``doc/integration.rst`` lists the budgets by port. They are checked against flat timing with extracted parasitics
across both levels.

Utilization is the standard-cell area after synthesis with scan flip-flops, before the clock tree and repair, divided
by the core area left after macros, halos and plain channels. The floorplan scripts size the outlines from the
synthesized netlist, before the scan swap, so the figure that they size for is lower than this one. Placement,
the clock tree and repair add cells after that, and the last two columns give the flow's own figure at those stages
(run 05).

=============  ==================================  =========  ====================  ======  ======
level          sized for                           floorplan  with scan flip-flops  placed  routed
=============  ==================================  =========  ====================  ======  ======
``hdr_pipe``   48%                                 48.0%      56.6%                 59.0%   64.7%
``rule_bank``  the macros, band and clock strip    22.9%      25.6%                 27.5%   29.2%
=============  ==================================  =========  ====================  ======  ======

Cells at first synthesis
------------------------

Cells are counted as synthesis wrote them, at the slow corner with LVT and RVT, before scan flip-flops, taps and
repair. The top's count is its own logic, with the partitions as black boxes.

=============  =========  ========================  ====================  ======================
level          instances  estimate per instance     two slots (run 01)    four slots (run 04)
=============  =========  ========================  ====================  ======================
``upf_slice``  1          13,000                    3,192                 3,200
``hdr_pipe``   1          22,000                    24,156                24,240
``rule_bank``  4          19,000                    10,884                10,417
slice                     about 111,000             about 70,900          69,108
=============  =========  ========================  ====================  ======================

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
positive slack. The script also reports the worst path across each side of every partition boundary, and compares the
arrival at each partition pin with the partition's port budget, counted from the mean clock arrival at the
partition's registers. Those budget figures include the driving cell that the partition's own constraints add again,
so they are reported and not judged.

The first flat run found hold at FF 7.8 ps short on ``hin_data`` into ``hdr_pipe``, where the top alone read +1.3 ps.
These inputs come straight from the slice's pins, and they reached ``hdr_pipe`` up to 15 ps before its mean clock
arrival. ``hdr_pipe`` now takes a -25 ps minimum input delay on its stream inputs, and flat hold is +2.0 ps at FF in
both modes, +6.1 ps with the top's final straps (``runs/06-sign-off.rst``). The script also reports the clock arrival
at the registers of every level, and across the whole slice, which the sign-off command does not measure.

``make check-targets`` reads the final layout of each level. It checks that SLVT cells are at most 25% of the logic
cells, the aspect ratio of the top die, the pin edges of the streams, clock, reset, timestamp and scan, that no signal
is routed above M6 in a partition or above M7 at the top, and that every third M7 track is blocked over the whole die
and carries no signal wire. It reports utilization as defined above from the stitched layout, before the tree. It
reads the IR drop of each level from that level's sign-off report, and checks each against its own share and every
partition's drop plus the top's against 3%. A missing report fails. ``make flat-timing-case`` and
``make check-targets-cases`` must fail on the bad inputs in ``tests/cases/``.

RTL freeze
----------

The RTL is frozen as commit 3fdb636 left it, the last commit to change it. The routed sign-off runs of every level
called for no RTL change, coverage is above 90% of lines and branches at every level, and coverage runs in CI with
the bench and the mutants. From here an RTL change needs a reason from a report, a review or a failing test.

The frozen outline of the slice is 381.078 x 357.210 um (136,124 um2, aspect 1.067), with ``hdr_pipe`` at
175.338 x 96.120 um and each bank at 177.444 x 123.930 um. It does not come from 52% utilization in the partitions:
``hdr_pipe`` is sized at 48% because pin escape from its delay macros sets its outline, and the bank's outline is set
by its macro row, channels, logic band and clock strip, at 22.9% of its free rows (see `Floorplan`_).
