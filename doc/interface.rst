=====================================
s2tlb Stage-Two Translation Cache
=====================================

-----------------------
Interface Specification
-----------------------

.. sectnum::
   :suffix: .


Ports
=====

The s2tlb block has four edges, and every port belongs to one edge and one
clock. The budget of a port is the share of its clock period taken outside the
block, for inputs and outputs alike. The port name prefixes are fixed, because
the sign-off limits match on them. Every output comes from a flip-flop.

The west edge carries the lookups and verdicts.

=============  =====  =====  ========  ========================================
Port           Dir    Bits   Clock     Budget
=============  =====  =====  ========  ========================================
clk            in     1      clock     1.125 GHz, 888.8 ps
rst_n          in     1      clk       asserted asynchronously, released
                                       through a synchronizer
req_valid      in     1      clk       578 ps
req_ready      out    1      clk       578 ps
req_data       in     72     clk       578 ps
vrd_valid      out    1      clk       578 ps
vrd_ready      in     1      clk       578 ps
vrd_data       out    56     clk       578 ps
=============  =====  =====  ========  ========================================

The east edge carries the walker link.

=============  =====  =====  ========  ========================================
Port           Dir    Bits   Clock     Budget
=============  =====  =====  ========  ========================================
mis_valid      out    1      clk       400 ps
mis_data       out    52     clk       400 ps
mis_credit     in     1      clk       400 ps
mis_link_up    out    1      clk       400 ps
fil_valid      in     1      clk       400 ps
fil_data       in     64     clk       400 ps
=============  =====  =====  ========  ========================================

The north edge carries the invalidation commands.

=============  =====  =====  ========  ========================================
Port           Dir    Bits   Clock     Budget
=============  =====  =====  ========  ========================================
inv_valid      in     1      clk       356 ps
inv_ready      out    1      clk       356 ps
inv_data       in     96     clk       356 ps
inv_done       out    1      clk       356 ps
=============  =====  =====  ========  ========================================

The south edge carries the register ring and the scan ports.

==============  =====  =====  ========  =======================================
Port            Dir    Bits   Clock     Budget
==============  =====  =====  ========  =======================================
ring_clk        in     1      clock     200 MHz, asynchronous to clk
ring_rst_n      in     1      ring_clk  2.25 ns, asserted asynchronously
ring_node       in     6      ring_clk  static strap, 2.25 ns
ring_in_valid   in     1      ring_clk  2.25 ns
ring_in_data    in     48     ring_clk  2.25 ns
ring_out_valid  out    1      ring_clk  2.25 ns
ring_out_data   out    48     ring_clk  2.25 ns
scan_mode       in     1      none      static, 0 in func and 1 in shift
scan_en         in     1      none      0 in func and 1 in shift
scan_in         in     8      clk,      shift mode only, chain i on bit i,
                              ring_clk  bits 6:0 on clk and bit 7 on ring_clk
scan_out        out    8      clk,      shift mode only, chain i on bit i,
                              ring_clk  bits 6:0 on clk and bit 7 on ring_clk
==============  =====  =====  ========  =======================================


Message fields
==============

Fields are listed from bit 0 up. Permission fields hold read in bit 0, write in
bit 1 and execute in bit 2. The attribute bits and fault codes are defined in
the specification, section Combine rules and fault codes.

A lookup request (req_data) has the following fields.

=========  =========  =========================================================
Bits       Field      Content
=========  =========  =========================================================
10:0       sid        stream ID
18:11      vmid       VMID
48:19      ipa_page   input page of a 42-bit intermediate physical address
                      with 4 KB pages
51:49      s1_perm    stage-one permissions
59:52      s1_attr    stage-one attributes
69:60      tag        returned in the verdict
71:70      state      security state of the requester, 0 to 3, assigned by
                      the SoC
=========  =========  =========================================================

The state is compared for equality only, and no code has a privilege. A client
that has one state drives 0. A block built before the revision of the
specification (section Revision) ignores bits 71:70, so that one entry serves
every state. The lookup key and the meaning of the codes are given in the
specification, section Security state.

A verdict (vrd_data) has the following fields.

=========  =========  =========================================================
Bits       Field      Content
=========  =========  =========================================================
29:0       pa_page    output page, 0 when fault is not 0
32:30      perm       combined permissions, 0 when fault is not 0
40:33      attr       combined attributes, 0 when fault is not 0
45:41      fault      fault code
55:46      tag        the request's tag
=========  =========  =========================================================

A miss (mis_data) has the following fields. It carries the page of the key
without the security state.

=========  =========  =========================================================
Bits       Field      Content
=========  =========  =========================================================
2:0        id         tracker number, returned in the fill
13:3       sid        stream ID of the key
21:14      vmid       VMID of the key
51:22      ipa_page   input page of the key
=========  =========  =========================================================

