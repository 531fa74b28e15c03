Gwyniad-UPF interface
=====================

This is what the slice shows at its ports and registers, at each of its three levels. It is complete enough to verify the
slice from. The field positions are also kept in ``rtl/common/upf_pkg.sv``, which the RTL and the testbench both import.

Conventions
-----------

Every port is synchronous to ``clk``. A transfer on a stream completes in a cycle in which both ``valid`` and ``ready``
are high at the rising edge that ends it. Multi-byte header fields are big-endian. Byte ``i`` of a beat is
``data[511-8*i -: 8]``, so byte 0 is the most significant byte. Beat 0 carries header bytes 0 to 63 and beat 1 header
bytes 64 to 127. The header window starts at the outer IPv4 header, so layer 2 has already been removed by the packet
buffer.

Cycles are counted from the first cycle after reset in which the levels' own registered reset is low. Even cycles are
header slots and odd cycles are update slots, at every level.

Top-level ports (``upf_slice``)
-------------------------------

============  =====  =========  ===========================================================================
port          width  direction  function
============  =====  =========  ===========================================================================
clk           1      in         clock, 1.2 GHz in ``func`` (1.0 GHz up to release 1.2) and 100 MHz in ``shift``
rst_n         1      in         asynchronous reset, active low, synchronized inside the slice
ts_ns         64     in         time of day in ns, synchronous to ``clk``
hin_valid     1      in         header input beat valid
hin_ready     1      out        header input ready
hin_last      1      in         marks beat 1 of a header
hin_data      512    in         header input beat
hin_desc      64     in         input descriptor, read with beat 0
hout_valid    1      out        header output beat valid
hout_ready    1      in         header output ready
hout_last     1      out        marks beat 1 of a header
hout_data     512    out        header output beat
hout_desc     64     out        output descriptor, valid with beat 0
scan_en       1      in         scan shift enable
scan_in       16     in         scan chain inputs
scan_out      16     out        scan chain outputs
============  =====  =========  ===========================================================================

Input descriptor
~~~~~~~~~~~~~~~~

=======  ==========  =============================================================
bits     field       meaning
=======  ==========  =============================================================
63       config      1 for a configuration packet
62:48    reserved    ignored
47:32    length      total packet length in bytes
31:0     handle      returned unchanged on the output
=======  ==========  =============================================================

The valid part of the window is ``in_valid = min(length, 128)`` bytes.

Output descriptor
~~~~~~~~~~~~~~~~~

=======  ==========  ================================================================================
bits     field       meaning
=======  ==========  ================================================================================
63       config      1 for a configuration answer
62       punt        send the packet to the Arm cores
61       drop        discard the packet
60:59    colour      0 green, 1 yellow, 2 red, 3 none (no hit)
58:56    reason      see below
55:48    wlen        valid bytes of the output window, 0 to 128
47:40    rlen        original bytes, from the start of the packet, that the window replaces
39:38    reserved    0
37:32    queue       the rule's queue, 0 where there is no hit
31:0     handle      input descriptor bits 31:0
=======  ==========  ================================================================================

======  ===================  =========================================================
reason  name                 outcome
======  ===================  =========================================================
0       forward              edited as the action says, neither flag set
1       miss                 no rule matched, punt
2       unparsed             the header is not one that the slice parses, punt
3       no local address     an uplink packet to an address outside the table, drop
4       action mismatch      decapsulation of a plain packet or encapsulation of a tunnel packet, punt
5       action drop          the action drops the packet, drop
6       red drop             red with the drop-red bit set, drop
7       configuration        a configuration answer
======  ===================  =========================================================

A punted or dropped packet is sent unedited, with ``wlen`` and ``rlen`` both equal to ``in_valid``. Output bytes at or
past ``wlen`` are undefined.

Reason 3 is a drop from release 1.2 on. Release 1.1 punts it.

Header input
~~~~~~~~~~~~

