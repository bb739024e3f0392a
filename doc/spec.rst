=====================================
s2tlb Stage-Two Translation Cache
=====================================

-------------
Specification
-------------

.. sectnum::
   :suffix: .


Design
======

The s2tlb block caches stage-two translations and permissions for one I/O
interconnect. The client stage-one caches send lookups on the west edge and
receive one verdict for each. Misses go to the stage-two walker on the east
edge, invalidation commands arrive on the north edge, and the registers are
reached over a 200 MHz register ring on the south edge. The SoC carries two
identical instances, which differ only in the ring node number given on the
ring_node strap.

The block is one flat hardened level in ASAP7, with its SRAM macros placed
inside it. Its main figures are listed in the following table.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Top module                  s2tlb, parameter WAYS
Ways                        WAYS = 10, chosen after trial synthesis from the
                            legal 7 to 10
Sets                        256
Capacity                    256 x WAYS entries (2,560)
Macros                      2 x WAYS fakeram_256x64 (20)
Standard cells              45,395 after synthesis, 55,638 in the
                            routed layout (run r05)
Core clock                  clk, 1.125 GHz (888.8 ps)
Ring clock                  ring_clk, 200 MHz, asynchronous to clk
Modes                       func, shift
Throughput                  one lookup per cycle while lookups hit
Hit latency                 5 cycles planned, at most 7
Outstanding misses          8 walk trackers
Requests in the block       at most 16
==========================  ====================================================

Port names, widths and message layouts are given in the interface
specification. This document gives the function, the pipeline and the physical
plan.


Function
========

Lookup
------

A lookup carries a key (sid, vmid, ipa_page and the security state), the
stage-one permissions and attributes, and a 10-bit tag. The block accepts at
most one lookup per cycle and returns one verdict for each accepted request,
carrying the request's tag. The block does not look at the tag, so a client
that matches verdicts to requests must keep its tags unique among its
outstanding requests.

The block holds at most 16 requests, each from its acceptance until its verdict
leaves on vrd. A request holds a request slot until its verdict is pushed into
the verdict queue, and a place in the queue after that. Its first pass reads
one set in all ways. A way hits when its valid bit is set, neither of its words
has an uncorrectable error, and the stored key equals the request's key in all
51 bits (`Security state`_). A hit is combined with the request's stage-one
fields (`Combine rules and fault codes`_) and answered. A miss is handed to the
walk trackers (`Misses and the walker link`_).

Security state
--------------

The two bits req_data[71:70] carry the requester's security state. The block
compares the state for equality only and gives no code a privilege. The codes
are listed in the following table.

======  ==================================================================
Code    Meaning
======  ==================================================================
0       state 0, assigned by the SoC. A client that has one state drives 0.
1       state 1, assigned by the SoC
2       state 2, assigned by the SoC
3       state 3, assigned by the SoC
======  ==================================================================

The state is part of the lookup key, which is sid, vmid, ipa_page and state
(51 bits). A way hits only when its stored state equals the request's state,
so an entry of another state is a miss. The 49 bits of a key without the state
are called its page below. The walker sees only the page, because mis_data
carries no state.

One page can be held once per state, each entry in its own way of the set.
Each entry is written by its own walk (`Misses in two states`_) and answers
only lookups of its own state.

The block built before this revision (`Revision`_) reads req_data[71:70] as
reserved and ignores them. Its key is the page alone, it writes 0 into tag
payload bits 50:49, and one entry serves every state. Code 0 is therefore the
state of every request of that block, and a revised block whose clients all
drive 0 behaves as that block does.

Cache organization
------------------

The cache has WAYS ways of 256 sets. Each way has a tag macro and a data macro,
both fakeram_256x64 (256 words of 64 bits). All 2 x WAYS macros share one set
address in a slot. Lookups, retries and sweep reads read every macro, a fill
write enables only the victim way's two macros, and a replay reads none. The
set index is a hash of stream and page, with shorter fields zero-extended::

   index = ipa_page[7:0] ^ ipa_page[15:8] ^ ipa_page[23:16] ^ ipa_page[29:24]
         ^ sid[7:0] ^ sid[10:8]

The valid bits are kept in flip-flops, WAYS bits and one even parity bit per
set, so that a reset or an invalidation clears entries without macro writes.
A way's words are judged (hit, ECC status) only when its valid bit is set in
the same pass, because a word that was never written holds random bits in
silicon and X in simulation. A key is held in at most one way, so a page is
held at most once per state.

Each macro word is a (64,57) SEC-DED code word with a 57-bit payload. The two
payloads are laid out as follows. Zero fields are written as 0 and not
judged.

=========  ======================  ===========================================
Word       Payload bits            Field
=========  ======================  ===========================================
Tag        10:0                    sid
Tag        18:11                   vmid
Tag        48:19                   ipa_page
Tag        50:49                   security state of the filling tracker
Tag        56:51                   zero
Data       29:0                    pa_page
Data       32:30                   s2_perm
Data       40:33                   s2_attr
Data       42:41                   fault_kind (0 none, 1 ownership, 2 stream)
Data       56:43                   zero
=========  ======================  ===========================================

The code word is built from the payload as shown below. Code word bits 63:1
are the Hamming positions 1 to 63.

=====================  ======================================================
Code word bits         Content
=====================  ======================================================
0                      overall parity, even over all 64 bits
1, 2, 4, 8, 16, 32     check bits, chosen so that the syndrome of a clean
                       word is zero
all other positions    payload bits 0 to 56 in ascending order (payload bit
                       0 at position 3, 1 at 5, 2 at 6, 3 at 7, 4 at 9, and
                       so on up to bit 56 at position 63)
=====================  ======================================================

The code covers tag payload bits 50:49 as live payload. They were always
inside the code word, written as 0 before this revision. The state is compared
after correction, so a single error in it is corrected and a double error is
uncorrectable, as in every other payload bit.

On a read, syndrome bit i (i = 0 to 5) is the XOR of the code word positions 1
to 63 whose position number has bit i set, and p is the XOR of all 64 bits. The
word is judged by the following table. The 7-bit syndrome that is logged is
{p, s[5:0]}. As an example, payload 1 encodes to 0x0000_0000_0000_000F.

======  ======  ==================================================
p       s       Status
======  ======  ==================================================
0       0       clean
1       any     single error at position s (bit 0 when s = 0),
                corrected
0       not 0   uncorrectable
======  ======  ==================================================

Replacement
-----------

A fill writes the tag and data words of one victim way of its set and sets that
way's valid bit one edge later. The victim is the lowest-numbered invalid way.
When every way of the set is valid, a 16-bit LFSR chooses the victim, and the
testbench must not predict that choice. Fill writes take slots at least two
edges apart, so a fill write sees the valid bit that the one before it set, and
two fills never pick the same invalid way. The order of the fill writes is free and need not
follow the order of the fills, so a key filled later can be evicted by the
write of a fill that arrived earlier.

Misses and the walker link
--------------------------

Eight walk trackers hold the outstanding misses. A tracker's number (0 to 7) is
the id in mis_data and fil_data. A tracker holds a key and is free, waiting for
a credit, walking or filled. It takes waiters while it is open. It closes when
an invalidation marks it stale, when its fill brings a walk fault or is not
written because of the cache disable (`Cache disable`_), and two edges after
its fill write.

A pass that misses compares its key at E3 with every busy tracker and with the
pass one slot ahead, and at E4 the request does the first of these that
applies:

1. It waits on an open tracker that holds its key.
2. It waits on the tracker that the pass one slot ahead, with the same key,
   has just taken.
3. It gets a retry pass and is marked requeued, when a closed tracker with its
   key wrote its entry within the last two edges.
4. It takes the lowest free tracker, which stores the key, and waits on it,
   when it holds a reservation or a free tracker is not held for waiting
   requests (`Wait for a tracker`_).
5. It waits for a tracker and sends nothing.

A missed request keeps its request slot while it waits. A key has at most one
open tracker.

