===================================================================
Run r20: closure of the 1.2 bench and the 1.2 equivalence proof
===================================================================

Run r19 signed off the 1.2 database with three mutants of the 1.2 RTL
surviving the bench, a failing case of finding E20 that rested on one seed,
and the project's own equivalence check of the 1.2 layout without an answer.
This run answers the survivors with new bench cases, makes the E20 case
directed, proves the layout netlist equal to the 1.2 RTL, and signs off the
unchanged 1.2 layout again with the final bench. Only eco/bound/bench.patch,
the equivalence rule and the failing-case rule of tools/bound_eco.mk, and
CI's bench lanes changed. The RTL, the layout patches and every database are
those of run r19.

Mutants
=======

The mutant draw of the 1.2 sign-off is unchanged. The following table gives
the result of the mutant check before and after the new cases.

========================  =========================  =========================
Draw                      Run r19 (commit 735939e)   This run (commit f65ecf0)
========================  =========================  =========================
All modules               28 of 30 caught            30 of 30 caught
Control logic             19 of 20 caught            19 of 20 caught
========================  =========================  =========================

Survivor 7 (s2tlb_core_regs line 183, ``!errlog_write`` inverted in
lost_applied) differs from the RTL only when an ERRLOG write lands at the
same clk edge as a log event: at the edge of a lost stray fill while the log
holds an event, or at the edge of an event while the mutant still keeps a
flag that the RTL has applied. Writes come over the ring, so the bench cannot
see their clk edge. The new sweep in test=ecc sends every ERRLOG write from a
ring edge at one fixed phase of clk, which the simulation repeats exactly, so
the write lands at the same edge in every trial. Each trial logs a stray
fill, then sends the write while two more stray fills come at successive
edges, and reads ERRLOG. As the fills move later against the write, the log
must go from empty, to the second fill without overflow, to the second fill
with overflow, and never back. All 200 seeds read the same sequence
(000000001222). The mutant steps back and fails:

    BENCH FAIL cycle 26587: lost stray fill at an ERRLOG write: ERRLOG reads
    0400000b with fills 11 edges after the ring edge, but 0400001b with fills
    at 10 edges, where the write came later against them

