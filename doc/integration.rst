Gwyniad-UPF integration
=======================

The slice is a hard block of the DPU in ASAP7 at 1.2 GHz, release 2.2. A DPU carries two slices, one for each
400 Gb/s port, and each slice faces its port's packet buffer with its header streams. The slice is built in three
levels (the top ``upf_slice`` with one ``hdr_pipe`` and four copies of ``rule_bank``) and is handed over as one block
with one abstract. The two slices share no signal. The ports and registers are specified in Gwyniad-UPF interface and
the floorplan and budgets in Gwyniad-UPF plan. Releases 2.0 to 2.2 keep the outline and every pin of release 1.2, the
1.0 GHz grade, so a slice of either grade drops into the same place in the DPU, and so does release 2.3, whose bank
holds the written refill. Figures come from run 36, the release run of release 2.3 at commit 35e3b38 (see `Sources of
the figures`_).

Placement in the DPU
--------------------

The abstract is 366.066 x 300.510 um (aspect ratio 1.218), as in release 1.2. The top's floorplan places every signal
pin from a table of release 1.2's abstract, and ``make check-targets`` holds the size and every pin shape of the new
abstract to that table. Coordinates are from its south-west corner.

===========================================  =====  ======  ==========================================
pins                                         edge   layers  position (um)
===========================================  =====  ======  ==========================================
``hin_*``, ``hout_*`` (1,158 pins)           south  M3, M5  x = 129.4 to 236.6
``hin_data``, ``hout_data`` bits 511 to 256  south  M3, M5  x = 129.4 to 181.9
``hin_data``, ``hout_data`` bits 255 to 0    south  M3, M5  x = 184.0 to 236.6
``clk``, ``rst_n``, ``ts_ns``, ``scan_*``    west   M4, M6  y = 2.1 to 114.5, ``clk`` at y = 110.5
===========================================  =====  ======  ==========================================

The abstract is drawn in R0, and R0 is the orientation to use, with the packet buffer south of the slice. With its
south-west corner on a multiple of 0.576 um from the DPU's track origin (the least common multiple of the M3 to M7
pitches), all pins lie on tracks and the reserved M7 tracks fall on one DPU track in three. The other orientations are
limited as follows.

- MX serves a packet buffer north of the slice. The M7 pattern and the stream pins keep their tracks, but the west
  pins move to y = 186.0 to 298.4 um, where the height puts either the M4 or the M6 pins off their tracks.
- MY and R180 mirror the M7 pattern across 5,719.8 M7 pitches. The reserved tracks then lie 0.098 um plus multiples of
  0.192 um from the west edge, and a shift onto the DPU's tracks takes the M3 and M5 stream pins off theirs.
- R90 and R270 turn the reserved tracks horizontal and cannot be used.

These rules follow from the size of the abstract and must be checked again when the outline changes.

M7 reservation
--------------

The DPU's buses own one M7 track in three over the whole slice. M7 is vertical, its tracks stand at
x = 0.016 + 0.064 n um from the die's west edge (5,720 tracks), and the reserved tracks are n = 0, 3, 6 and so on, 1,907
tracks at x = 0.016 + 0.192 k um. The top's layout holds a routing blockage on each reserved track over the whole die,
and no wire of the slice uses one. In the abstract the M7 obstruction is cut into 1,907 strips, each 0.096 um wide over
the two tracks between reserved ones, which leaves each reserved track and its 0.032 um spacing on either side free.
The DPU's buses can use the reserved tracks with minimum-width (32 nm) wires only, because the next width that the M7
rules allow (160 nm) does not fit between two strips. The partitions route on M1 to M6 and the top on M1 to M7, and
the slice has nothing above M7.

Power
-----

The supply pins are the top's M7 straps, single 32 nm wires from y = 1.071 to 299.439 um on tracks numbered 1 mod 3,
off the reserved ones. There are 64 VDD straps, the first centred at x = 1.232 um, and 63 VSS straps half a pitch
later, each rail at a pitch of 5.76 um (90 M7 tracks). The DPU's M8 mesh must connect to each strap.

