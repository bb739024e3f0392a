=======================================================
Run r19: the verdict head's fix and the 1.2 release run
=======================================================

Run r17 ended SIGNOFF FAIL on finding E20: a core reset while a verdict
enters an empty verdict queue let the head register load it, so vrd_data
changed while vrd_valid was low. This run mends that in release 1.2, signs
off the 1.2 database again and makes its release run from a clean checkout
beside the locked limits.

RTL and layout edit
===================

eco/bound/verdict_head.patch joins the core reset to the head's two
registered load terms ahead of the vrd_ready select. Seeds 2, 39, 44, 54 and
128 of test=misses, which failed on E20, pass on the RTL with it, and all
2,400 runs of seeds 1 to 200 pass (run r18). tests/cases/bound_head_unheld.patch
takes the fix out again, and seed 2 of test=misses then fails the vrd_data
hold (make bound-eco-bench-cases).

The layout patch is still found from the synthesis of the sources without
this fix, so eco/bound/s2tlb_bound.tcl is the patch of run r17 byte for byte.
A patch found from a new synthesis of the whole 1.2 RTL removed 578 cells
instead of 515, over the 1% goal, because synthesis mapped the tracker cones
anew. The fix is a written edit after the patch (eco/bound/verdict_head.tcl),
which the place stage sources second. Three versions of the edit were run,
as the following table gives.

=======================================  ==========  ============================
Edit                                     Commit      Result
=======================================  ==========  ============================
One AND2 in front of the load enable's   fcbfaf6     sign-off FAIL on rtl:
registered input                                     u_queue.head_data[26]
                                                     differs from the RTL
A second AND2 on bit 26's own stored-    b8b9862     SIGNOFF PASS, setup at SS
load term (_16411_)                                  +11.4 ps, vrd_ready to the
                                                     read pointer
The second AND2 fed from the gated       92a1451     setup at SS +13.5 ps
enable's hold-buffer copy and the                    (--only slack), vrd_ready
stored flag                                          to u_queue.head_data[26]
=======================================  ==========  ============================

