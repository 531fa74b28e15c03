Run 18: release 1.2 timed at 833 ps
===================================

Run 18 times release 1.2's routed levels (the layouts of run 17, commit 8b5eb81) at 833 ps, report only. Only the
period of each level's ``func`` constraints changed, from 1000 to 833 ps; the port budgets kept their 1.0 GHz split.
``scripts/timing_classes.tcl`` lists every endpoint with negative setup slack at SS with the start, the end and the
cell and wire delay of its worst path, and ``scripts/timing_classes.py`` groups them by the unit and kind of start and
end (``make timing-classes-LEVEL`` on a level's final layout).

=============  ==================  =============  ============  ==========
level          failing endpoints   setup WNS, SS  TNS           hold, FF
=============  ==================  =============  ============  ==========
``rule_bank``  781                 -126.5 ps      -36,788 ps    +38.5 ps
``hdr_pipe``   4,128               -130.8 ps      -146,120 ps   +36.2 ps
``upf_slice``  1,385               -167.9 ps      -170,469 ps   +42.4 ps
=============  ==================  =============  ============  ==========

The worst groups of each level:

.. code-block:: text

    rule_bank
      -126.5    237  register u_update -> register u_update   22 cells, 775.3 ps of cells, 3.9 ps of wire
      -123.0    128  register rsp_data -> port rsp_data        2 cells, 127.6, 11.8
       -85.5    117  register u_lookup -> register rsp_data    17 cells, 740.8, 19.7
       -44.8      8  macro u_m -> register u_update            12 cells, 539.2, 5.0
    hdr_pipe
      -130.8    804  register u_back -> register u_back        22 cells, 755.6, 2.2  (u_resolve into u_result.outer_sum)
      -125.4    583  port hout_ready -> register u_back        7 cells, 296.8, 16.1
       -99.4      8  port hin_valid -> register u_input        2 cells, 89.4, 5.9    (the beat gates' enables)
       -71.0      4  register u_back -> macro u_dly2           12 cells, 644.5, 14.8 (queue pointer into the address)
       -63.2     11  register u_input -> register u_parse      11 cells, 651.0, 15.0
    upf_slice
      -167.9      1  port hout_ready -> macro u_hdr_pipe       1 cell, 19.7, 0.3
      -160.6    512  port hin_data -> macro u_hdr_pipe         1 cell, 21.1, 0.8
      -127.4      1  port scan_en -> macro u_hdr_pipe          4 cells, 121.5, 14.4
       -69.7     18  port ts_ns -> register ts_q               4 cells, 214.9, 13.4
       -63.3     31  macro u_bank0 -> register u_return        10 cells, 478.3, 12.7

By class:

=================================  ===================================  ===========  ===============================
class                              endpoints                            worst (ps)   what fixed it (run)
=================================  ===================================  ===========  ===============================
meter loop                         bank 239                             -126.5       synthesis at 833 ps (19)
lookup and compare                 bank 131                             -85.5        synthesis at 833 ps (19)
SRAM read into logic, and address  bank 17, ``hdr_pipe`` 14             -71.0        synthesis at 833 ps (19)
header parse and edit              ``hdr_pipe`` 816                     -130.8       synthesis at 833 ps (19)
crossbar and partition boundaries  top 120                              -63.3        synthesis at 833 ps, budgets
                                                                                     (19, 20)
input and output ports             bank 390, ``hdr_pipe`` 3,298,        -167.9       budgets, the beat gates' enable,
                                   top 1,265                                         ``hdr_pipe``'s clock at the top
                                                                                     (19, 20)
hold at FF                         none                                 +36.2
=================================  ===================================  ===========  ===============================

Every internal path was mapped by synthesis for 1000 ps with LVT and RVT. The longest, the bank's meter loop and the
edit stage's checksum, are 22 cells deep and miss by 16% of their delay, which a netlist mapped for 833 ps can give
back. The ports miss by their 1.0 GHz budgets, which gave each partition 370 ps of a 1000 ps period and now leave it
203 ps. Two port paths have a cause of their own: ``hin_valid`` enters the beat registers' clock gates, which are
clocked near the tree's root, and ``ts_ns`` keeps its 550 ps input delay in a shorter period. No path needed a change
of latency in cycles.
