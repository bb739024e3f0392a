==========================================
Run r18: seed runs of the release 1.2 RTL
==========================================

The bench of release 1.2 (eco/bound/bench.patch) was run over many seeds on
the 1.2 RTL with tools/bench_seeds.sh, as in run r14. Three RTL versions
were run, because the RTL changed after the review (finding E16) and again
for finding E20.

The first version gave reserved retries no order and no hold of req_ready.
Over seeds 1 to 200 of every run (``make seeds-bound-eco``, 4 jobs, 19 min),
2,379 of 2,400 runs passed. Seeds 11, 23, 53, 79, 98, 103, 121, 156, 168, 194
and 200 of test=misses failed with ``vrd_data changed ... while vrd_valid is
low`` (finding E20), and ten seeds of test=review had fewer than 100
acceptance edges with a fill (91 to 99), which that case asks for so that
finding R1 is exercised. The queue had slowed the walks of that case's burst.

The second version, with reserved retries in order and req_ready held low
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

Every failure of the second version is finding E20: a core reset while a
verdict enters an empty verdict queue lets the head register load it, so
vrd_data changes while vrd_valid is low. No run failed the tracker wait
check, and all eight misses seeds pass the wait, including 80, 128, 175, 178
and 180, which failed on 1.0 and 1.1, and 44, 116 and 194, which failed on
the frozen RTL. Seeds 44 and 128 fail only for E20, in a part of the run
after the sustained misses. Every test=review seed of the set reached at
least 100 acceptance edges with a fill. The failing seeds are listed in
tools/seeds.mk, and CI runs the same set.

The third and final version adds the verdict head's fix (finding E20): the
head loads nothing in a core reset. With it, seeds 2, 39, 44, 54 and 128 of
test=misses, which failed on the second version, pass, and the full
regression over seeds 1 to 200 of every run (``make seeds-bound-eco`` with
the RTL of commit e6704a5, 5 jobs, 11 min) passed all 2,400 runs. The longest
tracker wait that test=misses printed over its 200 seeds was 991 cycles,
against the bound of 4,882 for its walker. The eight misses seeds of CI (44,
80, 116, 128, 175, 178, 180 and 194) are among them, so each passes on 1.2.
No seed of the 1.2 RTL is listed as a miss in tools/seeds.mk.
