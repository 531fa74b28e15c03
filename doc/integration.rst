Gwyniad-UPF integration
=======================

The slice is a hard block of the DPU in ASAP7 at 1.0 GHz. A DPU carries two slices, one for each 400 Gb/s port, and
each slice is connected to its port's packet buffer on its south edge. The slice is built in three levels (the top
``upf_slice`` with one ``hdr_pipe`` and four copies of ``rule_bank``), but it is handed over as one block. Its ports
and behaviour are specified in ``doc/interface.rst`` and its floorplan and budgets in ``doc/plan.rst``. The two
slices of a DPU share no signal, and each needs its own clock, reset, timestamp and scan connections.

Outline and pins
----------------

The slice is 381.078 x 357.210 um, an aspect ratio of 1.067, as its floorplan script derives it from the partitions'
outlines and as the final layout has it (``runs/05-first-routing.rst``). The first estimate was 348 x 285 um.
``doc/plan.rst`` derives the size and gives the position of every partition.

===============================================  ===========================================================
pins                                             position
===============================================  ===========================================================
``hin_*``, ``hout_*``                            south edge, between x = 141.3 and 239.9 um
``hin_data``, ``hout_data`` bits 511 to 256      the west half of that span, x = 141.3 to 189.6 um
``hin_data``, ``hout_data`` bits 255 to 0        the east half of that span, x = 191.7 to 239.9 um
``clk``, ``rst_n``, ``ts_ns``, ``scan_*``        west edge, between y = 2.1 and 107.9 um
===============================================  ===========================================================

Coordinates are from the south-west corner of the die. The other stream pins (valid, ready, last and the descriptors)
are spread over the whole span.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/``, one folder for each level. Every
view comes from the level's final layout.

=========  ================================================================================
view       contents
=========  ================================================================================
GDS        ``upf_slice`` with both partitions merged, and each partition on its own
LEF        the slice's abstract for the DPU, and the ``hdr_pipe`` and ``rule_bank`` abstracts
Liberty    timing views of each level at SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C
netlist    the netlist of each level, in which the top names the partitions as cells
SPEF       extracted parasitics of each level, from the one set of extraction rules that serves every corner
SDC        constraints of each level for the modes ``func`` and ``shift``
=========  ================================================================================

The three netlists together make up the slice's netlist. The per-bank latency measured by the netlist testbench is
delivered with the views.

Abstracts and orientation
-------------------------

One ``rule_bank`` abstract serves all four copies, which are placed R0, MY, MX and R180, and they share one set of port
budgets. Each copy is placed so that its pins fall on the top's routing tracks whatever its orientation. In the same
way each slice must be placed so that its reserved M7 tracks fall on the DPU's bus tracks, which for a mirrored slice
moves it by up to three M7 pitches (0.192 um).

Port budgets
------------

The slice is built for these external delays at its own pins. Each output is driven from a register, and each input
goes to registers, except ``hout_ready``, which drives the load enables of the output register. The stream and
timestamp budgets hold in ``shift`` as in ``func``. The targets give the scan pins no budget of their own,
and the slice keeps 200 ps outside for them.

==================================  ==========================
pins                                external delay
==================================  ==========================
``hin_*`` inputs, ``hout_ready``    450 ps input delay
``hin_ready``, ``hout_*`` outputs   500 ps output delay
``ts_ns``                           550 ps input delay
``scan_en``, ``scan_in``            200 ps input delay
``scan_out``                        200 ps output delay
==================================  ==========================

The partitions are built for the budgets below, which ``doc/plan.rst`` derives and the sign-off configuration of each
partition states. The delay is taken outside the partition, from the top's launching register or to its capturing
register, in both modes, and the minimum is 0 ps, except on ``hdr_pipe``'s stream inputs, which take -25 ps. They
hold for all four bank copies alike, and the partitions' timing views are checked against them and against flat timing
with extracted parasitics (``make flat-timing``).

The stream inputs of ``hdr_pipe`` come straight from the slice's pins with no register at the top, and in flat timing
at FF they reach the partition up to 15 ps before its mean clock arrival. The partition is therefore built for 25 ps of
early arrival on ``hin_*`` and ``hout_ready``, which its own hold repair covers.

=============  ======================================================  ===========  ============
level          ports                                                   input (ps)   output (ps)
=============  ======================================================  ===========  ============
``hdr_pipe``   ``hin_*``, ``hout_*``                                   470          520
``hdr_pipe``   ``scan_*``                                              450          450
``hdr_pipe``   every other signal port, toward the crossbar            600          600
``rule_bank``  ``scan_*``                                              450          450
``rule_bank``  every other signal port, toward the crossbar            600          600
=============  ======================================================  ===========  ============

