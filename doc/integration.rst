Gwyniad-UPF integration
=======================

The slice is a hard block of the DPU in ASAP7 at 1.0 GHz. A DPU carries two slices, one for each 400 Gb/s port, and
each slice is connected to its port's packet buffer on its south edge. The slice is built in three levels (the top
``upf_slice`` with one ``hdr_pipe`` and four copies of ``rule_bank``), but it is handed over as one block. Its ports
and behaviour are specified in ``doc/interface.rst`` and its floorplan and budgets in ``doc/plan.rst``. The two
slices of a DPU share no signal, and each needs its own clock, reset, timestamp and scan connections.

The layout figures here are first estimates, and none of them is measured yet. Area, timing, power and IR drop will
come from later runs, which are recorded in ``runs/``.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/``, one folder for each level.

=========  ================================================================================
view       contents
=========  ================================================================================
GDS        ``upf_slice`` with both partitions merged, and each partition on its own
LEF        the slice's abstract for the DPU, and the ``hdr_pipe`` and ``rule_bank`` abstracts
Liberty    timing views of each level at SS 0.63 V 100 C and FF 0.77 V 0 C
netlist    the flat netlist of the slice, and the netlist of each level
SPEF       extracted parasitics of each level at both corners
SDC        constraints of each level for the modes ``func`` and ``shift``
=========  ================================================================================

The per-bank latency measured by the netlist testbench is delivered with the views.

Abstracts and orientation
-------------------------

One ``rule_bank`` abstract serves all four copies, which are placed R0, MY, MX and R180, and they share one set of port
budgets. Each copy is placed so that its pins fall on the top's routing tracks whatever its orientation. In the same
way each slice must be placed so that its reserved M7 tracks fall on the DPU's bus tracks, which for a mirrored slice
moves it by up to three M7 pitches (0.192 um).

Port budgets
------------

The partition port budgets are derived in ``doc/plan.rst``. They hold for all four bank copies alike, and the
partitions' Liberty views are checked against them and against flat timing with extracted parasitics.

The slice is built for these external delays at its own pins. Each output is driven from a register, and each
input goes to registers, except ``hout_ready``, which drives the load enables of the output register.

==================================  ==========================
pins                                external delay in ``func``
==================================  ==========================
``hin_*`` inputs, ``hout_ready``    450 ps input delay
``hin_ready``, ``hout_*`` outputs   500 ps output delay
``ts_ns``                           550 ps input delay
==================================  ==========================

M7 and supply
-------------

Every third M7 track over the whole slice, counted from its west edge, is left empty for the DPU's buses and carries
a routing blockage in the abstract. The slice uses M1 to M7 and nothing above it.

The supply pins of the slice are its M7 straps, VDD and VSS, single 32 nm tracks at about 12 um a rail and off the
reserved tracks. The DPU's M8 mesh must cross every strap at least every 20 um, because the slice's IR-drop budget is
taken from those crossings. The static IR-drop limit of 3% per rail is split into 2% in the top and 1% in each
partition from its M6 supply pins, with 2.5 mW counted for each of the 32 macros. The drop in the DPU's own mesh above
the feed points is outside this budget.

Clock and reset
---------------

The slice has one clock, ``clk``, at 1.0 GHz in ``func`` and 100 MHz in ``shift``, which enters on the west edge in the
south-west corner. Its tree is built inside the slice, and the slice's Liberty view includes the insertion delay in its
arcs.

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
