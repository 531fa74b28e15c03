Run 15: the release 1.2 ECO of hdr_pipe
=======================================

Release 1.2 changes two rules of ``hdr_pipe`` (*Release 1.2 ECO plan*): an uplink packet needs PDU type 1 in byte 41,
and reason 3 is dropped instead of punted. The ECO stage read release 1.1's routed ``hdr_pipe`` (commit 75ea952, run
12's layout, rebuilt bit for bit), rewired ten spare gates and routed the changed nets again. This run used the stage
of commit 0138ff6 and the patch of commit e97909e; runs 13 and 14 were its first two attempts.

The patch
---------

``eco/release_1.2.patch`` changes two lines of logic in the RTL: ``uplink`` in ``hp_parse`` takes
``pdu_type_byte[7:4] == 4'd1``, and ``hp_edit`` moves ``REASON_NO_LOCAL`` from the punt set to the drop set. The rest
of the patch is the reference model and the testbench. ``make eco-source`` applies it to a copy of release 1.1's
``rtl/`` and ``tb/`` with no fuzz.

Spares used
-----------

From the stage's report (``reports/metal_eco.rpt``), places in um from the die's lower-left corner:

=========================  ===========  =========  ========  ======================
spare                      cell         x          y         drives
=========================  ===========  =========  ========  ======================
``spare_grid6_7_nand2_0``  NAND2x1      138.726    77.490    ``eco_pdu_type_high``
``spare_grid6_7_nand2_1``  NAND2x1      138.456    77.220    ``eco_pdu_type_low``
``spare_grid6_7_nor2_0``   NOR2x1       139.104    77.220    ``eco_pdu_ok``
``spare_grid5_2_nand2_0``  NAND2x1      71.928     65.610    ``eco_uplink_term_n``
``spare_grid5_2_inv_0``    INVx1        72.252     65.610    ``eco_uplink_term``
``spare_output1_inv_0``    INVx1        111.834    4.590     ``eco_reason2_n``
``spare_output1_nand2_0``  NAND2x1      111.996    4.590     ``eco_reason_xnor``
``spare_output1_oai22_0``  OAI22x1      112.536    5.130     ``eco_drop``
``spare_output1_nor2_0``   NOR2x1       111.996    4.860     ``eco_no_local``
``spare_output1_inv_1``    INVx1        112.536    4.320     ``eco_no_local_n``
=========================  ===========  =========  ========  ======================

``grid6_7`` is 8.7 um from the centre of the four type flops, ``grid5_2`` 6.7 um from ``remap5440`` and ``_26760_``,
and ``output1`` 15.7 um from the descriptor flops and their muxes. ``grid0_4``, 4.4 um from them, was passed over
because taking its gates would leave a row 18.1 um from a free spare.

.. image:: 15/hdr_pipe_spares.png
   :width: 900
   :alt: hdr_pipe after the ECO with its spare cells, the ten used ones ringed in magenta

Rerouted nets
-------------

The 24 nets that the stage touched, and no other, differ between release 1.1's DEF and the ECO's. The components and
the special nets of the two DEFs are equal line for line.

- new: ``eco_pdu_type_high``, ``eco_pdu_type_low``, ``eco_pdu_ok``, ``eco_uplink_term_n``, ``eco_uplink_term``,
  ``eco_reason2_n``, ``eco_reason_xnor``, ``eco_drop``, ``eco_no_local``, ``eco_no_local_n``
- gaining or losing a pin: ``_00452_``, ``_00453_``, ``_00454_`` (``QN`` of type bits 5 to 7), ``_12328_`` (type bit
  4), ``_13523_``, ``net3156`` (reason bit 2), ``_16701_``, ``_16702_``, ``_16705_`` (release 1.1's punt)
- ties: ``spare_grid5_2_lo``, ``spare_grid6_7_hi``, ``spare_grid6_7_lo``, ``spare_output1_hi``, ``spare_output1_lo``

Timing of the changed paths
---------------------------

The stage's own figures, both corners in one session, before the change and on the extracted new wires:

.. code-block:: text

    pin                                   setup was  setup now   hold was   hold now
    remap5440/C                               129.7       75.3      134.9      145.8
    _29903_/A                                 443.4      286.7       77.5       85.2
    _29903_/B                                 471.8      287.7       65.8       86.1
    _29903_/C                                 498.9      289.2       60.6       86.7
    _29906_/A3                                429.8      367.4       71.1       95.5
    worst of the level                         36.2       36.2       12.2       12.2

The stage's timing of the final layout, one corner a session, gives +36.2 ps of setup at SS and +12.2 ps of hold at
FF in ``func``, as release 1.1's. The ECO's netlist proves equal to the patched RTL (``make eco-eq``).

Sign-off
--------

The whole sign-off of ``hdr_pipe`` after the ECO (``signoff/hdr_pipe_eco.toml``) ran on this build, with
``--record`` to write its figures into ``runs/signoff.csv``, and passed. Lines of its log:

.. code-block:: text

    PASS  coverage     3 of 3 items passed, 78 s
    PASS  bench        15 of 15 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  frozen       7 of 7 items passed, 176 s
    PASS  electrical   13 of 13 items passed, 184 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  rtl          6 of 6 items passed, 206 s
    PASS  routing      6 of 6 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 518 s
    PASS  drc          3 of 3 items passed, 521 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS hdr_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
figure                                 release 1.1         after the ECO
=====================================  ==================  ==================
setup WNS, ``func``, SS                +46.1 ps            +46.1 ps
hold WNS, ``func``, FF                 +12.0 ps            +12.0 ps
static IR drop, VDD                    0.75%               0.75%
clock skew                             25.3 ps             25.3 ps
power on the workload                  38.8 mW             38.8 mW
cells added, removed, resized, moved   (start)             0, 0, 0, 0
nets rerouted                          (start)             24, bound 24
synthesized cells (reference)          24,151              24,230, patched RTL
placed cells                           30,895              30,895
=====================================  ==================  ==================

The top's sign-off with this ``hdr_pipe`` (``signoff/upf_slice_eco.toml``) first failed its frozen check with "frozen.start
is the final layout itself", since the top's layout is release 1.1's. Every other check of that run passed, with
+79.0 ps of setup at SS and +14.6 ps of hold at FF, as release 1.1's top, and its figures were recorded. The top's
``[frozen]`` table now compares its ports, netlist, clock tree and logic with release 1.1's routed netlist (no cell
added, removed or resized), and the release run (run 16) signs off the top whole.

Not run here: the project's own checks on this build were run one by one while the stage was settled (the netlist
checks, flat timing and the target checks all passed); the release run runs them together.