M7 and supply
-------------

Every third M7 track over the whole slice, counted from its west edge, is left empty for the DPU's buses and carries
a routing blockage in the abstract. The slice uses M1 to M7 and nothing above it.

The supply pins of the slice are its M7 straps, VDD and VSS, single 32 nm tracks every 90 M7 tracks (5.76 um) a rail
and off the reserved tracks. The DPU's M8 mesh must cross every strap at least every 20 um, because the slice's
IR-drop budget is taken from those crossings. The static IR-drop limit of 3% per rail is split into 2% in the top and
1% in each partition from its M6 supply pins, with 2.5 mW counted for each of the 32 macros. The drop in the DPU's own
mesh above the feed points is outside this budget.

Clock and reset
---------------

The slice has one clock, ``clk``, at 1.0 GHz in ``func`` and 100 MHz in ``shift``, which enters on the west edge in the
south-west corner. Its tree is built inside the slice, and the slice's Liberty view includes the insertion delay in its
arcs. The top's tree reaches the partitions' clock pins at about 160 ps and the top's own registers at 430 to
457 ps (``runs/05-first-routing.rst``).

``rst_n`` is asynchronous and active low, and it is synchronized inside the slice. Every level enters reset together 3
or 4 cycles after ``rst_n`` falls. ``hin_ready`` and ``hout_valid`` are low from then until every bank has cleared its
memories, about 256 cycles after reset ends, so no transfer completes while any logic behind the ports is in reset.
``ts_ns`` is sampled at the slice's pins in every cycle and must count nanoseconds synchronously to ``clk``.

Scan
----

The slice has 16 scan chains, with their ``scan_in``, ``scan_out`` and ``scan_en`` pins on the west edge and their
split over the levels given in ``doc/interface.rst``. With ``scan_en`` high the chains shift one bit a cycle at
100 MHz. Chain lengths are reported by the scan step of the flow.

Packet buffer
-------------

The packet buffer on the south edge must do the following.

- Send each header as exactly two beats on ``hin``, beat 0 with bytes 0 to 63 and the descriptor, and beat 1 with
  bytes 64 to 127 and ``hin_last``. The window starts at the outer IPv4 header, with layer 2 already removed, and a
  shorter packet still takes both beats.
- Expect beat 0 to be accepted only in even cycles, because ``hin_ready`` is phase-locked. A source that holds
  ``hin_valid`` high gets one header every two cycles, less one header slot in 2^19 while a bank needs a sweep slot.
- Splice each output by replacing the first ``rlen`` bytes of the original packet with the first ``wlen`` bytes of
  the output window and appending the rest of the packet unchanged.
- Send a packet with the punt flag to the Arm cores, discard a packet with the drop flag, and pass configuration
  answers (config set, reason 7) to the software that sent the command.
- Accept that ``hout_valid`` can fall between beat 0 and beat 1, and that a header cut by reset ends after beat 0.

``hout_ready`` can change in any cycle, and the slice holds a beat for as long as it is low.

Measured figures
----------------

Every level has been placed, given its clock tree, routed and written to GDS with its abstracts and hand-off views
(``runs/05-first-routing.rst``). Every figure that these documents give as measured comes from a record in ``runs/``,
and ``runs/runs.rst`` lists them. The timing below is that of the final layouts in mode ``func``, with extracted
parasitics, and it rests on typical-only SRAM models derated by 10%, so it is an estimate. Sign-off results, the static
IR drop among them, are kept in ``runs/signoff/`` and are not repeated here, and the IR-drop shares above are budgets.

=============  ==================  ============  =================  ==================  =================  =========
level          cells at synthesis  cells routed  outline (um)       setup WNS, SS (ps)  hold WNS, FF (ps)  route DRC
=============  ==================  ============  =================  ==================  =================  =========
``upf_slice``  3,200               5,110         381.078 x 357.210  +54.1               +1.3               0
``hdr_pipe``   24,240              33,417        175.338 x 96.120   +68.9               +7.9               0
``rule_bank``  10,417              13,241        177.444 x 123.930  +41.5               +6.2               0
=============  ==================  ============  =================  ==================  =================  =========

Cells at synthesis are those of the four-slot netlists (``runs/04-four-slots.rst``). Routed cells include scan
flip-flops, the tree and repair, but not taps, decap and fill. Global route still leaves one track over on 2 gcell
edges in ``hdr_pipe`` and on 1 at the top, with detailed routing clean. The top's hold slack of +1.3 ps is on
``hin_data`` into ``hdr_pipe``, whose nets run from the slice's pins without a repeater.
