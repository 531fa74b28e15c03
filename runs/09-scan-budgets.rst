Run 09: scan port budgets and the top's side of every partition port
=====================================================================

Run 08 gave each partition's scan ports 450 ps outside the partition, which the plan took to be 200 ps at the slice's
pins and 250 ps of wire. ``make flat-timing`` reported the top's side of those ports but did not judge it, and the
documents quoted only ``hdr_pipe``'s figure. The same flat run reads the banks' side much higher.

=================================  ==============================  ======
port (run 08, flat, ``func``, SS)  top's side (ps)                 share
=================================  ==============================  ======
``u_bank*/scan_in``                502.3 to 590.4 (``u_bank3``)    450
``u_bank*/scan_out``               499.0 to 536.4                  450
``u_hdr_pipe/scan_in``             417.6 to 454.1                  450
``u_hdr_pipe/scan_out``            274.1 to 441.9                  450
``scan_en``, every partition       377.0 to 388.4                  450
=================================  ==============================  ======

The slice's scan pins stand on its west edge at y = 103 to 114 um. A bank's scan pins stand on the spine, 230 to
325 um of Manhattan distance away (261 to 290 um for ``scan_in``, the most for ``u_bank1/scan_en``), and
``hdr_pipe``'s 237 um (``scan_in``) and 155 um (``scan_out``). The plan's 250 ps of wire did not cover that distance, so the budgets were derived again from the routed
distances and the measured sides: the banks give the top 650 ps of ``scan_in`` (the bank used at most 217 ps) and
600 ps of ``scan_out`` (the bank used at most 323 ps), ``hdr_pipe`` gives it 550 ps of both (it used at most 236 and
353 ps), and ``scan_en`` keeps 450 ps. Flat timing now judges every partition port in mode ``func``, scan and stream
ports included.

Trial with the new shares alone
-------------------------------

Both partitions were rebuilt with the new constraints (commit 2a4c185 less the top's flow change), and the top with
them. Every scan share held, but the rebuilt top spent more than its share elsewhere:

::

   FAIL  u_hdr_pipe port budgets: 1 shares exceeded {top side of hout_desc[33] by 1.8 ps}
   FAIL  u_bank1 port budgets: 3 shares exceeded {top side of rsp_src[0] by 8.1 ps} {top side of rsp_src[1] by 19.9 ps} {top side of rsp_valid by 0.6 ps}
   FAIL  u_bank3 port budgets: 1 shares exceeded {top side of scan_out[0] by 7.7 ps}

The cause is in the top's flow, not in the shares. The top times a partition by its Liberty view, which carries the
partition's actual delay. Where a partition used less than its share, repair saw positive slack and left the top's
side longer than its own share. Run 08 passed with 5.5 ps of margin by the same chance.

Fix
---

The top's flow now holds its side of every partition pin in mode ``func``: a required time at each partition input pin
and an arrival at each output pin, at the partition's share after the partition's mean clock arrival. That arrival is
the clock at the partition's ``clk`` pin plus the latency inside it, which each partition's abstract step writes
beside its timing views (202.0 ps in ``rule_bank`` and 186.3 ps in ``hdr_pipe`` at SS), and 5 ps are kept for the wire
from the pin to the partition's port buffer. The budget table is a setting of the top, which ``make flat-timing``
reads too. Sign-off reads the constraints alone, without these delays.

===================================================  ==================  ==================
figure (clean build, flat timing)                    new shares alone    with the top held
===================================================  ==================  ==================
shares exceeded                                      5                   0
least margin, top's side of a crossbar/spine port    -19.9 ps            134.6 ps (``rsp_src``)
least margin, top's side of a stream port            -1.8 ps             41.6 ps (``hout_ready``)
least margin, top's side of a scan port              -7.7 ps             66.6 ps (``scan_en``)
top's side of a bank ``scan_in``, largest            not recorded        482.9 ps of 650
least margin, any side                               not recorded        28.7 ps (a bank's ``rsp_data``)
flat setup, ``func``, SS                             not recorded        +31.4 ps
flat hold, ``func``, FF                              not recorded        +10.1 ps
top's cells after the ECO                            not recorded        6,139 (5,944 in run 08)
===================================================  ==================  ==================

The top's own timing reports in the flow now include the held sides, so they read lower than sign-off's: at
placement, with ideal clocks, the top missed by 98.6 ps before repair, and after routing by 2.1 ps, which the ECO
stage repaired (+19.4 ps). The port-resolution check of flat timing, which had no bad input, now also fails a port
whose net reaches more than one cell inside the partition; ``tests/cases/flat_port_unresolved.tcl`` moves a gate onto
``u_bank3/req_valid``, and ``make flat-timing-case`` sees it fail with exactly that port.

Not checked in this run: sign-off of the top. The partitions' timing group passed sign-off with the new port entries.
