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
which compare both slots of the bucket and return the best hit with its action. ``hdr_pipe`` picks the winner and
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
``rule_bank``      4          seven rule macros, tag and key compare, precedence select, action select,
                              update unit with row bypass, sweep, clear after reset
=================  =========  ==============================================================================

The banks are ``u_bank0`` to ``u_bank3``. The configuration unit at the top only steers a configuration access to
its bank and its answer back on the A path, because the registers are held in ``hdr_pipe``.

The slots per bucket (``SLOTS``) are 2, which gives 256 buckets a bank and 2,048 rules. All rules of one tunnel
(downlink, of one UE) hash to the same two buckets, so a tunnel can hold at most four rules. The value 4 (two rows a
bucket, the same rule count) would double that and add comparators. It would also change the slot fields and bucket
numbers of the interface, so it is taken only if the first synthesis shows that the comparators fit.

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
``hdr_pipe`` request register to top crossbar register       1       up the spine to mid-height, about 150 um
top crossbar register to bank input register                 1       across the spine to the port edge, about 40 um
bank input register to bank output register                  4       macro read, compare, select, action
bank output register to top return register                  1       about 40 um
top return register to ``hdr_pipe`` response register        1       down the spine, about 150 um
total                                                        8
===========================================================  ======  ==============================================

Inside the bank the input register drives the macro addresses in the first stage. In the second, the K, T and A
words arrive and the tag and masked value of both slots are compared. The third stage selects the winning slot by
precedence, and the fourth chooses its action word and carries it back to the output register at the port edge. With
4 slots the third stage reads and compares the second row instead, and the fourth also selects. An update takes the
same four bank stages and the same top hops, so each bank needs one response port and the responses keep the parity
of their requests.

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

==================  ==================================  ==================================================
macros              read                                written
==================  ==================================  ==================================================
K0, K1, T           lookups, in header slots            configuration in header slots, T cleared after reset
A0, A1              lookups, sweep reads of the rates   configuration in header slots
C, M                update unit, one cycle of each      update unit, the other cycle, and cleared after
                    pair                                reset
header delay        edit stage, once per header         input, once per header
==================  ==================================  ==================================================

C and M serve one update every two cycles, and the header delay macros one header every two cycles, so these run at
full duty with reads and writes in alternate cycles. A delay macro holds a quarter of a header per row, and a beat
that arrives in the read cycle waits one cycle in a 512-bit staging register. The key, tag and action macros are read
at most every other cycle with 2 slots.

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
holds them, and refills both slots of the row in the slot's update cycle nine cycles later, which is free because the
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
channel to the foot of the spine, where ``hdr_pipe`` has its clock pin, and up the spine to mid-height, where each bank
has its clock pin at the corner of its port edge. Each partition builds its own tree from its pin. The top balances
its tree against the partitions' insertion delays, and any skew left between the two registers of a partition port is
taken from the top's share of the port budget.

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

The data flow sets the plan. Headers enter and leave on the south edge, requests go north to a crossbar at the centre,
and the four banks stand around it so that their port edges are equally far from ``hdr_pipe``. The sizes below are
first estimates at about 0.12 um2 a cell and will be redone from the first synthesis.

Top
~~~

The die is 2 x 162 + 24 = 348 um wide (two banks and the spine) and 57 + 10 + 2 x 109 = 285 um tall (``hdr_pipe``, the
top channel and two banks). Its aspect ratio is 1.22. Coordinates are in um from the south-west corner.

==============  ===========  =======  =======  ===========
object          orientation  x        y        size
==============  ===========  =======  =======  ===========
``hdr_pipe``    R0           57.5     0        233 x 57
top channel                  0        57       348 x 10
``u_bank2``     MX           0        67       162 x 109
``u_bank3``     R180         186      67       162 x 109
``u_bank0``     R0           0        176      162 x 109
``u_bank1``     MY           186      176      162 x 109
spine                        162      67       24 x 218
entry corner                 0        0        57.5 x 57
==============  ===========  =======  =======  ===========

The orientations put every bank's logic band and port edge against the spine near y = 176, where the crossbar and
arbiters sit. The configuration steering sits below them in the spine. The entry corner holds the reset
synchronizer, the timestamp registers and the clock entry, and ``clk``, ``rst_n``, ``ts_ns`` and the scan ports have
their pins on the west edge between y = 0 and 67. ``hin_*`` pins lie on the south edge under the west half of
``hdr_pipe`` and ``hout_*`` under the east half.

Over a partition the top has only M7, which is vertical, so every partition pin must face top-level area. The top
channel joins the entry corner, the foot of the spine and the south-east corner. It carries the clock, the reset
copies, ``meter_time`` and scan, and the ``hdr_pipe`` ports that lie beside the spine.

=====================================================  ==============================================
check                                                  figure
=====================================================  ==============================================
``hdr_pipe`` north signals up the spine                543 on 1,167 M3 and M5 tracks (47%)
signals along the channel beside the spine foot        about 225 on 364 M4 and M6 tracks (62%)
top cells, 13,000 x 0.12 um2, in the spine             1,560 of 5,232 um2 (30%)
=====================================================  ==============================================

``rule_bank``
~~~~~~~~~~~~~

The seven macros stand in one row along the outer edge, in pin-facing pairs across plain channels (C and M, A0 and
A1, K0 and K1, from the outer corner inward) with T nearest the port edge and its pins toward the port column. Logic
fills a band along the inner edge and a column at the port edge. The key compare sits under K0 and K1, the action
select under A0 and A1, and the update unit under C and M. The sizes below are for the R0 copy, whose port edge is
east.