Every header is exactly two beats. ``hin_ready`` is driven from a register and is high in an even cycle only when the
slice can take a whole header, and then in the following odd cycles until beat 1 has been accepted. Beat 0 is therefore
accepted only in even cycles and beat 1 only in odd cycles, and a source that holds ``hin_valid`` high gets one header
every two cycles. ``hin_ready`` stays low for beat 0 in one even cycle when a bank asks for a sweep slot. At most 19
headers are between beat 0 accepted and beat 1 sent on ``hout``.

A beat in the beat-0 position that carries ``hin_last`` is accepted and dropped. It takes no credit, and a beat 0 can
be accepted in the next even cycle. The second beat of a header ends it, whatever ``hin_last`` says. ``hin_ready``
stays low until every bank has finished its clear after reset.

Header output
~~~~~~~~~~~~~

Headers leave in the order in which they arrived, configuration answers included, as two beats with ``hout_last`` on
beat 1. The output register loads when ``hout_ready`` is high or it holds no beat, so the slice holds a beat for as
long as ``hout_ready`` is low and moves on in the cycle after it is seen high. ``hout_valid`` may fall between beat 0
and beat 1 of a header.

With ``hout_ready`` high and no header queued ahead of it, beat 0 of a header leaves in cycle ``a1 + 29``, where
``a1`` is the cycle in which its beat 1 was accepted. Of these 29 cycles, 8 are the lookup from the request register in
``hdr_pipe`` to its response register, which is entered in cycle ``a1 + 5``.

Reset
~~~~~

There is one reset domain. ``rst_n`` is synchronized at the top and must be low at two or more rising edges of
``clk``. Every level enters reset in the same cycle, the fourth cycle after the first rising edge of ``clk`` at which
``rst_n`` is low. From that cycle until each bank has cleared its memories, ``hin_ready`` and ``hout_valid`` are low,
so that no transfer completes while any logic behind the ports is in reset. A header whose beat 0 was accepted before
reset is lost, and a header whose beat 0 had left on ``hout`` ends there, without beat 1.

Reset clears all control state (valid bits, counters, state machines and settings). Data registers and the memories are not reset. After reset each bank writes zero to every row of its tag,
counter and meter memories, which takes 256 cycles, and ``hin_ready`` rises in cycle 260, 264 cycles after the first
rising edge of ``clk`` at which ``rst_n`` is high.

Timestamp
~~~~~~~~~

``ts_ns`` is registered at the pins. Bits 29:6 (64 ns units, 24 bits) are the meter time. A packet is metered with
the meter time of ``ts_ns`` as sampled at the pins in cycle ``a1 + 13``.

Scan
~~~~

``scan_en`` high shifts every chain by one bit a cycle. Chains 0 to 3 run through ``hdr_pipe``, chains 4 to 11 through
the banks (two each, ``u_bank0`` first) and chains 12 to 15 through the top's own logic.

Parsing
-------

The parser reads the valid part of the window (``in_valid`` bytes, ``b[0]`` to ``b[in_valid-1]``).

#. The outer header must be IPv4 without options (``b[0]`` is 0x45), within ``in_valid >= 20``, and not a fragment
   (the MF bit and the fragment offset, ``b[6] & 0x3f`` and ``b[7]``, all zero). Otherwise the packet is unparsed.
#. If ``b[9]`` is 17 and the UDP destination port ``b[22:23]`` is 2152, it is an uplink tunnel packet. It needs
   ``in_valid >= 64``, GTP-U version 1 with PT and E set (``b[28] & 0xf4`` is 0x34), message type 0xff (``b[29]``),
   next extension type 0x85 (``b[39]``), extension length 1 (``b[40]``), PDU type 1 in bits 7:4 of ``b[41]``, next
   extension type 0 after it (``b[43]``) and an inner IPv4 header at byte 44 that has no options and is not a
   fragment. Otherwise it is unparsed. The TEID is ``b[32:35]``, the QFI ``b[42] & 0x3f``, the outer address the
   outer destination ``b[16:19]``, and the key address the inner source ``b[56:59]``. The inner protocol is
   ``b[53]``. For TCP (6) and UDP (17) the ports are ``b[64:65]`` and ``b[66:67]`` and ``in_valid >= 68`` is needed,
   or the packet is unparsed, and for other protocols both ports are 0.