The static IR-drop limit of 3% per rail (21 mV at 0.7 V) is shared out between the levels, because their drops add. Each
partition has 1% from its M6 supply pins, and the top has 2% from its straps to the partition pins. Sign-off feeds each
strap along its whole length as an ideal supply, and the top's figure therefore assumes an M8 mesh that crosses the
straps densely. The plan takes a crossing at least every 20 um along each strap. The last row below adds worst points
that lie in different places and bounds the drop from above.

=================================  =====  ===============  ===============
level (run 36 sign-off)            share  VDD              VSS
=================================  =====  ===============  ===============
``hdr_pipe``                       1%     0.92% (6.47 mV)  0.65% (4.58 mV)
``rule_bank``                      1%     0.15% (1.06 mV)  0.15% (1.02 mV)
``upf_slice``                      2%     1.52% (10.6 mV)  1.30% (9.08 mV)
worst partition plus the top       3%     2.44%            1.95%
=================================  =====  ===============  ===============

The grid was planned for 2.5 mW a macro. At 1.2 GHz the sign-off limits state 3.0 mW a macro, 1.2 times the 1.0 GHz
figure. Sign-off counts each macro at its Liberty power under the workload's activity plus that 3.0 mW. Since release
2.1 each bank memory is clocked only in its accessed cycles, so a bank memory draws about 4.6 to 5.1 mW on the workload
and a delay memory 6.71 mW. The power of one slice on the sustained workload (6,000 headers at one every two cycles,
mode ``func``, TT 0.70 V 25 C) is below, with the project's estimates at SS and FF from the same workload on each
level's final netlist.

=================================  ==========  ===========  ==========  ==============  ==============
level (run 36)                     total (mW)  macros (mW)  cells (mW)  SS, estimate    FF, estimate
=================================  ==========  ===========  ==========  ==============  ==============
``rule_bank``, each copy           37.86       33.89        3.97        34.76           35.99
``hdr_pipe``                       45.49       26.81        18.68       42.46           51.43
``upf_slice``, its own cells       3.71                     3.71        3.09            4.80
one slice                          200.63      162.38       38.25       184.59          200.17
=================================  ==========  ===========  ==========  ==============  ==============

The estimates come from ``make power-corners``, which runs the workload on each level's final netlist and reads each
corner's Liberty with the memories' typical view. They count one bank's traffic four times, as sign-off does, and at
TT they read the slice 5% under sign-off, most of it in the bank, whose traffic differs between the two simulators'
random sequences. With each bank instance's own traffic the four banks draw 5.1% more than four copies of ``u_bank0``
(``make power-banks``), so a supply should be sized with that margin on the bank figures. Release 2.0 drew 249.5 mW
on the same workload.

The bank's M5 straps stand in every column of its rows (Gwyniad-UPF design review, finding B2), so its drop stays
well inside its share at higher activity too. With every cell at the timer's default activity, which gave the bank's
cells 10.13 mW in place of the workload's 3.32 mW at 1.0 GHz, ``make ir-default-activity`` read 0.42% on VDD in
run 12, an estimate beside sign-off's own check. At 1.2 GHz with 3.0 mW a memory it read 0.81% on VDD and 0.89% on
VSS in run 22, and with release 2.1's gated memories 0.48% and 0.49% (run 29). With release 2.3's written refill it
reads 1.50% and 1.53%, over the bank's share, because the timer adds up transition densities through the written
product's XOR rows to up to 36 transitions a cycle on one net, and the bank's cells then draw 19.40 mW (run 36). The
estimate is listed as a miss, and sign-off's check on the workload reads 0.15%.

Clock
-----

``clk`` is the only clock, at 1.2 GHz (833 ps) in mode ``func`` and 100 MHz in mode ``shift``. The slice builds its
tree from the ``clk`` pin, and its Liberty views include the insertion delay in their arcs. The budgets assume a setup
uncertainty of 30 ps, a hold uncertainty of 8 ps at all corners, and 5% OCV (derates of 0.95 and 1.05 on cells and
nets). The SRAM cells take 0.90 and 1.10 instead, because their models are typical only.

