Run 25: power breakdown of release 2.0
======================================

Release 2.0 is signed off at 249.5 mW at TT on the sustained workload: four banks at 49.57 mW, ``hdr_pipe`` at
47.35 mW and 3.92 mW in the top's own cells. Run 25 splits that figure by unit and by category, so that the next
release can recover power where it arises. It changes no design file and builds nothing. It reads the sign-off
outputs of run 22 (commit ede84b9), whose layouts run 24 rebuilt bit for bit at commit a9094d0, as release 2.0's build
keeps them, with ``scripts/power_breakdown.py`` at commit 29dfb03:

.. code-block:: text

    make power-breakdown SIGNOFF_DIR=<release 2.0's build>/signoff

Method
------

Every instance in the sign-off's ``power/instances.tsv`` is placed in one category and one unit. Registers, clock
gates and memories take the unit of their RTL instance name. Clock buffers are shared among the units of the clock
pins below them. Each gate and inserted buffer takes the units of the registers, memory pins and ports that it drives,
through any further logic, in equal parts per load. Flow cells are recognised by the names that the flow's steps give
them (``clkbuf_*`` from the tree, ``hold*``, ``rebuffer*``, ``load_slew*`` and ``wire*`` from repair, ``input*`` and
``port_buffer*`` at the ports, ``timestamp_delay*``, ``pipe_clock_delay*``, ``scan_end_*``, ``spare_*``, and the
filler, tap and end cap cells), and an instance of any other name fails the script.

A register's clock pin power is the internal energy of its ``CLK`` pin in the TT Liberty at 20 ps of input slew, each
``when`` group weighted by the probability of its condition from the pin duties, times the pin's toggle rate in
``activity.tcl``. The rest of the register's power is counted as its data power. On the registers whose data pins never
toggle, whose internal power is the clock pin's alone, this gives 0.1181 mW against 0.1184 mW in the bank, 0.2120 mW
against 0.2120 mW in ``hdr_pipe`` and 0.0218 mW against 0.0219 mW at the top. Between 5 and 40 ps of slew the
energy of ``SDFHx1`` changes by less than 3%. A memory's clock pin energy is 1.345 pJ an edge in both macros'
Liberty, with no ``when``, so each memory draws 3.225 mW at its clock pin in every cycle, accessed or not.

Each level's total agrees with its ``report.json`` to 0.001 mW: ``instances.tsv`` equals internal, switching and
leakage power, and the locked 3.0 mW a memory (``power.macro_mw``) makes up the rest of ``power_mw``. The clock tree
equals the report's clock power at every level.

Where the power goes
--------------------

The slice column is four banks, ``hdr_pipe`` and the top's own cells.

=============================  ===========  ===========  ===========  ===========
category (mW)                  rule_bank    hdr_pipe     top's own    slice
=============================  ===========  ===========  ===========  ===========
clock tree                     1.145        3.336        0.674        8.590
register clock pins            1.006        5.609        0.553        10.186
register data                  0.512        4.015        0.336        6.399
combinational                  1.134        3.597        0.452        8.585
memory clock pins              22.578       12.902       0            103.214
memory, rest of Liberty        1.519        1.921        0            7.997
memory, locked 3.0 mW          21.000       12.000       0            96.000
repair, hold and port buffers  0.636        3.861        1.887        8.292
spares, fill and tap           0.037        0.110        0.015        0.273
total                          49.566       47.351       3.917        249.530
=============================  ===========  ===========  ===========  ===========

The 32 memories draw 207.2 mW, 83% of the slice: 103.2 mW at their clock pins, 96.0 mW locked and 8.0 mW of the
rest of their Liberty. The logic of all three levels draws the remaining 42.3 mW, of which the clock tree and the
register clock pins take 18.8 mW.

Per unit
--------

Columns are the categories of the first table in its order: clock tree, register clock pins, register data,
combinational, memory clock pins, memory rest, memory locked, inserted buffers, spares.

=====================================  =====  =====  =====  =====  ======  =====  ======  =====  =====  ======
``rule_bank`` (mW)                     tree   clock  data   logic  memclk  mem    locked  buf    spare  total
=====================================  =====  =====  =====  =====  ======  =====  ======  =====  =====  ======
lookup and compare                     0.311  0.216  0.199  0.249  16.127  1.172  15.000  0.242  0      33.517
update and refill                      0.410  0.495  0.199  0.654  6.451   0.347  6.000   0.193  0      14.749
sweep                                  0.060  0.057  0.016  0.014  0       0      0       0.008  0      0.154
request/response registers and clear   0.272  0.238  0.098  0.217  0       0      0       0.191  0      1.015
no unit                                0.092  0      0      0      0       0      0       0.002  0.037  0.130
=====================================  =====  =====  =====  =====  ======  =====  ======  =====  =====  ======

