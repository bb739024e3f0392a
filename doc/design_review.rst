=====================================
s2tlb Stage-Two Translation Cache
=====================================

-------------
Design Review
-------------

.. sectnum::
   :suffix: .


Result
======

The s2tlb block is a stage-two translation and permission cache with 2 x WAYS
SRAM macros in one flat ASAP7 level. Its plan was reviewed before design work
by reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. Rows R1 to R10
are their findings. Rows S1 to S5 were found by a second reading of the plan
against the same rules. The plan was fixed wherever a fix is given, and the
specification states each fix as a rule of the design.

Bench runs are named by their test, as in "bench run test=ecc". The findings
and their coverage are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A request accepted at edge n loses the array slot at edge n+1 to a
       fill write or sweep read that arrived in the same cycle. The port
       flip-flops load the next request, so the lost one never gets a verdict
       and its request slot is never freed. After 16 such losses req_ready
       stays low.
     - high
     - Raising req_ready reserves the next slot for the request it may
       accept. Fill writes, replays, retries and sweep reads take only
       unreserved slots, and a reserved slot counts as a lookup slot in the
       sweep's alternation.
     - bench run test=review and test=random, which check one verdict per
       accepted tag
   * - R2
     - The verdict head register has no load select from vrd_ready, so it
       advances only one cycle after a pop is registered. Verdicts leave every
       other cycle, the lookup rate settles near 50% and hits wait about 35
       cycles against the limit of 7.
     - high
     - vrd_ready selects the head register's next value through a two-level
       buffer tree and an AO22 (about 160 ps of the 311 ps inside budget),
       and the next entry is held ready behind the head.
     - bench run test=workload and test=backpressure, plus the sign-off
       timing of the vrd_ready paths in run r05 (+14.1 ps at SS)
   * - R3
     - Two lookups of one key miss while all trackers are busy. When trackers
       free, each takes one, so the key is walked twice and written into two
       ways. After a remap between the walks, later hits merge two data words
       into a page that neither mapping names.
     - high
     - A request that waits for a tracker gets a retry pass while one is
       free, and the tracker check sees an allocation made by the pass one
       slot ahead, so both requests end on one tracker. More than one hit
       in a set is an error that invalidates the hitting ways, is logged and
       makes the lookup miss.
     - bench run test=misses, whose walker holds fills until nine keys are
       outstanding while the ninth is requested again, and test=review, plus
       the pipeline model's variant without forwarding of the allocation,
       whose trace bench run test=traces replays
   * - R4
     - With a walk outstanding at command acceptance, inv_done waits for the
       walker, about 600 cycles in the worked case, past the 512-cycle sweep
       limit. Delivering the stale result after inv_done instead would let a
       removed translation leave after completion.
     - medium
     - Trackers that the command may cover become stale. They take no
       waiters, their results are neither written nor delivered, and their
       waiters are walked again. inv_done follows the last swept set and the
       drain of the verdicts in flight at that point, and does not wait for
       the walker.
     - bench run test=invalidate, with a 600-cycle walker and a lookup of the
       stale key in the cycle after inv_done
   * - R5
     - Reset and invalidation clear only the valid bits, so words that were
       never written are decoded on every lookup. The ECC counters climb, the
       log overflows on the first lookup, and in simulation the counters go
       to X.
     - medium
     - ECC status, counting, logging and the choice of the first victim are
       qualified by the valid bit read in the same pass, in sweeps too.
     - bench run test=ecc from arbitrary memory contents, and the four-state
       reset simulation with uninitialized macros
   * - R6
     - The port flip-flops' whole clock insertion, about 200 ps, was counted
       against the west output budget, and an early clock branch was proposed
       for them.
     - none, rejected
     - Port budgets count from the mean clock arrival at the registers, and
       sign-off holds port registers within 30 ps of that mean, which an early
       branch would break. The 5% derate of the launch clock (about 15 ps) is
       now counted in the budget.
     - sign-off's port skew check in run r05 (port registers within
       13.3 ps of the mean clk arrival at SS, window 44.4 ps)
   * - R7
     - The planned 5,000 um2 of standard cells cannot hold 6,800 scan
       flip-flops (about 2,500 um2) and over 40,000 other cells. The
       124 x 248 um outline would start at about 56% utilization.
     - medium
     - The plan takes about 6,000 um2 and a core of about 127 x 254 um with a
       west strip of about 32 um. The real area comes from trial synthesis
       after scan, with the hold buffers of the macro inputs.
     - trial synthesis area report by cell class, and the CI floorplan check
       of 53% utilization
   * - R8
     - A core reset alone, with the walker running, ignores the credits and
       fills returned during the reset, so credits are lost for good. A fill
       from before the reset for a reused id writes another key's page into
       the cache and into a verdict.
     - high
     - mis_link_up rises after reset and falls at rst_n. The walker grants
       credits only while it is high and forgets its grants when it falls. A
       fill for a tracker that is not walking is dropped and logged. The
       clients and the command source are reset with rst_n.
     - bench run test=reset_core, with rst_n held 30 cycles in mid-traffic
       and a miss in the first cycle after reset
   * - R9
     - A tracker whose walk faulted keeps taking the retries of a faulting
       client while its replays are pending, so it is never released. Later
       remaps are never seen, and eight faulting streams can hold every
       tracker.
     - high
     - A tracker closes when a walk-fault fill arrives, so a retry takes a
       new tracker. Stale trackers take no waiters from command acceptance on.
     - bench run test=faults, with a retrying client, walk faults for one
       key, a remap and an op 1 command
   * - R10
     - The kit's model of fakeram_256x64 ORs each write into the old word and
       starts at X. A fill, invalidation and refill of one way leaves a double
       error, so the entry never hits and the counter climbs. From reset the
       first hit is X.
     - high
     - Every RTL and netlist simulation uses the project's overwriting model
       of the macro, which the sign-off configuration names. The
       specification states how it differs from the kit's model.
     - a directed case in bench run test=ecc, plus run r03, the same run
       against the kit's model, which fails (make bench-kit-sram)
   * - S1
     - A lookup offered every cycle takes every slot, because each raised
       req_ready reserves the next one. Fill writes and replays never get a
       slot, so a request that missed is never answered.
     - high
     - The fairness rule holds req_ready low in one cycle of every two while
       a fill write, replay or retry is pending, and likewise while a sweep
       is active.
     - bench run test=review, with full-rate hits while misses are
       outstanding, and test=random
   * - S2
     - After a core reset, the walker still returns a fill for a walk that it
       accepted before the reset. A new miss has reused the id, so that fill
       answers it with another key's result.
     - high
     - When mis_link_up falls, the walker cancels every walk it has accepted,
       including walks in progress, and never sends their fills after the
       link rises again.
     - bench run test=reset_core, whose walker model obeys the rule and whose
       assertion flags a fill for an id with no miss sent since the link rose,
       plus the protocol models' variant without the walker cancel, whose
       trace bench run test=traces replays
   * - S3
     - Requests sent back by a stale tracker go straight to the miss path.
       One can take a new tracker for a key that another request has filled
       in the meantime, so the key is cached in two ways.
     - high
     - Requests sent back by a stale tracker get a retry pass, a normal array
       lookup followed by the tracker check.
     - bench run test=invalidate and test=review, plus the protocol models'
       variant without the retry through the array, whose trace bench run
       test=traces replays
   * - S4
     - Back-to-back invalidations keep marking the trackers of re-walked
       requests stale. Those requests keep their slots and trackers, so first
       all misses and then all lookups stop.
     - medium
     - Once a request has been sent back by a stale tracker, inv_ready stays
       low after the current inv_done until that request's verdict has entered
       the verdict queue.
     - bench run test=invalidate, with commands offered back to back, plus
       the protocol models' variant without the requeue hold, whose trace
       bench run test=traces replays
   * - S5
     - A second ring request to the node during a register access has no
       defined outcome. It may overwrite the address and data that the bridge
       holds, or be lost.
     - medium
     - The ring master may have one unanswered request per node. The node
       answers any other at once with a busy error and does not perform it.
     - bench run test=ring