=================  ==========================================  ========================================
corner             latency, mean at the top's registers        all registers of the slice (flat run)
=================  ==========================================  ========================================
SS 0.63 V 100 C    442.3 ps                                    380.3 to 508.6 ps
TT 0.70 V 25 C     329.5 ps                                    not measured
FF 0.77 V 0 C      264.7 ps                                    229.4 to 302.3 ps
=================  ==========================================  ========================================

The latencies are those that the hand-off constraints give in their comments (run 36). Sign-off measured a skew of
22.7 ps in ``hdr_pipe``, 22.1 ps in a bank and 28.5 ps at the top, each within the plan's bound of 30 ps in
``hdr_pipe`` and the top and 25 ps in the bank. Every port register lies within 21.0 ps of its level's mean arrival
(limit 41.65 ps, 5% of the period), the top's the farthest. Across the whole slice the flat run reads arrival times
spread over 128.3 ps at SS and 72.9 ps at FF. Release 2.1's slice had its mean at 386.4 ps at SS, because its top's
tree had one level fewer (run 35).

Inside the slice the top puts two delay buffers (BUFx4) in front of ``hdr_pipe``'s clock pin after its tree, which
bring ``hdr_pipe``'s registers level with the top's own. It is part of the slice's tree and of its timing views, so
the DPU sees only the ``clk`` pin and the slice's insertion delay.

The external delays in the constraints count from the mean arrival of ``clk`` at the slice's registers, not from the
``clk`` pin. In the hand-off constraints that arrival is the clock pin of one register (see `Hand-off constraints`_).
The DPU's registers that launch into or capture from the slice must be clocked at that arrival, or the external delays
must be moved by the difference.

Modes
-----

The slice has two modes, and ``scan_en`` selects between them. Release 2.5 constrains them as below.

=====================  =============================================  =============================================
                       ``func``                                       ``shift``
=====================  =============================================  =============================================
``clk``                1.2 GHz (833 ps)                               100 MHz (10 ns)
``scan_en``            held low                                       high while the chains shift, low for capture,
                                                                      timed as a signal with 200 ps outside
``scan_in``            no function, held low in the constraints       200 ps outside
``scan_out``           200 ps outside, hold checked                   200 ps outside, hold checked
clock gates            open with their enable                         open while ``scan_en`` is high
=====================  =============================================  =============================================

In ``func`` the integrator holds ``scan_en`` low. ``scan_in`` then reaches only the scan inputs (SI) of flip-flops
that take their D input, and it has no function. The constraints hold it low for timing only, so that no path starts
at it, and its value in ``func`` does not matter. The kit's scan flip-flop still times SI by a check that does not
depend on ``scan_en``, so the slice's ``func`` constraints also cut every path that ends at SI, and at the top every
path into a partition's ``scan_in`` pin. ``scan_out`` is driven by the last register of its chain in both modes, so
it keeps its output delay and hold check in ``func``.

In ``shift`` the integrator holds ``scan_en`` high while the chains shift and takes it low for each capture. It is
timed as a signal, not held by case analysis, so that its change before and after the capture edge is checked as
well as the shift itself.

The timing views of every level are written from mode ``shift``'s constraints, with ``scan_en`` free, so that they
keep the scan pins' arcs and checks, and one view a corner serves both modes. A DPU that times the slice's view in
``func`` must therefore hold ``scan_en`` low and either hold ``scan_in`` low, as the slice's own constraints do, or
cut the paths into it.

Port budgets
------------

The slice is built for the external delays below (``upf_slice.func.sdc``), with a BUFx4 driving each input and 5 fF on
each output. Each input goes to a register and each output comes from one, except ``hout_ready``, which drives the
load enables of the output register in the same cycle. The stream and timestamp budgets hold in both modes. The
targets give the scan pins no budget, and the slice keeps 200 ps outside for them in the modes in which they are
timed (see `Modes`_). The partitions' scan ports face the spine, 155 to 325 um of wire from the slice's scan pins,
and their budgets below allow for that wire.