=====================================  =====  =====  =====  =====  ======  =====  ======  =====  =====  ======
``hdr_pipe`` (mW)                      tree   clock  data   logic  memclk  mem    locked  buf    spare  total
=====================================  =====  =====  =====  =====  ======  =====  ======  =====  =====  ======
parse                                  0.229  0.488  0.153  0.186  0       0      0       0.062  0      1.119
edit                                   0.501  0.681  0.967  0.231  12.902  1.921  12.000  0.598  0      29.802
hash and request                       0.670  1.388  0.364  0.156  0       0      0       0.005  0      2.583
result queue                           0.349  0.319  0.559  0.412  0       0      0       0.220  0      1.859
resolve/result                         0.513  0.868  0.610  0.318  0       0      0       0.128  0      2.437
input/output                           0.851  1.531  1.363  2.275  0       0      0       2.834  0      8.854
registers (configuration)              0.144  0.333  0      0.019  0       0      0       0      0      0.496
no unit                                0.078  0      0      0      0       0      0       0.013  0.110  0.201
=====================================  =====  =====  =====  =====  ======  =====  ======  =====  =====  ======

=====================================  =====  =====  =====  =====  =====  ======  =======
top's own cells (mW)                   tree   clock  data   logic  buf    spare   total
=====================================  =====  =====  =====  =====  =====  ======  =======
crossbar and arbiters                  0.298  0.461  0.335  0.448  0.738  0       2.280
configuration                          0.030  0.012  0      0.004  0.002  0       0.048
reset                                  0.044  0.013  0      0      0.001  0       0.058
timestamp                              0.145  0.067  0      0      0.001  0       0.214
tree to the partitions' clock pins     0.082  0      0      0      0      0       0.082
no unit                                0.075  0      0      0      1.145  0.015   1.234
=====================================  =====  =====  =====  =====  =====  ======  =======