#. Any other IPv4 packet is a downlink packet. TEID and QFI are 0, the outer address for the hash and the key address
   are both the destination ``b[16:19]``. For TCP and UDP the ports are ``b[20:21]`` and ``b[22:23]`` and
   ``in_valid >= 24`` is needed, or the packet is unparsed, and for other protocols both ports are 0.

The PDU type check holds from release 1.2 on. An uplink packet must carry UL PDU session information, whose PDU
type is 1 (3GPP TS 38.415, *PDU session user plane protocol*, UL PDU SESSION INFORMATION format). Bits 3:0 of
``b[41]`` are not read. Release 1.1 does not read ``b[41]`` at all.

The outer destination of an uplink packet is looked up in the local address table (registers 0 to 6). The lowest
index that holds the address gives the 3-bit address index. An entry of 0 never matches. An uplink packet whose
address is not in the table is dropped (reason 3) without a lookup, so it is neither counted nor metered. A downlink
packet takes index 7.

Lookup key
~~~~~~~~~~

========  =====  ==========================================================
field     bits   contents
========  =====  ==========================================================
tag       41     TEID (40:9), QFI (8:3), address index (2:0)
value     64     key address (63:32), source port (31:16), destination port (15:0)
========  =====  ==========================================================

Candidate buckets
~~~~~~~~~~~~~~~~~

Let ``x`` be the 70-bit word ``{TEID, QFI, outer address}`` and ``c[i] = x[10*i+9 : 10*i]`` for ``i`` from 0 to 6.
Then ``hA`` is the XOR of all ``c[i]``, and ``hB`` is the XOR of each ``c[i]`` rotated left within its 10 bits by
``i+1``. Candidate A is bank ``hA[9:8]``, bucket ``hA[6:0]``. Candidate B is bank ``hB[9:8]``, bucket ``hB[6:0]``,
except that when both banks are equal, B takes bank ``hA[9:8] + 1`` modulo 4. A bucket has 4 slots in two rows of
the bank's memories. Slot ``s`` of bucket ``b`` is in row ``2*b + s/2`` and in half ``s mod 2`` of that row.

Rule match
~~~~~~~~~~

Slot ``s`` of a bucket matches when its tag half is valid, its tag equals the key's tag, and
``(key value & mask) == (rule value & mask)``. Of the matching slots the one with the lowest precedence value wins,
ties going to the lower slot. Of the two candidates the lower precedence wins, ties going to candidate A. A packet with no
match in either candidate is a miss.

Rule memory words
-----------------

Each bank has 256 rows of seven words, and each row holds two slots (half 0 and half 1). A configuration access
names a row and reads or writes one whole word, except as said for counters and meters.

=======  ======  ===================================================================================
target   word    layout
=======  ======  ===================================================================================
0        K0      half 0 key: value (127:64), mask (63:0)
1        K1      half 1 key, as K0
2        T       tag row: half 0 in 63:0, half 1 in 127:64; each half valid (63), tag (62:22),
                 precedence (21:6), zero (5:0)
3        A0      half 0 action
4        A1      half 1 action
5        C       counters: half 0 in 63:0, half 1 in 127:64; each half packets (63:40), bytes (39:0)
6        M       meter state: half 0 in 63:0, half 1 in 127:64; each half committed tokens (63:44),
                 peak tokens (43:24), last time (23:0)
7        -       a register of ``hdr_pipe`` (row is the register number)
=======  ======  ===================================================================================

The tag word is the whole T row and holds two slots. Software installs or removes one slot by reading the row,
changing its half and writing the row back. No other unit writes T after the clear, so the sequence is safe between
configuration packets.