==========================================================================  ====  ============  ============
pins                                                                        dir   maximum (ps)  minimum (ps)
==========================================================================  ====  ============  ============
``hin_valid``, ``hin_last``, ``hin_data``, ``hin_desc``, ``hout_ready``     in    450           0
``hin_ready``, ``hout_valid``, ``hout_last``, ``hout_data``, ``hout_desc``  out   500           0
``ts_ns``                                                                   in    550           0
``scan_en``, ``scan_in``, in ``shift``                                      in    200           0
``scan_out``, in both modes                                                 out   200           0
``rst_n``, to its synchronizer, clock latency ignored                       in    1000          no check
==========================================================================  ====  ============  ============

Each partition port is registered on both sides, and its 833 ps less 30 ps of uncertainty are split between the two
as the plan (Budgets) gives, the same for all four banks and in both modes. The scan pins are split by mode. In
``func`` a partition's ``scan_out`` keeps its share below, and ``scan_en`` and ``scan_in`` have none. In ``shift``
every partition scan pin has 1000 ps on the top's side, which holds the slice's 200 ps outside and the wire to the
spine, and the 8,970 ps left of the 10 ns period on the partition's side. A partition takes the top's side as its
external delay. The top's port buffers drive the stream inputs of ``hdr_pipe`` and ``hout_ready`` with no register
between, and behind the delay buffer on ``hdr_pipe``'s clock they reach it before its mean clock arrival, so the
partition is padded for 15 ps of early arrival on them. ``hdr_pipe``'s minimum output delay of -10 ps holds the stream
outputs and ``hin_ready`` for 10 ps after ``hdr_pipe``'s clock, and the top repairs hold on its own side of them as
well.

==============================================  ========  ==============  ============
ports                                           top (ps)  partition (ps)  minimum (ps)
==============================================  ========  ==============  ============
bank inputs: requests, meter time, sweep limit  500       303             0
``hdr_pipe`` inputs: responses, bank status     470       333             0
``hdr_pipe`` requests to the crossbar           590       213             0
bank responses to the return registers          530       273             0
``hdr_pipe`` stream inputs                      512       291             -15
``hout_ready``                                  512       291             -15
``hdr_pipe`` stream outputs and ``hin_ready``   620       183             -10
bank ``scan_out``, ``func``                     500       303             0
``hdr_pipe`` ``scan_out``, ``func``             480       323             0
every partition scan pin, ``shift``             1000      8970            0
==============================================  ========  ==============  ============

``make flat-timing`` checks these budgets. It reads the final netlists of the three levels with each level's SPEF (the
bank's once for each instance), times setup at SS and hold at FF in both modes with the slice's hand-off constraints,
and requires at least 5 ps of slack on all paths. It also measures both sides of each partition pin at the partition's
own port buffer and fails where either side of any port exceeds its share, in mode ``func`` at SS and at the scan pins
in mode ``shift`` at SS and FF. The top's flow holds its own side of every port, counted from the partition's midway
clock arrival as flat timing counts it, so the shares hold by construction and not by the partitions' leftover time.
The derate of the top's tree up to a partition's clock pin falls on the partition's side, which only flat timing
holds. The flat run of run 36 passed with +6.2 ps of setup at SS (``ts_ns[15]`` into ``ts_q[9]``) and +11.9 ps of hold
at FF, and no share was exceeded. The least margin is 10.0 ps, on ``hdr_pipe``'s side of its stream inputs (281.0 ps
of 291 ps at ``hin_data[299]``), whose split release 2.1 moved by 8 ps toward ``hdr_pipe``, and the top's side of
those inputs takes up to 497.6 of its 512 ps. In run 22, when scan was timed at 833 ps, the scan ports' top side took
up to 497.7 ps into a bank's ``scan_in`` and 466.9 ps out of its ``scan_out``.

Reset
-----