Revision review
===============

The revision adds security-state separation to the lookup key and is made as
an ECO on the signed-off database (the specification, section Revision). Its
specification and ECO plan were reviewed in the same way, against the frozen
design and the signed-off database. Slacks were recomputed by static timing of
that database at SS with its extracted parasitics.

The following cases were worked through without a fault: misses of one page
in two states back to back (miss check case 2), a fill write of one state
against a lookup of the other (case 3), replays, retries and stale trackers
with requeue in both states, a command against entries and trackers of every
state, multi-hit with one page held in two states, single and double errors
at code word positions 56 and 57 (tag payload bits 49 and 50), the cache
disabled, each reset alone and scan. The compare stays in E3, so the hit
latency and the lookup rate are those of the frozen design. The 76 new
flip-flops bring the longest clk chain to at most 1,489 of 2,000, and each
way channel keeps 312 to 367 um2 of rows free of logic cells and taps.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The slack table of the ECO plan gives no figures and leaves out the
       pass request select into E1, which the state of the slots and passes
       joins. That select ends at e1_request with +19.1 ps, and all 70 of its
       endpoints lie within +19 to +70 ps, while the named paths keep
       +60.0 ps (port flip-flops), +83.9 ps (stored key at E2), +137.8 ps
       (way compare), +103.4 ps (tracker compare) and +72.2 ps (tag encoder).
       Each new bit loads select nets that already drive 70 bits through
       buffers of fanout 21, and that delay comes out of the 19.1 ps.
     - medium
     - The plan states the slacks of the rebuilt signed-off database (run
       r07), the E1 select among them at +43.1 ps, and leaves the load of
       the new bits to the ECO's timing repair.
     - sign-off timing of the ECO database at SS and FF (run r11), and the
       margin map of the signed-off database (run r07)
   * - E2
     - The signed-off timing model gives req_data[71:70] 0.0094 fF and no
       setup or hold arc, because the frozen block leaves them unconnected.
       A SoC top closed against it has never timed them, and they sit at
       y = 116.1 um, 47 um south of the other request pins (163.6 to
       176.0 um). After the ECO they feed port flip-flops under the 578 ps
       budget, and the ECO plan lists no new hand-off views.
     - medium
     - The ECO plan adds the hand-off views of the ECO database, and the
       integration notes say that the SoC top must be timed again against
       them, with the west budget on req_data[71:70].
     - make handoff-validate-eco, which fails when a port is timed in the
       flat layout and not in the model (run r08), and the views of the ECO
       database committed under views/ and proved rebuilt (run r11)
   * - E3
     - The frozen interface left req_data[71:70] unread, and its testbench,
       a client built to it, drives them at random. On the revised block
       such a client splits one page into up to four entries and four walks,
       a lookup that hit before now misses, and the testbench fails its own
       walker check on a page walked twice. No integration rule makes a
       client drive its state or 0.
     - medium
     - An integration rule: every client drives its security state on
       req_data[71:70], a client with one state ties them to 0, and the SoC
       top connects them for the ECO database.
     - the revision's bench, whose clients drive a fixed state for each key
       in test=workload and test=random (four codes, a share of the pages in
       two states), with the rate and latency still 100 and 5
   * - E4
     - Two states of one page now send two misses of the same sid, vmid and
       ipa_page in ordinary traffic. A walker that merges outstanding walks
       of one page answers only id 0, so tracker 1 stays walking and its
       waiters keep their slots without a verdict. The walker cannot see the
       state either, so every state of a page gets one translation. Neither
       is an integration rule.
     - medium
     - Integration rules: the walker answers every miss with exactly one
       fill of its id and merges no walks, and its result for a page does
       not depend on the state. No fix for per-state tables, because
       mis_data has no spare bit and the pins are fixed.
     - the revision's bench run test=misses, whose walker returns the fills
       of two to four states of one page in both orders, under the liveness
       watchdog
   * - E5
     - The 97% rule does not say which instances count. The signed-off
       layout holds 55,638 cells, 20 macros, 6,383 taps and 95,781 filler
       and decap cells. An ECO that takes out the filler and decap cells for
       room and refills the rows keeps 39.3% of all instances but every
       cell, so it fails by one reading and passes by the other. A cell
       resized in place is not covered either.
     - medium
     - The plan counts the standard cells and the macros of the signed-off
       database (55,795 once it was rebuilt without unloaded buffers). An
       instance keeps its location when one of its name has the same origin
       and orientation, whatever its size, and a removed one counts as
       moved, so at most 1,673 may move.
     - make eco-frozen-share (scripts/frozen_share.py) and the goal on
       cells_moved and cells_removed in signoff/s2tlb_eco.toml (run r11)
   * - E6
     - ID stays 0x5332_010A, so software cannot tell the signed-off
       database, in which one entry serves every state, from the ECO
       database. A SoC built from the wrong GDS passes every register check
       and every test that drives state 0.
     - low
     - The revision sets the version field of ID to 2 (0x5332_020A), a
       change of tie cells in the ECO.
     - the revision's bench run test=ring, which reads ID version 2
   * - E7
     - The walker sends a fill for an id that has no walk at the edge at which
       that tracker sends its miss. The block takes the fill as the walk's
       result, answers with a translation that no walk gave, releases the
       tracker and reuses the id while the walker still holds the real walk.
       In the seed regression of run r14 it fails test=random with seeds 26,
       32, 141, 172 and 244 of the frozen bench and 51, 215 and 280 of the
       revision's bench. One bad fill on the link thus becomes a wrong
       translation for a guest, which breaks the containment that a stage-two
       cache exists for.
     - high
     - Fixed in release 1.1 (eco/fill/rtl.patch). The specification states
       from which edge a tracker is walking for a fill (section Fills), and
       the fill unit drops a fill whose id leaves on mis_data at its arrival
       edge. Open in the signed-off and 1.0 databases, which keep their
       bytes.
     - the fill phases case of bench run test=faults on the 1.1 RTL, which
       fails with the 1.0 acceptance put back (make fill-eco-bench-cases),
       and the 1.1 seed regression of run r14, in which every E7 seed passes


