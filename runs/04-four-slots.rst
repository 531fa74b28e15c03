Four slots a bucket
===================

Commits afab78d to 37ffccd. A bucket became two rows of the bank's macros, read in consecutive cycles, with the
bank's latency still four cycles. ``rule_bank`` synthesized to 10,436 cells (from 9,943 at the same commit's flow
with two slots), with a synthesis slack estimate of +12 ps. The two comparators serve both rows, so four slots add
only about 490 cells a bank. At commit 3fdb636 synthesis gives 10,417 cells for ``rule_bank``, 24,240 for
``hdr_pipe`` and 3,200 for the top's own logic, 69,108 in all with four banks.

Placement at commit 3fdb636 (``make place-rule_bank place-hdr_pipe``):

=============  ==================  ===============  ==============  ===========
level          WNS func (ps)       TNS func (ps)    WNS shift (ps)  overflow
=============  ==================  ===============  ==============  ===========
``rule_bank``  -84.4               -231.8           +8915.6         5
``hdr_pipe``   +71.2               0                +9071.2         0
=============  ==================  ===============  ==============  ===========

The bank's worst path now runs from the input register ``req_sel_q`` through the update unit's address decode and
multiplexer into ``u_m.u_macro/addr_in``, with an OAI22x1 (158 ps) and an AO32x2 (303 ps) driving an unbuffered
wire along the macro row. C and M stand at the far end of the row from the port column and are read straight from
the input register. This run misses the -50 ps target, and the next layout run takes it up.