``rst_n`` is asynchronous and active low, and it is synchronized once at the top. It must be low at two or more rising
edges of ``clk``, because it reaches only the D input of a two-flop synchronizer, and a pulse that spans one edge can be
missed when its fall meets that edge. There is one reset domain. Every level enters reset in the same cycle, the fourth
cycle after the first rising edge of ``clk`` at which ``rst_n`` is low, and the flip-flops reset synchronously, so
``clk`` must run while ``rst_n`` is low. From that cycle until each bank has cleared its tag, counter and meter
memories, ``hin_ready`` and ``hout_valid`` are low, and no transfer completes while logic behind the ports is in reset.
``hin_ready`` rises 264 cycles after the first rising edge of ``clk`` at which ``rst_n`` is high. A header whose beat 0
was accepted before reset is lost, and one whose beat 0 had left on ``hout`` ends without beat 1. ``ts_ns`` must count
nanoseconds synchronously to ``clk``.

Scan
----

The slice has 16 chains, and ``scan_in[i]`` and ``scan_out[i]`` belong to chain ``i``. Each partition chain is wired
straight to its pair of slice pins, and no chain crosses a level boundary, so no lockup latch is needed.

========  ==================================  ==========================
chains    level                               flip-flops per chain
========  ==================================  ==========================
0 to 3    ``hdr_pipe``                        2,746 to 2,749
4 to 11   ``u_bank0`` to ``u_bank3``, 2 each  1,238 and 1,247
12 to 15  ``upf_slice``                       237 to 242
========  ==================================  ==========================

The counts include the spare flip-flops, one in each spare cluster, which sit on the chains like any other register.
With ``scan_en`` high every chain shifts one bit a cycle, in mode ``shift`` at 10 ns a bit, and one load of the longest
chain takes 27.5 us. ``scan_en`` is also the test enable of the clock gates, so that gated flip-flops shift, and it
must be low in mode ``func`` (see `Modes`_).

Configuration
-------------

The slice has no configuration pins. A packet with bit 63 of its input descriptor set carries a command in beat 0
(operation, target, bank, half, row and 16 bytes of data), takes a header slot and makes no lookup. It reaches the
seven rule memory words of each bank and the registers of ``hdr_pipe`` (local addresses, sweep limit and status). The
answer leaves in stream order on ``hout`` with config set and reason 7, for the packet buffer to return to the
software that sent it. Gwyniad-UPF interface gives the formats (Configuration packets) and the framing and splicing
that the packet buffer must follow (Header input, Header output).

Spare cells
-----------

Every level carries clusters of spare cells for a functional fix in the metal layers alone: 425 in each bank, 1,292
in ``hdr_pipe`` and 170 at the top, 3,162 in the slice. A cluster holds three NAND2x1, three NOR2x1, two INVx1, two
BUFx2 and one each of AOI21x1, OAI21x1, AOI22x1 and OAI22x1, one SDFHx1 scan flip-flop, all RVT, and a TIEHIx1 and a
TIELOx1 of its own. Every input of a spare gate is tied to its cluster's tie cells and every output is open. The
flip-flop has its D tied low, its clock on the slice's tree, its SE on ``scan_en`` and its scan input and output on a
chain, so a fix that needs a new register can be made in metal too. The cells are placed FIRM, the gates and tie cells
with dont_touch and the flip-flops without it, and their names start with ``spare_`` (``spare_CLUSTER_sdfh_0`` for a
flip-flop). The plan (Spare cells) gives where the clusters stand. A fix disconnects a spare's inputs from the tie
nets and wires it into the logic, on the layers that the level routes, and leaves a flip-flop's scan connections as
they are.

``<level>_spares.txt`` in the hand-off lists every spare of a level with its instance name, cell, the lower-left
corner of the placed cell in um from the level's die origin, its orientation and its state: ``used`` where a gate's
output drives a net or a flip-flop's D has left its cluster's low tie net, ``free`` otherwise. The slice's list holds
all 3,162, the partitions' spares with their instance path (``u_bank2/spare_update0_nand2_0``) and in slice
coordinates. Release 2.0 uses none of them.

