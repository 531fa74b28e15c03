Run 13: the ECO's parse gates in one cluster
============================================

The first run of the release 1.2 ECO stage took the five parse gates (``pdu_ok`` and the gated term of ``~uplink``)
from one spare cluster, the one nearest the centre of the four PDU type flops and the NAND3 that the term joins. The
output gates took the nearest cluster to the descriptor registers, ``grid0_4``. The stage ran on release 1.1's routed
``hdr_pipe`` with an earlier cluster choice of the script that commit 0138ff6 holds.

The flops sit near x = 143 um and the NAND3 (``remap5440``) near x = 64 um, so the centre lay 45 um from each, and
``grid5_5`` at 11.5 um from it was chosen. The spare inverter that drives ``remap5440/C`` then drove 10.7 fF back over
that distance:

.. code-block:: text

     1    9.6   86.8   80.4  613.9 ^ _26760_/Y (AND3x2_ASAP7_75t_R)
     1    0.8   21.7   30.4  644.3 v spare_grid5_5_nand2_2/Y (NAND2x1_ASAP7_75t_R)
     1   10.7  166.2   80.6  724.9 ^ spare_grid5_5_inv_0/Y (INVx1_ASAP7_75t_R)
     3    2.7   46.1   30.1  755.0 v remap5440/Y (NAND3x1_ASAP7_75t_L)
    ...
                            1147.5   data arrival time
                             -19.7   slack (VIOLATED)

The path runs from ``u_input.beat0[187]`` through ``_13523_`` to ``u_parse.parsed[252]`` at SS. The slack at
``remap5440/C`` fell from 129.7 ps in release 1.1 to -19.7 ps, and the stage stopped on the miss. The early ``pdu_ok`` can travel,
the late term cannot, so run 14 put the two groups in separate clusters, each beside the cells it joins.