Release 1.1 review
==================

Release 1.1 drops a fill that arrives at the edge at which its tracker sends
its miss (the specification, sections Fills and Release 1.1). The change, the
new rows of the specification and the ECO plan were reviewed in the same way,
against the 1.0 RTL and the 1.0 database, with cases worked by hand and in a
small simulation of the tracker and fill units. Slacks were recomputed by
static timing of the 1.0 database at SS with its extracted parasitics.

The following cases were worked through without a fault: fills of one id at
M - 1, M and M + 1 around the edge M that sends its miss, fills for free,
waiting, filled and stale trackers, one page in two states with a fill at the
miss edge of the other state's tracker, the credit count after a dropped fill,
a stray fill beside pass errors, with ERRLOG full and at the edge of a write
to ERRLOG, a command at the fill's edge, a core reset during a walk and at the
miss edge with the walker's cancel, the unreset mis_data flip-flops, and scan.
The compare adds no flip-flop, and its paths kept at least +100.5 ps at SS in
the 1.0 database. Row E14 was found by the seed regression of run r14 and
worked through in the same way.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E8
     - The 1.1 sources take the bench of release 1.0, whose start-up check
       and model expect ID version 2. Every run of the 1.1 bench fails at
       cycle 78 with ``ID reads 5332030a``, and no case drives a fill at the
       edges around the miss edge.
     - high
     - eco/fill/bench.patch moves the ID check and the model to version 3
       and adds the fill phases case.
     - all 12 bench runs on the 1.1 RTL, in sign-off of the 1.1 database
       (run r15)
   * - E9
     - The first sign-off configuration of 1.1 started from the signed-off
       database, held only the 3% goal of release 1.0 and named files that no
       rule built, so its run could not judge the 1.1 database against the
       plan.
     - medium
     - signoff/s2tlb_fill_eco.toml starts from the 1.0 DEF with the goal of
       at most 1% of the 1.0 instances moved or removed, and make builds
       every file that it names. The 97% of the signed-off frozen instances
       is checked by make fill-eco-own-checks.
     - sign-off of the 1.1 database and its own checks (run r15)
   * - E10
     - Tracker 0 sends its miss at edge M, and stray fills of id 0 arrive at
       M - 1 and M without pass errors. The one-entry holder is set at M and
       handed to the log at M + 1, and the fill of edge M is ignored because
       the holder is full. ERRLOG ends valid with kind 5 and overflow 0,
       although the specification sets overflow for every later event. The
       same-edge rule of 1.1 turns the fill of edge M into exactly this second
       stray fill.
     - low
     - Fixed in release 1.2 (eco/bound/rtl.patch). A stray fill that finds
       the holder full sets a lost flag, which the error log counts as
       overflow with the next event that it holds or takes (section Error
       handling). The flag is set from flip-flops of the fill unit alone, so
       the fix needs no pass error. Open in the signed-off, 1.0 and 1.1
       databases, whose specification states the loss.
     - the fill phases case of bench run test=faults on the 1.2 RTL (stray
       fills at successive edges), which expects overflow, and make
       bound-eco-bench-cases, in which the 1.1 holder fails it
   * - E11
     - Tracker 0 waits for a credit with one waiter. A credit arrives, and an
       op 0 command is accepted at the edge before the tracker's miss leaves.
       The stale mark takes effect at the edge that sends the miss, so the
       tracker walks stale, against the sentence that a stale tracker that
       has not sent its miss never sends it. A walk and a credit are spent,
       and the waiter gets its retry pass only at the fill.
     - low
     - The specification states the edge (section Invalidation): a tracker
       that sends its miss at the edge at which the mark takes effect walks
       stale, and its fill is handled as stale. Blocking the send would put
       the command's compare on the miss send path. Unchanged in all three
       databases.
     - the stale send edge case of bench run test=faults on the 1.1 RTL
       (ids 0, 3 and 7 in states 0 and 1, and a stray fill at the send
       edge), which fails unless the command and the miss meet that edge
   * - E12
     - Two sentences of the new Fills text did not hold: a stale tracker
       with a waiter is not released at once and stays busy, and the first
       edge with mis_valid high for an id also matches a miss of an earlier
       use of the id.
     - low
     - The text now gives "since the tracker never walks" and "the first
       edge after the miss is sent".
     - reading of the specification against the RTL
   * - E13
     - The ECO plan placed the compare at the east edge, but the 1.0
       database has the fill port flip-flops, the acceptance gate and
       send_data[2:0] in the north band 34 to 61 um from the west edge, 90 to
       115 um from the east pins, and the floorplan text still put the
       trackers and the fill engine beside the east pins.
     - low
     - The plan places the compare beside send_data and the acceptance gate,
       and the floorplan text says where placement put those units.
     - the placement of the 1.1 patch (run r15)
   * - E14
     - In test=misses with seed 80 all 8 trackers stay busy. The request in
       slot 14 waits for a tracker, and each release sends it to a retry pass
       that reaches E4 8 to 10 cycles later, by which time a newer lookup
       that missed has taken the tracker at once. Retries also rank below
       fill writes and replays and go to the lowest retrying slot first. The
       request lost 74 retries in 3,000 cycles, and seeds 128, 175, 178 and
       180 fail the same way on every version, in slots 12 to 15. The
       specification bounds the wait for a credit but not the wait for a
       tracker.
     - medium
     - Fixed in release 1.2 (eco/bound/rtl.patch). Waiting requests are
       served in order from a wait queue, and each leaves it with a
       reservation of a free tracker, which no other pass can take (section
       Wait for a tracker). A request waits for at most 16 tracker releases,
       and for a bounded walker at most B cycles at the ports. Open in the
       signed-off, 1.0 and 1.1 databases.
     - the wait check of the 1.2 bench at every request, the general case of
       bench run test=misses, and the 1.2 seed regression of run r18, in
       which the listed seeds pass; the seed regressions of run r14 keep
       them as misses of the earlier RTL