Case 3 arises only when a fill write is issued just before a command marks its
tracker stale. A lookup that read the set before the write lands would
otherwise take a new tracker for a key that the write has just cached, and the
key would end in two ways.

The walker link is credit based. The block holds 0 to 15 credits. mis_credit is
registered at the port, and the credit is counted at the following edge while
mis_link_up is high. A credit is taken at the edge that sends a miss, after
which mis_valid is high. The walker must not grant a credit that would raise
the count above 15. When a credit is held, one tracker that waits for a credit
and is not stale sends the page of its key as one mis_valid cycle. The trackers
are served round robin, starting after the last id that sent a miss (at id 0
after a core reset), because lowest id first would let a high id wait without
bound when there are fewer credits than waiting trackers. At most one miss
leaves per cycle.

mis_link_up comes from a flip-flop. It is low while the core is in reset, rises
at the fourth edge after the last edge in reset (`Resets`_), and falls at the
first edge in reset, with the other outputs of the core domain. The credit
count is zero while it is low. The walker grants credits only while mis_link_up
is high. When mis_link_up falls, the walker forgets its grants and cancels
every walk it has accepted, including walks in progress, and it never sends
their fills after the link rises again. This rule is needed because the
trackers are cleared by the reset, and an old fill for a reused id would
otherwise answer a new miss with another key's page.

Wait for a tracker
------------------

Requests that wait for a tracker are served in the order in which they began
to wait. The block keeps their slot numbers in a wait queue of 16 entries. A
request joins the back of the queue at the E4 edge at which case 5 of the miss
check applies to it, so at most one request joins at an edge. The request at
the front is the oldest waiting request.

While requests wait, the free trackers are held for them. At each edge at
which more trackers are free than requests hold a reservation, the request at
the front of the queue leaves it with a reservation and gets a retry pass
(`Retry passes`_). One request leaves the queue at an edge, and the requests
behind it keep their slots and get no pass. Reserved requests get their first
retry pass one at a time, in the order in which they were reserved, and among
the retry passes only requests sent back by a stale tracker or by case 3 may
come between them, lowest slot first. The miss check of a reserved retry pass is the
normal one, and case 4 always finds a free tracker for it. The reservation
ends when the retry pass hits, when the request waits on an open tracker (case
1 or 2), or when it takes a tracker (case 4). In case 3 the request keeps its
reservation and gets another retry pass.

While a reserved retry pass waits for its slot, req_ready is low, so no
lookup is accepted and every slot is unreserved. Fill writes and replays still
rank above it, but no new ones arise from lookups, so they run out and the
retry pass follows (`Slot arbitration`_). Without this hold a walker that
answers in a few cycles keeps fill writes and replays pending, and a reserved
retry pass waited over 2,900 cycles for a slot while its tracker stood free
(design review, finding E16). The hold applies only while requests wait for
trackers, so the lookup rate of an all-hit window is unchanged.

Any other pass that misses and meets none of cases 1 to 3 takes a free tracker
only when no request waits or holds a reservation, or when, at the edge
before, the free trackers outnumbered the waiting and reserved requests by at
least two. Otherwise it joins the back of the queue, also when trackers are
free. A miss whose key has an open tracker still waits on that tracker (case
1), so the queue never delays a request whose key is being walked. Trackers
are keyed by page and state in every case, so a request never takes, joins or
reserves a tracker of another state.

Other events act on the queue as listed in the following table.

============================  ================================================
Event                         Effect on the queue and the held trackers
============================  ================================================
Reserved retry pass hits      The reservation ends with the verdict.
Reserved retry pass finds an  The request waits on that tracker, and the
open tracker of its key       reservation ends.
Case 3 in a reserved retry    The request keeps its reservation.
pass
Invalidation command          None. A held tracker is free, so no stale mark
                              applies to it. A request that takes a tracker at
                              the acceptance edge takes it before the command
                              acts (same-edge rule 1), and that tracker may be
                              marked stale.
Tracker marked stale          Its waiters are not in the queue. They get retry
                              passes as before, and one that must wait for a
                              tracker joins the back of the queue.
Cache disabled (CTRL bit 0)   None. A retry pass misses without judging a hit
                              and takes the held tracker, whose fill is then
                              not written.
mis_link_up falls             Only at a core reset, below.
Core reset                    The queue and the reservations are cleared, and
                              every tracker is free.
Shift mode                    The queue is scan state like any other. A core
                              reset is needed after a shift.
============================  ================================================

Requests leave the queue in order, and each reservation takes at most one
tracker. A request that joins while j other requests wait or hold a
reservation (j is at most 15, since the block holds 16 requests) gets its
reservation by the time j + 1 trackers have been released after it joined,
where a tracker that is free when it joins counts as released. A request that
is sent back later and must wait again joins the back of the queue.

For a walker that keeps N walks and credits outstanding, answers every miss
within L cycles and grants the next credit at most 2 cycles after a fill, the
wait is also bounded in cycles. With R = ceil(8 / N) (1 for N of 8 or more),
the bound is built from the terms in the following table. While work is
pending, an unreserved slot comes at least every second cycle.

=====================================  =========================================
Term                                   Bound in cycles
=====================================  =========================================
Tracker taken to its miss sent         R x (L + 4) + 8, since round robin puts
                                       at most 7 misses ahead of it
Fill to its fill write                 18, for at most 8 fill writes
Fill write to release                  51, for at most 8 fill writes and 16
                                       replays ahead of its last replay
Tracker busy, T                        R x (L + 4) + L + 77
Reserved retry pass pending to E4, S   45, since with req_ready low at most 8
                                       fill writes, 16 replays and 15 retry
                                       passes of requests sent back come
                                       first, one a cycle, and E1 to E4 take 4
=====================================  =========================================

The 8 trackers that are busy when a request joins are released within T, and
those taken by the requests ahead of it within T of being taken. The reserved
retry passes of the requests ahead of it and its own come one after another.
From the E4 edge at which it joins to the E4 edge at which it takes a tracker
or leaves the queue, a request therefore waits at most W = 2 x T + 16 x S
cycles.

The testbench sees the wait at the ports. From the acceptance edge of a
request that misses until the miss of its key is sent, or until its verdict is
offered when no miss is sent for it, at most B = 3 x R x (L + 4) + 2 x L + 886
cycles pass. B is W with the 4 edges from acceptance to E4 and the miss send
of the tracker that the request takes. For the walker of the testbench's
sustained-miss run (N from 1 and L of 150 at most) B is 4,882 cycles, and for
N of 8 and L of 64 it is 1,218.

The queue changes no other rule. The block still accepts one lookup per cycle
while no reserved retry pass waits for its slot, the hit latency is unchanged,
misses are still sent round robin, and cases 1 to 3 of the miss check are
unchanged.

Misses in two states
--------------------

A tracker stores the state with the page, and the miss check compares the
whole key, state included. Two misses of one page in different states
therefore take one tracker each, and each tracker sends its own miss. The
walker receives two misses with different ids and the same sid, vmid and
ipa_page, and it walks each of them. Each fill writes the state of its own
tracker into tag payload bits 50:49 and is replayed only to the waiters of that
tracker, which all have that state.

A miss never waits on an open tracker of another state. It takes a tracker of
its own, or waits for one when none is free. A page can therefore have up to
four open trackers, one per state. Cases 2 and 3 of the miss check also
compare the state, so an allocation or a recent write of another state is not
matched. The walker may return the fills of the two walks in any order.

The walker must answer each miss with one fill of its id, and it must not merge
two outstanding walks of one page, because each tracker waits for its own
fill. The walker's result cannot depend on the state, which the link does not
carry. A SoC with separate stage-two tables for each state therefore cannot use
this link.

Fills
-----

A fill is never refused. A rising edge of clk with fil_valid high delivers one
fill at that edge, its arrival edge. A fill is accepted when its id names a
tracker that is walking for it, and the tracker then holds the result. Any
other fill is a stray fill. It is dropped, never written, and logged as error
kind 5 with its id in fill_id. A stray fill changes no tracker, credit or
counter. A fill that arrives while the core is in reset is dropped without a
log entry.