A fill (fil_data) has the following fields.

==========  ==============  ===================================================
Bits        Field           Content
==========  ==============  ===================================================
2:0         id              the miss's id
6:3         walk_fault      0, or the walk fault code 1 to 15
36:7        pa_page         output page
39:37       s2_perm         stage-two permissions
47:40       s2_attr         stage-two attributes
55:48       granule_owner   VMID that owns the output granule
63:56       stream_owner    VMID that owns the stream
==========  ==============  ===================================================

An invalidation command (inv_data) has the following fields. The operations
are defined in the specification, section Invalidation.

=========  ===========  =======================================================
Bits       Field        Content
=========  ===========  =======================================================
1:0        op           0 all, 1 by VMID and input range, 2 by output range,
                        3 by stream
9:2        vmid         VMID for op 1
20:10      sid          stream ID for op 3
50:21      first_page   first page of the range for ops 1 and 2
80:51      last_page    last page of the range, inclusive
95:81      reserved     ignored
=========  ===========  =======================================================

A ring packet (ring_in_data and ring_out_data) has the following fields.

=========  ======  ============================================================
Bits       Field   Content
=========  ======  ============================================================
1:0        kind    0 read request, 1 write request, 2 response OK,
                   3 response error
7:2        node    target node of a request, answering node of a response
15:8       addr    register word address
47:16      data    write data, read data, written value or status code
=========  ======  ============================================================


Handshakes
==========

Valid and ready
---------------

The request, verdict and command ports use valid and ready. A transfer takes
place at a rising edge of clk at which both are high. The ready outputs come
from flip-flops and do not depend on the valid inputs in the same cycle.

The block does not require a request or a command to be held while its ready
is low, so a source may change or withdraw it before it is taken. Once the
block offers a verdict, it keeps vrd_valid high and vrd_data unchanged until
the verdict is taken. The client may hold vrd_ready low for any time, and every
verdict waits in the block until it is taken. While vrd_valid is low, vrd_data
holds the last verdict offered, and it is unknown after power-up until the
first verdict.

req_ready is low while all 16 request slots are held, and in the cycles that
the fairness rule gives to other work (the specification, section Slot
arbitration). req_ready does not count a verdict taken at the edge that it is
computed for, so the request slot of a verdict taken at edge n takes a request
from edge n + 2. With 15 requests held, a request accepted at the edge of a pop
makes req_ready low for one cycle. With vrd_ready high, no command and no miss,
req_ready stays high and one lookup is taken every cycle.

inv_ready is low from the cycle after a command is accepted until the cycle
after its inv_done, and longer under the requeue hold (the specification,
section Invalidation). inv_done is high for one cycle for each accepted
command.

Credit link
-----------

The walker link has no ready. A miss is one cycle of mis_valid with mis_data,
sent only while the block holds a credit, at most one per cycle. The walker
returns one credit as one cycle of mis_credit. A fill is one cycle of fil_valid
with fil_data, and the block never refuses it. A fill answers a miss only when
it arrives at or after the edge that transfers that miss on mis_valid. Credits,
fills and the role of mis_link_up are specified in the specification, sections
Misses and the walker link, and Fills.


Ring protocol
=============

The ring carries one 48-bit packet per ring_clk cycle, qualified by
ring_in_valid on the way in and by ring_out_valid on the way out. A valid
packet that is not a request for this node is passed on unchanged with one
cycle of delay. That covers a request whose node field differs from ring_node
and every response (kind 2 or 3).

A request for this node is consumed, and it is unanswered from the edge at
which the node takes it until the edge at which its response goes out. The
response goes out at the first free edge after it is ready, which is an edge at
which the node neither passes a packet nor sends a busy answer. With the clocks
at their functional rates and no passing traffic, a request seen at edge n is
answered at edge n + 5, or n + 6 when the acknowledge meets a ring_clk edge.
Edge n is the ring_clk edge at which the node samples the request on ring_in,
and the answer edge is the one that loads the response into ring_out, after
which ring_out_valid is high. A passed packet is loaded at the edge that
samples it. The response carries node = ring_node, the request's addr, and in
its data field the read data (a read), the written value (a write) or a status
code (an error). ring_out_data has no defined value while ring_out_valid is
low.

An error response has kind 3 and one of the status codes below in its data
field. A request that gets an error response is not performed. Status 1 takes
precedence over status 3.

======  ========================  =============================================
Code    Name                      Cause
======  ========================  =============================================
1       core in reset             The core is in reset when the request
                                  reaches it.
2       busy                      A request arrives while an earlier request
                                  to this node is unanswered.
3       no such register          The address is not in the register map.
======  ========================  =============================================