Release 1.2 review
==================

Release 1.2 bounds the wait for a tracker (finding E14) and counts a stray fill
that the holder cannot take in the error log's overflow bit (finding E10). The
change, the new sections of the specification and the ECO plan were reviewed
in the same way, against the 1.1 RTL and the 1.1 database. The cases were
worked by hand, in the 1.2 bench, and in a directed simulation that drives the
ports with a walker that keeps to the bound's conditions (N walks and credits
outstanding, every miss answered within L cycles) and records the queue, the
reservations and the wait at the ports.

The following cases were worked through without a fault: free trackers never
fall below the waiting and reserved requests, so a reserved retry pass always
finds a tracker, and the surplus rule can neither starve the queue nor take a
tracker that it needs; 16 requests waiting with 8 trackers busy; a join at
the edge of a tracker release; a reservation that ends by a hit, by an open
tracker of its key, or is kept in case 3; waiters of a stale tracker joining
the back of the queue; a held tracker across a command's stale marks; core
reset, mis_link_up falling, credits at 0 and 15, both states of one page, the
cache disabled and scan; and the lost flag with stray fills on successive
edges, at the hand-over edge, with the log full and with pass errors keeping
the holder full.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E15
     - The 1.2 sources had no bench layer of their own and ran the 1.1 bench.
       All 12 runs failed at cycle 78 with ``ID reads 5332040a``, the fill
       phases case expected the loss that 1.2 removes, and no run checked the
       queue order or the bound.
     - high
     - eco/bound/bench.patch moves the ID check and the model to version 4,
       takes the lost stray fill rule into the model, checks the wait of
       every request against the bound B and adds the general case of all
       request slots waiting.
     - all 12 bench runs on the 1.2 RTL, in sign-off of the 1.2 database
       (run r17)
   * - E16
     - A walker with N = 8 and L = 4 over a pool of 12 pages keeps fill
       writes and replays pending. Retries ranked below both and went to the
       lowest retrying slot, so slot 15 held its reservation from edge 19,498
       to 22,401 while its tracker stood free, and waits of 1,107 cycles were
       seen at the ports against the bound of the first text. The requeue hold
       kept inv_ready low as long.
     - high
     - Fixed before the ECO. Reserved requests get their first retry pass
       one at a time in the order of reservation, and req_ready is low while
       such a pass waits for its slot, so that no new fill writes or replays
       arise from lookups and the pending ones run out. A first fix that gave
       retries every second unreserved slot changed the grants and with them
       the address and enables of every macro, and its layout patch removed
       1,702 cells, three times the 1% goal. The terms of the bound were
       derived again (section Wait for a tracker). In the directed simulation
       over 576 walker settings the largest wait at the ports was 40% of B,
       and the longest time from reservation to E4 was 41 cycles against 45.
     - the directed sweep of run r17 (a review harness that probes the
       queue, not kept in the repository), and the wait check of the 1.2
       bench at every request
   * - E17
     - Stray fills arrive at edges A and A + 1 with the log empty, and an
       ERRLOG write takes effect at A + 4, the edge at which the held fill
       enters the log. The write cleared the lost flag, so fill A was logged
       with overflow 0 and the later fill was neither logged nor counted.
     - low
     - A write no longer clears the lost flag, which goes with the next event
       that the log holds or takes.
     - the fill phases case of bench run test=faults on the 1.2 RTL
   * - E18
     - The ECO plan gave no slacks for the new endpoints, which load late E4
       signals: outcome_push and outcome_attach drive the reservation count
       and the slot flags, outcome_wait the queue's enables and pointers, and
       the tracker state a popcount into the queue decisions.
     - low
     - The slacks of the patched cone at SS and FF are read on the 1.2
       database and given against the block's worst path.
     - sign-off timing of the 1.2 database and make bound-eco-cone-slack
       (run r17)
   * - E19
     - The spare islands hold scan flip-flops with tied inputs, against the
       rule that every flip-flop is on a scan chain, and the plan gave no
       count or type for an island.
     - low
     - The specification lists the spare flip-flops as the one exception of
       the scan rule besides the reset synchronizers, and the island table
       gives each island's place and cells.
     - the chain length and scan flush checks of the 1.2 database, and the
       island table of run r17
   * - E20
     - Found by the 1.2 bench's general case, which resets the core while
       verdicts are pushed into an empty verdict queue. The head register,
       whose data bits have no reset, loads such a verdict at the first edge
       in reset, so vrd_data changes while vrd_valid is low, against the
       interface specification's rule that vrd_data then holds the last
       verdict offered. Seeds 2, 39, 44, 54 and 128 of test=misses failed so
       on the 1.2 RTL (run r18). vrd_valid stays low throughout, so no
       client takes the value.
     - low
     - Fixed in release 1.2; open in the signed-off, 1.0 and 1.1 databases,
       whose benches do not reset the core with verdicts in flight. The
       core reset joins the head's two registered load terms ahead of the
       vrd_ready select (eco/bound/verdict_head.patch), so vrd_ready keeps
       its single gate. On the layout the fix is a written edit after the
       generated patch (eco/bound/verdict_head.tcl): one AND2 in front of
       the load enable's registered input, and one on data bit 26's own
       stored-load term, which sign-off's register check found ungated in
       the first edit (run r19). Synthesising the whole 1.2 RTL
       again and finding the patch from it moved 578 cells instead of 515,
       over the 1% goal, because synthesis mapped the tracker cones anew.
     - the five seeds and seeds 1 to 200 of all 12 runs on the 1.2 RTL
       (runs r18 and r20), the failing case of make bound-eco-bench-cases
       with the fix taken out, the bench, gate-level, equivalence and RTL
       checks of the 1.2 sign-off (runs r19 and r20), and from run r20 a
       directed sweep in test=reset_core that puts the first edge of a core
       reset at each edge from 3 before to 3 after a push into the empty
       queue, with vrd_ready high and low, and fails at every seed with the
       fix taken out


