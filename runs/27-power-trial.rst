Run 27: trial of the power recoveries
=====================================

Run 27 built the partitions with the recoveries that the plan takes (see *Gwyniad-UPF plan*, Power): the bank's
memory clock gates at commit d3f6202, and the gated parse, request and configuration stages of ``hdr_pipe`` at commit
b01b0f3. Each level was placed with scan flip-flops, clock gates, OCV and uncertainty in, and its power estimated at
placement from the workload's activity on the placed netlist (``make power-estimate-LEVEL STAGE=placed``). The top
was placed against the new partitions' views with release 2.0's flow. Because the layout flow takes two to seven
minutes a partition, both partitions were then routed in the same build, and sign-off's power check
(``signoff run ... --only power``) read the routed layouts. A third change, gates at the beat registers, was tried in a
build of its own and left out.

Placement
---------

Setup at SS and power at TT at placement, against release 2.0's placed layouts (run 22) with the same script. The
placed estimates have no clock tree, and the memories' figures rest on their typical-only Liberty.

=============  ==================  ==================  =====================  =====================
level          setup, 2.0 (ps)     setup, run 27 (ps)  power, 2.0 (mW)        power, run 27 (mW)
=============  ==================  ==================  =====================  =====================
``rule_bank``  +16.8               +23.3               46.68                  34.31
``hdr_pipe``   +46.1               +48.5               43.57                  42.48
``upf_slice``  +22.4               +12.7               not measured           3.10
=============  ==================  ==================  =====================  =====================

Every level met setup at placement, against the 41.65 ps (5% of the period) that a placed level may miss by. The top's
figure is its own cells' only.

Routed partitions
-----------------

=============  ======================  ======================  ==========================  ==========================
level          power, 2.0 (mW)         power, run 27 (mW)      flow's setup SS / hold FF   flow's setup / hold, 2.0
=============  ======================  ======================  ==========================  ==========================
``rule_bank``  49.566                  37.962                  +21.4 / +9.0 ps             +12.6 / +15.1 ps
``hdr_pipe``   47.351                  45.669                  +6.9 / +7.0 ps              +0.1 / +10.8 ps
=============  ======================  ======================  ==========================  ==========================

The power figures are sign-off's power check on the routed layouts. The bank saves 11.60 mW, against the 10.90 mW
that run 25 expected from the memories' clock pins alone, because the gated memories also hold their read ports still
in cycles without an access. ``hdr_pipe`` saves 1.68 mW against 1.30 mW expected, the rest being the leaf buffers
under the new gates. Whole sign-off runs of both partitions passed every check but the record check, which still
held release 2.0's power: the bank with setup +27.6 ps and hold +10.2 ps, ``hdr_pipe`` with setup +11.3 ps and hold
+6.3 ps.

In the routed bank the tree builder balanced each macro's clock pin with the registers, below a gate clocked about
73 ps earlier:

==========================  ============  ============
clock arrival at SS (ps)    gate          macro pin
==========================  ============  ============
``u_k0``, ``u_k1``          196.8, 197.5  269.1, 270.1
``u_t``                     203.6         276.1
``u_a0``, ``u_a1``          193.8, 203.7  268.0, 278.0
``u_c``, ``u_m``            195.2, 195.0  270.9, 267.3
registers (2,485)                         264.7 to 282.0, mean 275.6
==========================  ============  ============

Global route after the tree left 2 tracks over on M6 at the bank's A1 macro (84.4, 8.0 um), where release 2.0's
bank had none. The floorplan check now reads that route too, and fails on it.

Each bank instance
------------------

Sign-off counts each bank with one bank's run. ``make power-banks`` estimated the four instances at TT, each from its
own activity on the routed bank of this run:

============  ========
instance      mW
============  ========
``u_bank0``   35.175
``u_bank1``   38.863
``u_bank2``   36.518
``u_bank3``   37.480
sum           148.036
============  ========

The sum is 7.3 mW (5.2%) above four copies of ``u_bank0``, the instance whose activity the estimate shares with the
bank's sign-off run. Scaled by that ratio, the slice would draw about 7 mW more than sign-off's figure.

Beat register gates
-------------------

The beat registers of ``hp_input`` were split into eight groups of 64 bits a beat, each behind a gate of its own
opened by ``take0`` or ``take1`` (``hin_valid`` with ready), with the descriptor and the row in the first group. The
gates were clocked 86 to 113 ps at SS, 80 to 110 ps before their registers, and ``hin_valid`` reached their enables
with 7.9 to 17.5 ps to spare. The registers below them came at about 196 ps, 40 ps ahead of the mean arrival from
which the stream inputs' budgets count, so hold repair padded the stream inputs, and the flow's final report missed
setup by 1.9 ps (``hin_data[474]`` into ``u_input.g_beat[7].data0[26]``, through two HB1 and the port buffer).
Global route after the tree left 2 tracks over. The change was left out, and the plan gives the reason.

Not measured here: the top's routed layout with the new partitions, flat timing, and the partitions' sign-off with
the refill product and outer sum of run 28.
