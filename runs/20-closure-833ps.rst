Run 20: closure at 833 ps
=========================

Run 20 is the series of builds that took the misses of run 19 to their causes, from commit fd9ee47 to commit a165dc2.
Each build ran the whole flow of the levels it names from synthesis to the final layout, and flat timing across the
three levels where all three were built. The partitions closed alone from the first build. What took the series was
the stream inputs of ``hdr_pipe``, the one port path that crosses both levels with a fixed delay outside, and global
route after the tree in ``hdr_pipe``.

The beat gates
--------------

After the budgets were split again, the worst path of ``hdr_pipe`` was ``hin_valid`` into the enable of a beat
register's clock gate, -17.5 ps:

.. code-block:: text

    545.0  779.3 ^ input external delay
     17.5  795.1 ^ input2538/Y (BUFx6f_ASAP7_75t_SL)
     24.0  819.1 ^ remap3206/Y (AND2x4_ASAP7_75t_SL)
      3.8  822.9 ^ u_input.u_beat0_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     68.3  901.3   clock network delay (propagated)
    -65.9  805.4   library setup time
    -17.5   slack (VIOLATED)

The gate is clocked 166 ps before the registers that it feeds, and its setup is 65 ps. The gates now open whenever the
port is ready for their beat (commit 26598d7), and the path is gone. The bench, its coverage and its mutants pass on
the changed RTL (30 of 30 and 19 of 20 mutants, one survivor in ``hp_request``'s reset of ``req_valid``, as before).

The stream inputs and the clock of ``hdr_pipe``
------------------------------------------------

With the slice's outline and pins taken from release 1.2's abstract and a spine of 20.47 um, flat timing read -10.5 ps
on ``hin_data`` into ``hdr_pipe``: the top's side used up to 545 ps and ``hdr_pipe`` up to 275 ps, 17 ps more than the
803 ps that both sides have. The top's tree clocked ``hdr_pipe``'s registers 31.5 ps before its own. One delay buffer
in front of ``u_hdr_pipe/clk`` (BUFx4, 31.6 ps) brought them level, and the same layouts then read +0.3 ps of flat
setup, with the top's side of the stream inputs at 524 ps and of the stream outputs, whose margin was 37 ps, at 572 ps.

A band of 16 to 26 um along ``hdr_pipe``'s south edge that held the 1,081 stream input registers above their pins took
their use of the budget from 268 to 250 ps, but the registers piled up along the band's upper edge, where their wires
to the delay macros and the parse turn, and global route after the tree overflowed by 117 tracks (16 um), 190 (26 um)
and, at half density, 104 (20 um). The band was dropped. The four delay cells on one stream input came from repair
taking the hold delay cells as port buffers and slew repeaters, so repair now closes setup with them barred and hold
with them free (commit f39d319).

Global route after the tree
---------------------------

=====================================================================  ==============  ==================  ============
``hdr_pipe`` build                                                     overflow after  setup, final, SS    hold, FF
                                                                       the tree
=====================================================================  ==============  ==================  ============
no band, delay cells for hold only, density 0.65                       5               +16.8 ps            +7.2 ps
pins four tracks apart, density 0.62                                   5               -1.5 ps             +11.6 ps
density 0.58 (0.55 and 0.60 place alike)                               5               +5.0 ps             +5.0 ps
wide OA cells padded too                                               1               -1.6 ps             +9.4 ps
and 10% of M5 and M6 held back                                         2               +9.7 ps             +6.6 ps
and two sites of padding                                               1               +6.5 ps             +10.3 ps
the same route with 150 congestion rounds                              1               not run             not run
and the edit window's band at 55% density                              0               +0.1 ps             +10.8 ps
=====================================================================  ==============  ==================  ============

The overflow moved between the pins, where the pin placer had put a pin on every track of M3 and M5 over 8 um of the
south edge, and the edit window in the middle of the south edge, whose AO332 and AO221 select cells, buffered select
lines and gated clock leaves share the M2 and M4 tracks. The last row is the flow of commit d5d0c1c. The bank, built
with the same flow, then left 2 M6 edges over beside its port pins, and with its pins two tracks apart none
(commit a165dc2).

First build of every level
--------------------------

The first build of every level in one tree (commit d5d0c1c) passed flat timing:

.. code-block:: text

    PASS  flat setup slack 3.4 ps, mode func, corner SS
    PASS  flat hold slack 9.7 ps, mode func, corner FF
    PASS  flat setup slack 921.2 ps, mode shift, corner SS
    PASS  flat hold slack 9.7 ps, mode shift, corner FF

and every partition port was within its share on both sides. ``rule_bank`` passed sign-off (``SIGNOFF PASS
rule_bank_1g2: 28 passed``). Two misses remained: global route after the tree in the bank (2 edges), and the top's own
flow at -1.6 ps against its held budget of the bank's ``scan_en``, whose top side took 420 of 440 ps through seven
repeaters. Commit a165dc2 fixed both.
