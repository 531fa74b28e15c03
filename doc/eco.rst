Release 1.2 ECO plan
====================

Release 1.2 changes two rules of ``hdr_pipe`` after release 1.1 (commit 75ea952) was signed off. The change is made
in the metal and via layers of release 1.1's routed ``hdr_pipe`` alone, with spare gates placed by the spare cell
stage, so that ``rule_bank``, the top's layout and every cell of ``hdr_pipe`` stay where release 1.1 put them.
Release 1.1's RTL, testbench, constraints and flow scripts are unchanged, and make rebuilds its databases bit for
bit. The change of the RTL, the reference model and the testbench is the patch ``eco/release_1.2.patch``, which make
applies to a copy of the design.

This plan is the record of release 1.2 (commit 8b5eb81), and the files, targets and runs that it names are those of
that commit. Release 2.0 carries the change in its RTL and testbench and builds every level anew at 1.2 GHz, so the
patch, the ECO stage and their checks are not part of it.

The change
----------

Both rules are stated in *Gwyniad-UPF interface*.

#. An uplink tunnel packet must carry UL PDU session information: the PDU type, bits 7:4 of header byte 41, must be 1
   (3GPP TS 38.415, PDU session user plane protocol, the UL PDU SESSION INFORMATION format). Any other type
   makes the packet unparsed (reason 2, punted). Bits 3:0 stay free. In the RTL, ``uplink`` in ``hp_parse`` takes
   one more term.
#. An uplink packet whose outer destination is not a local address (reason 3) is dropped: ``drop`` set, ``punt``
   clear, and the packet sent unedited like every dropped packet. In the RTL, reason 3 moves from the punt set to the
   drop set of the output descriptor in ``hp_edit``.

No other packet, answer, lookup, counter, meter, latency or order changes. A type other than 1 clears ``uplink``
before the hash, the key, the lookup flag and the reason are formed from it, so such a packet takes the path of any
other unparsed packet. Reason 3 packets are never edited in release 1.1 either, so only the two descriptor bits
change.

Logic that changes
------------------

The patch joins the gates that release 1.1's synthesis made, found in the routed database by query. The names below
are those of release 1.1's netlist. The ECO script finds each one from the registers it feeds and stops if a gate
is not of the kind named here.

``uplink``
   The slot record's ``uplink`` bit (``u_parse.parsed[259]``) is an inverter of ``~uplink``. ``~uplink`` is an OR of
   two terms, and is built three times for drive (the OR2 before that inverter, a clone, and an OR3 with another
   condition). All three read both terms and nothing else reads either, so a change to one term reaches every use
   of ``uplink``. The term that a NAND3 (``remap5440``) drives gets ``pdu_ok`` on the input with the most setup
   slack (``C``, fed by ``_13523_``).

``pdu_ok``
   Bits 183 to 180 of ``u_input.beat0`` hold bits 7:4 of byte 41. Each flop gives the bit inverted at ``QN`` and an
   inverter after it gives it true, so ``pdu_ok = ~b7 & ~b6 & ~b5 & b4`` needs no inverter of its own.

punt and drop
   ``hout_desc[62]`` (punt) loads ``load & punt & punt | q & ~load`` through an AO32 whose ``A2`` and ``A3`` both
   take ``punt = (r1 | r0) ^ r2``. ``hout_desc[61]`` (drop) loads through an AO21 from
   ``AND4(r2, r1 | r0, ~(r1 & r0), load)``. The reason bits ``r2:r0`` come from the result queue.

Gates of the patch
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - new net
     - spare
     - function and loads
   * - ``eco_pdu_type_high``
     - NAND2
     - ``~(QN183 & QN182)``
   * - ``eco_pdu_type_low``
     - NAND2
     - ``~(QN181 & b180)``
   * - ``eco_pdu_ok``
     - NOR2
     - ``pdu_ok``
   * - ``eco_uplink_term_n``
     - NAND2
     - ``~(_13523_ & pdu_ok)``
   * - ``eco_uplink_term``
     - INV
     - ``_13523_ & pdu_ok``, to ``remap5440/C`` in place of ``_13523_``
   * - ``eco_reason2_n``
     - INV
     - ``~r2``
   * - ``eco_reason_xnor``
     - NAND2
     - ``~((r1 | r0) & ~(r1 & r0))``, that is ``~(r1 ^ r0)``
   * - ``eco_drop``
     - OAI22
     - ``~((~r2 | ~(r1 ^ r0)) & (r2 | ~(r1 & r0)))``, reasons 3, 5 and 6, to ``A``, ``B`` and ``C`` of the AND4 in
       place of ``r2``, ``r1 | r0`` and ``~(r1 & r0)``
   * - ``eco_no_local``
     - NOR2
     - ``~(~(r1 & r0) | r2)``, reason 3
   * - ``eco_no_local_n``
     - INV
     - ``~(reason == 3)``, to ``A3`` of the punt AO32 in place of ``punt``

Punt then loads ``punt & ~(reason == 3)``, reasons 1, 2 and 4, and drop loads reasons 3, 5 and 6. The old ``punt``
net keeps ``A2``. The ten gates are RVT, as the spare mix was chosen for.

Spares
------

