======================================================
Run r26: the grade signed off, and the 1.3 release run
======================================================

Runs r23 and r25 left the 1.2 GHz grade not signed off for one reason: the
locked 1.2 bench's ecc run reached its watchdog of 59,000 cycles at
0.8333 ns. The watchdog is the bench's guard against a hang, and the locked
bench now sets it to 120,000 cycles for the ecc run alone
(eco/bound/bench.patch, commit 5644ab5). This run signs off the grade and the
1.2 database with that bench, and makes the release run of all five
databases.

Bench
=====

The ecc run sweeps an ERRLOG write across two stray fills from a ring edge at
one fixed phase of clk, and waits for a ring edge of that phase before each
trial. The bench makes clk 888 ps at 0.8888 ns and 834 ps at 0.8333 ns, so
the phase recurs every 111 and every 417 ring cycles, and the run's length
follows the period. Its lengths are given in the following table. The
simulator's seeds are those of ``make seeds-ci-grade`` and of the same
target on the 1.2 design file.

=========================  ===============  ===============
Run                        0.8888 ns        0.8333 ns
=========================  ===============  ===============
Sign-off, seed 1           34,431 cycles    60,803 cycles
Simulator, seed 1          34,402 cycles    60,815 cycles
Simulator, seeds 1 to 60   34,329 to        60,755 to
                           34,543 cycles    60,845 cycles
=========================  ===============  ===============

The five rows of signoff/pending that the former watchdog caused were
removed, with the make target and the test patch that raised the watchdog
in a copy of the bench. signoff/pending is empty. CI now runs seeds 1 to 60
of the ecc run at 0.8333 ns (``make seeds-ci-grade``, 42 s), so the period
at which the run needs the longer watchdog stays tested.

Sign-off with --record
======================

Both sign-off runs were made at commit 5644ab5 with ``signoff run -j 7
--record``, side by side, in 62 and 65 minutes. Both ended SIGNOFF PASS with
30 checks passed; antenna, levels and faults had nothing to judge. Their
figures equal those of runs r19 and r23 on the same layout bytes, so
runs/signoff.csv kept its rows byte for byte. The main figures are given in
the following table.

=====================================  ===============  ===============
Figure                                 1.2              Grade
=====================================  ===============  ===============
Setup slack at SS                      +13.5 ps         +10.2 ps
Hold slack at SS and FF                +31.2, +10.7 ps  +27.2, +10.0 ps
Clock skew, port register skew         33.4, 15.4 ps    17.7, 6.0 ps
Workload power at TT                   138.1 mW         146.1 mW
Static IR drop                         1.89%            1.97%
Lookup rate, hit latency               100, 5 cycles    100, 5 cycles
Longest tracker wait, test=misses      438 cycles       405 cycles
Lines and branches covered             100%, 100%       100%, 100%
Mutants, all and control               30 of 30,        30 of 30,
                                       19 of 20         19 of 20
Cells placed                           58,342           55,642
=====================================  ===============  ===============

Both draws of the mutant check caught 30 of 30 mutants over all modules and
19 of 20 in control logic. The one survivor in both is survivor 109, which
run r24 proved equivalent to the 1.2 RTL. A mutant that only made the ecc
run longer than 59,000 cycles without failing a check would now survive, but
none of the 50 drawn mutants did, so no new test was needed.

CI
==

CI of commit 84d7696 ran on a fresh clone with an empty HOME and nothing
else of the project on the machine. It passed 27 of 27 stages in 28 min
31 s, with the new grade-ecc-seeds stage among them. Its processor time was
15,922 s, against 10,044 s for the same stages in run r25, and every lane took
1.5 to 1.7 times as long, the 1.1 bench and coverage lane longest at 1,704 s
against 1,013 s. The added stage takes 42 s at low priority in a lane that
ends before the longest, so the machine's speed set the difference. CI stays
above its 20 minutes on this machine.

Release run
===========

The release run was made in a clean clone of commit 84d7696 beside the
locked limits. ``make THREADS=8 finish eco eco-views fill-eco fill-eco-views
bound-eco bound-eco-views grade grade-views`` built the five databases and
their views from committed files in 17 min. The five sign-off runs that
``make signoff`` makes were then started with --release, side by side in two
groups to keep within the machine's memory: the signed-off, 1.0 and 1.1
databases with 5 threads each, then the 1.2 database and the grade with 7
each. The own checks of the five databases followed in turn (``make
own-checks eco-own-checks fill-eco-own-checks bound-eco-own-checks
grade-own-checks``).

All five ended SIGNOFF PASS, each with its lock check passed. The sign-off
lines are given in the following table.

=================  ====================================================  ========
Configuration      Verdict                                               Time
=================  ====================================================  ========
s2tlb              SIGNOFF PASS, 29 passed; not applicable: frozen,      53 min
                   antenna, rebuilt, levels, faults
s2tlb_eco          SIGNOFF PASS, 31 passed; not applicable: antenna,     65 min
                   levels, faults
s2tlb_fill_eco     SIGNOFF PASS, 31 passed; not applicable: antenna,     73 min
                   levels, faults
s2tlb_bound_eco    SIGNOFF PASS, 31 passed; not applicable: antenna,     49 min
                   levels, faults
s2tlb_1200         SIGNOFF PASS, 31 passed; not applicable: antenna,     48 min
                   levels, faults
=================  ====================================================  ========

The record checks passed with 17, 18, 18, 19 and 18 figures within their
bounds of runs/signoff.csv. The own checks then passed in 5 min on the same
layout bytes, each after its failing case: the floorplan and scan checks,
the scan flush through every chain, the four-state reset of the RTL and the
final netlists, the clock reports, the frozen-instance shares, the pin and
pin order check of the grade against 1.2, the equivalence checker's proofs
(EQUIVALENT, exit 0, for the 1.0, 1.1, 1.2 and grade netlists), the spare
tables, SLVT share, utilization and chain length.

All 23 files of the tables of runs r16, r19 and r23 (the signed-off, 1.0,
1.1 and 1.2 databases and the grade) came out in the clone with their
recorded sha256.

Not done
========

- CI took 28 min 31 s, over its 20 minutes, on this machine.
- The release run started the five sign-off runs of ``make signoff`` in two
  groups rather than one after another, and ran the own checks after them.