1.2 GHz grade review
====================

The plan of the 1.2 GHz grade (the specification, section 1.2 GHz grade) and
its limits were read once more in the same way before the limits were
locked, against the requirements, the plan, the margin map of the 1.125 GHz
layout and the 1.2 sign-off record. The grade changes no RTL, so no review
of a design change followed. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The first limits kept the port budgets as 65%, 45% and 40% of the
       period. At 833.3 ps that leaves 541.6 ps to the client caches, whose
       hit multiplexer and merge take 578 ps, so the SoC request path would
       take 869.7 ps in an 833.3 ps cycle. East and north miss by 25.0 and
       22.7 ps the same way.
     - high
     - The limits give the neighbors' delays in ns (0.578, 0.400, 0.356),
       and the constraints write them in ps with GRADE=1200, so the block
       keeps 255.3, 433.3 and 477.3 ps inside.
     - sign-off timing of the grade against the locked port delays, and its
       sdc check (run r23)
   * - G2
     - The first targets came from the 1.125 GHz margin map, but the 1.2
       worst path (vrd_ready into u_queue.head_data[26], +13.5 ps) comes to
       about -42 ps at the grade, set mostly by the clock arrival at the
       head register. The port register window was written as 30 ps,
       while sign-off's clock check scales it with the period.
     - medium
     - The plan names the vrd_ready and tracker-state paths as the first
       targets and refers the window to sign-off's clock check.
     - the margin map of the 1.2 layout at 833.3 ps (run r21), and
       sign-off's clocks check of the grade (runs r22 and r23)
   * - G3
     - The limits' comment called ``cells`` a ceiling, but sign-off fails
       only above 1.5 times it.
     - low
     - Comment reworded; the setting stays at twice the planned count.
     - sign-off's size check (run r23)
   * - G4
     - A period computed from 1,200 MHz (0.83333 ns) is longer than the
       locked 0.8333 ns and fails the clock check.
     - low
     - The constraints write 833.3 ps and the grade's design file 0.8333 ns.
     - sign-off's sdc and clocks checks (runs r22 and r23)
   * - G5
     - The plan's macro power total still counted 16 macros.
     - low
     - The plan gives 64 mW for the 20 macros at 3.2 mW each.
     - the grade's IR drop in sign-off and the release note (run r23)