Each group of gates is taken from the spare cluster nearest the centre of the cells it joins that has the gates free
and keeps the spares' reach: with the group's gates taken, every row point within 15 um of them must still lie within
15 um of a free spare of each kind taken, by the measure of the target check (Manhattan distance, sampled each micron
along each row's middle line). ``pdu_ok`` settles about 350 ps into the cycle and can travel, so its three gates sit
beside the four type flops. The term of ``~uplink`` lies on a path with about 130 ps of slack, so its two gates sit
beside the NAND3 and the AND3 before it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - cluster
     - distance
     - gates and the cells they join
   * - ``grid6_7``
     - 8.7 um
     - 2 NAND2, 1 NOR2; the four type flops
   * - ``grid5_2``
     - 6.7 um
     - 1 NAND2, 1 INV; ``remap5440`` and ``_26760_``
   * - ``output1``
     - 15.7 um
     - 2 INV, 1 NAND2, 1 NOR2, 1 OAI22; the two descriptor flops, their AO32 and AND4, the XOR

The nearest cluster to the output logic, ``grid0_4`` (4.4 um), lies on the bottom row of clusters, and taking its two
inverters and its OAI22 would leave a row 18.1 um from a free spare of those kinds. The reason bits have over 400 ps to
spare, so the next cluster serves. The hand-off's spare list marks the ten gates as used, and the target check counts
the spares left and their reach without them.

The plan reached this choice in three runs. Run 13 took one cluster for all five parse gates, at the centre of the
flops and the NAND3, which lie 45 um apart. The inverter then drove 10.7 fF back to the NAND3 with a 166 ps slew, and
the path from ``u_input.beat0[187]`` through ``_13523_`` to ``u_parse.parsed[252]`` missed setup by 19.7 ps. Run 14
split the parse gates as above and met timing, but took the output gates from ``grid0_4``, and the target check then
found rows 17.7 um from a free inverter and 17.9 um from a free OAI22. Run 15 is the ECO as planned here.

Nets rerouted
-------------

24 nets change: the 10 new ones, the 8 that gain a load (the three ``QN`` nets and the true bit 180, ``_13523_``,
``r2``, ``r1 | r0`` and ``~(r1 & r0)``), the old ``punt``, which loses ``A3``, and the five tie nets of the three
clusters, which lose the inputs of the used spares. The router is given only these, and sign-off's frozen check
bounds the count at 24 (goal ``nets_rerouted``). No cell is added, removed, moved or resized, and fill is unchanged.

Timing
------

Release 1.1's figures come from its routed database with its extracted wires, both corners in one session, as the ECO
stage reads them. The stage prints the same pins again on the new wires, and the figures after the ECO are run 15's.
The slack at ``remap5440/C`` is the worst of the paths through both inputs of the new NAND2, so it covers the path
from the type flops through ``eco_pdu_ok`` as well.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - pin
     - setup, release 1.1 (ps)
     - setup, ECO (ps)
     - hold, release 1.1 (ps)
     - hold, ECO (ps)
   * - ``remap5440/C``
     - 129.7
     - 75.3
     - 134.9
     - 145.8
   * - AND4 ``A``, ``B``, ``C``
     - 443.4, 471.8, 498.9
     - 286.7, 287.7, 289.2
     - 77.5, 65.8, 60.6
     - 85.2, 86.1, 86.7
   * - AO32 ``A3``
     - 429.8
     - 367.4
     - 71.1
     - 95.5
   * - level, worst
     - 36.2
     - 36.2
     - 12.2
     - 12.2

The parse term loses 54 ps to a NAND2, an inverter and their wires. The ``load`` path, which sets drop's slack of
73.9 ps, is not touched. Sign-off times the level again at every corner and in both modes.

The stage times every moved pin and the whole level on the extracted new wires, and stops on any setup or hold miss,
writing the database beside its report for inspection. Sign-off then judges slew, capacitance and DRC. Run 15 has no
miss of any kind, so the stage mends none. A miss would be mended in metal in the change script: a setup or slew miss
by a spare buffer or inverter pair in series or by a nearer cluster, a hold miss by a spare buffer, and a DRC by
routing the changed nets again. ASAP7's technology LEF has no antenna rules. Any change of the goals would go into the
``[frozen]`` table with its reason. If a changed path
missed timing with spares and metal alone after three attempts, each recorded in the run record, the change would be
made as an all-layer ECO on the same database instead.

Checks
------

* The equivalence checker proves the ECO's netlist equal to the patched RTL (``make eco-eq``), and finds a copy with
  one ECO wire on the wrong net (``tests/cases/eco_miswired.txt``) unequal to it (``make eco-eq-case``). Only its
  answer that the two differ passes that case, never an undecided one.
* Sign-off runs ``hdr_pipe`` after the ECO (``signoff/hdr_pipe_eco.toml``) and the top with it
  (``signoff/upf_slice_eco.toml``). Each includes its level's locked limits and has a ``[frozen]`` table against
  release 1.1's layout with the goals above. ``rule_bank`` keeps its configuration.
* The patched testbench sends every PDU type from 0 to 15 and type 1 with each of bits 3:0 set in mid-traffic,
  non-local uplink packets among hits, two of them also of type 2, and a non-local packet as the first header after
  a reset, and checks each against its own expected outcome. ``make eco-mutants`` plants faults in the changed RTL,
  and release 1.1's RTL under the patched testbench, and each must fail a run.
* The released design's tree, ``build/eco``, holds ``rule_bank`` as built, ``hdr_pipe`` after the ECO and the top's
  layout with the new ``hdr_pipe`` GDS. The project's checks run on it with its netlists and parasitics:
  ``make release-check-netlist`` (the scan shift of every chain at each level, the four-state reset check and the
  lookup latency of every bank as candidate A and B), ``make release-flat-timing`` (setup and hold across the levels
  in both modes at SS and FF, and every partition port's share) and ``make release-check-targets`` (the targets
  of the plan, the spares with their reach, and the drop split).
* ``make handoff`` writes the released design's views to ``build/eco/handoff``: the netlist, SPEF, GDS, timing views
  and constraints of ``hdr_pipe`` from the ECO's database, the top's GDS with it, the flat netlist, and the spare lists
  with the used spares marked. The LEF of ``hdr_pipe`` comes out unchanged.
