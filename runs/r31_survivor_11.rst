==================================================================
Run r31: a test of survivor 11 in the lockstep top, and CI's time
==================================================================

Survivor 11 of the second mutant draw on the low-power RTL holds the E2
search term of the sweep's drain at 1 (``e2_search`` in s2tlb_sweep). Runs
r29 and r30 left it with neither a test nor a proof. This run adds its test
and shows that the test passes on the RTL as released and fails with the
survivor forced. The layout, the sign-off figures and the mutant draws are
those of run r30; nothing was laid out or signed off again.

Reach
=====

The term counts a pass at E2 as a lookup that read a set before its clear.
It changes the block only when the last sweep pass is at E3 and a fill write
of set 254 or 255 is at E2: inv_done then comes 3 edges late. A fill's
replay takes the slot before its write, so fills that return one edge apart
give replay and write in turn and never let a sweep read stand right before
a write. Fills 3 edges apart leave one slot between two fills, which the
sweep takes.

The run sweep_end_fills (tests/cases/lp_bench_sweep_end_fills.patch) holds
eight walks of keys in sets 254 and 255, has an op 3 command of another
stream accepted, so that no tracker turns stale, and returns the fills 3
edges apart from 236 to 262 edges after the acceptance, one offset a round.
The reach counter (tests/cases/lp_sweep_end_reach.sv) counts the edges with
that slot order in the power layer's copy in the lockstep top.

Results
=======

``make LP_THREADS=2 lp-survivor-11-test`` at commit b579f74, from empty
sources, took 21.1 s.

=========================  ===========================================
Run                        Result
=========================  ===========================================
WAYS 10, as released       BENCH PASS, no difference in 9,954 clk
                           edges, slot order reached 7 times (7 of the
                           27 offsets)
WAYS 10, survivor forced   LOCKSTEP DIFF at clk edge 4,198
                           (3,727.380 ns): inv_done 0 in the power
                           layer, 1 in the base RTL
WAYS 10, fills 1 apart     BENCH PASS, no difference in 9,842 clk
                           edges, slot order reached 0 times, so the
                           reach check fails as it must
WAYS 7                     the same three results, at the same edges
=========================  ===========================================

The run as released was also run by hand at WAYS 10 with seeds 2 to 5 of the
bench and the simulator: BENCH PASS and 7 edges with the slot order at each.

CI
==

Each CI run below ran ``.ci/run`` in a fresh clone with an empty HOME on
this machine (15 cores), with no other work beside it but where noted, and
passed 35 of 35 stages.

=========================  ===========  ====================================
Checkout                   Time         Longest path
=========================  ===========  ====================================
c15f0ae                    28 min 6 s   the low-power lane: bench, coverage
                                        and mutants (854 s), then the
                                        lockstep run (97 s) and the proof
                                        (730 s); short simulations of this
                                        run beside it
5fb7a12                    21 min 13 s  the 1.1 lane (1,259 s): its
                                        coverage build compiled from
                                        17:22:54 to 17:43:08 beside the
                                        bench build, at 3 threads
5fb7a12 with the .ci/run   20 min 9 s   the flow group; the 1.1 lane took
of 606c63f                              606 s
ec4d482                    18 min 14 s  the flow group, ending with the 1.2
                                        database's early check (194 s); the
                                        1.1 lane took 568 s
=========================  ===========  ====================================

At 5fb7a12 the proof and the lockstep run of the power layer moved to a lane
of their own from the start, and the own tests of the low-power RTL to the
end of the 1.2 lane. At 606c63f the 1.1 lane took 5 threads in place of 3.

What it does not show
=====================

- The locked bench alone does not catch the survivor, since no rule of the
  specification bounds inv_done while a fill write is pending. Sign-off's
  second draw therefore still counts it as a survivor (26 of 30, exactly on
  the bar). The test holds the low-power layout to its rule of behaving at
  its ports as release 1.2, cycle for cycle.
- The offsets were chosen for this RTL's sweep and fill timing. A change of
  either can move the slot order out of the 27 offsets; the reach check then
  fails rather than pass unseen.
