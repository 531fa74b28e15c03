Run 14: the ECO with its parse gates split
==========================================

The second run took ``pdu_ok``'s three gates from ``grid6_7``, 8.7 um from the four type flops, and the term's NAND2
and inverter from ``grid5_2``, 6.7 um from ``remap5440`` and the AND3 before it. The output gates stayed in
``grid0_4``, 4.4 um from the descriptor registers.

=======================  ===================  ==============  ===================  =============
pin                      setup, release 1.1   setup, ECO      hold, release 1.1    hold, ECO
=======================  ===================  ==============  ===================  =============
``remap5440/C``          129.7 ps             75.3 ps         134.9 ps             145.8 ps
AND4 ``A`` to ``C``      443.4 to 498.9 ps    339.1 to        60.6 to 77.5 ps      69.2 to
                                              339.8 ps                             70.4 ps
AO32 ``A3``              429.8 ps             406.2 ps        71.1 ps              80.9 ps
level, worst             36.2 ps              36.2 ps         12.2 ps              12.2 ps
=======================  ===================  ==============  ===================  =============

24 nets changed and no cell, and the netlist proved equal to the patched RTL. Sign-off's frozen and goal checks passed
with 24 nets rerouted. The target check then failed the spares' reach: ``grid0_4`` lies on the bottom row of
clusters, and with its two inverters and its only OAI22 taken, rows near (97.3, 1.2) um were 17.7 um from a free
inverter and rows near (98.3, 1.2) um 17.9 um from a free OAI22, against the plan's 15 um. The stage now picks the
nearest cluster whose loss keeps every nearby row within the reach (run 15).
