Floorplan fixes for congestion
==============================

Commit 4acd9af. A congestion map of ``hdr_pipe`` showed M6 over the macro pairs at 77 to 93% from one pin edge to
the other. The logic band lay behind the pairs, so each macro's pin nets crossed the macro on M6, the only
horizontal layer free over it. Wider end columns, a taller band, another pair arrangement and flipped macros each
left 30 to 600 tracks of overflow. The four delay macros now stand in two stacks at the die ends, pins facing
inward, so no cell lies behind a macro. The stacks set the height and the cell area the width.

The bank's logic band was raised to 27 um, because with 16.2 um global route overflowed under the action and key
macros (252 tracks). The top's channel above ``hdr_pipe`` overflowed by 2 tracks where it turns into the foot of the
spine, and was widened to 10.8 um. The scan stitch now places each chain's tail buffer at its ``scan_out`` pin, which
took the partitions' scan outputs at the top from 400 to 500 ps of slew down to 41 to 126 ps.

=============  ======================  ====================  ===========================  ==========
level          before                  after                 WNS func / shift (ps)        overflow
=============  ======================  ====================  ===========================  ==========
``hdr_pipe``   243.6 x 67.8, 1,175     175.6 x 95.9          +99.7 / +9112                0
``rule_bank``  177.4 x 104.5           177.4 x 115.3         -29.0 / +8971                3
``upf_slice``  381.1 x 305.4           381.1 x 339.7         +78.3 / +838                 0
=============  ======================  ====================  ===========================  ==========

``hdr_pipe``'s logic is sized at 48% utilization, below the 52% starting figure, because at 52% and 50% single gcell edges
still overflowed by a track. The bank's remaining path (-29.0 ps) was the memory-clear select of run 02, now a
98-buffer tree. It is mended in the RTL by one register copy per cleared macro (run 04). The bank's 3 tracks of
overflow stay open.
