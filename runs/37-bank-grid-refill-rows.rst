Run 37: the bank's grid over the written refill's product rows
===============================================================

Release 2.3's bank missed the project's estimate of its static drop with every cell at the timer's default activity
(``make ir-default-activity``): 1.50% on VDD and 1.53% on VSS against the bank's 1% share. This run found where the
drop arises and rebuilt the bank's grid over the rows that cause it. The script, its activity, its memory figures and
its share are those of release 2.3. Builds are of commit 2c1e5c2 with the changes named, four threads.

Cause
-----

``make ir-split`` (commit 2691cd9) writes both rails' grids as decks from the estimate, solves them in ngspice and
follows the drop from the M6 pins down to the worst cell pin. The solved decks give the estimate's worst drops to the
hundredth of a millivolt. On release 2.3's bank the worst pin is ``remap2569``, an SLVT XOR2x2 of the written
product, which draws 0.166 mA at the default activity, 0.35 um from the pair of M5 straps at the west end of the
update column::

    VDD drop at the worst pin by step            release 2.3    release 2.4
      V5 and M5 along the strap                     2.982 mV       1.488 mV
      V4, M5 to M4                                  1.222          0.717
      V3, M4 to M3                                  1.798          1.055
      V2, M3 to M2                                  1.234          0.724
      M2 rail to the nearest V1                     0.177          0.789
      V1, M2 to M1                                  0.083          0.060
      M1 rail into the cell                         3.004          0.815
      total                                        10.500 mV      5.647 mV

M6 adds nothing, because the estimate feeds the bank at its M6 pins. Each via stack from M5 to M2 is already an
array (three V2 cuts, two V3, two V4) on the 18 nm rail, about 22 ohm in all, and each carries the rail's current to
the nearest pair of straps. At 5.4 um the rows between two pairs of the update column carry the current of whole runs
of product cells, so the strap, the stacks and the rails all drop several millivolts.

The product rows sit in the update and action columns. The current of each column, from ``ir_split`` and
``scripts/ir_columns.tcl`` (cells only; each memory adds its Liberty power and the limits' 3.0 mW at its pins):

======================  ===============  ==============  ==========  =============  ==========================
column (um)             default (mA)     workload (mA)   hot cells   M5 pairs       via stacks on VDD
                                                                     2.3 / 2.4      2.3 / 2.4
======================  ===============  ==============  ==========  =============  ==========================
update, 19.82 to 36.13  13.957 / 13.843  1.182 / 1.100   322 / 344   4 / 13         668 / 2,171
action, 73.66 to 82.30  9.651 / 9.704    1.087 / 1.027   330 / 347   3 / 7          501 / 1,169
key, 119.83 to 125.82   1.729 / 1.575    0.893 / 0.826   0 / 0       3 / 3          501 / 501
port, 163.35 to 170.26  2.376 / 2.366    1.068 / 1.027   0 / 0       3 / 3          501 / 501
======================  ===============  ==============  ==========  =============  ==========================

Hot cells have an output that toggles at least 4 times a cycle at the default activity; on the workload none does.
The cells draw 27.7 mA at the default activity and 4.2 mA on the workload, and the two product columns take 85% of
the first and 54% of the second. Sign-off's ``ir`` check on the workload reads 0.15%.

.. image:: 37/rule_bank_drop_vdd_2.3.png
   :width: 480
   :alt: VDD drop over release 2.3's bank at the default activity: white spots over the share in the update and action columns

.. image:: 37/rule_bank_drop_vdd_2.4.png
   :width: 480
   :alt: VDD drop over release 2.4's bank: no pin over the share

The maps (``ir_map.py``, 0.54 um a pixel, red at the 7 mV share, white over it) show four spots, two in each product
column, where 596 VDD pins and 629 VSS pins stand over the share in release 2.3, and none in release 2.4.

Attempts
--------

The column pitch of the M5 pairs may now be set a column at a time (commit 7a04bb4). Seven bank builds were made;
padding kept free sites beside each cell whose output toggles at least 4 times a cycle at the default activity (527
cells at the scan netlist, 3 sites a side), from global placement on.

=============================  ===============  ==========  ========  ========  ===========  ==========  =========
bank build                     M5 pitch over    padding     cells,    drop VDD  drop VSS     flow's      flow's
                               the product                  default                          setup, SS   hold, FF
=============================  ===============  ==========  ========  ========  ===========  ==========  =========
release 2.3                    5.4 um           none        19.40 mW  1.50%     1.53%        +11.5 ps    +38.4 ps
padding alone                  5.4 um           3 sites     23.13 mW  2.20%     1.91%        +21.3 ps    +16.3 ps
pairs at 2.7 um                2.7 um           none        21.70 mW  1.40%     1.23%        +24.4 ps    +10.6 ps
pairs at 2.7 um, padding       2.7 um           3 sites     21.03 mW  0.98%     0.87%        +23.6 ps    +14.6 ps
pairs at 1.8 um                1.8 um           none        21.96 mW  0.98%     1.06%        +28.6 ps    +12.6 ps
pairs at 1.8 um, padding       1.8 um           3 sites     22.48 mW  1.01%     1.04%        +7.1 ps     +14.4 ps
pairs at 1.35 um (kept)        1.35 um          none        19.24 mW  0.81%     0.83%        +16.9 ps    +13.1 ps
pairs at 1.08 um               1.08 um          none        22.44 mW  0.90%     0.95%        +12.2 ps    +15.1 ps
=============================  ===============  ==========  ========  ========  ===========  ==========  =========

The cells' power at the default activity moves from 19.2 to 23.1 mW between builds, because repair sizes the product's
gates differently and every femtofarad counts at 25 to 45 transitions a cycle. Padding spread the rows but lengthened
their wires, so the cells drew more and the drop rose at 5.4 um; with denser straps it changed little, and it was not
kept. At 1.35 um the drop falls on every step above the rail, and the worst pin lies where two pairs share its
current. No build overflowed global routing at placement or after the tree.

The kept bank (commit 7a04bb4) signed off whole with ``--record``: SIGNOFF PASS, 37.674 mW (release 2.3 37.856 mW,
limit 37.956 mW), setup +17.1 ps at SS, hold +11.5 ps at FF, skew 23.7 ps, its view's latency 230.4 ps at SS against
233.5 ps, the same outline (171.342 x 92.340 um) and synthesis (11,361 cells), ``ir`` 0.15% on the workload. Its
estimate at the default activity reads 0.81% on VDD and 0.83% on VSS, at ``remap4518`` in the update column.

Not checked here: the bank's drop at SS and FF and any dynamic drop, as before. The estimate's spread between builds
(0.81% to 1.01% at 1.35 to 1.8 um) means that a later change to the product's sizing can take it back toward its
share.
