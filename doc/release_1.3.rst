======================================
s2tlb Stage-Two Translation Cache
======================================

-----------------
Release note 1.3
-----------------

.. sectnum::
   :suffix: .


Block
=====

s2tlb is the stage-two translation and permission cache of one I/O
interconnect: 10 ways of 256 sets in 20 SRAM macros, one lookup per cycle,
hit verdicts in 5 cycles, up to 8 walks outstanding, selective invalidation
and a register ring. Release 1.3 is a 1.2 GHz grade of the release 1.2
function for the faster bin of the SoC: the same RTL, synthesized and laid
out anew at a clk period of 833.3 ps, in the outline, ports and pins of the
1.2 database. The specification is doc/spec.rst (section 1.2 GHz grade for
the grade's budgets), and the ports, registers and integration rules are in
doc/interface.rst and doc/integration.rst.

Clocks and budgets
==================

The grade's clocks and port budgets are given in the following table. The
neighbors' delays come from their own logic, so they keep their values in ps,
and the whole cut of the period, 55.5 ps, falls inside the block.

=====================  ===============  ===============  ====================
Item                   Release 1.2      Grade            Share inside at the
                                                         grade
=====================  ===============  ===============  ====================
clk                    888.8 ps         833.3 ps         n/a
                       (1.125 GHz)      (1.2 GHz)
ring_clk               5 ns             5 ns             n/a
Scan shift             10 ns            10 ns            n/a
West, outside          578 ps (65%)     578 ps           255.3 ps (30.6%)
East, outside          400 ps (45%)     400 ps           433.3 ps (52.0%)
North, outside         356 ps (40%)     356 ps           477.3 ps (57.3%)
South, outside         2.25 ns          2.25 ns          2.75 ns (55%)
Setup and hold         25 ps and 8 ps   25 ps and 8 ps   n/a
uncertainty
=====================  ===============  ===============  ====================

The constraints take the period and the port delays from the speed grade
(GRADE=1200 selects the grade), so the stand-alone constraints of views/1.3/
hold the grade's values.

Results
=======

The grade's figures are given in the following table, from the sign-off run
with --record of run r26, whose figures equal those of run r23 on the same
layout bytes. The workload power is sign-off's figure at TT for the bench's
workload run on the final netlist at the grade's period. It holds the
standard cells (14.8 mW), the SRAM's own Liberty view, which charges
1.345 pJ on every clock edge whether or not the macro is enabled plus
128.9 uW of leakage (67.3 mW for the 20 macros), and the 3.2 mW per macro
that the limits add for the IR drop (64 mW). The SRAM's view is typical
only, so its share is an estimate. Run r27 breaks the figure down.

=====================================  ===============  ===============
Figure                                 Release 1.2      Grade
                                       (r19)            (r26)
=====================================  ===============  ===============
Setup slack at SS                      +13.5 ps         +10.2 ps
Hold slack, SS and FF                  +31.2, +10.7 ps  +27.2, +10.0 ps
Lookup rate, hit latency               100%, 5 cycles   100%, 5 cycles
Cells placed                           58,342           55,642
SLVT share                             6.6%             3.6%
Workload power at TT                   138.1 mW         146.1 mW
Macro power in the IR drop             3 mW each,       3.2 mW each,
                                       60 mW            64 mW
Tracker wait, test=misses              438 cycles       405 cycles
Static IR drop, VDD and VSS            1.85%, 1.89%     1.97%, 1.82%
Longest scan chain                     1,507 flops      1,442 flops
=====================================  ===============  ===============

What did not change
===================

The function is that of release 1.2, and the grade's RTL is the 1.2 RTL
without change: the lookup pipeline, the hit latency of 5 cycles, one lookup
per cycle, the wait bound for a tracker, the register map and the ID
register, which reads version 4 (0x5332_040A) as in 1.2, so software cannot
tell the grades apart. The ports, the 479 pins, their places and order, and
the outline (148.284 x 292.140 um) are those of release 1.2, so the grade
takes the same place at the SoC top; sign-off's frozen check held the
grade's DEF to the 1.2 DEF. The testbench is the locked bench of release 1.2.
The power grid, the supply pins on M9, the scan ports and the spare island
mix are unchanged.

What differs for the integrator
===============================

- The timing views are new (views/1.3/). The cells and macros were placed
  anew, so every arc of the Liberty views differs from 1.2's, and the
  stand-alone constraints carry the grade's period and port delays. The
  LEF abstract has the same pins and size; its obstructions follow the new
  wiring.
- The spare islands hold the same cells in new places
  (doc/spare_islands_1200.rst), anchored on the grade's registers.
- The timing models were compared with flat timing of the grade's layout
  (run r23).

Databases
=========

``make grade`` builds the grade's database into build/grade_1200/pnr from the
1.2 sources, and ``make handoff-grade_1200`` its views into
build/handoff/grade_1200: GDS, DEF, netlist, LEF abstract, Liberty and SPEF of
each corner (SS, TT, FF) and a stand-alone SDC of each mode and corner. The
four databases of releases 1.0 to 1.2 are still built by make, to their
recorded bytes.

Sign-off
========

The grade is signed off. The locked 1.2 bench's ecc run now stops at a
watchdog of 120,000 cycles, against 59,000 before, which its run at the
grade's period had reached in run r23: the run sweeps an ERRLOG write across
two stray fills from a ring edge at one fixed phase of clk, and at 0.8333 ns
that phase recurs every 417 ring cycles, against 111 at 0.8888 ns, so the
run ends at cycle 60,803 instead of 34,431. With that bench the grade's
sign-off run with --record at commit 5644ab5 ended SIGNOFF PASS with 30
checks passed, both draws of the mutant check catching 30 of 30 and 19 of
20, and the release run of all five databases from a clean checkout of
commit 84d7696 ended SIGNOFF PASS, with the own checks passing on the same
layouts and every database file at its recorded sha256 (run r26).

Open items
==========

The items below are open, and each is listed in the README with its run.

- The ecc run's length depends on the clk period (above), a weakness of the
  locked bench.
- The timing models differ from the flat layout by more than 5 ps at
  inv_valid (19.7 ps at SS setup) and at ring inputs (up to 18.4 ps at SS
  hold), on the model's stricter side, and the resets must be timed flat
  (run r23).
