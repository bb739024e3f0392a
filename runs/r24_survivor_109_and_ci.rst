=============================================
Run r24: proof of survivor 109, and CI time
=============================================

Survivor 109
============

Survivor 109 of the 1.2 mutant draw (s2tlb_front line 162, ``state ==
SLOT_WAIT_TRACKER`` held at 1 in a slot's release from the wait queue) was
believed equivalent since run r20, without a proof. Two routes were taken.

Equivalence checker
-------------------

The mutated 1.2 RTL was compared with the 1.2 RTL in the equivalence checker,
with 4 threads, scan_out left out and scan_en held at 0.

- With the reference netlist of the mutated RTL as the candidate, the checker
  refused it in 0.3 s (exit 3, the candidate's text not read: parameters on
  an instance). It reads word-level cells on the reference side only.
- With a synthesis of the mutated RTL as the candidate (45,890 cells) and its
  stages as hints: mode replace with free registers gave no answer (exit 2)
  after 623 s, finding no relation between the registers. 32 points
  differed, the reserved and awaiting flip-flops of the 16 slots, and no
  trace reached a difference at a port.
- Mode replace with both resets held low for 4 cycles gave no answer after
  731 s, and mode reset none after 827 s.

The checker does not find the wait queue's invariant by itself. A weaker
claim that one of its messages offered (registers chosen after reset) was
not tried.

Induction
---------

On s2tlb_front alone with free inputs the invariant does not hold: a free
grant, outcome or allocation can move the slot at the front of the queue out
of its wait state. The proof therefore holds s2tlb_front, the slot arbiter,
the select stage and the trackers, wired as in s2tlb
(tests/cases/survivor_109.sv). Every input that the rest of the block drives
is free, a reset is assumed in the first cycle only, every register other
than the slot, queue and pass control takes any value in every cycle, and
the RTL's own assertions are left out. That only adds behaviour, so a proof
here holds in the block. The helper assertions state that the queue's count,
tail and size match the waiting slots that no tracker awaits, that each
queued slot waits, is not awaited and stands once, that an awaited slot
waits or retries, that the passes at E1 to E3 hold their slots in a pass or
a replay, one each, and that the pending count matches the busy slots.

Three attempts did not converge: entries read by their distance from the
queue head (the induction step had not ended after 15 minutes), the PDR
engine (not ended after 15 minutes), and a first set of helpers, whose
1-step induction found an accepted request with all 16 slots busy. Indexing
the entries by their place in the queue memory and matching each against
each slot closed the proof.

``make survivor-109-proof`` ended with a successful proof by 1-step
induction for all 16 slots at once (245 s), after its failing case: with the
same term held at 0, a bounded run fails the release term at step 7 (4 s).
The same induction on the stuck-at-0 mutant fails its step in 3 s, so the
proof does not pass a mutant that differs. The survivor is therefore an
equivalent mutant, and the design and the bench were not changed for it.
Sign-off's mutant check still lists it as a survivor, since its own proof is
undecided after its minute; the check passes with it (30 of 30, 19 of 20).

The proof covers the clk-domain logic of the four modules with the rest of
the block as free inputs. It was not run in sign-off.

CI time
=======

Three changes since run r20 bear on CI: the grade's stages (place, early
check, equivalence of the placed netlist, floorplan and pin order check in
the flow group; sources, lock and design checks in the bench group), the
CI seeds moved from the 1.2 lane to the end of the 1.0 lane, and the 1.2
mutants in a sign-off run of their own beside the 1.2 bench and coverage.
One sign-off run of bench, coverage and mutants of 1.2 took 22 minutes, and
the mutants alone 14 min 51 s with 8 threads on a quiet machine.

Each run was made on a fresh clone with an empty HOME and build/ a new
folder under /var/cache (``env -i PATH=... HOME=$(mktemp -d) .ci/run``). The
runs are given in the following table.

========  ==========================================  ===========  ===============================
Commit    Bench lanes                                 CI time      Longest stage
========  ==========================================  ===========  ===============================
f1b5f70   as in run r20                               24 min 7 s   1.2 sign-off, 22 min (r20)
1608c98   seeds after the 1.0 lane, grade stages      22 min 16 s  1.2 sign-off, 22 min 10 s
3b637cb   as 1608c98, 1.2 mutants in a run of their   25 min 28 s  1.2 bench and coverage, 25 min
          own
fd86ed2   as 1608c98                                  30 min 35 s  1.2 sign-off, 30 min 28 s
========  ==========================================  ===========  ===============================

Every run passed all its stages (26, 27 and 26). The run of 1608c98 shared
the machine with the induction proof above, on up to 4 threads. Beside the
1.2 bench and coverage, the mutants slowed every lane (the 1.1 bench from 18
to 24 minutes), so that change was taken back at fd86ed2. The run of
fd86ed2 has the bench lanes of 1608c98 and nothing else of the project ran
beside it, but every stage took longer, the seeds 383 s against 272 s, so
the machine's own speed varied between the runs by about a third. The time
stays above the 20 minutes that CI should take, set by the 1.2 lane's one
sign-off run of bench, coverage and mutants.
