===================================================
Run r23: sign-off of the 1.2 GHz grade
===================================================

The third layout of run r22 was signed off with ``make THREADS=12
grade-signoff SIGNOFF_FLAGS=--record`` at commit b1b74fc (44 minutes), which
ran sign-off of signoff/s2tlb_1200.toml and then the project's own checks on
the same layout bytes. The small hand-off views of views/1.3/ were written
before it by ``make grade-views-update``.

Sign-off
========

The run ended SIGNOFF FAIL with 26 checks passed. Every check of the layout,
timing, equivalence, power, IR drop and the decks passed; antenna, levels
and faults had nothing to judge. The bench failed one run:

    fail run/test=ecc: BENCH FAIL cycle 59001: watchdog: run ecc passed 59000
    cycles, after: [54731] core in reset from edge 54732

and the gate-level runs of test=ecc failed the same way from every start,
on the synthesized and on the final netlist. The coverage and mutant checks
need every run to pass, so they stopped with an error on the same run.

The ecc run sweeps an ERRLOG write across two stray fills, sending the write
from a ring edge at one fixed phase of clk, and waits for a ring edge of that
phase before each of its trials. The bench makes clk with a period of 834 ps
at 0.8333 ns, so a ring edge comes 4 ps earlier in the clk cycle at each ring
cycle, and the phase recurs every 417 ring cycles (2,500 clk cycles). At
888 ps it recurs every 111 ring cycles. The sweep's trials took about 26,000
more cycles than in the 1.2 sign-off (the sweep ended at cycle 53,872 against
27,854), and the run would end near cycle 60,800 against its limit of
59,000. A copy of the bench with only that limit raised to 120,000 cycles
passes the run at 0.8333 ns, ending at cycle 60,815 with 905 requests, 905
verdicts and 375 walks (``make grade-bench-ecc-watchdog``,
tests/cases/ecc_watchdog_raised.patch). The bench is locked for this
release, so the miss stands in signoff/pending with its reason, under the
run, the two gate-level items, coverage and mutants, and the grade is not
signed off. The other 11 runs pass, on the RTL and on both netlists.

The main figures are given in the following table.

=====================================  ==============  ==============
Figure                                 1.2 (r19)       Grade
=====================================  ==============  ==============
Period                                 888.8 ps        833.3 ps
Setup slack, SS                        +13.5 ps        +10.2 ps
Hold slack, SS and FF                  +31.2, +10.7    +27.2, +10.0
Port register skew, clk                n/a             6.0 ps (at
                                                       most 41.7)
Clock skew and latency, SS             32.2 ps         17.7 ps,
                                                       233.5 ps
Power, workload at TT                  138.1 mW        146.1 mW
Static IR drop, VDD and VSS            1.85%, 1.89%    1.97%, 1.82%
Cells placed                           58,342          55,642
Cells after synthesis                  n/a             46,088
Wire                                   626.5 mm        580.5 mm
DRC, judged                            0               0
Lookup rate, hit latency               100, 5          100, 5
Longest tracker wait, test=misses      438 cycles      405 cycles
=====================================  ==============  ==============

The frozen check held the grade's ports, pins, pin order and outline to the
1.2 DEF with 0 changes in each. The workload runs clk at 834 ps and sign-off
takes it as the grade's 833.3 ps. The IR drop takes each macro at 3.2 mW.
runs/signoff.csv holds the grade's recorded figures.

Own checks on the same layout
=============================

- scan flush through all 8 chains, the longest of 1,442 flip-flops, after
  the swapped-chain case failed (make grade-scan-shift);
- four-state reset of the 1.2 RTL and of the grade's final netlist, after
  the unreset tracker state failed (make grade-reset-sim);
- clock report: clk skew 20.8 ps at SS and 16.1 ps at FF over 10,150 sinks,
  insertion 238.1 and 136.8 ps on the mean; ring_clk 5.8 and 5.6 ps (make
  grade-clock-report);
- floorplan and scan check: 25 checks, the 36 spare flip-flops off the
  chains, after both failing cases (make grade-check-floorplan);
- pin order equal to that of 1.2 (make grade-pin-order);
- the final netlist equivalent to the 1.2 RTL (make grade-equivalence,
  exit 0);