Power and area plan review
==========================

A first plan for a low-power layout of the 1.2 function at 1.125 GHz, with a
locked goal of 124.3 mW for the workload (10% below release 1.2), was read
once more in the same way, against the requirements, the plan, the 1.2 and
grade records and the sign-off manual, together with the change of the ecc
run's watchdog in the locked 1.2 bench. The goal was withdrawn before it was
locked, and the next release sets its goal from the measured breakdown. The
watchdog change was found sound: 120,000 cycles is 3.4 times the run's length
at 0.8888 ns, and a hang still fails within the mutant check's time limit.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Sign-off adds the limits' 3 mW to each macro's own power, and the
       macro's view charges 1.345 pJ on every clock edge whether or not it
       is enabled, plus 128.9 uW of leakage. The standard cells take about
       15 mW of the 138.1 mW, so a cut of 13.8 mW would need over 90% of all
       cell power.
     - high
     - No power goal is locked before the breakdown. The next goal is set on
       the part that the levers move.
     - the breakdown of the 1.2 and grade workload power by group and kind,
       with the macros' own and added shares (run r27)
   * - P2
     - The limits fixed only the macro power, so the workload run, its
       window, the corner and the mode were the project's settings. Another
       run, a shorter window or the SS corner lowers the figure without
       changing the block, and the IR drop uses the same figure.
     - high
     - Any power goal is locked with its mode, corner, workload run and
       window, and a least workload length near the 1.2 run's.
     - open until a goal is locked; run r27 states the conditions of its
       figures
   * - P3
     - The equivalence check keeps the macros as black boxes, so a macro
       clock or enable stopped on idle cycles differs at those pins by
       design, and a sequential proof through the macros' memory does not
       end.
     - high
     - The proof covers everything but the named macro pins, and an
       assertion in the SRAM wrapper states that the macro's clock gate is
       enabled, or scan_en high, at every rising edge with chip enable high.
       The gate passes exactly those edges, so every read captured at E2
       had its clock and enable, over the locked bench and 200 seeds.
     - the proofs of the low-power layout's placed and final netlists
       against its RTL, the lockstep run against the base RTL (``make
       lp-lockstep``), the SRAM wrapper's check over the locked bench, its
       failing cases in both simulators (``make lp-assertion-cases``), the
       block driven from C++ in Verilator (``make clock-harness``) and the
       200-seed regression (runs r29 and r30); the RTL-to-RTL proof of the
       register gates rests on sby, since eqcheck ended undecided
   * - P4
     - Hold buffers removed by the flow's own timing with scan_en held at 1
       leave gated registers unclocked there, so their scan links look
       unconstrained and the removal fails sign-off's shift hold at FF.
     - medium
     - Each removal is decided on sign-off's own slack in both modes at SS
       and FF, keeping hold above the uncertainty plus a stated margin.
     - the hold recovery stage of the low-power layout, chosen on sign-off's
       slack in both modes at SS and FF with 8 ps kept, and the sign-off of
       the recovered layout (run r29)
   * - P5
     - Clock gating left to synthesis would put gates outside the RTL patch,
       the proof, the review and the seed regression, with their test pin
       tied by the tool, and a group whose enable is low in shift would not
       shift.
     - medium
     - Every new gate is an instance of the clock gate wrapper in the RTL
       patch, with its test enable on scan_en.
     - the scan flush through every chain and the four-state reset check on
       the low-power layout's final netlist (run r29)

