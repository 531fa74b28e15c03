First placement of every level
==============================

Commit b0f49c5, ``make place-rule_bank place-hdr_pipe place-upf_slice``, timing at SS in mode ``func`` with placement
parasitics and ideal clocks, 5% OCV and 30 ps uncertainty.

The first ``rule_bank`` placement missed by 673.7 ps. The worst path ran from ``ready`` through the memory-clear
select, which steers the write data, address and enables of T, C and M, and which ``repair_design`` had left as a
string of about 40 repeaters along the macro row. Setup repair before legalization rebuilt it as a tree, and the bank
then placed at +48.3 ps.

``hdr_pipe`` met timing (+61.4 ps), but its global route overflowed by 1,175 tracks on 1,138 gcell edges (M6 68%,
M4 60%), concentrated where the delay macros' 521 pins turn into the logic band below the back-to-back pairs. The
design review's R10 asks for no overflow there.

=============  ================  ==============  ========  ===========
level          die (um)          placed util.    WNS (ps)  overflow
=============  ================  ==============  ========  ===========
``rule_bank``  177.4 x 104.5     42.4%           +48.3     not read
``hdr_pipe``   243.6 x 67.8      64.5%           +61.4     1,175
``upf_slice``  381.1 x 305.4     on abstracts    +84.9     0
=============  ================  ==============  ========  ===========

The bank came out 15 um wider than the plan's 162 um, because of three 12 um channels, the halo at the tag macro's
pins and a port column of at least 14 um, which its rows need for taps.
