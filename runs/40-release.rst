Run 40: release 2.4's release run
=================================

One ``make signoff`` from a clean clone of commit 44e6311 into an empty ``build/``, four threads a tool. It took 69
minutes and ended "25 passed, 0 failed": every level built from synthesis to GDS with its hand-off views, SIGNOFF PASS
at all three levels with their ``_1g2`` configurations, and every check of the project's own passed and failed on its
bad inputs. The final databases of all three levels are bit for bit those of run 39's build with release 2.4's bank
(the same sha256 of ``final.odb``).

::

    PASS  handoff (750 s)
    PASS  signoff_rule_bank_1g2 (407 s)
    PASS  signoff_hdr_pipe_1g2 (1209 s)
    PASS  signoff_upf_slice_1g2 (884 s)
    PASS  flat_timing (21 s)
    PASS  targets (5 s)
    PASS  netlist (28 s)
    PASS  ir_default_activity (2 s)
    PASS  port_buffers (3 s)
    PASS  refill (349 s)
    ...
    PASS  ir_default_activity_cases (3 s)
    PASS  port_buffers_cases (4 s)
    ...
    25 passed, 0 failed

Sign-off excerpts are in ``runs/signoff/LEVEL_1g2.txt`` and the layout pictures in ``runs/40/``.

=====================================  ====================  ====================  ====================
figure                                 ``rule_bank``         ``hdr_pipe``          ``upf_slice``
=====================================  ====================  ====================  ====================
power at TT, workload                  37.674 mW             45.490 mW             199.744 mW, slice
setup WNS at SS / hold WNS at FF       +17.1 / +11.5 ps      +7.0 / +11.8 ps       +21.7 / +12.1 ps
clock skew, port skew                  23.7, 13.2 ps         22.7, 12.6 ps         27.3, 16.2 ps
static IR drop                         0.15%                 0.92%                 1.52%
placed cells                           14,147                32,613                5,976
=====================================  ====================  ====================  ====================

The project's checks on the release layouts:

- ``make ir-default-activity``: VDD 0.81% (5.65 mV), VSS 0.83% (5.79 mV), both at ``remap4518`` in the column 19.82 to
  36.13 um, share 1.0% (release 2.3: 1.50% and 1.53%). Its bad-input step passed as written.
- ``make check-port-buffers``: 0 of 1,182 port buffers moved or not fixed, 3,106.4 um of output wire, 68 hold cells,
  banks' registers 15.3, 15.5, 18.1 and 20.0 ps ahead of the top's.
- ``make flat-timing``: setup +8.4 ps at SS and hold +11.9 ps at FF in ``func``; shift setup +897.7 ps, hold +11.9 ps;
  least port margin 11.2 ps, ``hdr_pipe``'s side of ``hin_data[97]``.
- ``make check-targets``: every item passed; the top's own cells 3.559 mW against 3.721 mW, slice SLVT 10.0% (9,498 of
  95,177 cells), drop 2.44% at worst through ``hdr_pipe`` and the top.
- ``make check-netlist``: 16 chains and 5,564 bits shifted at the top, no unknown control output from cycle 5 of reset,
  8 lookup cycles at every bank as candidate A and B.
- ``make check-refill``: 4,299,317,248 input sets, 0 mismatches.

Power estimates on the same layouts (``make power-corners`` and ``make power-banks``, run on run 39's build, whose
databases are these): slice 183.90 mW at SS, 189.61 mW at TT and 199.03 mW at FF; the four bank instances 147.196 mW
from their own traffic (34.995, 38.613, 36.322 and 37.266 mW), against 139.980 mW as four copies of ``u_bank0``.
``make power-breakdown-upf_slice``: the top's own 3.559 mW are 0.756 mW of clock tree (0.059 mW of it in the five clock
delay buffers), 0.553 mW of register clock pins, 0.336 mW of register data, 0.438 mW of logic and 1.462 mW of repair,
hold and port buffers (68 hold cells 0.006 mW).

CI on the same commit, ``.ci/run`` in a clean clone with an empty HOME: 14 passed, 0 failed, in 16 minutes 2 seconds.