Low-power plan review
=====================

The plan of the low-power layout (doc/power_plan.rst), its limits and its
work were read once more before the limits were locked, against the
requirements, the r27 breakdown, the sign-off command's power documentation
and the 1.2 RTL. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The first limits named the power corner "tt", while the kit's corners
       are SS, TT and FF and the name must match, so the power and IR checks
       could not run.
     - high
     - The limits name corner TT.
     - sign-off's power and IR checks of s2tlb_lp
   * - L2
     - A macro clock gate whose enable copies the chip enable misses its
       setup at 888.8 ps, because the gate's clock pin sees the clock
       earlier than the macro by the gate's own delay and needs its own
       setup. A gate for two macros exceeds the one-drive cell's load.
     - high
     - One four-drive gate for each macro, on an enable that leaves out the
       slot grants, and every gate's enable timed at SS on a placement
       before routing.
     - ``make lp-gate-timing`` on the placement and the routed layout, and
       sign-off's gating slack (run r28)
   * - L3
     - A configuration could give the macro another Liberty, one that charges
       its clock energy only while enabled, and meet the goal with no gate.
     - high
     - The lock holds the macro's simulation model, and s2tlb_lp.toml gives
       the kit's Liberty and LEF and adds no corner.
     - sign-off's lock check, and s2tlb_lp.toml as committed
   * - L4
     - Register gating was counted at r27's bound of 3.0 mW, which counts
       cycles that change no bit. As first worded, the E2 assertion fired on
       the first idle cycle, since E2 loaded on every edge.
     - medium
     - Register gating is planned at 0.4 mW, the macro enables' share of
       the idle edges is stated (99.6%), and the E2 assertion is written on
       the use of the word.
     - the plan, and the breakdown of the sign-off run
   * - L5
     - A surviving mutant on a power enable cannot get a better test in the
       locked bench, and sign-off's one-minute proof was undecided on this
       design before.
     - medium
     - A survivor is listed with the project's own proof or with the test it
       needs as a case for the next lock. Enables stay local to their gates.
     - both mutant draws of s2tlb_lp