Data bit 26 loads from the store through a term of its own, which reads
vrd_ready and the stored flag and which the first edit left ungated. The
sign-off's register check of the final netlist against the RTL found it.
Taken from that term's own net, the second gate loaded the path from
vrd_ready into the read pointer, which then set the block's worst slack.
Over the same random patterns as the patch generator's, every one of the
12,000 endpoints of the final patched netlist equals a new synthesis of the
whole 1.2 RTL (a review script run outside the repository; the proofs are
sign-off's).

The edit adds two cells to the patch: 1,312 cells added in all, of them 127
flip-flops, and 515 removed. The 1.1 instances moved or removed stay at 515
of 56,964 (0.90%, make bound-eco-frozen-share 0.91% by its own rounding).

Sign-off
========

The run at commit b8b9862 (``signoff run ... --record``, 10 cores, 41 min)
ended SIGNOFF PASS with 30 checks passed; its record was not kept, because
the edit changed after it.

The sign-off run of the final layout at commit 735939e (``signoff run ...
--record``, 13 cores, 36 min) ended SIGNOFF PASS with 30 checks passed and
wrote the figures of runs/signoff.csv. The release run (``signoff run
signoff/s2tlb_bound_eco.toml -j 15 --release``, 38 min) then ran in a clean
clone of commit efc424c beside the locked limits, after make had built all
four databases there from committed files, and ended SIGNOFF PASS with 31
checks passed, the record check among them; antenna, levels and faults had
nothing to judge. A first release run in that clone stopped at the frozen
check, because make bound-eco does not write the 1.1 DEF that the [frozen]
start names (make bound-eco-signoff does); make wrote it, and the run was
made again. The figures are given in the following table.

=====================================  ==============  ==============
Figure                                 1.1 (r15)       1.2
=====================================  ==============  ==============
Setup slack, SS                        +29.9 ps        +13.5 ps
Hold slack, SS and FF                  +36.5, +10.8    +31.2, +10.7
Power, workload at TT                  137.6 mW        138.1 mW
Static IR drop, VDD and VSS            1.85%, 1.89%    1.85%, 1.89%
Cells placed                           56,944          58,342
DRC, judged                            0               0
Coverage, lines and branches           100%, 100%      100%, 100%
Mutants caught, all and control        n/a             28 of 30, 19
                                                       of 20
Longest tracker wait, test=misses      n/a             438 cycles
                                                       (at most 4,882)
Instances moved or removed             0.12% of 1.0    0.90% of 1.1
=====================================  ==============  ==============


The worst setup path at SS now runs from vrd_ready through the load enable,
its hold buffer and the edit's second gate into head data bit 26. It is in
the patched cone, and it is the block's worst path. The slack of the paths
that run r17 read is given in the following table (make
bound-eco-cone-slack).

=============================  ========  ========  ==============================
Start                          1.1       1.2       Worst end point in 1.2
=============================  ========  ========  ==============================
Tracker state                  +34.4 ps  +16.2 ps  u_arbiter.e1_request[64]
Slot tracker                   +39.0 ps  +21.5 ps  u_arbiter.e1_request[64]
Slot state                     +107.7    +61.8     u_arbiter.e1_request[64]
Queue head                     n/a       +118.2    a slot's awaiting flag
Queue count                    n/a       +147.1    u_front.reserved_count[4]
=============================  ========  ========  ==============================

The bounded-wait fix took 18.2 ps from the tracker-state paths. Both the
block's worst path (+13.5 ps) and these paths are in the patched cone, so
the cone is within 10 ps of the worst by definition: the wait queue's
decisions sit on the tracker state's path into the E1 request select, and
the verdict head's fix sits on the vrd_ready port path. Both meet the period
with the constraints' OCV and uncertainty, and no repair beyond the stages'
own was tried. Hold at FF in the cone is at least +29.4 ps in 1.1 and the
block's worst hold, +10.7 ps at FF, lies outside it.

Own checks on the release layout
================================

CI builds and make rebuilt the 1.2 database in the release clone to the same
bytes as in the working tree. The own checks ran on those bytes:

- frozen share against the 1.1 database: 515 of 56,964 instances moved or
  removed (0.91%, at most 1%), 56,449 kept; against the signed-off database:
  54,206 of 55,795 kept (97.15%, at least 97%); macros, outline and the 479
  pins unchanged (make bound-eco-frozen-share, after its failing case);
- scan flush through all 8 chains, the longest of 1,507 flip-flops (at most
  2,000), after the swapped-chain case failed (make bound-eco-scan-shift);
- four-state reset of the 1.2 RTL and of the final netlist (make
  bound-eco-reset-sim, after the unreset tracker state failed);
- clock report: clk skew 32.2 ps at SS and 23.8 ps at FF over 10,150 sinks,
  ring_clk 5.1 and 4.2 ps (make bound-eco-clock-report);
- SLVT share 6.6%, 3,826 of 58,342 cells (at most 32%), utilization 55.9%;
- the spare island table equals doc/spare_islands.rst (14 islands, 36
  flip-flops, 218 gates, 60 tie cells);
- wire 612.5 mm to 626.5 mm (+2.3%), 1,347 nets routed again (276 with the
  same pins), 1,706 new and 515 removed, on M2 to M7; the security-state nets
  unchanged (make bound-eco-wire-growth).

The own equivalence check (make bound-eco-equivalence) did not pass: the
equivalence checker ended with no answer (exit 2) after 10 to 12 minutes,
finding no relation between the registers, and suggests a named reset. It did so on the
one-gate layout and on the layout of commit b8b9862, there also with the
stages of a synthesis of the whole 1.2 RTL as hints; it was not run again on
the final layout, whose edit differs from b8b9862's in one gate input. A run with the resets named
(rst_n and ring_rst_n low for 4 cycles, a weaker claim) was stopped after
27 minutes without an answer, on the one-gate layout. The check stays a
listed miss; sign-off's equiv and rtl checks of the same layout pass.

Timing models
=============

``make THREADS=2 handoff-validate-bound-eco`` compared the 1.2 Liberty views
with flat timing of the 1.2 layout, after its failing case (the SS model
without vrd_ready) failed as expected. All 473 timed ports are on both sides
at SS and FF. The ports that differ by more than 5 ps are given in the
following table; the model is the stricter side at each of them except the
resets, which must be timed flat as in earlier releases.

=====================  =======  =====  ==========  ================
Class                  Corner   Check  Difference  Port
=====================  =======  =====  ==========  ================
west inputs            SS       setup  6.6 ps      vrd_ready
west inputs            SS       hold   5.3 ps      vrd_ready
east inputs            SS, FF   both   5.3 ps      fil_data[33]
north inputs           SS       setup  6.4 ps      inv_valid
ring inputs            SS       hold   14.9 ps     ring_in_data[20]
ring inputs            FF       hold   7.7 ps      ring_in_data[20]
resets                 SS       setup  278.0 ps    rst_n
resets                 FF       setup  160.2 ps    rst_n
=====================  =======  =====  ==========  ================

The vrd_ready and inv_valid rows are new against release 1.1 (5.2 and under
5 ps there); both are on the model's stricter side. The TT corner and shift
mode were not compared, as in runs r08 and r16.

Databases
=========

The release clone rebuilt every database from committed files. The
signed-off, 1.0 and 1.1 files that it built carry the sha256 of run r16, as
did a rebuild of all 13 files of that table on this machine at commit
fcbfaf6; no flow file of those databases changed since. The files of the 1.2
database are given in the following table.

=========  =========================================  ================================================================
Database   File                                       sha256
=========  =========================================  ================================================================
1.2        build/bound_eco/pnr/bound_finish/s2tlb.odb 7e5b2d9c0d71000be84876b7ad26a045b91a6f8c98d80f2c3240eb8cc0a473fd
1.2        build/bound_eco/pnr/final.gds              ee4cdc267c55e326ccc0a7baf0d7206fffdcbf2e43e68fc8ece02871eaa648d9
1.2        build/bound_eco/pnr/final.def              dfa2a8e782928bcb80a67f15301a4fa2ebd2f0717370db23ee1b4e98a422fd2f
1.2        build/bound_eco/pnr/final.v                ddcd911e0bdc510bd3340a022f2bdb06e1c5b67d699736933859f8668ad421e6
1.2        build/bound_eco/pnr/patched.v              a8839552a5681624cdf2a8af3c5606a0b22e74d60e68f5a93fedf5387d226225
=========  =========================================  ================================================================

Open and not done
=================

- Three mutants of the 1.2 draw survive, although sign-off's mutant check
  passes (28 of 30 caught, and 19 of 20 of the control mutants):

  - survivor 7, s2tlb_core_regs line 183, ``!errlog_write`` inverted in
    lost_applied: the lost flag then reaches a held log entry only on a
    write. The bench reads ERRLOG after a later event, which applies the
    flag either way; a read of a held entry right after a lost stray fill
    would catch it.
  - survivor 20, s2tlb_front line 300, tracker 3 counted the wrong way in the
    free count: the queue then releases one request early or late. The bench
    checks each wait against the bound B, far above the waits of its runs,
    and has no cycle-exact model of the queue.
  - survivor 109, s2tlb_front line 162, a slot's release taken without its
    wait state: it differs only when a queued slot leaves its wait another
    way at the edge of its release, which no run was seen to drive.

  No better test was written for them in this run.
- The own equivalence check gives no answer (above).
- CI takes about 50 minutes, not the 20 that it should: see below.
- The protocol models were not extended with the wait queue.

CI
==

CI of commit df834a5 ran in a fresh clone with an empty HOME (``env -i
PATH=... HOME=$(mktemp -d) .ci/run``), with build/ a new folder under
/var/cache and nothing else running on the machine. It passed 20 of 20
stages in 2,978 s (49 min 38 s), within its 3-hour limit. The bench
group's lanes took 20 min (signed-off database: bench, coverage, mutants),
40 min (1.0 and 1.1 benches and coverage, 16 and 24 min) and 50 min (1.2
bench, coverage and mutants in one sign-off run of 44 min, its failing
cases, and the CI seeds in 5 min, all passing with no listed miss), so the
1.2 lane sets the time. The stages of the flow group took between 1 s and
6.5 min each, the longest being the 1.2 place stage and the early
sign-offs.