==============================================================  ===============
item                                                            figure
==============================================================  ===============
macro row, 7 x 16.72 um                                         117.0 um
plain channels, 3 at the 12 um limit                            36.0 um
port column                                                     9.0 um
width                                                           162 um
macro height plus logic band, 84 + 25 um                        109 um
outline                                                         17,658 um2
macros and plain channels                                       12,855 um2
left for cells and halos                                        4,803 um2
cells, 19,000 x 0.12 um2                                        2,280 um2
core at 52% utilization                                         4,385 um2
margin for halos                                                418 um2
==============================================================  ===============

At this estimate the margin allows a halo of only about 1.7 um on the 237 um of macro edge that faces cells. The
floorplan recomputes the outline from the synthesized cell area with the halos and port column that routing needs, so
the bank will grow beyond this first estimate. A pair puts 534 nets into its channel, which has 583 vertical tracks on
M3 and M5 (92%), so M5 and M6 over the macros (which block only M1 to M4) stay open for escape apart from the supply
straps.

``hdr_pipe``
~~~~~~~~~~~~

A delay macro has 521 pins, 256 of them on consecutive M4 tracks, so its pin edge must face standard-cell area and
never a plain channel. The macros stand in two back-to-back pairs with their pins outward, toward the staging and edit
logic. From west to east the partition is a 20 um end column, a 66.5 um pair, a 60 um port region, a pair and another
20 um end column. The request and response ports spread over the 60 um of north edge between the pairs. Parse sits at
the input pins and edit at the output pins, both in a band along the south edge.

==============================================================  ===============
item                                                            figure
==============================================================  ===============
width, 2 x 20 + 2 x 66.5 + 60 um                                233 um
height, 46.8 um macros plus 10.2 um band                        57 um
outline                                                         13,281 um2
macros                                                          6,224 um2
left for cells and halos                                        7,057 um2
cells, 22,000 x 0.12 um2                                        2,640 um2
core at 52% utilization                                         5,077 um2
margin for halos                                                1,980 um2
==============================================================  ===============

The outline of ``hdr_pipe`` is set by the macro height and the pin escape, not by its cells. With 2 um halos the
first estimate starts near 40%, and 52% is reached only if the synthesized cell area is larger or the four pin edges
get keep-outs of about 9.5 um. The first synthesis decides which.

Layers and power
----------------

Partitions route on M1 to M6 and have their supply pins on M6, as stripes across their whole width, so that the
top's straps cross every stripe of every copy whatever its orientation. The top routes on M1 to M7 and keeps every
third M7 track, counted from the die's west edge, under a routing blockage over the whole die for the DPU's buses.
About 1,812 of the 5,437 M7 tracks are reserved.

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

The strap pitch is about 12 um a rail (186 M7 tracks), so the straps take 58 tracks. A strap segment between two
feed points is fed from both ends, so its largest drop is ``D x p x L^2 x r / (8 x V)`` for a load density ``D``, with
pitch ``p``, segment length ``L`` = 20 um and ``r`` = 12.5 ohm/um for a 32 nm M7 wire.

=================================================================  ============  =================
load                                                               density       drop at 12 um
=================================================================  ============  =================
bank macros spread over the bank, 7 x 2.5 mW over 17,658 um2       0.99 uW/um2   10.6 mV
pipeline macros over ``hdr_pipe``, 4 x 2.5 mW over 13,281 um2      0.75 uW/um2   8.1 mV
one ``fakeram_256x128`` alone, 2.5 mW over 16.72 x 84 um           1.78 uW/um2   19.1 mV
=================================================================  ============  =================

Spread over the partitions, the macros leave 3 to 6 mV of the top's 14 mV for the cells, the V6 vias and the top's
lower grid. Over a macro alone the drop would exceed the top's share, so the pitch relies on each partition's M5 and
M6 grid to spread a macro's current to the straps around it. The cell power is not known until the sustained
testbench run gives its activity. If the routed design's IR-drop analysis exceeds 2% in the top, the pitch halves to
6 um a rail, which gives 9.5 mV over a macro.

Cells are RVT and LVT. SLVT is used only on paths that need it and is held to at most 25% of the cells of each level.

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
utilization                             52% in both partitions at the start
IR drop                                 1% in each partition, 2% in the top
======================================  =========================================================================

Every partition port is registered on both sides, with the partition's register next to its pin and the top's
register in the spine or the channel. The top wire is the long part (up to about 150 um), so it gets most of the
period.

============================================================  ======
share of the 1000 ps period at a partition port               ps
============================================================  ======
top side (its register, wire, repeaters and port skew)        600
partition side, pin to register or register to pin            370
setup uncertainty                                             30
============================================================  ======

A partition is therefore constrained with 600 ps of input and output delay on its signal ports in ``func``. The split
is the same for all four bank copies. The stream pins of ``hdr_pipe`` lie straight above the slice's own pins and take
the top-level I/O delays plus 20 ps for the top's port buffer and wire. The budgets are checked against flat timing
with extracted parasitics across both levels.

Utilization is the standard-cell area after synthesis with scan flip-flops, before the clock tree and repair, divided
by the core area left after macros, halos and plain channels.

Cells at first synthesis
------------------------

The estimates include about one hold buffer on each SRAM input (966 in a bank and 1,056 in ``hdr_pipe``). They add up
to about 111,000 cells for the slice.

=============  =========  =======================  =====================
level          instances  estimate per instance    measured
=============  =========  =======================  =====================
``upf_slice``  1          13,000                   not yet synthesized
``hdr_pipe``   1          22,000                   not yet synthesized
``rule_bank``  4          19,000                   not yet synthesized
=============  =========  =======================  =====================