Action word
~~~~~~~~~~~

=======  ===========  =====================================================================
bits     field        meaning
=======  ===========  =====================================================================
127:126  op           0 forward, 1 decapsulate, 2 encapsulate, 3 drop
125      meter        meter enable; with it low the colour is green and the meter state is left alone
124      drop red     drop a red packet
123      mark         rewrite DSCP
122:117  dscp green   DSCP for a green packet
116:111  dscp excess  DSCP for a yellow or red packet
110:105  queue        returned in the output descriptor
104:93   cir          committed rate, bytes per 64 ns tick
92:81    pir          peak rate, bytes per 64 ns tick
80:77    cbs          committed burst: ``min(2^(cbs+6), 2^20 - 1)`` bytes
76:73    pbs          peak burst, as cbs
72:70    source       local address index of the new outer source (encapsulation)
69:64    qfi          QFI of the PDU session container (encapsulation)
63:32    teid         TEID (encapsulation)
31:0     peer         outer destination address (encapsulation)
=======  ===========  =====================================================================

Counters and meters
-------------------

Every hit sends one update to the winning slot's row and half in its bank. The update adds 1 to the packet count and the
descriptor's length to the byte count, both modulo their width. With the meter enabled it also runs a two-rate
three-colour meter, colour-blind, as follows, with ``t`` the packet's meter time and ``dt = (t - last) mod 2^24``.

#. ``Tc = min(cbs_bytes, Tc + cir * dt)`` and ``Tp = min(pbs_bytes, Tp + pir * dt)``.
#. If ``Tp < length`` the packet is red. Otherwise, if ``Tc < length`` it is yellow and ``Tp -= length``.
   Otherwise it is green and both ``Tp`` and ``Tc`` lose ``length``.
#. ``last = t``.

Software that changes a rule's rates or sets its meter bit writes the rule's meter word afterwards. As ``last`` it
writes the meter time (``ts_ns`` bits 29:6) at which it sends the write, or a little earlier, because a ``last`` ahead
of the meter time gives a ``dt`` near 2^24 and fills both buckets.

Each bank also sweeps its rows in order. A sweep step reads the rates of a row's actions in an even cycle in which the
bank has no lookup and no key, tag or action access. It refills the row in the first odd cycle, three or more cycles
after the read, in which the bank has no update and no counter or meter access, and that cycle may belong to a later
header slot. Unused header slots between the read and the refill make no further step. A sweep step refills each half
of the row whose action enables the meter, to the current meter time with the rates of that action, as step 1 and 3
above. Because refill adds up, a sweep step never changes the colour of a later packet, and the only visible effect
is that a meter word read shows the refill up to the sweep time. It keeps ``dt`` below 2^23 for every half whose
meter is enabled, so that an idle meter never aliases.

A bank that has made no sweep progress for ``2^N`` header slots (N in register 7) raises ``sweep_due``, and
``hdr_pipe`` then leaves one header slot empty, which gives every bank an even cycle and, nine cycles later, an odd
cycle with no access. A bank sees a header slot eight cycles after ``hin`` does, because the lookup of a header whose
beat 0 is accepted in cycle ``c`` enters the bank in cycle ``c + 8``. Counted at ``hin`` in this way, ``hin_ready``
stays low for beat 0 at most 7 header slots after the bank's ``2^N``-th slot without progress.

Configuration packets
---------------------

A configuration packet has bit 63 of its input descriptor set. Its beat 0 carries the command. It uses a header slot,
makes no lookup, and is answered in stream order on ``hout``.

======  ====================================================================
bytes   field
======  ====================================================================
0       operation: 1 read, 2 write
1       target (table above)
2       bank, 0 to 3
3       half, 0 or 1, for counter and meter writes
4       row, or register number
5       status in the answer: 0 done, 1 refused
16:31   data, big-endian (byte 16 is bits 127:120 of the word)
======  ====================================================================

