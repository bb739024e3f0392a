======================================
s2tlb Stage-Two Translation Cache
======================================

-----------------
Release note 1.4
-----------------

.. sectnum::
   :suffix: .


Block
=====

s2tlb is the stage-two translation and permission cache of one I/O
interconnect: 10 ways of 256 sets in 20 SRAM macros, one lookup per cycle,
hit verdicts in 5 cycles, up to 8 walks outstanding, selective invalidation
and a register ring. Release 1.4 is a low-power layout of the release 1.2
function at 1.125 GHz, in the outline, ports, pins and pin order of the 1.2
database, so that it takes the place of the 1.2 block at the SoC top. Its
RTL carries one fix of the 1.2 function as well: a fill is written only if
the cache was enabled when its tracker was taken (finding E21). The
specification is doc/spec.rst (section Low-power layout for the power
layer), the plan is doc/power_plan.rst, and the ports, registers and
integration rules are in doc/interface.rst and doc/integration.rst.

Workload power
==============

The workload power is sign-off's figure at TT in func mode over the whole
workload run of the release 1.2 testbench (3,034.35 ns), on the final
netlist with its parasitics, and on the views of release 1.2: the kit's
Liberty and LEF of the SRAM and the project's simulation model. It holds the
standard cells, the SRAM's own Liberty view and the 3 mW per macro that the
limits add for the IR drop. The SRAM's view is typical only, so its share is
an estimate, and the activity comes from a simulation without cell delays,
so glitch power is left out. The parts are given in the following table,
in mW, from run r27 for release 1.2 and run r30 for this release.

===========================  ===========  ===========  ========
Part                         Release 1.2  Release 1.4  Change
===========================  ===========  ===========  ========
Macros, own view             63.38        46.66        -16.72
Macros, added for IR drop    60.00        60.00        0
Clock network                3.14         4.05         +0.91
Flip-flops                   6.04         4.97         -1.07
Combinational cells          5.51         2.80         -2.71
Total                        138.07       118.48       -19.59
Goal                                      124.3
===========================  ===========  ===========  ========

Power by group and kind, the hold buffers by class and the duty of every
clock gate are given by ``make power-breakdown-s2tlb_lp`` (run r30).

What changed and why
====================

Every macro's view charges 2.69 pJ on each clock cycle whether or not the
macro is enabled, and in release 1.2 the macros were clocked on every cycle
while enabled on about 74% of the workload's cycles. Release 1.4 puts a
clock gate in front of each macro, so that a macro gets no clock edge on a
cycle without a read or write. The other changes are smaller.

- Macro clock gates: a four-drive ICG in each SRAM wrapper, on an enable that
  is a superset of the chip enable and open on every enabled edge. In the
  workload run the gates stop 18,924 of the 19,000 macro edges without chip
  enable (run r28).
- Register gating: each way's stored key and data at E2, each way's combined
  word at E3 and the request words at E2 and E3 load only behind a pass that
  uses them, and the sweep command register loads only when a command is
  accepted. The E1 request registers stay ungated, because their enable
  would sit on the tracker-state paths.
- Hold repair on routed parasitics: 1,358 of the 2,924 hold
  buffers of the routed layout were taken out, judged on sign-off's slack in
  both modes at SS and FF with 8 ps kept (1,566 remain, against 5,015 in
  1.2).
- Size and threshold recovery on cells with slack, which took SLVT from 3.1%
  to 1.7% of cells and the cell area from 8,911 to 8,773 um2 (taps
  included), and kept the scan enable tree under the slew limit.
- Cache-enable fix (finding E21): each walk tracker keeps the cache enable
  of the pass that took it, and its fill is written only if that and the
  cache enable at the fill are both high. A key that is cached when the
  cache is disabled can no longer be written into a second way when the
  cache is enabled again while its walk is out, which logged a multi-hit
  and cost a walk.