A busy answer is sent at once, in the slot of the request itself with one
cycle of delay, so it never waits for a free slot. Answers with status 1 and 3
cross into the core and take the time of a read. A write to a read-only
register (ID or STATUS) is ignored and answered OK with the written value.


Register map
============

Addresses are 8-bit word addresses, and every register is 32 bits wide. The
registers are listed in the following table. ID is constant. At the first edge
of a core reset, rst_n returns every other register to its reset value, and
ring_rst_n does not change them.

======  ===================  ======  ============  ==============================
Addr    Name                 Access  Reset         Content
======  ===================  ======  ============  ==============================
0x00    ID                   RO      0x5332_040A   "S2" (0x5332), version 4,
                                                   WAYS in bits 7:0
0x01    CTRL                 RW      0x0000_0003   bit 0 cache_enable, bit 1
                                                   counter_enable
0x02    STATUS               RO      live          state of the core, below
0x04    ERRLOG               RW      0             error log, below
0x05    INJECT               RW      0             error injection, below
0x06    INJECT_MASK_LO       RW      0             code word bits 31:0 to flip
0x07    INJECT_MASK_HI       RW      0             code word bits 63:32 to flip
0x10    LOOKUPS              RW      0             accepted requests
0x11    HITS                 RW      0             verdicts from an array hit,
                                                   fault entries included
0x12    MISSES               RW      0             accepted requests that missed
                                                   on their first pass
0x13    FILLS                RW      0             fills accepted for a walking
                                                   tracker
0x14    WALK_FAULTS          RW      0             accepted fills with
                                                   walk_fault not 0
0x15    FAULT_HITS           RW      0             hits on fault entries
0x16    INVALIDATIONS        RW      0             commands completed (inv_done)
0x17    ECC_CORRECTED        RW      0             passes with a corrected word
0x18    ECC_UNCORRECTABLE    RW      0             passes with an uncorrectable
                                                   word
======  ===================  ======  ============  ==============================

Every other address answers with status 3. Unused bits read as 0. A write
takes effect, and a read samples the register, at the clk edge at which the
core half of the bridge sees the request (the arrival edge).

The counters count only while counter_enable is 1, wrap at 2^32, and take the
written value on a write. A write wins over an event that reaches the same
counter in the same cycle, and that event is not counted. HITS also counts
retry passes that hit, so HITS plus MISSES can exceed LOOKUPS.

STATUS shows the state of the core at the arrival edge, with the fields
below.

=======  ===================  ================================================
Bits     Field                Content
=======  ===================  ================================================
0        sweep_active         a command is being swept
1        link_up              the level of mis_link_up
11:4     trackers_busy        bit 4 + n set while tracker n is not free
16:12    credits              credits held, 0 to 15, each counted one edge
                              after mis_credit is registered
=======  ===================  ================================================

ERRLOG holds the first error event, with the fields below. A later event while
valid is set only sets overflow, and so does a stray fill that the block could
not hold for the log, also when it came before the logged event. Any write
clears the whole register, and an error that arrives in the cycle of the write
is logged into the cleared register. The error kinds and the order in which a pass reports them are
defined in the specification, section Error handling.

=======  ===========  ========================================================
Bits     Field        Content
=======  ===========  ========================================================
0        valid        an event is logged
3:1      kind         1 correctable, 2 uncorrectable, 3 valid parity,
                      4 multi-hit, 5 stray fill
4        overflow     a later event was not logged
12:5     set          set of the event (kinds 1 to 4)
16:13    way          way of the event (kinds 1 and 2), the lowest
                      hitting way (kind 4)
17       macro        0 tag, 1 data (kinds 1 and 2)
24:18    syndrome     {p, s[5:0]} of the word (kinds 1 and 2)
27:25    fill_id      id of the stray fill (kind 5)
=======  ===========  ========================================================

Fields that a kind does not use hold no defined value.

INJECT arms error injection, with the fields below. Each bit clears when it is
used, unless a write to INJECT at the same edge arms it again. The flipped code word bits are those set in INJECT_MASK_HI and
INJECT_MASK_LO.

=======  ===========  ========================================================
Bits     Field        Content
=======  ===========  ========================================================
0        tag          flip the mask bits in the tag word of the next fill
                      write
1        data         flip the mask bits in the data word of the next fill
                      write
2        valid        flip the stored parity bit at the valid-bit update of
                      the next fill write
=======  ===========  ========================================================


Requests that meet
==================

Requests can meet on one key, set or resource. The outcome of each case, or
the fact that its order is free, is given below. The rules behind them are in
the specification, sections Misses and the walker link, Fills, Retry passes
and Invalidation.

