==========================================
Run r16: release run of release 1.1
==========================================

``make THREADS=8 SIGNOFF_FLAGS=--release fill-eco-signoff`` ran twice, each
time on a fresh clone beside the lock with an empty build folder. It builds
the signed-off database, the 1.0 database and the 1.1 database from the
checkout, writes the 1.1 views, runs sign-off of the 1.1 configuration with
``--release`` (lock and record included) and then the project's own checks of
1.1. The timing models of the 1.1 database were validated against its flat
layout in the working build, whose files have the same bytes.

Verdict
=======

The first run, at commit d7dafab, failed three checks that all read the
[frozen] start::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/eco/pnr/final.def
  FAIL  record       16 of 17 items passed, 0 s
          fail measured: 1 recorded figures were not measured: frozen_instances_moved_or_removed_pct
  SIGNOFF FAIL s2tlb_fill_eco (not signed off): 28 passed; failed: frozen, goals, record; not applicable: antenna, levels, faults

The 1.1 stages read the 1.0 database and not its DEF, which the working
build had from earlier targets, so make had not built the DEF before
sign-off. Commit ff2cbd6 makes fill-eco-signoff build it. Every other check
passed, and the own checks that followed passed. The second run, at commit
ff2cbd6, gave the following last lines.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 175 s
  PASS  mutants      2 of 2 items passed, 2055 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS s2tlb_fill_eco: 31 passed; not applicable: antenna, levels, faults

The project's own checks of 1.1 passed after it on the same layout: scan
flush through all 8 chains, four-state reset of the 1.1 RTL and final netlist,
clock report at SS and FF, frozen shares (70 of 56,724 1.0 instances moved or
removed, 54,628 of 55,795 signed-off instances in place), equivalence of the
final netlist with the 1.1 RTL, the failing case of the 1.1 bench, SLVT share
(5.9%), utilization and chain lengths (at most 1,444). The second clone's
databases have the sha256 of the table below.

Rebuild
=======

The files of the three databases built in the clone of commit d7dafab, by
its release run and a following ``make THREADS=8 finish eco``, are identified
in the following table. The signed-off and 1.0 databases came out with the
bytes of runs r09 and r08, and the 1.1 database with those of the working
build of run r15.

=========  =========================================  ================================================================
Database   File                                       sha256
=========  =========================================  ================================================================
signed     build/pnr/finish/s2tlb.odb                 1fff1b83ce1b63baeea493b199b92e96f9dea6e66e897a5f1c5911d8966615fd
signed     build/pnr/final.gds                        6e8464e1e9d552f758e68f09843cbb4af66764256186280c52f8acaec2812226
signed     build/pnr/final.def                        b1dfa7d90f230fc6a149bf617cef21a47a399e47a3b0bafc2acc2632323f2ee3
signed     build/pnr/final.v                          6028bf3eda946148767738d4edc2ee4ba8b7cc3fff3912c158fa8a69379189db
1.0        build/eco/pnr/eco_finish/s2tlb.odb         0eebf348520294e60eb1edb50d3bda1ce1cf7133157f61ed65a780e6da7d8020
1.0        build/eco/pnr/final.gds                    e452ca7dbb11f286dceab0421c29314c4572b3aa36f72aa7f7d12e96a9e73854
1.0        build/eco/pnr/final.def                    c2224898cf82e662823846dd3809e5172d69c71b0385f51176fbded411220e97
1.0        build/eco/pnr/final.v                      8ae0bb2f79bb1155bc998f5c4ae3f7f2770b6610c0f6fe8b2f7530cfaea2cb57
1.1        build/fill_eco/pnr/fill_finish/s2tlb.odb   acf7e14317d5f8e99e0753be3ec82a1dc4aa38814629ba2875a94be98fc28d35
1.1        build/fill_eco/pnr/final.gds               dd8053181cc6b3abe0cf81f178762479b3abff9fcf995696fd2a46d85177fbf9
1.1        build/fill_eco/pnr/final.def               2e429be13270cda73be2608f0c15334246d7a5db65d9d8e117b3cd36b0a3520c
1.1        build/fill_eco/pnr/final.v                 896f2435c6375c7fc5a4bad149a261cd8f3e40fb7dc9070d06d59d477182560e
1.1        build/fill_eco/pnr/patched.v               c7677c75f1d8d9ddac3453569863482800d876657aa15e77cdbd438a1424de3f
=========  =========================================  ================================================================

Timing model
============

``make THREADS=8 handoff-validate-fill-eco`` compared the Liberty views of the
1.1 database with flat timing of its layout, as run r08 did for the 1.0
database, after its failing case (the model without vrd_ready) failed as
expected. All 473 timed ports are on both sides at SS and FF. The
differences over 5 ps are those of the 1.0 database, given in the following
table, and each is on the stricter side of the model except the resets.

=====================  =======  =====  ==========  ==============
Class                  Corner   Check  Difference  Port
=====================  =======  =====  ==========  ==============
west inputs            SS       both   5.2 ps      vrd_ready
east inputs            SS, FF   both   5.3 ps      fil_data[33]
ring inputs            SS       hold   14.9 ps     ring_in_data[20]
ring inputs            FF       hold   7.7 ps      ring_in_data[20]
resets                 SS       setup  277.9 ps    rst_n
resets                 FF       setup  160.2 ps    rst_n
=====================  =======  =====  ==========  ==============

Not run
=======

A CI run of commit 5424953 passed 16 of 16 stages in 55 min 46 s on a fresh
clone with an empty HOME, while the record run and the first release run
shared the machine, so the time of CI alone was not measured. A second CI run,
of commit d7dafab, was stopped after 9 passing stages to free the machine for
the second release run, and CI of the final commit was not run here. The
TT corner and shift mode were not compared in the timing model validation, as
in run r08.