A tracker is walking for a fill from the edge that transfers its miss, which
is the first edge after the miss is sent at which mis_valid is high with the
tracker's id. The walker
may answer at that edge. The tracker enters its walking state one edge
earlier, at the edge that sends the miss, after which mis_valid is high. A
fill that arrives at the edge that sends its tracker's miss was sent before
the walker had the miss, so it is stray, although the tracker already walks.
The fill carries no security state. It is judged by its id alone, and an
accepted fill answers the tracker's own key and state.

The outcome of a fill at each phase of its tracker's life is given in the
following table. Edge M sends the tracker's miss, and edge M + 1 transfers it.

===============================  ==============================================
Tracker at the arrival edge      Outcome of the fill
===============================  ==============================================
Free                             Stray.
Waiting for a credit             Stray. The tracker sends its miss when a
                                 credit is held, as before.
Sending its miss (edge M)        Stray. The tracker walks on and takes the
                                 walker's fill of that miss.
Walking (edge M + 1 or later)    Accepted, and handled by the next table.
Filled                           Stray. The tracker keeps its first result.
Stale and walking                Accepted, and handled as stale by the next
                                 table.
Stale before its miss was sent   Stray, since the tracker never walks.
Core in reset                    Dropped without a log entry. After the reset
                                 every tracker is free, and the walker has
                                 cancelled every walk.
===============================  ==============================================

Both databases built before release 1.1 (`Release 1.1`_) accept a fill that
arrives at edge M as the walk's result (design review, finding E7).

An accepted fill is handled by the first row of the following table that
applies to its tracker.

=======================  ====================================================
Case                     Handling
=======================  ====================================================
Tracker stale            Nothing is written or delivered. Every waiter gets a
                         retry pass and is marked requeued, and the tracker
                         is released.
walk_fault not 0         Nothing is written. The tracker closes, and each
                         waiter gets a replay with fault code walk_fault.
Cache disabled at the    Nothing is written. The tracker closes, and each
fill or when the         waiter gets a replay with the result.
tracker was taken
Otherwise                One fill-write pass writes the victim way with the
                         tracker's state in tag bits 50:49. A failed
                         ownership or stream check writes a fault entry. Each
                         waiter gets a replay, before or after the write. The
                         tracker stays open until two edges after the write.
=======================  ====================================================

A replay pass carries the tracker's result to E4, where it is combined with the
waiter's own stage-one fields and tag. A tracker is released once it is closed,
no request waits on it or is being replayed from it, and no write is pending,
so a written tracker is released no earlier than three edges after its write.
Until then a pass that read the set before the write still finds the tracker,
so that no key is walked twice or cached in two ways.

Retry passes
------------

A retry pass is a full array lookup of a waiting request, followed by the
normal miss check. A waiting request gets a retry pass when it leaves the wait
queue with a reservation, and a request gets one when its tracker is stale and
in case 3 of the miss check. Retry
passes keep one key from being cached in two ways. A request whose key another
request has filled in the meantime finds the entry, and one whose key another
request has allocated in the meantime joins that tracker.

Combine rules and fault codes
-----------------------------

A hit or a replay combines the stage-two result with the request's own
stage-one fields. The verdict's permissions are s1_perm AND s2_perm. The
attribute bits combine as shown in the following table.

=========  =====================================  =========================
attr bits  Meaning                                Verdict
=========  =====================================  =========================
2:0        memory type, 0 (Device-nGnRnE) is      the smaller of the two
           the strongest and 6 (Normal
           write-back) the weakest, 7 is
           reserved and orders as the weakest
3          inner shareable                        OR
4          outer shareable                        OR
5          read-allocate                          AND
6          write-allocate                         AND
7          transient                              OR
=========  =====================================  =========================

The verdict's fault field takes the codes below. When more than one applies,
the walk fault wins, then ownership, then stream. Whenever the fault code is
not zero, the verdict's pa_page, perm and attr are zero.

==========  ========================================================  ========
Code        Cause                                                     Cached
==========  ========================================================  ========
0           no fault                                                  yes
1 to 15     walk fault, the fill's walk_fault value                   no
16          ownership, granule_owner differs from the key's vmid      yes
17          stream, stream_owner differs from the key's vmid          yes
18 to 31    not used                                                  no
==========  ========================================================  ========

The owner checks compare with the vmid of the tracker's key, which equals the
vmid of every request that waits on it. A cached fault is a fault entry. Its
data word holds fault_kind and a pa_page of zero. A later hit on a fault entry
returns the same fault code with pa_page, perm and attr zero, and it counts as
a hit and as a fault-entry hit. A fault entry carries the state of its tracker
like a translation, so it answers only lookups of that state.

Invalidation
------------

An invalidation command removes the cached translations that it matches. The
four operations are listed in the following table. Ranges are inclusive, a
range whose first page is above its last page matches nothing, and fields that
an operation does not name are ignored.

====  ===================  ==================================================
op    Name                 A valid way matches when
====  ===================  ==================================================
0     all                  always
1     by VMID and range    stored vmid equals the command's vmid and
                           first_page <= stored ipa_page <= last_page
2     by output range      first_page <= stored pa_page <= last_page (a
                           fault entry holds pa_page 0)
3     by stream            stored sid equals the command's sid
====  ===================  ==================================================

Commands carry no state. The match ignores tag payload bits 50:49, so a
command removes the matching entries of every state. The stale marking of
trackers below also ignores the state.

The block takes one command at a time. The sweep reads sets 0 to 255 in order,
one sweep-read pass each, and reads both macros of every way because op 2 needs
the data words. The first read may take the slot right after acceptance. The
valid bits of matching ways are cleared at E4 of the sweep pass.

Every tracker that is busy at the acceptance edge and whose result the command
may cover is marked stale and closed in the following cycle. For ops 0 and 2
that is every busy tracker, for op 1 those whose key has the command's vmid and
a page in range, and for op 3 those whose key has the command's sid. A stale
tracker takes no waiters and its result is neither written nor delivered
(`Fills`_). Its waiters that have not had a replay get retry passes and are
marked requeued, at its fill when it is walking, and at once when it is filled
or has not sent its miss. A
stale tracker that has not sent its miss never sends it and is released. A
tracker that sends its miss at the edge at which the mark takes effect has sent
it. It walks stale, and its fill is handled as stale, so the miss costs a walk
and its waiters get their retry passes at the fill. These rules keep a walk
that started before the command from delivering a translation that the
command removed.

While any requeued request has no verdict in the verdict queue, inv_ready stays
low, also after the current inv_done. The hold starts when inv_ready falls at
the third edge after the arrival edge of the stale fill, so a command can still
be taken at each of the three edges after that arrival, and the requests are
still sent back at most once. Without this hold, a stream of commands could
send the same requests back again and again, so that they keep their slots and
trackers until first the misses and then the lookups stop.

inv_done is a one-cycle pulse from a flip-flop. It rises once the last sweep
pass's clear has been applied at its E4 and the verdicts that may still carry
a removed translation have been taken on vrd. These are the verdicts that were
then in the verdict queue or the push register, and those of lookup and retry
passes that read a swept set before its clear was applied. inv_done does not
wait for the walker.

With vrd_ready high and no fill write, replay or retry pending, inv_done is
first sampled high at most 262 edges after the acceptance edge when no lookup
arrives, and at most 520 edges after it when a lookup is offered every cycle.
The first read comes at most 3 edges after acceptance, because two slots may
already be reserved for lookups. Without lookups the 256 reads follow one per
slot, and the last clear is applied 3 edges after the last read, which gives
262. Under a full-rate stream the fairness rule gives the sweep one slot in
two, so the reads take 512 slots, and the last clear and the drain of the
lookups that read the last sets before their clear take 5 more edges, which
gives 520.

The order of a lookup and a sweep is free until inv_done. A lookup accepted
between command acceptance and inv_done may return the old or the new
translation. A verdict taken at the edge at which inv_done is first sampled
high, or at any later edge, carries no translation that the command removed.
An entry written after acceptance comes from a walk that started after
acceptance, and the sweep may or may not remove it.