Survivor 20 (s2tlb_front line 300, tracker 3 counted the wrong way in the
free count of the wait queue) releases a waiting request one tracker early or
late. The new case in test=misses frees each of the 8 trackers alone in turn,
with the other 7 walks held, 3 requests waiting and a credit held, and
requires the first miss after the fill to carry the oldest waiter's page on
the freed id within 117 edges of the fill. The bound adds the specification's
terms: 18 edges from fill to fill write, 51 from fill write to release, 1 for
the release, 45 for the retry pass to reach E4 and 2 for the miss. The
longest hand-off seen in 200 seeds was 17 edges. The mutant fails at tracker 0
(the early release sends the oldest waiter to the back of the queue, and the
miss carries the next waiter's page) and at tracker 3 (no release):

    BENCH FAIL cycle 16213: tracker 3 freed alone, oldest waiter in state 1:
    no miss within 125 cycles of the fill at edge 16091

The same term inverted for tracker 0 or 7, applied by hand, fails the case
too.

Survivor 109 (s2tlb_front line 162, ``state == SLOT_WAIT_TRACKER`` stuck at
1 in a slot's release) is an equivalent mutant, so no bench can catch it. The
release condition differs only when the slot at the front of the wait queue
is not in the wait state. A slot joins the queue at the E4 edge of its
pass's outcome, at which its state becomes SLOT_WAIT_TRACKER, and leaves that
state only by its turn, which needs the reservation that the release itself
gives, or by an outcome, allocation, replay or retry grant, none of which
applies to a slot with no pass in flight and a state other than free, retry
or wait-for-fill. A core reset clears the slots and the queue at the same
edge. The RTL states the invariant as an assertion in s2tlb_front (a queue
release only for a waiting slot, next to the assertion that an outcome comes
only for a slot in a pass or a replay), which fails the run that breaks it,
and it held in all 12 sign-off runs and in all 2,400 seed runs. No proof was
completed: sign-off's own proof was undecided after its minute, and the
equivalence checker takes only a gate netlist as the design to compare, so
the mutant RTL against the 1.2 RTL was not given to it.

Finding E20 case
================

The failing case of finding E20 (tests/cases/bound_head_unheld.patch) was
seed 2 of test=misses. The new case of survivor 20 changed the random choices
of that run, and with the fix taken out seeds 1 to 40 of test=misses,
seeds 1 to 41 of test=reset_core and test=random, and seed 1 of every run
then passed, so the bench
caught the unheld head only by chance. test=reset_core now sweeps the first
edge of a core reset from 3 edges before to 3 after the push of a hit's
verdict into the empty verdict queue, once with vrd_ready high at the edges
in reset and once with it low, and checks in each trial that the hit was
accepted at its edge and offered only when the reset came after the push.
With the fix taken out, reset_core fails at offset 0 with vrd_ready high at
seeds 1, 2 and 3, and make bound-eco-bench-cases runs that case:

    BENCH FAIL cycle 2739: vrd_data changed from fd01b0caad2f86 to
    1dc1b00aad2f86 while vrd_valid is low

With only one of the two load terms ungated, the high pass or the low pass
fails (applied by hand). The sweep adds 14 trials of about 64 cycles.

Bench cost
==========

The three cases add about 3,900 cycles to test=misses, 7,700 to test=ecc and
900 to test=reset_core. No cycle limit was raised. The 12 runs together take
about 6 s in sign-off's simulator, against the 40 s allowed.

Seed regression
===============

``make seeds-bound-eco`` ran seeds 1 to 200 of all 12 runs on the final 1.2
bench (commit a1baf2c): 2,400 of 2,400 runs pass, with no assertion of the
RTL failing, and seeds 44, 80, 116, 128, 175, 178, 180 and 194 of test=misses
among them. The longest wait for a tracker was 979 cycles (991 in run r18,
with the bench before the new cases), the longest hand-off of a freed
tracker 17 edges, and every seed read the same ERRLOG sequence in the sweep
of survivor 7.

Equivalence
===========

``make bound-eco-equivalence`` proves the 1.2 layout netlist equal to the 1.2
RTL (exit 0, mode replace with free registers, scan_en held at 0, in about 70
s). In run r19 the checker had only the stages of the 1.2 base synthesis as
hints and found no relation between the registers. Most registers of the 1.2
layout come from the frozen synthesis through the two earlier patches, and
with the stages of the frozen, 1.1 and 1.2 syntheses as hints it pairs them.

Sign-off
========

``signoff run signoff/s2tlb_bound_eco.toml -j 10 --record`` at commit
a1baf2c ended SIGNOFF PASS (30 passed; antenna, levels, faults and record not
applicable). The layout is that of run r19 byte for byte (sha256 of the odb,
DEF, GDS, netlist and patched netlist as listed there), and every figure it
wrote equals run r19's, so runs/signoff.csv did not change. The following
lines are from its report.

::

    PASS  bench        16 of 16 items passed, 1510 s
    PASS  coverage     4 of 4 items passed, 1880 s
    PASS  mutants      2 of 2 items passed, 2274 s
            note: survivor 109 (control): ...s2tlb_front.v:162: 'state == SLOT_WAIT_TRACKER' stuck at 1 ...
    PASS  gatesim      24 of 24 items passed, 2154 s
    figures: ... setup_slack_ns=0.013538 hold_slack_ns=0.010749 power_mw=138.07
             frozen_instances_moved_or_removed_pct=0.90408 bench_tracker_wait_max_cycles=438
    SIGNOFF PASS s2tlb_bound_eco: 30 passed; not applicable: antenna, levels, faults, record

The 12 bench runs took 6.2 s in sign-off's simulator. ``make
bound-eco-own-checks`` on the same layout at the same commit passed: the
equivalence proof above, the scan flush through all 8 chains (longest 1,507
flip-flops), the four-state reset of the RTL and the final netlist, clk skew
32.2 ps at SS and 23.8 ps at FF, SLVT 6.6% (3,826 of 58,342 cells), the
frozen share (0.91% of the 1.1 instances moved or removed, 97.15% of the
signed-off database's frozen instances in place) and the spare island table
(14 islands, 36 flip-flops, 218 gates, 60 ties). The failing cases of make
bound-eco-bench-cases fail as expected. The signed-off, 1.0 and 1.1
databases, built from an empty folder at commit 984f813 on this machine,
have the sha256 of run r16 in all 13 files, and no flow file changed up to
commit a1baf2c.


CI
==

CI ran twice in a fresh clone with an empty HOME (``env -i PATH=...
HOME=$(mktemp -d) .ci/run``), with build/ a new folder under /var/cache and
nothing else running on the machine. Both passed 20 of 20 stages. The
following table gives the times against run r19.

=======  ========================================  ========  ======================
Commit   Bench lanes                               CI time   Longest lane
=======  ========================================  ========  ======================
df834a5  3 lanes, 3 threads each (run r19)         49 min    1.2, 50 min
d4e6f29  1.0 and 1.1 apart, 1.2 lane 5 threads     25.5 min  1.2, sign-off 23 min
f1b5f70  as d4e6f29, 1.2 lane 8 threads            24.1 min  1.2, sign-off 22 min
=======  ========================================  ========  ======================

The flow group ended after about 14 minutes in both runs. The 1.0, frozen
and 1.1 bench lanes took 13, 15 and 19 minutes, so the 1.2 lane's sign-off
run of bench, coverage and mutants sets the time, most of it the simulator's
compile of the bench.

Open and not done
=================

- Survivor 109 stands as an equivalent mutant without a completed proof.
- The hand-off bound of survivor 20's case (117 edges) is loose, because the
  specification gives worst-case terms only; a slip of up to about 100 edges
  would pass it. A mutant that releases early leaves one reservation too
  many, which hides it from later rounds, so only its first round and the
  round of its own tracker catch it.
- Survivor 7's sweep relies on a write sent at one phase of clk landing at
  one edge, which the simulation gives but the specification does not
  promise. Either of the mutant's two differences alone would pass it,
  because the specification does not fix the lost flag's latency against the
  held fill's.
- The E20 sweep covers a push into the empty queue with one key, in
  functional mode. A reset that meets a pop from the stored entries, and
  resets in scan mode, are left to random runs.
- CI still takes more than the 20 minutes that it should (below).
- The protocol models were not extended with the wait queue.
Release run
===========

``signoff run signoff/s2tlb_bound_eco.toml -j 14 --release`` in a clean
clone of commit e4342ea beside the locked limits, with its own empty build
folder, ended SIGNOFF PASS (31 passed, the record check among them with 19 of
19 figures equal; antenna, levels and faults not applicable). The clone built
the 1.2 database to the same sha256 as the working tree.

::

    PASS  mutants      2 of 2 items passed, 1724 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS s2tlb_bound_eco: 31 passed; not applicable: antenna, levels, faults
