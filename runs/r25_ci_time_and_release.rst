==================================================
Run r25: CI time, and the grade's release run again
==================================================

CI time
=======

Run r24 left CI at 22 to 31 minutes, set by the 1.2 lane's one sign-off run
of bench, coverage and mutants. This run measured where that time goes and
changed the lanes.

Method
------

Each run was made on a fresh clone with an empty HOME, build/ a new folder
under /var/cache, and nothing else of the project on the machine (15 cores).
For the measurement only, the clone's stage function ran each stage under
``/usr/bin/time``, which adds the processor time of every stage, and the whole
run under it too. Those lines are not committed.

What sets the time
------------------

Every bench, coverage and mutant build of a sign-off run is the simulator's
C++ compile of the whole bench. Its largest file, the bench module's own
code, is 8 to 11.5 MB of C++ in one unit (9.6 MB for the 1.2 mutant build),
so one compiler process takes 7 to 17 minutes, whatever the thread count.
With 8 threads the 1.2 sign-off run compiled its bench and coverage builds at
once, with 4 processes each, and started the mutant build only when the
bench build ended, 9 min 37 s in. The mutant build's large file then took
another 9 min 21 s, so the lane ended after 22 minutes, while the whole CI
used 10,729 s of processor time, 12 minutes of the 15 cores.

Change
------

Commit d5847d8 gives the 1.2 sign-off run 12 threads, so that its three
builds compile at once, and runs the flow group and the seeds at niceness 10,
so that the bench lanes' compiles get the cores first. The run below used the
script of commit d5847d8 before its comment was written.

========================  ==============================  ==============================
Lane or stage             Before (script of 6db64b5)      After (script of d5847d8)
========================  ==============================  ==============================
frozen bench lane         874 s                           835 s
1.0 bench and coverage    735 s                           681 s
1.1 bench and coverage    1,090 s                         1,013 s
1.2 bench, coverage and   1,326 s                         709 s
mutants
seeds (after 1.0)         272 s                           243 s
flow group, last stage    bound-eco early check, 292 s    bound-eco early check, 275 s
Processor time            10,729 s                        10,044 s
CI time                   22 min 11 s (1,331 s)           16 min 57 s (1,017 s)
Stages passed             26 of 26                        26 of 26
========================  ==============================  ==============================

The longest lane is now the 1.1 bench and coverage: its coverage build's
large file (11.5 MB) took 16 min 10 s to compile here and 17 min 28 s in the
run before, against about 10 minutes for the same build of 1.2. The flow group at
the lower priority still ended within the bench group's time.

Views of one corner a session
=============================

The sign-off manual's notes now warn that a block's timing views written
with several corners loaded give the fast view the slow corner's
clock-to-output, and that a clock port's driving cell is counted into every
arc of the model. The hand-off flow already writes each corner's model in a
session of its own, with only that corner's libraries read, from a copy of
the constraints without set_driving_cell (tools/handoff.mk). In the grade's
committed models (views/1.3), the first entry of vrd_valid's rise delay from
clk is 331.9 ps at SS, 243.3 ps at TT and 193.5 ps at FF, so the fast view
carries fast delays. signoff/pending holds no row whose reason starts with
'tool:', so none was tried again.

Release run at the final flow
=============================

The release run was made again in a clean clone of commit d5847d8 beside
the locked limits, whose flow, constraints and sources equal those of run
r23's release run (commit d619826); only CI, the survivor proof and
documents changed since. ``make THREADS=8 bound-eco grade grade-views``
built the databases from committed files in 11 min 23 s, and ``make
THREADS=12 grade-signoff SIGNOFF_FLAGS=--release`` took 33 min with the own
checks.

Sign-off ended SIGNOFF FAIL with 27 checks passed, the lock check and the
record check among them (18 of 18 figures within their bounds of
runs/signoff.csv), and failed only on the listed ecc watchdog: the bench's
ecc run and the gate-level runs of test=ecc on both netlists stopped at
cycle 59,001, and coverage and mutants need every run to pass. A release
run counts them as failed although they are listed. The own checks passed
on the same layout bytes: the floorplan and scan check after its failing
case, the pin and pin order check against the 1.2 database, the scan flush
through all 8 chains (longest 1,442 flops) after its failing case, the
four-state reset of the RTL and the final netlist after its failing case,
the clock report, the equivalence check of the final netlist, the spare
table, SLVT share, utilization and chain length.

``make THREADS=8 finish eco fill-eco`` then completed the earlier databases
in the clone (38 s, since the 1.2 database had built them). All 23 files of
the tables of runs r16, r19 and r23 (the signed-off, 1.0, 1.1 and 1.2
databases and the grade) carry their recorded sha256.

Not done
========

- The grade remains not signed off, for the locked bench's ecc watchdog at
  0.8333 ns (signoff/pending, run r23).
- CI's time was measured once for each script on a quiet machine. It depends
  on the machine's load, as run r24 showed.
