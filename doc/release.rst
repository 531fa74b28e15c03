Gwyniad-UPF release 1.0
=======================

Release 1.0 of the Gwyniad-UPF slice is commit f6f6fb9. It is the first release that passes sign-off at all three
levels, ``rule_bank``, ``hdr_pipe`` and ``upf_slice``, in one ``make signoff`` from a clean checkout, and the figures
below come from that run (``runs/08-release.rst``).

Contents
--------

=====================================  ==================================================================================
item                                   where
=====================================  ==================================================================================
RTL, SystemVerilog                     ``rtl/``, frozen since commit 3fdb636
testbench and reference model          ``tb/``, with the known answers in ``tests/cases/``
constraints by mode                    ``constraints/``, ``func`` and ``shift`` for every level
layout flow                            ``flow/``: synthesis, scan, floorplan, power grid, placement, clock tree, routing
                                       and ECO, driven by make
sign-off configuration                 ``signoff/``, with the locked limits of every level and an empty pending list
specification                          ``doc/``: plan, interface, design review, verification, integration notes
run records                            ``runs/``, with the sign-off excerpts, the recorded figures and the pictures
hand-off views                         built by ``make handoff`` into ``build/handoff/`` with a ``MANIFEST``
=====================================  ==================================================================================

The hand-off views are the GDS, the LEF abstract, Liberty timing views at SS, TT and FF, the routed netlist, the SPEF
and the SDC of both modes for every level, and the slice's flat netlist. One abstract and one set of views serve the
four bank instances.

Figures
-------

==========================  ==================  ==================  ==================
figure (run 08)             ``rule_bank``       ``hdr_pipe``        ``upf_slice``
==========================  ==================  ==================  ==================
verdict                     SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
die (um)                    169.938 x 92.340    183.978 x 96.120    366.066 x 300.510
start utilization           52.4%               52.0%               not sized by it
setup WNS at SS, ``func``   +39.3 ps            +60.6 ps            +91.1 ps
hold WNS at FF              +7.9 ps             +11.2 ps            +12.3 ps
static IR drop              0.51%               0.76%               1.44%
placed cells                12,774              30,142              5,939
==========================  ==================  ==================  ==================

Flat timing across the three levels meets setup by 27.7 ps at SS and hold by 11.7 ps at FF, and every crossbar and
spine port keeps both sides within its budget. Every bank answers a lookup in 8 cycles on the routed netlist, as candidate A and
B. The slice is 110,007 um2 with an aspect ratio of 1.218, and no SLVT cell is used.

Open items
----------

These stay open in release 1.0, each for the reason given.

- The bank's static IR drop holds its 1% share only while its cells take less than about 11 mW. Sign-off reads 0.51%
  on the testbench's activity, and with every cell toggling at the default activity the bank would read about 1.04%
  (design review B2). A DPU whose traffic drives the banks' cells harder must check the drop again.
- The top's side of ``hdr_pipe``'s stream and scan ports is reported and not judged by ``make flat-timing``. The
  stream side holds the slice's own I/O delays, the top's port buffers and the delay cells that the slice's hold
  requirement needs, and it moved from 673 to 613 ps on the outputs as the budgets changed in run 07. In run 08 the
  stream ports keep their shares, and a scan port's top side reads 454 ps at the functional clock against 450 ps,
  which the shift period covers.
- The SRAM views are typical only and are derated by 10% at every corner, so the macros' timing and power are
  estimates.
- Dynamic IR drop, power at SS and FF, and the clock arrival across the slice at TT were not measured.
- The constraints take their clock reference from the sign-off command's SDC helper (``at_mean_arrival``), which an
  integrator's flow must replace with its own reference.
- The flat timing script's check that every partition port resolves to its buffer has no bad-input case of its own.
