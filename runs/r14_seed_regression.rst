=================================================
Run r14: seed regression of the bench
=================================================

Until this run every bench run had been run with seed 1 only. The twelve runs
of design.json were run with seeds 1 to 200 on the three versions of the RTL,
the frozen RTL, release 1.0 and release 1.1, and test=random also with seeds
201 to 300. tools/bench_seeds.sh ran them in the simulator. The frozen and
1.0 regressions ran on a clone of commit 0a31959, whose frozen and 1.0 benches
are those of the final commit. The 1.1 regression of record ran on the final
1.1 sources (RTL and bench of commit d030664) in the working build. The make
targets of tools/seeds.mk (section 5) ran as follows::

  make THREADS=4 seeds-eco          # 2,400 runs in 516 s
  make THREADS=4 seeds-fill-eco     # 2,400 runs, the 1.1 regression of record
  tools/bench_seeds.sh -j 3 OUT 1-200 all
  DESIGN_JSON=DESIGN tools/bench_seeds.sh -j 4 OUT 201-300 random   # each version

Each run takes its seed both as the simulator's seed and as +seed, as
tools/bench_seed.sh does. A first 1.0 run was made before the script had the
E7 watch of section 3.1, and make seeds-eco ran it again with the watch. Both
1.0 runs gave the same 9 failures.

Release 1.1 was first run on earlier states of its sources, with the ID
check of the 1.0 bench changed to version 3 and then with the first 1.1
bench. Those runs gave the 8 failures that 1.0 gives apart from E7, and
their figures are not used below. The final 1.1 bench takes both fixes of the
reference model of sections 3.2 and 3.3, so seeds 72 of test=random and 116
and 180 of test=faults pass on 1.1. The frozen and 1.0 benches are kept as
they are, and those seeds stay listed for them.

1 Runs and seeds
================

Every run draws on its seed, so every run is part of the regression. The
following table shows what the seed sets in each.

==============  ===========================================================
Run             Drawn from the seed
==============  ===========================================================
random          the key pool, faults, client and sink rates, walker
                capacity and latency, remaps, commands and stray fills of
                each of 16 phases
misses,         the key pool, the choice among hot keys, walker latency,
faults,         the order of ready fills, tags, stage-one fields, walk
invalidate,     faults and command bounds (invalidate, review)
backpressure,
review
ring,           ring packet data, addresses and nodes, probe timing, and
reset_ring,     the walker and client of the traffic around them
reset_core
workload, ecc,  walker latency, the order of ready fills, tags and
traces          stage-one fields; the keys and their order are fixed, so
                the request counts are the same for every seed
==============  ===========================================================

2 Results
=========

A run passes when the simulator exits 0 within the bench's 40 s and the log
has BENCH PASS and no BENCH FAIL. The counts of each version are given in the
following table.

=============================  ==============  ==============  ==============
Figure                         Frozen          1.0             1.1
=============================  ==============  ==============  ==============
Runs, seeds 1 to 200           2,400           2,400           2,400
Passed                         2,391           2,391           2,395
Failed, E7                     4               1               0
Failed, other cause            5               8               5
random, seeds 201 to 300       99 of 100       98 of 100       not run
Failed there, E7               1               2               not run
=============================  ==============  ==============  ==============

Every failing seed is listed in the following table. The cycle is that of the
first BENCH FAIL line.

=======  ===========  ====  =====  ===============================================
Version  Run          Seed  Cycle  Cause
=======  ===========  ====  =====  ===============================================
Frozen   faults        116   4197  owner fault of the model (3.3)
Frozen   faults        180   4189  owner fault of the model (3.3)
Frozen   misses         44   3101  tracker wait of the RTL (3.4)
Frozen   misses        116   3101  tracker wait of the RTL (3.4)
Frozen   misses        194   3101  tracker wait of the RTL (3.4)
Frozen   random         26   7593  E7
Frozen   random         32   1090  E7
Frozen   random        141   5092  E7
Frozen   random        172   6587  E7
Frozen   random        244   1094  E7
1.0      faults        116   4181  owner fault of the model (3.3)
1.0      faults        180   4185  owner fault of the model (3.3)
1.0      misses         80   3111  tracker wait of the RTL (3.4)
1.0      misses        128   3100  tracker wait of the RTL (3.4)
1.0      misses        175   3109  tracker wait of the RTL (3.4)
1.0      misses        178   3111  tracker wait of the RTL (3.4)
1.0      misses        180   3107  tracker wait of the RTL (3.4)
1.0      random         51   4098  E7
1.0      random         72   4519  full set in the model (3.2)
1.0      random        215    589  E7
1.0      random        280   6087  E7
1.1      misses         80   3111  tracker wait of the RTL (3.4)
1.1      misses        128   3100  tracker wait of the RTL (3.4)
1.1      misses        175   3109  tracker wait of the RTL (3.4)
1.1      misses        178   3111  tracker wait of the RTL (3.4)
1.1      misses        180   3107  tracker wait of the RTL (3.4)
=======  ===========  ====  =====  ===============================================

3 Causes
========

3.1 Stray fill at the miss edge (E7)
------------------------------------