Error handling
--------------

Errors are counted in the ECC counters and recorded in the error log, which
keeps the first event and sets its overflow bit for any later one. The error
kinds and their handling are listed below.

======  ==================  ==================================================
Kind    Error               Handling
======  ==================  ==================================================
1       correctable ECC     The corrected word is used. The word in the macro
                            is not rewritten.
2       uncorrectable ECC   The way does not hit, and the pass clears its
                            valid bit at E4, so it is the first victim of the
                            next fill to the set.
3       valid parity        The pass sees no valid way in the set, and all the
                            set's valid bits are cleared at E4 with the parity
                            rewritten. A lookup then misses.
4       multi-hit           More than one way matches key and state. The
                            hitting ways are cleared at E5, and the lookup
                            is treated as a miss. Entries of one page in two
                            states are not a multi-hit.
5       stray fill          The fill is dropped (`Fills`_).
======  ==================  ==================================================

ECC status and valid parity are judged by lookup, retry and sweep-read passes,
ECC status only in ways whose valid bit is set, and multi-hit only by lookups
and retries with the cache enabled. ECC_CORRECTED counts once per pass that
corrects at least one word, and ECC_UNCORRECTABLE once per pass that finds at
least one uncorrectable word. Fill-write and replay passes judge neither. A
pass that read a set before an earlier pass's clear was applied sees the same
error again, and counts and logs it again.

A pass reports at most one error. Its first error in the order parity,
uncorrectable, multi-hit, correctable is reported, and an ECC error is reported
for the lowest way, the tag word before the data word. A stray fill waits in a
one-entry holder while pass errors are reported, and it is reported in the
first cycle without a pass error.

A stray fill that arrives while the holder is full, including the edge at
which the holder hands its fill to the log, is not held. It sets the log's
lost flag instead. The log sets its overflow bit at the first edge at which it
holds an event, or takes one, while the flag is set, and that clears the flag.
An ERRLOG write clears the log but not the flag, because the held stray fill,
which came before the lost one, may reach the log after the write. Every event is therefore either logged or counted in
overflow, also for stray fills on successive edges and while pass errors keep
the holder full. The lost flag is not visible in a register.

The INJECT registers flip chosen code word bits of the next fill write, or the
stored parity of the next valid-bit update of a fill, so that every error kind
can be made on purpose. Their fields are given in the interface specification.

Cache disable
-------------

With cache_enable low (CTRL bit 0), all lookups miss without judging a hit,
fills are not written, and replays deliver the walk result. ECC status and
valid parity are still judged, misses still share trackers, and invalidations
still sweep.

A fill is written only when cache_enable is high both at the edge at which its
tracker is taken and at the fill's arrival edge. A pass that takes a tracker
with the cache disabled has not judged hits, so its key may already be cached,
and writing the fill would put the key in a second way. CTRL may be written at
any time, also while walks are out. The databases built before the low-power
layout take cache_enable at the fill alone, so a key that was cached when its
tracker was taken with the cache disabled is written a second time if the
cache is enabled at the fill. Its next lookup then reports a multi-hit (ERRLOG
kind 4), clears both ways and walks the key again.


Pipeline
========

Stages
------

A slot is one cycle of the macro array. A pass takes one slot and moves through
the stages below, counted in rising edges of clk from the acceptance edge E0.

====  =========  ========================================  ==================
Edge  Stage      Work registered at the edge               Where
====  =========  ========================================  ==================
E0    accept     request in the west port flip-flops,      west strip
                 which load every cycle
E1    index      set hash, slot arbitration and pass       west strip to
                 kind, set address into every macro,       array
                 request slot
E2    read       macro read and SEC-DED correction in      way channels
                 each way, valid bits and parity of the
                 set
E3    compare    tag compare, valid-qualified ECC          way channels
                 status, sweep match, tracker key check
E4    select     one-hot way select or replay result,      centre-west
                 combine and fault code into the push
                 register, miss check, valid-bit clears
E5    offer      verdict queue head loads the verdict      west strip
                 and drives vrd_valid and vrd_data
====  =========  ========================================  ==================

A hit accepted at E0 is offered from E5 when the verdict queue is empty, and
it can be taken at E6 at the earliest. Its hit latency (`Targets`_) is 5
cycles against the limit of 7.

Slot arbitration
----------------

