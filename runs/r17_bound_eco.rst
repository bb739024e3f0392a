==========================================
Run r17: bounded-wait ECO of release 1.2
==========================================

Release 1.2 bounds the wait for a tracker (finding E14), counts a stray fill
that the holder cannot take in ERRLOG's overflow bit (finding E10) and places
spare islands. The 1.2 RTL (eco/bound/rtl.patch on the 1.1 RTL) was
synthesized, the layout patch was found against the routed 1.1 netlist and
placed on the 1.1 database, which make rebuilt to the bytes of run r16
(odb acf7e143..., DEF 2e429be1...), by ``make THREADS=8 bound-eco``.
``make THREADS=8 bound-eco-signoff SIGNOFF_FLAGS=--record`` then ran in a
working clone at commit 9c7dfdb, and its figures are in runs/signoff.csv.
A fresh clone built the same 1.2 database to the same bytes.

Review and RTL
==============

The review of the change (doc/design_review.rst, E15 to E20) found that a
reserved retry pass could wait without bound behind fill writes and replays
under a fast walker (E16). A first fix gave retries every second unreserved
slot in the slot arbiter. It changed the grants and with them the address
and enables of all 20 macros, and its layout patch removed 1,702 cells, three
times the 1% goal. The fix that stands holds req_ready low while a reserved
retry pass waits and grants reserved retries one at a time in the order of
reservation, so the arbiter is unchanged. A directed simulation over 576
walker settings (N of 1 to 8, L of 1 to 150, three traffic modes, 4 seeds),
run as a review harness outside the repository, gave a largest wait at the
ports of 40% of the bound B and at most 41 cycles from reservation to E4
against the term S of 45.

Patch
=====

scripts/eco_patch.py now proves every join and every unchanged endpoint over
all register and input values (a SAT miter on the two cones) and builds a
signal from its registers where no net is shown equal. The failing case
(make bound-eco-patch-cases) is a join that random patterns pass and the
proof rejects. The figures are given in the following table.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Cells added (of them registers)        1,310 (127)
Endpoints changed                      301
Joins and unchanged endpoints proved   737 and 11,699, none undecided
1.1 instances removed                  515 of 56,964 (0.90%)
1.1 instances moved                    0
Spare cells                            14 islands, 36 flip-flops,
                                       218 gates, 60 tie cells
Hold buffers of repair                 35, all on nets of the patch
Nets routed again, new                 1,320, 1,702
Wire                                   612.5 mm to 626.6 mm (+2.3%)
Layers changed                         M2 to M7 and the base layers;
                                       M8 and M9 unchanged
=====================================  ==============================

Repair was held to the 2,358 nets of the patch, so no buffer was added
outside it, unlike the 1.1 place stage. Each new flip-flop was put on the
nearest chain and clocked from the nearest leaf. The spare flip-flops are
clocked from clk and are on no chain (the specification, section Scan).

Sign-off
========

The run ended SIGNOFF FAIL: 25 checks passed, and bench, gatesim, mutants and
goals failed, all from one cause. Run test=misses, in its general case,
resets the core while a verdict enters an empty verdict queue, and the head
register, whose data bits have no reset, loads it, so vrd_data changes while
vrd_valid is low (finding E20)::

    fail run/test=misses: BENCH FAIL cycle 11464: vrd_data changed from
      35c1b01815e2b3 to 42c1511b62a6a6 while vrd_valid is low, after: [11463]
      core in reset from edge 11464

The mutants check needs every run to pass without a mutant, and the goal on
bench_tracker_wait_max_cycles found no figure, because the run stopped before
printing it. The three items stand in signoff/pending. Every layout, timing,
power, equivalence and frozen check passed. The figures are given in the
following table.

=====================================  ==============  ==============
Figure                                 1.1 (r15)       1.2
=====================================  ==============  ==============
Setup slack, SS                        +29.9 ps        +18.4 ps
Hold slack, SS and FF                  +36.5, +10.8    +30.6, +10.7
Power, workload at TT                  137.6 mW        138.1 mW
Static IR drop                         1.89%           1.89%
Cells placed                           56,944          58,385
DRC, judged                            0               0
Coverage, lines and branches           100%, 100%      100%, 100%
Instances moved or removed             0.12% of 1.0    0.90% of 1.1
=====================================  ==============  ==============

The own checks passed the frozen share against the 1.1 database (0.91%
moved or removed, at most 1%) and against the signed-off one (54,206 of
55,795 kept, 97.15%, at least 97%), and the scan flush through every chain.
The worst setup slack at SS from each start of the patched cone
(make bound-eco-cone-slack) is given in the following table.

=============================  ========  ========  ==========================
Start                          1.1       1.2       Worst end point in 1.2
=============================  ========  ========  ==========================
Tracker state                  +34.4 ps  +18.4 ps  u_arbiter.e1_request[64]
Slot tracker                   +39.0 ps  +22.7 ps  u_arbiter.e1_request[64]
Slot state                     +107.7    +59.0     u_arbiter.e1_request[64]
Queue head                     n/a       +125.8    a slot's awaiting flag
=============================  ========  ========  ==========================

The patched cone now holds the block's worst path, from the tracker state
through the allocation decision and the slot state into the request select
of E1, at +18.4 ps. The fix took 16.0 ps from it. It is the path that sets
the block's slack, so it is within 10 ps of the worst by definition, and it
still meets the period with the constraints' OCV and uncertainty. No repair
beyond the stage's own was tried at this commit.

Not read at this commit: the SLVT share, the chain lengths and the clock
report of the own checks, whose run had not ended, and the validation of the
1.2 timing models. The release run with --release was not run, because the
bench fails (E20) and the session ran out.
