==========================================
Run r18: seed runs of the release 1.2 RTL
==========================================

The bench of release 1.2 (eco/bound/bench.patch) was run over many seeds on
the 1.2 RTL with tools/bench_seeds.sh, as in run r14. Two RTL versions were
run, because the RTL changed after the review (finding E16).

The first version gave reserved retries no order and no hold of req_ready.
Over seeds 1 to 200 of every run (``make seeds-bound-eco``, 4 jobs, 19 min),
2,379 of 2,400 runs passed. Seeds 11, 23, 53, 79, 98, 103, 121, 156, 168, 194
and 200 of test=misses failed with ``vrd_data changed ... while vrd_valid is
low`` (finding E20), and ten seeds of test=review had fewer than 100
acceptance edges with a fill (91 to 99), which that case asks for so that
finding R1 is exercised. The queue had slowed the walks of that case's burst.

The final version, with reserved retries in order and req_ready held low
while one waits, was run over seeds 1 to 60 of every run and the eight misses
seeds that waited without bound before release 1.2 (``make seeds-ci`` at
commit 7027157, 3 jobs, 6 min). The results are given in the following table.

=======================================  ========  ======  ===================
Set                                      Runs      Passed  Failing seeds
=======================================  ========  ======  ===================
Seeds 1 to 60 of all 12 runs             720       716     misses 2, 39, 44, 54
Misses seeds 44, 80, 116, 128, 175,      8         6       misses 44, 128
178, 180, 194
=======================================  ========  ======  ===================

Every failure of the final version is finding E20: a core reset while a
verdict enters an empty verdict queue lets the head register load it, so
vrd_data changes while vrd_valid is low. No run failed the tracker wait
check, and all eight misses seeds pass the wait, including 80, 128, 175, 178
and 180, which failed on 1.0 and 1.1, and 44, 116 and 194, which failed on
the frozen RTL. Seeds 44 and 128 fail only for E20, in a part of the run
after the sustained misses. Every test=review seed of the set reached at
least 100 acceptance edges with a fill. The failing seeds are listed in
tools/seeds.mk, and CI runs the same set.

Not run: the full 200-seed regression of the final version. Its list of
misses in tools/seeds.mk (SEEDS_BOUND_MISSES) holds only the E20 seeds found
in seeds 1 to 60, so ``make seeds-bound-eco`` is expected to fail on further
E20 seeds until they are listed.
