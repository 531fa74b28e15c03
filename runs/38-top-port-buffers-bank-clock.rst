Run 38: the top's port buffers placed by its floorplan, and the banks' clock pins
==================================================================================

Release 2.3's top drew 3.712 mW in its own cells against 3.721 mW, and across run 35's builds from 3.71 to 3.86 mW,
with where the clock step's repair left the stream-port buffers. Its banks' registers stood 46 ps ahead of the top's,
and the ECO put 290 hold cells on the banks' responses. This run fixes the port buffers' places in the floorplan and
holds the banks back by a buffer at each bank's clock pin, and builds the top twice with the same settings, once with
release 2.3's bank views and once with release 2.4's (run 37). Builds use four threads.

Port buffers
------------

The top's floorplan script (commit d767f9a) finds every stream and timestamp port with a load by query, puts a BUFx2
on its net and fixes it: a stream input's buffer in the row under the ``hdr_pipe`` pin that it feeds, a stream
output's and a timestamp input's beside the slice's pin, each in a slot of eight sites, so that repair may size it.
The nets between the ports and the buffers are held, so placement's port buffering and the output buffering of the
place step leave these ports alone. ``make check-port-buffers`` (``scripts/port_buffers.tcl``) compares every such
buffer at the final layout with its place in the floorplan::

    PASS  0 of 1182 port buffers moved or not fixed between floorplan and final
          masters at final: BUFx2_ASAP7_75t_R 1182
          output wires at final: 3106.4 um over 1182 routed nets

Measured the same way, release 2.3's buffers had 7,857 um of output wire. With the buffers fixed, the repair of the
clock step (which also moves cells along late paths) has nothing of theirs to move, and both builds below came out with
3,106 and 3,127 um. The check fails on release 2.3's top, whose buffers are not fixed, and on its bad input, the buffer
of ``hin_data[0]`` moved by one site.

Banks' clock pins
-----------------

The lead of a bank's registers is the top's mean register arrival less the bank's clock pin arrival and its view's
latency, at SS. A first flow (commit 0eb7554 without its ECO step) sized one buffer at each bank's clock pin at the
clock step, on the placement's estimates, to bring the lead nearest 19.5 ps. The clock step read 18.1 to 19.8 ps, but
the final wires gave 25.3 to 28.2 ps with release 2.3's bank and 12.0 to 21.4 ps with release 2.4's, so the ECO now
sizes each buffer again on the routed wires, before its repair (BUFx2 to BUFx16f):

=============================  ======================  ============================  ===========================
figure                         release 2.3 (run 36)    top with release 2.3's bank   top with release 2.4's bank
=============================  ======================  ============================  ===========================
bank clock buffers at the ECO  none                    BUFx8, BUFx8, BUFx6f, BUFx8   BUFx12f, BUFx12f, BUFx16f,
                                                                                     BUFx12f
banks' lead, final, SS         45.7 to 46.6 ps         17.6 to 20.7 ps               15.1 to 19.8 ps
``hdr_pipe`` delay buffers     2                       2                             1
hold cells, by step           8, 0, 290 (298)         8, 8, 52 (68)                 1, 14, 93 (108)
own cells, TT, workload        3.712 mW                3.596 mW                      3.577 mW
slice, TT                      200.627 mW              200.511 mW                    (see run 39)
setup WNS, SS                  +10.9 ps                +13.3 ps                      +14.5 ps
hold WNS, FF                   +11.3 ps                +10.8 ps                      +12.1 ps
port buffers' output wires     7,857 um                3,127 um                      3,106 um
=============================  ======================  ============================  ===========================

Power, setup and hold are sign-off's (``--only power,slack``) on each build; the lead, hold cells and wires come from
``make check-port-buffers``. Hold cells are those inserted at the clock step, on the global routes and in the ECO, with
the final netlist's count in brackets. The top with release 2.4's bank takes 108 hold cells, a few over the 100 aimed at; with its banks 15.1
to 19.8 ps ahead the responses into the return registers still take most of them.

Flat timing of the top with release 2.4's bank (``make flat-timing``): setup +8.4 ps at SS (release 2.3 +6.2 ps), hold
+11.9 ps at FF, the least margin of a partition port 11.2 ps on ``hdr_pipe``'s side of ``hin_data[97]`` (279.8 of
291 ps), and the top's side of the stream inputs 498.0 of 512 ps.

Not kept
--------

A delay buffer sized only at the clock step, as above. Run 35's trial of a BUFx4 at each bank's clock pin took the
lead to about 0 ps at the clock step here (33.1 to 34.5 ps before it).