Five kinds of pass share the slots: lookup (a request's first pass), fill
write, replay, retry and sweep read. req_ready comes from a flip-flop and is
high in cycle n only when a request slot will be free for a request accepted at
edge n. A high req_ready in cycle n reserves the slot at edge n+1 for that
request, so an accepted request cannot lose its slot. req_ready does not count
a verdict taken at the edge that it is computed for, so the request slot of a
verdict taken at edge n takes a request from edge n + 2. With 15 requests held,
a request accepted at the edge of a pop makes req_ready low for one cycle. A
reserved slot that no acceptance uses may go to other work. Unreserved slots go
to fill writes, then replays, then retries, then sweep reads. While a reserved
retry pass waits for its slot, req_ready is low (`Wait for a tracker`_).

The fairness rule keeps a full-rate stream of hits from starving the other
passes. While a fill write, replay or retry is pending, req_ready is held low
in one cycle of every two, so the unreserved slot goes to that work. While a
sweep is active and nothing of higher order is pending, req_ready is also low
in every second cycle. Lookups therefore keep at least half of the slots, and
the sweep reads its 256 sets within 512 slots.

Verdict queue
-------------

The verdict queue holds 16 verdicts, in a head register placed beside the vrd
pins and 15 entries behind it. vrd_valid and vrd_data come straight from the
head register. Its D input is an AO22 selected by vrd_ready, choosing between
what the head becomes after a pop and what it holds without one, both computed
from registered state. vrd_ready otherwise feeds only the pointer and count
logic. A verdict pushed at E4 into an empty queue is offered from E5, and one
verdict leaves per cycle while vrd_ready is high. The queue cannot overflow,
because the block holds at most 16 requests.

vrd_data has no reset, to keep the reset gate off the head register's D inputs
on the vrd_ready path.

Protocol models
===============

The miss, fill and invalidation protocol was model-checked before its RTL was
written, with two Murphi models that make model runs outside CI. One holds the
messages between the block, its clients, the walker and the command source,
and the other holds the lookup pipeline cycle by cycle. Their sizes, properties
and omissions are given in s2tlb protocol models, sections Models and Left out.
With the rules of this specification every property holds. The findings and
the rules that answer them are listed in the following table. Each
counterexample is replayed by bench run test=traces with its edges swept.

=============================================  ======================
Counterexample when the rule is off            Rule
=============================================  ======================
A request sent back by a stale tracker takes   `Retry passes`_
a new tracker for a key that is already
cached, so the key ends in two ways.
Back-to-back op 2 commands send one request    requeue hold
back without end.                              (`Invalidation`_)
A fill from before a core reset answers a      walker cancel
new miss with another key's translation.       (`Misses and the
                                               walker link`_)
Two back-to-back misses of one key take two    miss check case 2
trackers.
A tracker released before its fill write has   release rule
passed E3 is taken again for the same key,     (`Fills`_)
which is then written twice.
A fill write issued just before its tracker    miss check case 3
goes stale still lands, and a lookup that
read the set before it walks the key again.
A lookup hits the entry of its page that was   `Security state`_
filled for another state.
A miss waits on the open tracker of its page   `Misses in two states`_
in another state and is answered from it.
=============================================  ======================

The property "at most one non-stale tracker per key" fails by design, because
a tracker closed by a walk fault is not stale and a retry of its key takes a
new tracker. The property that holds is at most one open tracker per key.

The models fixed the following same-edge rules, which the design follows.

1. A command accepted at an edge acts after the fills, allocations, waits and
   replay issues of that edge. A replay issued at that edge counts as
   delivered, and a fill that arrives at that edge for a covered tracker is
   stale.
2. A request that starts to wait for a tracker at the edge at which a tracker
   is released still gets its retry pass.
3. A tracker is not released while a request waits on it, including one that
   starts to wait at the release edge.
4. When a fill write sets a way's valid bit at the edge at which a sweep
   clears it, the way stays valid, because the sweep matched the old word.
5. With the requeue hold, a request is sent back by a stale tracker at most
   once, which bounds the delay of a re-walked request.

For the security state, the two keys of the models are one page in two
states. The walker, the remaps and the commands see the page, so a command
covers both keys, and each key has its own tracker. Every property above holds
with the state, and every verdict comes from an entry or a tracker of the
request's own state. The models are also run with the two keys as two pages of
one state, as before the revision.

The models differ from the design in four points, which the models do not
check. The pipeline model sends misses lowest id first and the message model
in any order, while the design serves them round robin. In the models a stale
tracker that has not sent its miss still sends it, while the design releases
it at once. The models answer the late fill write of the last table row by
clearing the valid bit that the write sets, while the design uses miss check
case 3. The requeue hold of the models ends when the verdict leaves, and that
of the design when the verdict enters the verdict queue, from where it cannot
be sent back.


Registers
=========

The registers are reached over the register ring. The groups are listed below,
and the full map with fields and reset values is in the interface
specification, section Register map.

============  ==============================================================
Addresses     Content
============  ==============================================================
0x00          ID (version and WAYS)
0x01          CTRL, cache and counter enables
0x02          STATUS, sweep, link, trackers and credits
0x04          ERRLOG, the first error and an overflow bit
0x05 to 0x07  INJECT and its 64-bit mask
0x10 to 0x18  nine 32-bit event counters
============  ==============================================================

The ring node runs on ring_clk. An access crosses into the clk domain through a
four-phase request and acknowledge handshake with two-flop synchronizers each
way. The address, data and write flag are held in ring-domain flip-flops, which
change only while the request and the synchronized acknowledge are both low.
The core half of the bridge acts at the edge at which it sees the synchronized
request rise. When the core is not in reset, it performs the access at that
edge, so a write takes effect and a read samples the register there. When the
core is in reset, it performs nothing and answers status 1. It then raises the
acknowledge and holds the status and read data until the request falls. The
core half is reset by ring_rst_n through a synchronizer in the clk domain, not
by rst_n, so that status 1 always means that nothing was performed.

The ring master may have one unanswered request per node. The node answers any
other request that arrives meanwhile with a busy error and does not perform it,
so a second request has a defined outcome and cannot disturb the bridge.


Clocks, modes and resets
========================

Clocks and modes
----------------

The block has two clocks, listed below with their periods in each mode.

==========  ===========  ===========  =========================================
Clock       func         shift        Reaches
==========  ===========  ===========  =========================================
clk         888.8 ps     10 ns        pipeline, array, trackers, sweep, core
                                      registers, core half of the bridge
ring_clk    5 ns         10 ns        ring node, ring half of the bridge
==========  ===========  ===========  =========================================

The clocks are asynchronous to each other, and all crossings go through the
register bridge or a reset synchronizer. The two modes are set by the scan
pins as follows.

======  ==========  =======  ================================================
Mode    scan_mode   scan_en  Use
======  ==========  =======  ================================================
func    0           0        normal operation
shift   1           1        scan shift at 100 MHz on both clocks
======  ==========  =======  ================================================

Clock gates are ICG cells behind the s2tlb_clock_gate wrapper, with their test
enable on scan_en. They gate wide registers that load rarely: the verdict queue
entries, tracker results, request slots, groups of valid-bit sets and the
register block.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain. The reset pin clears the
first synchronizer flip-flop at once, without a clock, so that a reset pulse is
never missed. The second flip-flop passes the reset on at the next edge, and the
logic of the domain takes it at the edge after, the first edge in reset. The
raw pin therefore reaches nothing but the first flip-flop of its synchronizer.
The two first flip-flops are the only flip-flops with an asynchronous reset.
All other flip-flops have a synchronous reset or none, because the ASAP7 scan
flip-flop has no asynchronous reset. Counting the rising edges of a clock after
its reset pin falls, the second edge is the first edge in reset (the third
when the pin falls close to an edge). Counting after the pin rises, the logic
of that domain is in reset through the second edge and works from the third
(one edge later when the pin rises close to an edge).

No port accepts a transfer while the logic behind it is in reset. At a clock
edge in reset no transfer takes place on any port of that domain, whatever its
valid and ready levels. The effects of each reset alone are given in the
following table.

=============  ===============================================================
Reset          Effect
=============  ===============================================================
rst_n alone    Clears the valid bits, trackers, request slots, verdict queue,
               credits, sweep and the core registers (CTRL, ERRLOG, INJECT
               and the counters take their reset values). From the first edge
               in reset, mis_link_up, req_ready, inv_ready,
               vrd_valid, mis_valid and inv_done are low, and fills and
               credits are ignored. Requests held in the block and a command
               in progress are lost and get no verdict or inv_done. The ring
               node and the bridge go on, and a request that reaches the core
               while it is in reset is answered with status 1.
ring_rst_n     Clears the ring node and both halves of the bridge.
alone          ring_out_valid is low, packets that arrive on ring_in are
               dropped, and an unanswered request and its response are
               forgotten. Lookups, fills, invalidations and the core registers
               go on unchanged.
=============  ===============================================================

After a ring reset the ring half of the bridge waits until the synchronized
acknowledge is low before it sends a new request, because the acknowledge
synchronizer resets to 1. ring_clk may be stopped while ring_rst_n is held low.
Lookups, fills and commands do not need it. The outcome of a ring access that
meets either reset is given in the interface specification, section Requests
that meet.


Scan
====

Every flip-flop is on a scan chain except the reset synchronizers and, from
release 1.2, the spare flip-flops of the spare islands. A spare flip-flop is
clocked by clk with its data, scan data and scan enable tied low, so it holds
0 and drives nothing. A metal-only fix that uses one stitches it into the
nearest chain.

With scan_mode high a reset pin asserts its reset at once, without a clock
edge, so that the tester controls the resets. The release still passes the two
synchronizer flip-flops, and the logic leaves reset as in func mode, so the
tester must hold a reset pin high for two edges of its clock before it relies
on the logic being out of reset. A plain bypass multiplexer was avoided
because synthesis built it with a consensus term that scan_mode does not
block, which left the raw pin in the reset tree in func mode.

There are 8 chains, scan_in[i] to scan_out[i], each of at most 2,000
flip-flops. Chains 0 to 6 hold the 9,889 scan flip-flops of the clk domain,
about 1,413 each, which leaves room for the ECO, and chain 7 holds the 170 of
the ring domain, so no chain mixes clocks. The chains are stitched by the
layout flow in placement order, so the RTL drives scan_out to 0 and leaves
scan_in unread.

The ASAP7 scan flip-flop has only an inverted output, so each flip-flop inverts
the chain. A chain of odd length delivers the complement of the bits shifted
in, and one of even length delivers them unchanged.


Floorplan and clocking
======================

Outline and placement
---------------------

The floorplan follows the data flow from the west edge through the array and
back. The outline is a rectangle of about 2:1 with its long edges west and
east, sized for 53% starting utilization and fixed at RTL freeze. Its
derivation is in `Area`_.

The west strip holds the request and verdict port
flip-flops in a column within about 20 um of the west edge, the verdict queue,
the select and combine stage and the request slots. The macro array lies east
of it as two column pairs that stand back to back. In each pair the tag macros
are mirrored so that their pins face east and the data macros face west across
a shared channel of about 14 um. That channel holds each way's decoders, tag
compare, sweep match and write buffers beside the tag macro, and the hold
buffers of the macro inputs. Each way of a pair takes one row, so WAYS = 10
gives five rows, with ways 0 to 4 in the west pair and ways 5 to 9 in the east
pair. The results of the east pair cross over the west pair on M5 to M7, since
the macros block M1 to M4.

The bands north and south of the array hold the rest. Placement puts the walk
trackers and the fill engine in the west half of the north band, next to the
pass pipeline that they serve, with the miss and fill port flip-flops between
them and the east pins. The sweep engine lies under the north pins, and the
ring node, register block and scan logic lie in the south band.

Pins
----

Each port belongs to one edge, listed with its pin count below. West and east
pins are on M4 and north and south pins on M5.

======  ===========================================================  =======
Edge    Ports                                                        Pins
======  ===========================================================  =======
West    clk, rst_n, request and verdict                              134
East    miss, credit, link and fill                                  120
North   invalidation                                                 99
South   ring clock, reset, node and packets, scan                    124
======  ===========================================================  =======

The request and verdict pins are grouped in a window of about 60 um at the
mid height of the array, because pins spread along the whole edge pull the
set hash logic up and down the strip and lengthen the address paths to the
macros. That window and the north and south edges give pin pitches of 0.45 um
or more, far above the M4 and M5 track pitches of 48 nm.

Clock tree
----------

The clk tree is built from the west edge pin. Port budgets are counted from the
mean clock arrival at the block's registers, and the port flip-flops must clock
within the port skew window of 30 ps around that mean, so they get no early
branch. The tree is built from LVT buffers, because the 5% derate applies to
the whole insertion delay on both sides of every port path, and the west edge
leaves only 311 ps. Each SRAM clock pin is hung on the nearest register leaf of
its clock, with the strongest leaf buffer there, so that the macros are
clocked with the flip-flops around them. The ring_clk tree is small and stays
in the south band. Clock gates sit beside the registers they drive.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails
along the cell rows, M5 and M6 straps over the whole core (the M5 straps land
on the macros' M4 supply stripes) and M8 and M9 straps. M6 and M8 both run
horizontally, so a short M7 strap under each M9 strap joins them, at the cost
of about 5% of the M7 signal tracks. The block's supply pins are its M9
straps. Each macro is taken at 3 mW, or 60 mW for 20 macros, and the static IR
drop must stay within 3% of the supply on each rail.


Budgets
=======

Ports
-----

A port's budget is the share of the clock period left inside the block after
the outside share. At 888.8 ps the outside shares give the following inside
budgets.

=========  ==========  ===========  ==========================================
Edge       Outside     Inside       Inside path
=========  ==========  ===========  ==========================================
West       578 ps      311 ps       one buffer to or from a port flip-flop,
                                    vrd_ready to the head register select
East       400 ps      489 ps       one buffer to or from a port flip-flop
North      356 ps      533 ps       one buffer to or from a port flip-flop
South      2.25 ns     2.75 ns      ring node flip-flops (ring_clk, 5 ns)
=========  ==========  ===========  ==========================================

The west edge is the tight one, and its 311 ps split as shown below. Outputs
take about 120 ps at SS for clock-to-output and one buffer, and vrd_ready,
the one wide load on the edge, takes about 160 ps through its pin, a two-level
buffer tree, the AO22 and setup, derate included. req_valid drives only the
acceptance flip-flops.

==================================  ==============  =================
Item                                Output path     vrd_ready path
==================================  ==============  =================
Inside budget                       311 ps          311 ps
Setup uncertainty                   25 ps           25 ps
5% derate of the launch clock       15 ps           included below
Path delay at SS                    120 ps          160 ps
Port register skew, worst case      30 ps           30 ps
Margin                              121 ps          96 ps
==================================  ==============  =================

The east and north outputs keep about 300 ps and 340 ps of margin on the same
path. The budgets belong to the client caches, which are sized to the hit
latency, so pipelining cannot absorb a shortfall at the west edge.

Pipeline stages
---------------

The macro read stage from E1 to E2 starts with the macro's access time of
218 ps in the kit's typical-only view, taken as 240 ps with a 10% derate. After
25 ps of uncertainty and about 25 ps of flip-flop setup, about 600 ps remain
for SEC-DED decode and correction. The index stage from E0 to E1 ends at the
macros' 50 ps address setup and keeps about 750 ps for the hash, the slot
multiplexer and the address fanout to every macro.

The hit latency is planned at 5 cycles against the limit of 7. The 2 spare
cycles are kept for the distance between the array and the west strip, should
placement need a stage there.

Area
----

Trial synthesis counted 37,006 cells at WAYS = 8 and 42,521 at WAYS = 10 (run
r01). WAYS = 10 was chosen because layout adds 10 to 20% in buffers and the
clock tree, which brings it nearest the 50,000 cells of the requirements. The
frozen RTL synthesizes to the figures below, with flip-flops counted at the
area of their scan twins.

=====================================  =====================
Item                                   Value at WAYS = 10
=====================================  =====================
Standard cells after synthesis         45,395
Flip-flops                             10,063, of them 2,836 in
                                       the valid-bit array
Flip-flop area as scan cells           3,668.8 um2
Standard-cell area after scan          7,697.4 um2
Room for two hold buffers on each      215.8 um2
macro input
Macro area, 20 x 16.72 x 42.00 um      14,044.8 um2
Core area at 53% utilization           41,435.7 um2
=====================================  =====================

The array is five rows of 42.10 um (210.48 um) by two pairs of
16.72 + 14 + 16.72 um (94.85 um), which leaves a west strip of 49.11 um and
about 38.6 um each for the north and south bands.

RTL freeze
----------

The RTL is frozen at commit 3e13422, and the outline is fixed from it at 53%
starting utilization and an aspect of 2:1, with the long edges west and east.
The outline is given in the following table.

==========  ==========  ===========  ==============
Outline     Width um    Height um    Area um2
==========  ==========  ===========  ==============
Die         148.284     292.140      43,319.7
Core        143.964     287.820      41,435.7
==========  ==========  ===========  ==============

The core lies 2.16 um inside the die on every side. Later RTL changes need a
reason from a report, a review or a failing test, and the late change of the
requirements is made as an ECO on the signed-off database with this outline,
the pins and the macros unchanged.


1.2 GHz grade
=============

Grade
-----

The 1.2 GHz grade is the function of release 1.2 at a clk period of 833.3 ps,
in the outline, ports, pins and pin order of the 1.2 database, so that it takes
the same place at the SoC top. ring_clk stays at 200 MHz and scan shift at
100 MHz. The grade is built from the 1.2 RTL without change, synthesized and
laid out anew by the flow of the 1.125 GHz databases with GRADE=1200, which
selects the period and port budgets in the functional constraints and the
layout settings in flow/grade_1200.tcl. The ID register keeps version 4, so
software cannot tell the two grades apart.

Budgets
-------

The neighbors' delays at the ports come from their own logic, so they keep
their values of the 1.125 GHz grade in ps, and the whole cut of 55.5 ps falls
inside the block. The inside budgets at 833.3 ps are given in the following
table.

=========  ==========  ===========  ===========  ==========================
Edge       Outside     Inside       At 888.8 ps  Inside path
=========  ==========  ===========  ===========  ==========================
West       578 ps      255.3 ps     311.1 ps     one buffer to or from a
                                                 port flip-flop, vrd_ready
                                                 to the head register
East       400 ps      433.3 ps     488.8 ps     one buffer to or from a
                                                 port flip-flop
North      356 ps      477.3 ps     533.3 ps     one buffer to or from a
                                                 port flip-flop
South      2.25 ns     2.75 ns      2.75 ns      ring node flip-flops
Scan, clk  375.0 ps    458.3 ps     488.8 ps     45% of the period outside
=========  ==========  ===========  ===========  ==========================

An input on the west edge is launched from the mean clock arrival with the
late derate and captured at its port flip-flop with the early derate, so the
5% derate takes about 10% of the insertion delay from its budget. Its minimum
input delay is 0 ps from the same mean, so the hold repair at FF puts delay
into every input path, which costs about three times as much at SS. The
split of the west input budget on the grade's layout (run r22, req_data[1]
at SS) is given below.

=====================================  ===========
Item                                   req_data
=====================================  ===========
Inside budget                          255.3 ps
Setup uncertainty                      25.0 ps
Derate gap, late mean against early    42.0 ps
capture
Library setup                          18.4 ps
Pin, port buffer and hold buffers      159.7 ps
Slack                                  10.2 ps
=====================================  ===========

Classes and levers
------------------

Before the grade's first layout, the 1.2 layout was timed by path class at
833.3 ps (run r21). The classes that failed there are given in the following
table with the lever that each was planned to take, in the order floorplan
and placement, SLVT, scheduled clock skew at internal registers and, within
the port window of the mean arrival, at port registers, then sizing and
buffering. The grade's first layout (run r22) met every class with the
first lever, a new synthesis and placement at the grade's period.

=======================  ========  ================================  ========
Class, worst path        1.2 at    Cause and lever                   Grade
                         833.3 ps                                    (r22)
=======================  ========  ================================  ========
West input, vrd_ready    -42.2 ps  the written edit of finding E20   +21.0 ps
to head_data[26]                   and two hold buffers on the
                                   load select; new synthesis of
                                   the 1.2 RTL and placement
West input, req_data     -27.0 ps  a port buffer and four hold       +10.2 ps
to request_q                       buffers; placement with repair
                                   at the grade's period
Tracker state to         -39.3 ps  the bounded-wait patch's cone     +28.3 ps
u_arbiter.e1_request               around the frozen placement;
                                   new synthesis and placement
Fill tag word            -14.0 ps  same cone, write_pending fanout   +43.7 ps
Register to macro        -4.9 ps   slot tracker to the macro         +39.4 ps
                                   address; placement
=======================  ========  ================================  ========

Beyond the flow's own repair, which takes SLVT cells where a path needs them
as at 1.125 GHz, no SLVT, skew or RTL change was needed. The levers that
were kept in reserve are, for the west inputs, an earlier clock at the input
port flip-flops within the port window, which trades setup for hold where
hold buffers dominate the path, and for the E1 request register a later
clock, which the tag compare classes (at least +74.7 ps in run r22) can
give.


Low-power layout
================

Layout
------

The low-power layout (release 1.4) is the function of release 1.2 at
1.125 GHz in the outline, ports, pins and pin order of the 1.2 database, so
that it takes the same place at the SoC top. It is built from the 1.2 RTL with
the cache-enable fix (eco/cache_enable/rtl.patch) and a power layer
(eco/power/rtl.patch), synthesized and laid out anew by the flow of the other
databases with the settings of flow/lp.tcl. Every port behaves cycle for cycle
as in release 1.2, except that the fill of a tracker taken with the cache
disabled is not written (`Cache disable`_), and the ID register keeps
version 4.

Power layer
-----------

Each SRAM macro has a clock gate of its own in its wrapper, a four-drive ICG
whose test enable is scan_en. The gate is open on every edge at which the
macro's chip enable is high. Its enable is a superset of the chip enable,
taken ahead of the slot grants, and is high when one of the following holds:

- a lookup is in the E1 slot,
- the sweep asks for a slot,
- a retry is at the head of the retry queue and no replay is at the head of
  the replay queue,
- a fill write asks for a slot and the way is its victim.

A macro that gets no edge keeps its last read word at its outputs, where an
ungated macro returns an unknown word. Four register groups are gated in the
same way, each by a one-drive gate on its stage's own kind register. Each
group and its enable are given in the following table.

===================================  =========================================
Group                                Loads on
===================================  =========================================
Way stored key, security and data    a lookup, retry or sweep pass at E1
(E2)
Way combined word (E3)               a lookup or retry pass at E2
Request word at E2                   a pass at E1 that is not idle
Request word at E3                   a pass at E2 that is not idle
Sweep command register               acceptance of a command (inv_valid and
                                     inv_ready)
===================================  =========================================

Every use of a gated value is qualified by the pass that loaded it, so no held
word or held register value reaches a port. A gate passes an edge of clk when
its enable or scan_en is high before that edge, so RTL assertions compare each
use at a rising edge with the gate enables sampled at the rising edges before
it, never with a gated clock, which falls in the same time step as clk. They
check that a macro's gate is enabled at every edge with its chip enable high,
that a word used at E2 was read by both macros at E1 and its gate enabled at
E2, that a hit's combined word had its gate enabled at the hit's edge, that a
pass's request word had its gate enabled at its own edge, and that an accepted
command had its gate enabled at acceptance. In shift mode scan_en opens every gate, so every flip-flop and
macro is clocked as in release 1.2.

Power
-----

The macro view charges 2.69 pJ a clock cycle, so each cycle that a gate stops
saves that energy, 3.03 mW for a macro stopped on every cycle at 1.125 GHz.
In the all-hit window of the workload run every macro is enabled on every
cycle and the gates save nothing. The saving lies in the reset, fill and
drain phases, and it grows with the share of cycles without a lookup, sweep,
retry or fill write.


SRAM model
==========

The macro is fakeram_256x64 behind the s2tlb_sram wrapper. The kit's
simulation model ORs each write into the old word, so a fill, an invalidation
and a refill of one way would leave a word with double errors, and a word
written from power-up would stay X. Every simulation of the RTL and the
netlists therefore uses a model of the macro written for the project, kept with the
RTL. It differs from the kit's model only in the write, which overwrites the
word. Both models return the old word on a read in a write cycle, drive X on
the read data after a cycle without chip enable, start with X in every word,
and fill the whole array with X on an unknown address or write enable.

The kit's Liberty view of the macro is typical only. Timing figures that rest on
it are estimates, and the 10% derate of `Pipeline stages`_ stands in for the
slow corner.


Targets
=======

The design must meet the targets below at the SS corner (0.63 V, 100 C) with
5% OCV, and meet hold also at the FF corner.

==================================  ==========================================
Target                              Limit
==================================  ==========================================
Setup uncertainty                   25 ps
Hold uncertainty                    8 ps
Hit verdict                         within 7 cycles of acceptance
Lookup rate                         one per cycle over an all-hit window
SLVT cells                          at most 32% of all cells, LVT unrestricted
Static IR drop                      at most 3% per rail, each macro at 3 mW
Scan chains                         at most 2,000 flip-flops each
Uncontended sweep                   at most 512 cycles
==================================  ==========================================

The testbench measures the lookup rate as lookup_rate_pct, the accepted lookups
per 100 cycles over an all-hit window of at least 2,000 cycles with a request
offered every cycle, vrd_ready high and no command. It measures the hit latency
as hit_latency_max_cycles, the largest count of cycles from the acceptance edge
to the edge at which the verdict queue head loads the hit verdict, over all
hits of a run in which vrd_ready is held high. From that edge vrd_valid is high
with the verdict's tag.


Revision
========

Changes from the frozen design
------------------------------

The frozen design is the RTL of the freeze commit (`RTL freeze`_), from which
the signed-off database is built. This revision adds security-state
separation. It is kept as a patch on the frozen RTL that make applies to a
copy, so the frozen design is still built, into the signed-off database,
beside the revised one. The changes are listed in the following table.

=========================  =========================  =========================
Item                       Frozen design              Revision
=========================  =========================  =========================
req_data[71:70]            reserved, ignored          security state
Lookup key                 sid, vmid, ipa_page        sid, vmid, ipa_page and
                           (49 bits)                  state (51 bits)
Tag payload bits 50:49     written as 0, not          state of the filling
                           compared                   tracker, compared after
                                                      correction
Tracker key                page                       page and state
Entries of one page        at most one                at most one per state
Misses of one page in      share one tracker and      one tracker and one walk
two states                 one walk                   each
Multi-hit                  ways that match the key    ways that match key and
                                                      state
Invalidation               every entry that matches   unchanged, entries of
                                                      every state
ID register version        1 (0x5332_010A)            2 (0x5332_020A)
=========================  =========================  =========================

All other ports, message layouts and registers are unchanged. The ID version
lets software tell the two builds apart. The revision adds no pipeline stage,
so the hit latency and the lookup rate are those of the frozen design.

ECO plan
--------

The revision is made as an ECO on the signed-off routed database. The outline,
the pins and the macros are unchanged, and at least 97% of the frozen
instances keep their location. The frozen instances are the 55,775 standard
cells of the signed-off database other than taps, filler and decap cells, and
its 20 macros. An instance keeps its location when the instance of its name has
the same origin and orientation, whatever its size. A removed instance counts
as moved, so at most 1,673 of the 55,795 may move or be removed. Filler and
decap cells are taken out under the new cells and put back elsewhere.

New and changed logic is placed beside the frozen logic that it extends, as
listed in the following table.

==============================  ==========  ===================================
Logic                           Flip-flops  Placed
==============================  ==========  ===================================
State port flip-flops           2           west strip, beside the request
                                            port flip-flops
State of the 16 request slots   32          west strip, beside the slots
State of the passes at E1 to    6           west strip, beside the pass
E3                                          pipeline
Stored state and state compare  20, 2 per   way channel, beside the tag macro
in each way                     way
State of the 8 trackers and     16          beside the trackers
the miss check compare
State into the tag encoder of   none        beside the fill write buffer
the fill write
==============================  ==========  ===================================

The revised RTL synthesizes to 45,813 cells, of them 10,139 flip-flops, against
45,415 and 10,063 for the frozen design. The new flip-flops are scan flip-
flops. Each is put on the nearest scan chain, and every chain stays at or under
2,000 flip-flops. Each is clocked from the nearest leaf of its clock, which for
the slot and tracker state is the clock gate of the register that it loads
with. Timing is then repaired and the changed nets are routed incrementally.

The patch is found by comparing the synthesized revised RTL with the routed
netlist, and reuses every frozen net whose function the revised logic needs.
Only the tag decoders of ways 0 and 1 are taken whole from the revised
synthesis, because synthesis builds them differently there and the sign-off's
equivalence proof could not join them to the frozen ones (run r11).

The hand-off views (Liberty for each corner, SDC, netlist, LEF) are written
again from the ECO database. req_data[71:70] gain setup and hold arcs there, so
the SoC top must be timed again against the new views.

The new logic joins paths whose slack in the signed-off database is given
in the following table, at SS from the margin map of that database (run r07).

================================  ======  ======================================
Path                              Stage   Slack at SS before the ECO
================================  ======  ======================================
req_data to the port flip-flops   E0      +35.2 ps
Pass request select into E1       E1      +43.1 ps (worst register path)
Tag macro through correction to   E2      +66.0 ps
the stored key
Pass key to the way compare       E3      +102.8 ps (way 2, least of ten)
Pass key to the tracker compare   E3      +137.7 ps
Tracker key through the tag       fill    +62.7 ps
encoder to the write buffer
================================  ======  ======================================

The pass request select into E1 drives 70 bits already. The load of the two
state bits of E1 is left to the ECO's timing repair, which buffers the select
where the slack needs it.

Release 1.1
-----------

Release 1.1 drops a fill that arrives at the edge at which its tracker sends
its miss (`Fills`_). It is a third layer, a patch on the RTL of release 1.0,
and it is made as an ECO on the routed database of release 1.0, which the SoC
integrates. The changes are listed in the following table.

================================  ========================  ========================
Item                              Release 1.0               Release 1.1
================================  ========================  ========================
Fill at the edge that sends its   accepted as the walk's    stray, dropped and
tracker's miss                    result                    logged as kind 5
ID register version               2 (0x5332_020A)           3 (0x5332_030A)
================================  ========================  ========================

Ports, message layouts, registers other than ID, the pipeline, the hit latency
and the lookup rate are unchanged. The fill unit compares the fill's id with
mis_data[2:0] while mis_valid is high, and a match keeps the fill from being
accepted. Both are outputs of the miss port flip-flops, so the change adds a
3-bit compare and one gate term and no flip-flop. A fill at edge M now loads
the stray fill holder, as every stray fill does.

The ECO plan of release 1.1 keeps the outline, the pins and their order, the
ports and the macros of the 1.0 database. At most 1% of the 1.0 database's
instances may move or be removed, and at least 97% of the frozen instances of
the signed-off database must stay in place, as for release 1.0. The compare is
placed beside the miss port flip-flops (send_data) and the fill acceptance
gate, which the 1.0 placement puts in the north band about 35 um from the west
edge, far from the east pins. The patch is found by comparing the
synthesized 1.1 RTL with the routed 1.0 netlist, as for release 1.0. The 1.0
database has no spare cells, so the patch adds cells and changes the base
layers. The changed nets are routed incrementally, and timing is repaired on
extracted wires.

The acceptance of a fill feeds the tracker state, the tracker result clock
gates, the fill event counters and the stray fill holder, one cycle after the
fill port flip-flops. The new compare runs in parallel with the tracker state
select, so it adds at most one gate level to these paths.

Release 1.2
-----------

Release 1.2 bounds the wait for a tracker (`Wait for a tracker`_) and counts
every stray fill that the holder cannot take in the error log's overflow bit
(`Error handling`_). It is a fourth layer, a patch on the RTL of release 1.1,
and it is made as an ECO on the routed database of release 1.1. The changes
are listed in the following table.

================================  ========================  ========================
Item                              Release 1.1               Release 1.2
================================  ========================  ========================
Wait for a tracker                no bound, a released      at most 16 tracker
                                  tracker goes to any miss  releases, in the order
                                                            of waiting
Misses while requests wait        take a free tracker       join the wait queue,
                                                            unless trackers beyond
                                                            those held are free
Retry passes of waiting requests  every waiting request     one request an edge,
                                  while a tracker is free   from the queue, with a
                                                            reservation, in order
req_ready while a reserved        high                      low
retry pass waits for its slot
Stray fill while the holder is    not reported              sets ERRLOG overflow
full
vrd_data in a core reset that     may change to the         holds the last verdict
meets a push into an empty        pushed verdict            offered
verdict queue
ID register version               3 (0x5332_030A)           4 (0x5332_040A)
================================  ========================  ========================

Ports, message layouts, registers other than ID and the ERRLOG overflow rule,
the pipeline, the hit latency, the lookup rate and the credit round robin are
unchanged.

The verdict queue row mends the head register, which loaded a verdict pushed
at the first edge of a core reset although vrd_valid stayed low, against the
rule of the interface specification that vrd_data holds the last verdict
offered while vrd_valid is low. In release 1.2 the head loads nothing while
the core is in reset; the core reset joins the head's registered load terms
ahead of the vrd_ready select, so vrd_ready still passes one gate.

The change adds 127 flip-flops. The wait queue holds 16 slot numbers with its
head, tail and count (77), the reservation count (5), the pointer and count of
reserved requests that wait for their first retry pass (9), a reservation flag
and a first-retry flag for each request slot (32), the reservation and surplus
decisions for the pass at E3 (2), and the error log's lost flag with its input
register (2). The slot arbiter and the macro address and enables are
unchanged, since the order of passes changes only through the slot states and
req_ready. The queue,
the reservations and the decisions sit beside the request slots. The
decisions are taken one edge early, so that the miss check at E4 gains one
gate term and no compare. The lost flag sits beside the error log.

The ECO plan of release 1.2 keeps the outline, the pins and their order, the
ports and the macros of the 1.1 database. At most 1% of the 1.1 database's
instances may move or be removed, and at least 97% of the frozen instances of
the signed-off database must stay in place. The patch is found by comparing
the synthesized 1.2 RTL, without the verdict head's fix, with the routed
1.1 netlist; the verdict head's fix is a written edit of one gate after it. A signal of the 1.2 RTL
is taken from a 1.1 net only when the two are equal in every state, and
otherwise it is built from its registers. Every new flip-flop is a scan
flip-flop, put on the nearest scan chain and clocked from the nearest leaf of
the clock tree. Timing repair works on the nets of the patch, and a repair
buffer outside it is kept only with the path that needs it.

The patch also places islands of spare cells for later metal-only fixes,
beside the trackers and the fill unit, the request slots and the slot
arbiter, the sweep, the register ring node and bridge, and in each of the ten
way channels. Each island holds scan flip-flops and the gates that the
patches of releases 1.0 and 1.1 used most. Their inputs are tied, their
outputs are open, and they count in every cell, area, power and drop figure.