The answer is the command's window with byte 5 set, and for a read that is done, bytes 16 to 31 replaced by the
word. A register read returns the register in bits 31:0 of the word and zero above. Its output
descriptor has config set, reason 7, ``wlen`` and ``rlen`` 32 and the command's handle. A command with another
operation, a target, bank or register number out of range, or a half above 1 is refused and changes nothing. A
register command does not read the bank byte.

A counter or meter write changes only the named half of the row, to bytes 24 to 31 of the data, and keeps the other half
as the bank last wrote it. A counter or meter read returns the whole row.

Key, tag and action accesses are made in the packet's header slot. Counter and meter accesses are made through the
bank's update unit in the packet's own update slot. Every access is therefore ordered exactly with the lookups and
updates of the packets around it. Packets ahead of a configuration packet see the old words and are counted in a
counter read, and packets behind it see the new words.

Registers
~~~~~~~~~

=======  ============  ======  ================================================================
number   name          reset   function
=======  ============  ======  ================================================================
0 to 6   local_addr    0       local IPv4 addresses for uplink packets, bits 31:0
7        sweep_limit   19      N, bits 4:0; values below 4 act as 4 and above 19 as 19, and a read returns
                               N as written, with zero above bit 4
8        status        -       read only: bit 0 crossbar collision seen since reset, bit 1 all banks ready
=======  ============  ======  ================================================================

Register writes take effect for the next packet in the stream. A write to register 8 is refused.

Edits
-----

For a hit the colour and the action decide the edit. An action with op 3 drops the packet (reason 5). Otherwise a
red packet with drop red set is dropped (reason 6). Otherwise decapsulation of a downlink packet or encapsulation of
an uplink packet is punted (reason 4). Every hit reports its colour (green where the meter is disabled) and its
rule's queue, whatever the outcome. Otherwise the edit is:

- Forward: the window leaves unchanged, except for the DSCP mark.
- Decapsulate: output byte ``i`` is input byte ``44 + i``, ``wlen = in_valid - 44`` and ``rlen = in_valid``.
- Encapsulate: 44 new bytes are followed by input bytes 0 to 83, ``rlen = min(in_valid, 84)`` and ``wlen = rlen + 44``.

With the mark bit set, the DSCP of the IPv4 header that the edit keeps (the outer one for forward, the inner one for
decapsulate, the original one for encapsulate) is set to dscp green for a green packet or dscp excess otherwise, the
ECN bits are kept, and the header checksum is updated incrementally (RFC 1624, ``HC' = ~(~HC + ~m + m')``).

The encapsulation header is:

=======  ==========================================================================
bytes    contents
=======  ==========================================================================
0:1      0x45, then the TOS of the original header after marking
2:3      original IPv4 total length + 44, modulo 2^16
4:7      0
8:9      TTL 64, protocol 17
10:11    header checksum over bytes 0 to 19
12:15    local address table entry of the action's source index (0 for index 7)
16:19    the action's peer address
20:23    UDP ports 2152 and 2152
24:25    original total length + 24, modulo 2^16
26:27    0 (no UDP checksum)
28:31    0x34, 0xff, original total length + 8, modulo 2^16
32:35    the action's TEID
36:39    0, 0, 0, 0x85
40:43    0x01, 0x00 (downlink PDU session information), the action's QFI, 0x00
=======  ==========================================================================

Partition ports
---------------

Both partitions take ``clk`` and ``rst``, a synchronous active-high reset that the top drives from a register. Each
registers ``rst`` once at its port, and the top delays its own copy by the same cycle, so that every level enters
reset together.

Every request and response field of a partition port is read only in a cycle in which its valid bit is high, and
its value in other cycles is undefined. A partition may hold the last value or change it.

``rule_bank``
~~~~~~~~~~~~~