The delay memories of ``hdr_pipe`` are counted with the edit unit, which reads them. The hash has no registers of its
own, so its gates are counted with the parse registers that they feed. The slot phase and the reset registers of
``hdr_pipe`` are counted with input/output. Mapped to no unit are the spares, fill and tap cells, the clock buffers
above spare flops (13.4 buffers' worth in a bank, 6.9 in ``hdr_pipe``, 7.3 at the top), the scan chain ends, and at
the top 1,158 port buffers (1.139 mW) between the header stream pins of the slice and ``hdr_pipe``, which belong to
none of the top's units. Each level's file lists them by kind.

Registers and clock gates
-------------------------

=====================================  =========  ===========  =============  ==================
unit                                   registers  clock pins   behind a gate  enable without gate
=====================================  =========  ===========  =============  ==================
``rule_bank`` lookup and compare       704        0.216 mW     98.1%          0
``rule_bank`` update and refill        1,318      0.495 mW     98.6%          0
``rule_bank`` sweep                    97         0.057 mW     24.2%          30 (0.042 mW)
``rule_bank`` request/response, clear  341        0.238 mW     50.1%          35 (0.049 mW)
``hdr_pipe`` parse                     362        0.488 mW     0%             0
``hdr_pipe`` edit                      2,064      0.681 mW     96.9%          12 (0.016 mW)
``hdr_pipe`` hash and request          1,014      1.388 mW     0%             0
``hdr_pipe`` result queue              4,041      0.319 mW     91.0%          16 (0.021 mW)
``hdr_pipe`` resolve/result            1,518      0.868 mW     92.2%          46 (0.063 mW)
``hdr_pipe`` input/output              1,683      1.531 mW     45.5%          590 (0.814 mW)
``hdr_pipe`` registers                 230        0.333 mW     0%             229 (0.332 mW)
top crossbar and arbiters              883        0.461 mW     97.4%          0
top configuration                      8          0.012 mW     0%             0
top reset                              9          0.013 mW     0%             0
top timestamp                          48         0.067 mW     0%             0
=====================================  =========  ===========  =============  ==================

A register has a load enable when synthesis named it as one (``$_DFFE_``), and the share behind a gate is taken by
clock pin power. The open duty of a gate is the toggle rate of its ``GCLK`` over that of its ``CLK``, which equals the
duty of its enable on this workload at every gate.

==============================================  =====  =========  =========  ===========
gates                                           count  registers  open duty  clock pins
==============================================  =====  =========  =========  ===========
``rule_bank`` request and response              2      256        0.339      0.119 mW
``rule_bank`` lookup rows, lookup stage 1       3      701        0.218 to   0.212 mW
                                                                  0.227
``rule_bank`` update stages 1 to 4, result      5      1,313      0.265      0.488 mW
``rule_bank`` sweep held                        1      66         0.154      0.014 mW
``hdr_pipe`` ``u_input.u_beat0_gate``           1      561        0.490      0.366 mW
``hdr_pipe`` ``u_input.u_beat1_gate``           1      518        0.485      0.332 mW
``hdr_pipe`` edit windows                       4      2,048      0.243      0.660 mW
``hdr_pipe`` queue entries                      48     3,584      0.030      0.144 mW
``hdr_pipe`` queue issued                       2      436        0.243      0.144 mW
``hdr_pipe`` resolve and result                 12     1,244      0.430 to   0.799 mW
                                                                  0.485
``hdr_pipe`` resolve local addresses            7      224        0.001      0.000 mW
top arbiters                                    4      580        0.302 to   0.263 mW
                                                                  0.349
top return                                      2      294        0.431 to   0.186 mW
                                                                  0.485
==============================================  =====  =========  =========  ===========

Every memory is clocked in all 13,914 cycles of the workload. Accessed cycles are those with ``ce_in`` high.

=====================================  ========  =============  ==================
memory                                 accessed  clock pins     clock pins without
                                                                an access
=====================================  ========  =============  ==================
``rule_bank`` ``u_k0``, ``u_k1``       43.8%     3.225 mW each  1.813 mW each
``rule_bank`` ``u_t``                  46.0%     3.225 mW       1.741 mW
``rule_bank`` ``u_c``, ``u_m``         55.0%     3.225 mW each  1.451 mW each
``rule_bank`` ``u_a0``, ``u_a1``       59.2%     3.225 mW each  1.317 mW each
``hdr_pipe`` ``u_dly0`` to ``u_dly3``  97.0%     3.225 mW each  0.095 mW each
=====================================  ========  =============  ==================

Causes and savings
------------------

The memories' clock pins are the largest cause. The banks' seven memories are clocked in every cycle and accessed in
44% to 59% of them, so gating each memory's clock with its chip enable saves 10.90 mW a bank and 43.6 mW in the
slice. Note that this saving follows from the macro's Liberty, which charges the clock pin on every edge, and a real
SRAM may draw far less in a cycle without an access. The delay memories of ``hdr_pipe`` are accessed in 97% of
cycles, so gating them saves only 0.38 mW. The locked 96.0 mW cannot be reduced by a design change.

==  ==============================================================================  ================
#   cause                                                                           saving, slice
==  ==============================================================================  ================
1   bank memories clocked in cycles without an access (28 memories)                 43.6 mW
2   parse and request registers of ``hdr_pipe`` (1,376, no gate) clocked in every   0.97 mW
    cycle, while a header enters in 48.5% of cycles
3   registers with a load enable and no gate: ``u_regs.local_addr_q`` (224,         0.33 mW, at most
    written once in the workload), and up to 0.46 mW in the banks' request,         0.79 mW
    response and sweep registers and in ``hdr_pipe``'s edit, queue and resolve
4   ``hdr_pipe`` delay memories clocked without an access                           0.38 mW
5   ``hp_input`` beat registers loaded in every ready cycle, not only with          0.004 mW
    ``hin_valid``
==  ==============================================================================  ================

Causes 2 and 3 count only clock pin power, with the enable duties of cause 3 not known from the activity. The output
registers of ``hdr_pipe`` (``hout_data``, ``hout_desc``, 0.80 mW of clock pins) also have an enable and no gate, but
they load in about 97% of cycles and would save about 0.02 mW.

Cause 5 is small on this workload because the stream is full: the beat 0 gate opens in 49.0% of cycles and the
beat 1 gate in 48.5%, while beat 0 and beat 1 are each taken in 48.5% (``beat0_write_q``, ``beat1_write_q``). Opening
on ready thus costs about 1% of beat 0's clock pins. The cost grows on a sparse stream: with the port ready and
``hin_valid`` low, the gates still open in about half the cycles, and the beat registers' 0.70 mW of clock pins
would be spent without a header.

Beyond these, hold repair put 1.50 mW of cells into the slice (1.17 mW in ``hdr_pipe``). The header stream takes
2.8 mW of repair, hold and port buffers in ``hdr_pipe``'s input/output unit and 1.1 mW of port buffers at the top.
Neither has an estimate of what a change could recover.

What was read and what was not
------------------------------

For each level the script read ``report.json``, ``power/instances.tsv``, ``power/power.tcl`` (for the list of
Liberty files of the power run), ``activity/activity.tcl``, ``layout/final.v`` (the sign-off's own netlist of the
final layout, the one the power run used) and the TT Liberty files of that list, with the memories' as the power run
read them, and ``signoff/LEVEL_1g2.limits.toml``. ``parasitics/TT.spef`` was not read, because its load is already in
the switching power of ``instances.tsv``, and neither were ``final.def`` and the build folder's ``final.v`` and
``final.spef``. The activity has no glitches, and the banks' run gives one bank's activity, which the top counts
four times. ``make power-breakdown-case`` saw the script fail on an unparsed activity line and on a locked memory
power of 2.0 mW, as it must. The expected savings are estimates from the workload's activity, and no change was
built to measure them.
