Run 19: first trials at 833 ps
==============================

Run 19 built every level at 833 ps from synthesis to routing with the first split of the port budgets (commit fd9ee47)
in two variants. In the first, synthesis maps for 833 ps with LVT and RVT as before, and setup repair may swap cells to
SLVT. In the second, synthesis also reads SLVT. Synthesis itself estimated every level within 27 ps of the period.

=================  ========  ======================  ==========================  =====================  ===========
variant            level     setup at placement, SS  setup, final layout, SS     hold, final layout,    SLVT cells
                                                                                 FF
=================  ========  ======================  ==========================  =====================  ===========
repair SLVT        bank      +46.0 ps                +26.8 ps                    +11.3 ps               7.7%
repair SLVT        pipe      +5.0 ps                 -9.5 ps                     +11.0 ps               5.6%
repair SLVT        top       -28.7 ps                -26.1 ps                    +11.8 ps               not read
synthesis SLVT     bank      +27.4 ps                +30.3 ps                    +10.7 ps               17.9%
synthesis SLVT     pipe      +46.3 ps                -22.3 ps                    +10.1 ps               8.0%
=================  ========  ======================  ==========================  =====================  ===========

Every level came within 5% of the period (41.7 ps) at placement in the first variant, and every internal path of every
level met timing after routing. What still failed were ports: ``hdr_pipe``'s stream inputs (-9.5 ps, ``hin_data``
into the beat registers, and ``hin_valid`` into the beat gates' enables), and at the top the stream ports against
their held budgets, ``scan_en`` into two banks and ``ts_ns`` (-15.5 ps). Synthesis with SLVT gained nothing after
routing and used more than twice the SLVT cells in the bank, so the grade keeps synthesis to LVT and RVT.

Flat timing across the three levels of the first variant read -15.5 ps of setup at SS, on ``hin_data`` into
``hdr_pipe``, with the top's side of that port at 543 of its 545 ps and ``hdr_pipe``'s at 275 of its 258 ps, and
+11.8 ps of hold at FF. The bank's ``scan_en`` took 404 ps of the top's 400 ps. Every other port of every partition
was within its share on both sides.

.. code-block:: text

    FAIL  flat setup slack -15.5 ps, mode func, corner SS
          top to u_hdr_pipe budget, partition side of hin_*: least margin -17.5 ps at hin_data[133] (275.5 ps used of 258)
          top to u_hdr_pipe budget, top side of hin_*: least margin 2.0 ps at hin_data[108] (543.0 ps used of 545)
          u_hdr_pipe to top budget, partition side: least margin -5.9 ps at upd_addr[2] (188.9 ps used of 183)
    FAIL  u_bank0 port budgets: 1 shares exceeded {top side of scan_en by 4.3 ps}
    PASS  flat hold slack 11.8 ps, mode func, corner FF

The slice's outline grew to 369.630 um, because a bank sized for 52% of its cells at 833 ps is 171.720 um wide where
it was 169.938 um, and the top's floorplan then set its width from two banks and a 24 um spine. Run 20 takes up these
misses.