- the spare island table equals doc/spare_islands_1200.rst (14 islands, 36
  flip-flops, 218 gates, 60 tie cells);
- SLVT share 3.6%, 2,007 of 55,642 cells (at most 32%), utilization 55.4%,
  longest chain 1,442 flip-flops.

Timing models
=============

``make THREADS=2 handoff-validate-grade_1200`` compared the grade's Liberty
views with flat timing of its layout, after its failing case (the SS model
without vrd_ready) failed as expected. All 473 timed ports are on both sides
at SS and FF. The ports that differ by more than 5 ps are given in the
following table; the model is the stricter side at each of them except the
resets, which must be timed flat as in earlier releases.

=====================  =======  =====  ==========  ================
Class                  Corner   Check  Difference  Port
=====================  =======  =====  ==========  ================
west inputs            SS       hold   6.6 ps      vrd_ready
north inputs           SS       setup  19.7 ps     inv_valid
north inputs           FF       setup  5.1 ps      inv_valid
ring inputs            SS       setup  5.8 ps      ring_in_data[3]
ring inputs            SS       hold   18.4 ps     ring_in_data[27]
ring inputs            FF       hold   9.3 ps      ring_in_data[27]
resets                 SS       setup  256.5 ps    rst_n
resets                 FF       setup  146.2 ps    rst_n
=====================  =======  =====  ==========  ================

inv_valid's setup differs by 19.7 ps against 6.4 ps in 1.2. The TT corner
and shift mode were not compared, as in earlier runs.

Earlier databases
=================

The constraints now take the period and the port budgets by speed grade, the
flow reads a settings file of its grade, the floorplan can copy pins, and the
1.2 place stage takes its spare islands from a script of their own, so every
stage of the four earlier databases ran again. A clean clone of commit
3b4f617 built them with ``make THREADS=8 finish eco fill-eco bound-eco`` in
10 min 25 s, and the working build did so again at commit f139c5a, after the
pin copy and the scan pin change, in 8 min 18 s, from a frozen synthesis that
had run with 4 threads. All 18 files of the tables of runs r16 and r19 came
out with their recorded sha256 both times. The
grade's database files are given in the following table.

=========  =========================================  ================================================================
Database   File                                       sha256
=========  =========================================  ================================================================
grade      build/grade_1200/pnr/finish/s2tlb.odb      e174663c6c09ab57b4453790764cfa8aea48b4ef6fa0325d39bc666be300fc0e
grade      build/grade_1200/pnr/final.gds             d7b5b02f917c7443e005982531b049aca196a010817355041abb85054708ea43
grade      build/grade_1200/pnr/final.def             327c94f636d7ba3c84feba17347f8a4a84a6ae6d14e3021c6af8d66159509c92
grade      build/grade_1200/pnr/final.v               a1ea2b1f7213dca48bb94ca0d0749b0177311f17bee1f5704004db13e1f66dc3
grade      build/grade_1200/synth/s2tlb.v             c8b50f8de37733c943f532d853c1c9fc35edf54ff11ae18a9a2e7155d595ae81
=========  =========================================  ================================================================

Release run
===========

The release run (``make THREADS=12 grade-signoff SIGNOFF_FLAGS=--release``)
ran in a clean clone of commit d619826 beside the locked limits, after
``make THREADS=8 bound-eco grade grade-views`` had built the databases there
from committed files in 11 min 20 s. It ended SIGNOFF FAIL in 28 min with 27
checks passed, the record check among them (18 of 18 figures within their
bounds of runs/signoff.csv), and failed only on the listed ecc watchdog:
bench, gate-level simulation, coverage and mutants, which a release run
counts as failed although they are listed. A first attempt at commit b1c274c
stopped at once, because the grade's design file was made only by the
grade's bench target; grade-signoff now makes it (commit d619826).

The five files of the grade's table above came out in the clone with the
same sha256, and ``make THREADS=8 finish eco fill-eco`` then rebuilt the
remaining files of the earlier databases there, so all 18 files of the
tables of runs r16 and r19 carry their recorded sha256 at commit d619826.

Not done
========

- The grade is not signed off, for the locked bench's ecc watchdog above.