Power layer review
==================

The power layer (eco/power/rtl.patch) was read before the layout by a
reviewer who had no part in it, against the requirements, the plan, the
specification and the 1.2 RTL. The reviewer ran the power layer and the 1.2
RTL side by side in the four-state simulator on the same inputs and compared
every output, the valid bits, the error log, the counters and every macro's
enables, address and write data: all 12 runs of the locked bench with seeds
1 to 40, and 210 runs of 30,000 cycles of random traffic with both resets at
random phases, error injection, stray fills and long verdict stalls. No
difference was found. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - The assertions did not show that no held value is used. The E2 check
       (read_e2 follows read_e1) held by construction, no check covered the
       gated register groups, and the equivalence proof shares the macros'
       read data between the two designs, so it cannot tell a held word
       from a fresh one. A word gate enabled one edge late passed every
       power assertion and failed the workload run only through other
       checks.
     - medium
     - Each gated group is checked at its use against its gate's enable at
       the rising edge before: a word used at E2 was read by both macros at
       E1 and its gate enabled at E2, a hit's combined word had its gate
       enabled with it, a pass's request word at E2 and E3 had its gate
       enabled at its edge, and an accepted command had its gate enabled at
       acceptance. A lockstep simulation against the base RTL is added as
       the evidence that no held value reaches an output.
     - ``make lp-assertion-cases`` (each check fails on a gate enabled one
       edge off), ``make lp-lockstep`` with its failing case, and the
       200-seed regression
   * - Q2
     - The sweep command register's gate is enabled by inv_valid and
       inv_ready, so the north input pin reaches a gate enable.
     - low
     - No change. The command register is the north port register, and
       inv_valid with inv_ready is the only signal that marks a command at
       its edge. Loading on acceptance is what the release asks for, and the
       path has over 200 ps of slack at SS.
     - ``make lp-gate-timing`` (command gate +228 ps on the routed layout,
       run r28) and sign-off's gating slack

Findings after release 1.4
==========================

Two faults of the release 1.4 RTL were found after its sign-off, one in the
function of every release since the frozen design and one in the power
layer's checks. Both are mended in one change of the low-power layout's RTL,
which was laid out and signed off again (run r30). The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E21
     - Key K is cached in way w. With CTRL at 2 a lookup of K misses without
       judging a hit and takes a tracker. CTRL is written to 3 while the walk
       is out, and the fill is written into another way of the set, because
       the fill judged cache_enable at its arrival alone. The next lookup of
       K hits two ways, ERRLOG logs a multi-hit, both ways are cleared and K
       is walked a third time. No wrong translation leaves the block.
     - medium
     - Fixed in the low-power layout (eco/cache_enable/rtl.patch): each
       tracker keeps cache_enable at its allocation, and its fill is written
       only when that and cache_enable at the fill are both high. The
       signed-off, 1.0, 1.1, 1.2 and 1.2 GHz grade databases keep the fault.
     - ``make cache-enable-test`` at WAYS 10 and 7, with a lookup and with a
       retry pass taking the tracker, and its failing case on the 1.2 RTL
       (``make cache-enable-test-cases``)
   * - Q3
     - In a Verilator build with clk driven from C++, the first lookup fired
       the SRAM wrapper's check in every way, and a command fired the sweep's
       check. The six checks of the power layer sampled a gated clock at the
       falling edge of clk, which falls in the same time step, so their
       verdict depended on the simulator's order of events.
     - medium
     - Each check compares a use at a rising edge with its gate's enable at
       the rising edge before, and never samples a gated clock. The gate
       cases that the project plants change the named enables and still fire
       their own check alone in both simulators.
     - ``make clock-harness`` at WAYS 10 and 7 with its failing case (the
       former SRAM check), and ``make lp-assertion-cases``