===========  =====  =========  ======================================================================
port         width  direction  function
===========  =====  =========  ======================================================================
req_valid    1      in         request valid
req_op       3      in         0 lookup, 1 update, 2 configuration read, 3 configuration write
req_src      2      in         returned on rsp_src: 0 candidate A, 1 candidate B, 2 update, 3 configuration
req_addr     8      in         row; a lookup names the bucket's first row
req_sel      4      in         half (3) and target (2:0) for configuration; half (3) for an update
req_data     128    in         lookup: tag (104:64) and value (63:0); update: payload; write: word
rsp_valid    1      out        response valid
rsp_src      2      out        the request's req_src
rsp_hit      1      out        lookup: a slot matched
rsp_slot     2      out        lookup: the winning slot of the bucket
rsp_prec     16     out        lookup: the winning precedence
rsp_color    2      out        update: the colour
rsp_data     128    out        lookup: the winning action; configuration read: the word
ready        1      out        the clear after reset is done
sweep_due    1      out        no sweep progress for 2^N header slots
meter_time   24     in         meter time from the top
sweep_limit  5      in         N, from register 7
scan_en      1      in         scan shift enable
scan_in      2      in         scan chain inputs
scan_out     2      out        scan chain outputs
===========  =====  =========  ======================================================================

Lookups and key, tag and action accesses reach the bank input register only in even cycles, and updates and counter
and meter accesses only in odd cycles. The response leaves the bank output register four cycles after the request
entered the input register. A lookup reads the bucket's two rows in consecutive cycles. The update payload is length (15:0), meter enable (16), cir (28:17), pir (40:29),
cbs (44:41) and pbs (48:45). A configuration write answers with ``rsp_data`` undefined. The bank registers
``meter_time`` at its input alongside the request, and an update uses that value.

``hdr_pipe``
~~~~~~~~~~~~

``hdr_pipe`` has the header streams ``hin_*`` and ``hout_*`` as at the top, and these ports on its north edge.

============  =====  =========  ========================================================================
port          width  direction  function
============  =====  =========  ========================================================================
bank_ready    1      in         every bank is ready
sweep_due     1      in         some bank asks for a sweep slot
xbar_error    1      in         the top saw a collision (status bit 0)
sweep_limit   5      out        register 7
req_valid     1      out        slot request, even cycles
req_op        3      out        0 lookup, 2 read, 3 write
req_bank_a    2      out        candidate A bank, or the configuration bank
req_addr_a    8      out        candidate A's first row, or the configuration row
req_bank_b    2      out        candidate B bank
req_addr_b    8      out        candidate B's first row
req_sel       4      out        configuration half (3) and target (2:0)
req_data      128    out        key (lookup) or word (write)
upd_valid     1      out        update request, odd cycles
upd_op        3      out        1 update, 2 read, 3 write
upd_bank      2      out        bank
upd_addr      8      out        row
upd_sel       4      out        half (3) and target (2:0)
upd_data      64     out        update payload, or the half word of a counter or meter write
rsp_a_valid   1      in         candidate A response, or a configuration answer
rsp_a_hit     1      in
rsp_a_slot    2      in
rsp_a_prec    16     in
rsp_a_data    128    in
rsp_b_valid   1      in         candidate B response
rsp_b_hit     1      in
rsp_b_slot    2      in
rsp_b_prec    16     in
rsp_b_data    128    in
rsp_u_valid   1      in         colour of an update
rsp_u_color   2      in
scan_en       1      in
scan_in       4      in
scan_out      4      out
============  =====  =========  ========================================================================

The request register is entered in slot cycle ``s`` (even). The top's crossbar register holds it in ``s+1`` and the bank
input register in ``s+2``. The bank output register holds the response in ``s+6``, the top return register in ``s+7``
and the ``hdr_pipe`` response register in ``s+8``. The update request register is entered in ``s+9`` and its colour
in ``s+17``. Key, tag and action answers arrive on the A path in ``s+8``, counter and meter answers on the A path in
``s+17``. Register accesses never leave ``hdr_pipe``.
