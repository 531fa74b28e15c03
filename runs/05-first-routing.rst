First routing of every level
============================

Commit 91dcccd, ``make handoff``: placement, clock tree, routing, ECO when needed, GDS, abstracts and hand-off views
of all three levels, the top on its partitions' routed abstracts. Setup at SS, hold at FF, mode ``func`` (``shift``
has the same hold and far more setup slack), from the flow's own reports with extracted parasitics.

The bank's placement miss of run 04 (-84.4 ps) came from the order of the steps, not from the macro order. Global
placement put the AO32 that drives ``u_m``'s address in the channel between the action macros, which has no rows.
Setup repair sized it there against a short wire, and legalization then moved it 86 um into the logic band with the
wire left unbuffered. With legalization ahead of setup repair the bank placed at +70.0 ps (TNS 0) on the same
floorplan, and the meter macro's address then had 110 ps of slack at routed SS. The plan's macro order is kept.

The bank's density target fell from 0.65 to 0.45 and its halo below the macros rose from 2 to 4 um, which cleared the
overflow at the channel mouths (8 edges at placement, 1 to 5 after the tree, 0 after). Its memories' clock pins sit
at the top of 84 um macros, where clock slew reached 70 to 107 ps at TT against 60. Ten rows above the macro row now
hold the cells that drive them (28 ps). Back-to-back macros snapped to the site grid stood 20 nm apart and broke M4
spacing, so they now abut exactly, and ``hdr_pipe``'s stacked macros stand six tracks apart.

=============  ======  ==============  ==============  ==========  ============  ============  =======
level          stage   setup WNS (ps)  hold WNS (ps)   overflow    route DRC     utilization   cells
=============  ======  ==============  ==============  ==========  ============  ============  =======
``rule_bank``  placed  +59.8           -5.9 (no tree)  0                         27.5%         11,887
``rule_bank``  final   +41.5           +6.2            0           0             29.2%         13,241
``hdr_pipe``   placed  +75.3           -5.2 (no tree)  0                         59.0%         26,497
``hdr_pipe``   final   +68.9           +7.9            2           0             64.7%         33,417
``upf_slice``  placed  +98.6           +22.2           0                         2.4%          4,551
``upf_slice``  final   +54.1           +1.3            1           0             2.6%          5,110
=============  ======  ==============  ==============  ==========  ============  ============  =======

The partitions' trees have 22 ps (bank) and 27 ps (``hdr_pipe``) of skew at 243 to 266 ps and 208 to 235 ps of
insertion. At the top the partitions' clock pins are reached at about 160 ps, so that the top's own registers, at
430 to 457 ps, line up with the partitions' internal registers. Taking the memories off the tree and hanging them on
the nearest leaf afterwards, as tried first, overloaded leaves 50 to 90 um away and stopped hold repair at -61 ps
after 2,535 buffers. The memories stay on the tree, clocked at 253 ps.

Open after this run:

- single-track global-route overflow on 2 edges in ``hdr_pipe`` (M2, beside the south stream pins) and 1 at the top
  (M3, in the spine), with detailed routing clean
- the top's hold slack of +1.3 ps at FF on ``hin_data`` into ``hdr_pipe``, whose nets run from the top's pins without
  a repeater
- about 6,200 hold cells in ``hdr_pipe``