The random run sends a fill for an id that has no walk open in the bench's
walker. When the block sends the miss of that id at the edge at which the
fill arrives, the fill unit finds the tracker walking and takes the fill as
its result (rtl/s2tlb_fill.v line 87, ``accepted = fill_q &&
tracker_walking[fill_id]``). The block then answers the waiting requests from
the stray result and reuses the id while the walker still holds the real
walk. The first failure comes 6 to 19 cycles after that edge and names its
page or id, in one of three forms::

  BENCH FAIL cycle 7593: miss reuses id 0, whose walk is still open
  BENCH FAIL cycle 1090: tag 418 key 0001fc0f02015 accepted 1074: verdict 6881fc7cd6f609 at 1091 is not legal; [walk id 4 ...]
  BENCH FAIL cycle 1094: tag 106 key 0003e22d83010 accepted 1029: verdict 1a81302e2775a0 at 1095 is not legal; [no walk of this key]

The messages alone do not tell E7 from other faults, so the script adds a
second top module that only reads the design and prints a line at each edge
at which the fill unit takes a fill whose id leaves on mis_data at that edge.
A failure is classed E7 when such an edge comes at or before it and the
failure names the edge's page, or its id as a reused or misfilled walk. The
72 logs of seeds 1 to 6 on 1.0 were the same with and without that module,
apart from its lines. Every failure classed E7 passes with the fill check of
eco/fill/rtl.patch, on 1.1 and on a private copy of the frozen RTL with that
check added. On the frozen RTL and 1.0 no run that passed had an E7 edge, so
the bench caught every E7 edge that these seeds made. Seeds 5, 201 and 279 of
the frozen bench and seed 79 of the 1.0 bench, which the design review names
for E7, pass with the current benches.

3.2 Full set beside a walk of two states (reference model)
----------------------------------------------------------

Seed 72 of test=random fails on 1.0 and 1.1 with::

  BENCH FAIL cycle 4519: key 40058fdd02018 walked while its entry (filled at 3496) must still be cached

The RTL is right. Set 182 holds page 0623f601811 in state 2 (way 5, fill at
cycle 1463) and in state 3 (way 6, 1634), each from its own walk, as the
specification's section on the security state requires. The entry of key
40058fdd02018 replaced the state 2 entry in way 5 at cycle 3499, when the set
was full. Requests of both states were waiting at cycle 4315, so the model
took the walk of page 0623f601811 on id 0 for either state. Its fill was
written at cycle 4342 into the full set, and the LFSR chose way 5, which
evicted key 40058fdd02018. The model's occupied_elsewhere() leaves out every
key that the walk may serve, so it also left out the state 3 entry, counted 9
other entries instead of 10 and did not mark the set's entries as possibly
evicted. The fix, on the patched model of release 1.0 (eco/bench.patch),
counts the entries of a walk's other states while its state is open::

  --- a/model/s2tlb_ref.sv
  +++ b/model/s2tlb_ref.sv
  @@ -564,11 +566,21 @@
               group = members[set];
               foreach (group.keys[index])
  -                if (!walk_serves(walk, group.keys[index]) && key_maybe_present(group.keys[index]))
  +                if (walk_serves(walk, group.keys[index]) ? other_walk_present(walk, group.keys[index])
  +                                                         : key_maybe_present(group.keys[index]))
                       count++;
               return count;
           endfunction

  +        function bit other_walk_present(s2tlb_walk walk, key_t key);
  +            if ($countones(walk.states) == 1 || !history.exists(key))
  +                return 1'b0;
  +            foreach (history[key].walks[index])
  +                if (history[key].walks[index] != walk && history[key].walks[index].maybe_present())
  +                    return 1'b1;
  +            return 1'b0;
  +        endfunction
  +
  @@ -749,8 +761,8 @@
                   foreach (group.keys[index])
  -                    if (!walk_serves(walk, group.keys[index]))
  -                        mark_evicted(history[group.keys[index]]);
  +                    if (!walk_serves(walk, group.keys[index]) || $countones(walk.states) > 1)
  +                        mark_evicted(history[group.keys[index]], walk);
  @@ -865,9 +877,10 @@
  -        function void mark_evicted(s2tlb_key_history entry);
  +        function void mark_evicted(s2tlb_key_history entry, s2tlb_walk spared);
               foreach (entry.walks[index])
  -                entry.walks[index].maybe_evicted = 1'b1;
  +                if (entry.walks[index] != spared)
  +                    entry.walks[index].maybe_evicted = 1'b1;

The frozen model has no states and is not affected.

3.3 Owner fault that is no fault (reference model)
--------------------------------------------------

The faults run gives pool[8] an ownership fault and then requires its cached
entry to answer fault 16. The model makes the fill's granule owner
``key_vmid(key) ^ hash[48:41] ^ 8'h01`` (model/s2tlb_ref.sv line 497, line 522
of the 1.0 copy), which equals the vmid when hash[48:41] is 1, one key in 256.
The stream owner at line 499 has the same flaw for hash[56:49] = 0x80. The
frozen and revised models share these lines, so seeds 116 and 180 fail on
every version. In seed 116 on 1.0, key 0007ab8682811 has hash[48:41] = 0x01
and vmid 0x05, the fill carries granule owner 0x05, the block rightly caches a
clean entry, and the run fails with::

  BENCH FAIL cycle 4181: ownership entry answered fault 0
  BENCH FAIL cycle 4531: a fault entry survived an op 2 command over page 0

