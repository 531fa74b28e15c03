Run 42: the shift paths that release 2.4 times in mode func
===========================================================

``make scan-paths-report`` and ``make check-scan-paths`` (commit e67d566) were run on release 2.4's final databases
of all three levels, the same databases as run 40's, with release 2.4's constraints. In mode ``func`` those
constraints leave ``scan_en`` free and time ``scan_en``, ``scan_in`` and ``scan_out`` at 833 ps, so that the shift
paths got hold repair. The report counts the endpoints of the timed paths that start at ``scan_en`` or a ``scan_in``
port, or end at a scan flip-flop's SI or SE pin, a clock gate's SE pin or, at the top, a partition's ``scan_en`` or
``scan_in`` pin, with setup at SS and hold at FF. The check fails at every level and both corners, as expected.

Timed endpoints
---------------

Each cell gives the endpoints and, in parentheses, the worst slack in ps.

=============  ======  ============  ===========  ============  ============  =========  ==============  =====
level          corner  ``scan_en``   ``scan_in``  flop SI       flop SE       gate SE    partition pins  total
=============  ======  ============  ===========  ============  ============  =========  ==============  =====
``rule_bank``  SS      2357 (16.9)   2 (57.8)     2339 (57.8)   2339 (16.9)   18 (37.6)  none            4696
``rule_bank``  FF      2357 (24.8)   2 (15.0)     2339 (13.1)   2339 (24.8)   18 (89.2)  none            4696
``hdr_pipe``   SS      11068 (16.1)  4 (69.4)     10988 (69.4)  10988 (61.3)  80 (16.1)  none            22056
``hdr_pipe``   FF      11068 (39.3)  4 (25.9)     10988 (11.9)  10988 (39.3)  80 (94.9)  none            22056
``upf_slice``  SS      967 (1.7)     16 (95.6)    956 (194.2)   956 (104.9)   6 (72.6)   17 (1.7)        1935
``upf_slice``  FF      967 (32.7)    16 (19.0)    956 (16.8)    956 (32.7)    6 (148.4)  17 (69.4)       1935
=============  ======  ============  ===========  ============  ============  =========  ==============  =====

The top's worst is ``scan_en`` into ``u_bank3/scan_en``, with 1.7 ps of setup at SS. The bank's ``scan_en`` reaches
the upper banks through seven repeaters and used 455 ps of the top's side in release 2.4's budgets.

With ``set_case_analysis 0`` on ``scan_en`` added by hand, the SE and gate SE endpoints drop out, but all 2,339 SI
endpoints of the bank, all 10,988 of ``hdr_pipe`` and the top's 956 stay timed with unchanged slack, as do the top's
12 partition ``scan_in`` pins. The kit's SDFH cells keep an unconditional setup and hold check on SI beside the two
that apply only with SE high. A false path to the SI pins, or the SI arcs disabled on the SDFH cells, then leaves no
such endpoint at either corner, and the D endpoints stay timed. No register lost its clock with ``scan_en`` held low.

Cells on the scan networks
--------------------------

Area in um2 and leakage at TT, each cell's unconditional Liberty figure. Shift-only cells sit on nets that reach only
scan inputs or ``scan_out``.

=============  ===============================  ============================  =======================  ===========================
level          ``scan_en`` network              scan hops                     shift-only delay cells   shift-only other repeaters
=============  ===============================  ============================  =======================  ===========================
``rule_bank``  233 (11 HB), 29.52, 7.696 uW     212, 12.76, 1.090 uW          35, 2.04, 0.002 uW       68, 3.31, 0.067 uW
``hdr_pipe``   448 (1 HB), 50.62, 10.585 uW     535, 31.81, 0.226 uW          463, 27.09, 0.024 uW     56, 3.70, 0.086 uW
``upf_slice``  58, 7.52, 1.305 uW               169, 12.63, 0.795 uW          52, 3.05, 0.003 uW       111, 9.13, 0.789 uW
=============  ===============================  ============================  =======================  ===========================

About 201 of the bank's 233 ``scan_en`` repeaters and 345 of ``hdr_pipe``'s 448 are SLVT, sized for 833 ps. Across
the slice, with four banks, that is 655 shift-only delay cells (38.3 um2) and 439 other shift-only repeaters. The
timer's own leakage figure is about half of the Liberty's for these cells, because it weighs a buffer's states as if
input and output were independent.

``make check-scan-paths-case`` passed: the bank with these constraints fails at SS and FF, and a missing constraints
file fails the check as unable to run.