Hit against a fill of the same key
   A lookup whose pass reads the set before the fill write misses, finds the
   tracker of the key and waits on it. A lookup that reads after the write
   hits. Either way its verdict carries the fill's result, and the key is
   walked once and written once. The fill is written only if the cache was
   enabled both when the tracker was taken and when the fill arrives.
   Otherwise the tracker closes when its fill arrives, so a later lookup of
   the key walks again, and a key that was already cached stays in its one
   way.

Two misses of one key
   A key includes the security state. The second miss waits on the tracker
   of the first, so one miss is sent and both requests are answered from one
   fill. When both wait for a tracker, the retry passes that follow a release
   put them on one tracker. A key whose tracker is closed by a walk fault, or
   stale, is walked again by a later miss.

Two misses of one page in different states
   Each takes its own tracker and sends its own miss, so the walker receives
   two misses with different ids and the same sid, vmid and ipa_page. It walks
   both and may return the fills in any order. Each fill writes an entry with
   the state of its own tracker, in its own way of the set, and answers only
   the requests of that state. The two entries are not a multi-hit. When no
   tracker is free, the second waits for one.

Lookup against an entry of another state
   The entry does not hit, and the lookup misses unless an entry of its own
   state is held.

Lookup and fill of other keys in one set
   A lookup of a key that a fill evicts may hit the old entry or miss. The
   order is free.

Lookup against a sweep of its set
   The order is free until inv_done, and after it no verdict carries a
   translation that the command removed (the specification, section
   Invalidation).

Command against entries of several states
   Commands carry no state. A command removes every entry that it matches,
   whatever its state, and marks stale the trackers that it may cover in every
   state.

Fill against an invalidation
   A fill for a tracker that was busy at the acceptance edge and that the
   command may cover is neither written nor delivered, also when it arrives at
   that edge. Its waiters are looked up again and, if they miss, walked again,
   so they are answered with a translation that the command did not remove.

Verdict order across tags
   Verdicts of requests that hit on their first pass leave in the order of
   acceptance. No other order holds. A verdict from a replay or a retry may
   leave before or after any other, including a later request of the same key.

Command against requeued requests
   From the fourth edge after the arrival edge of a stale fill, no command is
   taken until every request sent back by that tracker has its verdict in the
   verdict queue. A command may still be taken at each of the three edges
   after the arrival, and the requests are sent back at most once. The
   verdict may still be waiting for vrd_ready.

Fill or credit during a core reset
   It is ignored. The walker sends neither while mis_link_up is low.

Ring access during a core reset
   A request that reaches the core while it is in reset is answered with
   status 1 and not performed. An access in progress when rst_n is asserted
   has one of three outcomes. It is performed before the reset and answered
   OK (a write is then undone by the reset, and a read returns the old data),
   performed after the core leaves reset and answered OK, or not performed and
   answered with status 1. No access is performed twice. An access that
   reaches the core at the first edge after the core leaves reset is performed
   normally.

Second ring request to the node
   A request that arrives while an earlier one to this node is unanswered gets
   status 2 (busy) and is not performed. The earlier one is answered normally.

Ring reset during an access
   The response is lost, and the access is performed once or not at all.
   After the reset the node takes a new request normally.

Register writes against traffic
   A write to CTRL takes effect at its arrival edge, which the ports do not
   show, so the order of a change of cache_enable or counter_enable against
   lookups is free. Its effect on a walk that is out is given under Hit
   against a fill of the same key. A write that meets an event at a counter, ERRLOG or INJECT
   follows the rules of the `Register map`_.


Integration rules
=================

These rules bind the blocks around the s2tlb block.

1. The clients and the command source are reset with rst_n, because requests
   held in the block and a command in progress are lost in a core reset.
2. The walker follows mis_link_up, as the specification requires in section
   Misses and the walker link. After a core reset it sends no fill for a walk
   accepted before the reset.
3. A command is sent only after the walker's tables hold the change, so that
   a walk that starts after acceptance returns the new translation.
4. A stream of commands is held back while requests sent back by a stale
   tracker are walked again. The command source must not expect inv_ready
   within a fixed time, since that time includes the walker's latency.
5. The ring master keeps to one unanswered request per node (the
   specification, section Registers) and resets every node of the ring
   together. On a ring reset it forgets its unanswered requests, and it sends
   the first packet after the reset so that the node sees it no earlier than
   the fourth rising edge of ring_clk after ring_rst_n rises.
6. ring_node is tied to a value that is unique on the ring.
7. scan_mode and scan_en are held at 0 in func mode.
8. Every client drives its security state on req_data[71:70], and a client
   with one state ties them to 0. A client built for the frozen block, which
   left the bits free, must be changed, because random bits split one page
   into up to four entries and walks.
9. The walker answers every miss with one fill of its id and merges no walks,
   also when another miss of the same sid, vmid and ipa_page is outstanding.
   Its result for a page does not depend on the security state.