The fix keeps the difference odd or with bit 7 set, so it is never zero::

  -                    fill.granule_owner = key_vmid(key) ^ hash[48:41] ^ 8'h01;
  +                    fill.granule_owner = key_vmid(key) ^ (hash[48:41] | 8'h01);
  -                    fill.stream_owner = key_vmid(key) ^ hash[56:49] ^ 8'h80;
  +                    fill.stream_owner = key_vmid(key) ^ (hash[56:49] | 8'h80);

With both model fixes in a private copy of the 1.0 bench, test=random and
test=faults with seeds 1 to 300 failed only on the three E7 seeds (51, 215,
280), and seeds 72, 116 and 180 passed. With the owner fix in a copy of the
frozen model, faults seeds 116 and 180 passed on the frozen RTL.

3.4 Request that waits for a tracker (RTL)
------------------------------------------

In the first phase of the misses run the walker takes three walks at a time
with latencies of 5 to 150 cycles, so all 8 trackers are busy most of the
time. Misses seeds fail with a request of that phase that has no verdict
after 3,000 cycles, on every version::

  BENCH FAIL cycle 3111: tag 335 key 0005ede781816 accepted at 110 has no verdict after 3000 cycles

In seed 80 on 1.0 the request sits in slot 14 (line numbers below are those of
the frozen RTL, which has the same code). It enters SLOT_WAIT_TRACKER (state
4) at cycle 114, and each time a tracker is released the slot goes to
SLOT_RETRY (rtl/s2tlb_front.v line 136, ``released = (state ==
SLOT_WAIT_TRACKER) && tracker_free_any``). Its retry pass reaches E4 8 to 10
cycles later, and by then the free tracker has been taken. The slot arbiter
grants retries only in unreserved slots, after fill writes and replays, and to
the lowest retrying slot first (rtl/s2tlb_slot_arbiter.v line 116), while a
new lookup that misses takes the lowest free tracker at once
(rtl/s2tlb_trackers.v line 113, ``allocate = outcome_miss & ~attach_any &
~recent_any & tracker_free_any``). Slot 14 lost 74 retries in this way between
cycles 131 and 3111, and was walked at cycle 3117, when the second phase
raised the walker's capacity. The other seeds show the same pattern on every
version, in slots 12 to 15 with 64 to 85 lost retries. The specification
bounds the wait of a tracker for a credit (round robin) but not the wait of a
request for a tracker, and the bench's limit of 3,000 cycles is its own. This
is a fault of the RTL and a gap of the specification: a request that waits for
a tracker can be overtaken without bound by newer requests and by lower slots.
No fix was tried.

4 Classing
==========

The table of each run (table.tsv) holds run, seed, verdict, first BENCH FAIL
line, seconds, the count of E7 edges and the class. The verdict is pass,
FAIL, timeout, crash or no-verdict, and only pass passes. The script was seen
to fail on a time-out (a limit of 1 s on the invalidate run), on a bench that
does not compile, on a log without a BENCH line, on a listed miss that passes
and on an unknown run name.

5 Make targets and the CI set
=============================

tools/seeds.mk gives the targets of the following table. Each lists the
misses of this run as RUN:SEED:CLASS and fails on any other failure, on a
listed miss that passes and on one whose class changes.

==================  =========  ===============  ===================================
Target              Version    Seeds            Listed misses
==================  =========  ===============  ===================================
seeds-frozen        frozen     1 to 200, all    9 (4 E7, 5 other)
seeds-eco           1.0        1 to 200, all    9 (1 E7, 8 other)
seeds-fill-eco      1.1        1 to 200, all    5 (other)
seeds-ci            1.1        1 to 60, all     none
==================  =========  ===============  ===================================

seeds-fill-eco is the regression of record, and it passed with its 5 listed
misses, all of them the tracker wait of section 3.4 (2,395 of 2,400 runs).
Seeds 1 to 60 passed every run on 1.1 there, so the CI set has no listed
miss. The same set on an earlier 1.1 copy took 142 s at 4 jobs. The lists must be checked again whenever the bench changes, because a changed
bench changes the stimulus of each seed.

6 Not run
=========

The following was not run or not checked.

- A later change of eco/fill/bench.patch needs the 1.1 regression again.
- make seeds-frozen as a whole, and make seeds-ci outside CI. The CI seeds are a subset of
  the 1.1 regression, and the frozen regression ran the script with the same
  arguments outside make.
- The netlists and the Verilator build that sign-off uses. Every run here was
  on the RTL in the four-state simulator.
- A fix of the tracker wait (section 3.4). The model fixes are in the 1.1
  bench only, and were tried on the frozen and 1.0 benches only in private
  copies, on test=random and test=faults.
- Seeds above 200, except 201 to 300 of test=random.