Hand-off views
--------------

``make handoff`` builds every level and copies the views of their final layouts into ``build/handoff/``, writes the
constraints of each level for each mode and corner from its final layout, and writes a MANIFEST with the commit,
whether the tree was clean, and the source and SHA-256 of each view. The ``rule_bank`` views serve all four banks.

=======  =============================================  ======================================================
view     files                                          contents
=======  =============================================  ======================================================
GDS      ``upf_slice.gds``, ``<partition>.gds``         the slice with both partitions merged, each partition
LEF      ``upf_slice.lef``, ``<partition>.lef``         the slice's abstract, the partitions' abstracts
Liberty  ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``   timing views of each level at three corners
netlist  ``<level>.v``, ``upf_slice_flat.v``            each level's routed netlist, and all three flattened
SPEF     ``<level>.spef``                               parasitics of each level, one file serving all corners
SDC      ``<level>_<corner>.<mode>.sdc``                constraints of each level by corner and mode
spares   ``<level>_spares.txt``                         every spare cell: level, instance, type, place
=======  =============================================  ======================================================

Each Liberty view is written in a session of its own at one corner (SS 0.63 V 100 C, TT 0.70 V 25 C or
FF 0.77 V 0 C) from the final layout and its SPEF, with the level's constraints less the port driving cells, which
name the slow library. Since release 2.5 these are the constraints of mode ``shift``, in which ``scan_en`` is free,
so that one view a corner serves both modes (see `Modes`_). The views leave the following out.

- The SRAM macros have no layout, and the GDS holds them as cells without layout.
- The SRAM timing and power are typical-only models, derated by 10% for timing, so the timing and power of the
  macros are estimates.

Hand-off constraints
--------------------

Each level has six constraint files, one for each mode (``func`` and ``shift``) and corner (SS, TT and FF), named
``<level>_<corner>.<mode>.sdc``. They are the committed constraints of the level with the clock reference resolved on
its final layout, and they read no other file. A file is loaded in a timing session of its own corner with the views
below, all from the hand-off except the kit's and the platform's Liberty.

=============  ==================  =====================  ===================================================
level          netlist             parasitics             Liberty at the corner
=============  ==================  =====================  ===================================================
``rule_bank``  ``rule_bank.v``     ``rule_bank.spef``     ASAP7 cells, SRAM views
``hdr_pipe``   ``hdr_pipe.v``      ``hdr_pipe.spef``      ASAP7 cells, SRAM views
``upf_slice``  ``upf_slice.v``     ``upf_slice.spef``     ASAP7 cells, SRAM views, ``rule_bank_<corner>.lib``,
                                                          ``hdr_pipe_<corner>.lib``
=============  ==================  =====================  ===================================================

The ASAP7 cells are the NLDM libraries of the ASAP7 platform of OpenROAD-flow-scripts, in the R, L and SL thresholds at
the corner: ``asap7sc7p5t_AO``, ``_OA`` and ``_SIMPLE`` of release 211120, ``_INVBUF`` of 220122 and ``_SEQ`` of 220123.
The SRAM views ``fakeram_256x128.lib`` and ``fakeram7_64x256.lib`` come from the same platform and serve every corner.
Both are loaded at every level, because the constraints derate the SRAM cells by name. At the top the partitions are
cells with their own Liberty views, and the SPEF of ``upf_slice`` covers the top's nets only. The SPEF serves every
corner. The clock must be propagated, which the files set.

The port budgets count from the mean clock arrival at the level's own registers, as sign-off counts them. A timer needs
a pin for that point, so each file names the clock pin of the register whose clock arrives nearest the mean at its
corner. The register is found by the sign-off command's own procedure (``at_mean_arrival``) on the final layout and
the hand-off SPEF, in a session of one corner as sign-off times them, and its comment gives the mean and how far the
pin lies from it (a few hundredths of a picosecond). The nearest register is a different one at each corner, and no
single register serves all corners. At the top of commit 21a3ed2 the register nearest the mean at SS lies 2.4 ps off
the mean at FF, and the best register for SS and FF together lies 0.6 ps off at both. Each corner therefore has its
own file, with the budgets that sign-off judged there.