The saving depends on the idle share of the workload. In the all-hit window,
with a lookup on every cycle, every macro is enabled on every edge and the
gates save nothing. All of the macros' saving lies in the reset, fill and
drain phases of the run. A workload with a lookup, sweep, retry or fill
write on a share p of its cycles saves about (1 - p) x 3.03 mW per macro at
1.125 GHz, up to 60.6 mW for the 20 macros. Over the all-hit window
alone (2,200 cycles) release 1.4 draws 136.51 mW against 138.35 mW for 1.2
(run r30): the macros draw as in 1.2 there, and the quieter logic pays for
the new gates' clock power. A macro cycle that a gate stops saves 2.68 pJ.

What did not change
===================

The function is that of release 1.2 but for the cache-enable fix: every port
behaves cycle for cycle as in 1.2 unless CTRL changes cache_enable while a
walk is out, the hit latency is 5 cycles, one lookup is accepted per cycle, the
wait bound for a tracker, the register map and the ID register, which reads
version 4 (0x5332_040A), are unchanged, so software tells the layouts apart
only by the missing multi-hit of finding E21. The ports, the 479 pins, their places and order, and the outline
(148.284 x 292.140 um) are those of release 1.2, and sign-off's frozen check
held the DEF to the 1.2 DEF. The testbench is the locked bench of release
1.2. The clocks (clk at 888.8 ps, ring_clk at 5 ns, scan shift at 10 ns),
the port budgets, the power grid, the supply pins on M9, the scan ports and
chains (8 chains, full scan) and the spare island mix are unchanged. In
shift mode scan_en opens every clock gate.

What differs for the integrator
===============================

- The timing views are new (views/1.4/). The cells and macros were placed
  anew, so every arc of the Liberty views differs from 1.2's. The LEF
  abstract has the same pins and size, and its obstructions follow the new
  wiring. The timing models were compared with flat timing of the layout
  (run r30): the model is on the stricter side at every port group but the
  resets, which must be timed flat as in 1.2.
- The spare islands hold the same cells in new places
  (doc/spare_islands_lp.rst).
- The IR drop of the block is 1.60% (VDD) at the workload's power, against 1.89% in
  1.2, so the SoC top keeps a larger share of the 3% budget.

Databases
=========

``make lp`` builds the low-power database into build/lp/pnr from the 1.2
sources, the cache-enable fix and the power layer, and ``make handoff-lp`` its views into
build/handoff/lp: GDS, DEF, netlist, LEF abstract, Liberty and SPEF of each
corner (SS, TT, FF) and a stand-alone SDC of each mode and corner. The five
earlier databases are still built by make, to their recorded bytes.

Sign-off
========

The low-power layout is signed off. Its sign-off with --release from a clean
checkout of commit 8eb46c1 ended SIGNOFF PASS with 31 checks passed. The power
goal (118.48 mW, at most 124.3 mW), the frozen check that holds its ports,
pins, pin order and outline to the 1.2 DEF, and both the gate-level and RTL
checks of the bench are among the checks passed, and the project's own checks
passed on the same layout (run r30). The timing figures are setup +13.9 ps at
SS and hold +8.7 ps at FF, with 1,443 flops in the longest of 8 scan chains and
1.7% SLVT cells.

Open items
==========

The items below are open, and each is listed in the README with its run.

- The power figures are estimates: the SRAM's view is typical only and the
  activity leaves glitch power out.
- Four survivors of the second mutant draw change outputs that the locked
  bench does not reach. Their tests wait as bench patches for the next lock.
  A fifth (survivor 11, the sweep's drain search term) breaks no rule that
  the bench checks; its test is a run in the lockstep top against the base
  RTL (``make lp-survivor-11-test``, run r31). The draw sits exactly on its
  bar.
- The power layer's proof against its base RTL (1.2 with the cache-enable
  fix) uses the equivalence checker for the macro clock gates only, and sby
  for the register gates, where the checker ended undecided.
- Several assertions of the block, among them the power layer's, have no
  reset term and can fire in the first two edges of a two-state simulation
  from a random start, before the reset acts. A bench should hold them off
  until the third edge of clk after reset, as the project's benches do.
- The 1.2 database and the 1.2 GHz grade keep finding E21.
- The timing models differ from the flat layout by up to 18.3 ps at the ring
  inputs' hold at SS, on the model's stricter side, and the resets must be
  timed flat (run r30).