Sign-off extracts its own parasitics, which differ from the router's in the hand-off SPEF. For the bank of run 08 the
mean arrival at SS is 247.9 ps with the hand-off SPEF and 245.9 ps in sign-off, so with the hand-off views the
reference falls about 2 ps later, and sign-off's pin is another register near its mean.

The kit's clock gates (``ICGx*``) hold their falling CLK to GCLK arc under the condition ``(ENA) + (!ENA * SE)``.
It is always true, but a timer reads it as ENA while ``scan_en`` is held low, as in mode ``func``, and as unknown while
``scan_en`` is held high, and in both cases it can lose the clock through every gate, so that the gated registers
appear unconstrained. Sign-off reads these arcs without the condition, and so does every session of the layout flow,
flat timing and the clock checks, from a copy of the sequential libraries in ``build/liberty``. The integrator must do
the same in both modes.

``make check-handoff-sdc`` loads every file with OpenSTA in the views above, at every corner and in both modes. It fails
when a file reads another file, when a name matches nothing (any warning of the reader), when the SPEF does not fit the
netlist, or when ``check_setup`` reports an unclocked register or an endpoint that no path reaches. The first stage of
the reset synchronizer counts as constrained, because the maximum delay from ``rst_n`` bounds it. ``make handoff`` ends
with this check, and ``make check-handoff-sdc-cases`` shows it failing on the bad inputs in ``tests/cases/``.

Threshold voltages
------------------

Synthesis maps every level to LVT and RVT. At 1.2 GHz every repair step of the layout flow may use SLVT cells, and
the clock tree uses LVT buffers. The requirement allows SLVT on at most 25% of the cells, and ``make check-targets``
holds each level and the whole slice to it, counting every partition instance.

=============  ====================  =========
level          SLVT cells (run 36)   share
=============  ====================  =========
``rule_bank``  1,795 of 14,559       12.3%
``hdr_pipe``   1,728 of 32,613       5.3%
``upf_slice``  216 of 6,250          3.5%
slice          9,124 of 97,099       9.4%
=============  ====================  =========

The shares are counted from the final layouts over the logic cells without taps, decap and fill, as the check counts
them, with each bank counted four times for the slice. In release 2.0 most of the top's 1,392 SLVT cells were the buffers
of the 1,158 stream ports, which release 2.1's power recovery sizes down or moves to a slower Vt where setup allows.
Since release 2.3 the top's ECO also moves the synthesized gates that repair put on SLVT back where setup allows.

A timer that reads the hand-off netlists needs the SL libraries beside the R and L ones (see `Hand-off constraints`_).

Estimates
---------

All timing and power figures above rest on the typical-only SRAM models and are estimates. The power and IR drop also
rest on the 3.0 mW added to each macro, on activity without cell delays (no glitch power) and on ideal supplies along
the straps. Sign-off measures power at TT only; the SS and FF figures are the project's estimates. The whole-slice
clock arrival at TT, the dynamic IR drop and the drop in the DPU's M8 mesh were not measured. In run 36 the sign-off
bench measured a lookup of 8 cycles at each bank and its runs on the netlists of every level passed. On the routed
netlists the project's checks shifted every chain, found no control output unknown after reset and read 8 cycles at
every bank as candidate A and B.

Sources of the figures
----------------------

Every figure comes from run 36, the release run of release 2.3 at commit 35e3b38, whose layouts are those of run 35
bit for bit, unless the text names another run. ``hdr_pipe``'s layout is release 2.1's, so its figures are also run
29's. The sources are the sign-off command's report of each level, ``make flat-timing``, ``make check-targets``,
``make check-netlist``, the final layouts, the abstracts and the hand-off views of that build, and ``make
power-corners`` and ``make power-banks`` on them. All three levels passed sign-off with their lock and record checks.
Releases 2.1 and 2.2 are described by run 29 and its release runs 30, 31 and 34.
