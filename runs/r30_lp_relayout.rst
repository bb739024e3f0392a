==================================================================
Run r30: cache-enable fix, power layer checks and the new layout
==================================================================

Two faults of the release 1.4 RTL were found after run r29, and both were
mended in one change of the low-power layout's RTL, which was then laid out
and signed off again.

Faults and fixes
================

E21, a key cached twice. After a fill of key K, CTRL was written to 2, K was
looked up again, and its pass missed without judging a hit and took a
tracker. CTRL was written to 3 while the walk was out, and s2tlb_fill decided
the write from cache_enable at the fill alone, so the fill went into a second
way of the set. The next lookup of K hit both ways, ERRLOG read 0x0000_0aa9
(kind 4, set 85, way 0), both ways were cleared and K was walked again, at
WAYS 10 and 7, on the 1.2 RTL as on the power layer. No wrong translation
left the block. The reference model already kept such a result out of the
array. Each tracker now keeps cache_enable at its allocation (hit_checked),
and its fill is written only when that flag and cache_enable at the fill are
both high (eco/cache_enable/rtl.patch, commit e9e09f5). The fault is in every
release since the frozen design, and only the low-power layout is built with
the fix.

Q3, checks that depended on the simulator's order of events. The power
layer's six checks sampled a gated clock at the falling edge of clk. The
gated clock falls in the same time step, so a simulator that evaluates it
first sees it low: in a Verilator build with clk driven from C++, the first
lookup fired the SRAM wrapper's check in all 20 wrappers at cycle 37, and
with the error limit raised all six checks fired (8,302 times at WAYS 10 in
the harness's run). Each check now compares a use at a rising edge with its
gate's enable at the rising edge before, on named enable wires, and the gate
cases of tests/cases change those wires.

Tests
=====

The two new tests and the existing checks of the power layer gave the
results below, on the RTL of commit e9e09f5.

==================================  =========================================
Test                                Result
==================================  =========================================
``make clock-harness``              HARNESS PASS at WAYS 10 and 7
``make clock-harness-cases``        the former SRAM check stops the harness at
                                    cycle 37 at both sizes
``make cache-enable-test``          CACHE_ENABLE PASS at WAYS 10 and 7, with a
                                    lookup and with a retry pass taking the
                                    tracker
``make cache-enable-test-cases``    the 1.2 RTL walks K again and logs
                                    0x0000_0aa9 at both sizes
``make lp-assertion-cases``         every gate case fires its own check and no
                                    other, in both simulators; the unchanged
                                    layer fires none
``make lp-lockstep``                720 of 720 runs, no difference in
                                    17,982,715 clk edges (606 s, 3 jobs)
``make lp-power-proof``             EQUIVALENT for the macro gates, sby PASS
                                    for the sweep, way and request links
``make lp-seeds``                   2,400 of 2,400 runs pass
``make lp-survivor-tests``,         pass, each test catches its survivor; the
``lp-survivor-95-proof``            proof holds and its failing case fails
==================================  =========================================

The cache-enable bench holds the block's assertions off until the third clk
edge. In a two-state simulation from a random start, the power layer's
checks and two checks in s2tlb_front fired in the first two edges, before
the reset had acted, on the mended RTL as well. They have no reset term. This
is listed as open in the README.

Layout
======

``make lp`` built the layout anew from the mended RTL with the settings of
run r29. Two faults of the late stages showed on it and were mended in
flow/size_recovery.tcl, which only the low-power layout runs.

- The power recovery's finish added one hold buffer on a ring_out_data
  register input, where the flow's timer read hold at +4.5 ps and sign-off
  at +8.1 ps after hold recovery. Its new net was missing from the
  parasitics that the guards read back, so the stage stopped. An added
  buffer is now taken out again (commit 86c7230).
- The first sign-off failed its electrical check on 13 pins at SS, in func
  and shift: the scan enable inverter rebuffer10106 (INVx1) drove 11
  inverters at a slew of 340 ps against the 320 ps limit. scan_en is a
  constant in the flow's constraints, so no repair of the flow timed that
  net. The stage now keeps the scan enable tree out of the power recovery,
  lifts the case analysis, gives each tree driver whose net is over 90% of
  the limit the next size (two drivers here), and checks the tree on the
  routed wires (at most 280.4 ps in the flow's timer).

The figures of the late stages are given in the following table (sign-off
slack, ps).

=============  ======  ============  =========  =====  ========  ===============
Stage          Cells   Hold buffers  Cell area  SLVT   Setup SS  Hold SS / FF
=============  ======  ============  =========  =====  ========  ===============
Routed         55,459  2,924         8,911 um2  3.1%   +17.5     +31.4 / +9.6
Hold recovery  54,101  1,566         8,811 um2  3.1%   +18.6     +26.1 / +8.1
Size recovery  54,101  1,566         8,773 um2  1.7%   +13.9     +24.6 / +8.7
=============  ======  ============  =========  =====  ========  ===============

Hold recovery took out 1,358 of the 2,924 hold buffers, and size recovery
took SLVT from 3.1% to 1.7% of cells. The cell areas are those of the
utilization script, which counts taps as well.

Sign-off
========

The whole sign-off of s2tlb_lp with --record at commit ccfa8df on the final
database, with the views that commit cd0d7c6 then committed, ended SIGNOFF PASS
with 30 checks passed (not applicable: antenna, levels, faults, record). The
project's own checks passed on the same layout: the floorplan and scan check,
the scan flush through all 8 chains, the four-state reset of the RTL and the
final netlist, the clock report, the pin order against 1.2, the spare table
(rewritten for the new places), the equivalence of the final netlist with the
RTL (EQUIVALENT), SLVT share and chain length. The figures are given in the
following table.

=================================  ===========  ===========
Figure                             Run r29      Run r30
=================================  ===========  ===========
Setup slack at SS                  +21.1 ps     +13.9 ps
Hold slack at SS and FF            +29.9, +9.2  +24.6, +8.7
Clock skew, port skew              18.9, 8.4    17.5, 7.4
Cells placed, synthesized          54,350       54,101
                                   46,246       45,916
Cell area, utilization             8,638 um2    8,587 um2
                                   55.2%        55.1%
Hold buffers                       1,774        1,566
Longest scan chain                 1,442        1,443
SLVT share                         1.7%         1.7%
Static IR drop, VDD                1.60%        1.60%
Workload power at TT               118.77 mW    118.48 mW
Mutants caught, all and control    100%, 95%    100%, 95%
=================================  ===========  ===========

Both mutant draws met their bars: 30 of 30 and 19 of 20 in the sign-off
draw, and 26 of 30 and 18 of 20 in the draw of ``--seed 2``, whose
survivors are the mutants of run r29 (7, 8, 11, 95, 107, and 24, which was
25 there). The breakdown (``make power-breakdown-s2tlb_lp``) gives macros
46.66 mW, clock network 4.05 mW, flip-flops 4.97 mW, hold buffers 0.25 mW
and other logic 2.55 mW, with 60 mW added for the IR drop.

Release run
===========

A clean clone of commit 8eb46c1 was built from scratch: ``make THREADS=8
finish eco fill-eco bound-eco grade`` rebuilt all 23 files of the five
earlier databases with their recorded sha256 (9 min 2 s), and ``make
THREADS=8 lp lp-views`` built the low-power database (10 min 37 s), whose
synthesized netlist, final DEF, netlist, GDS and database equal those of the
working build byte for byte. ``make THREADS=10 lp-signoff
SIGNOFF_FLAGS=--release`` then ended SIGNOFF PASS with 31 checks passed (not
applicable: antenna, levels, faults), the record check's 18 figures within
their bounds, and the own checks passed on the same layout bytes (30 min 51
s). The database files are given in the following table.

=========  ======================================  ================================================================
Database   File                                    sha256
=========  ======================================  ================================================================
lp         build/lp/pnr/finish/s2tlb.odb           53d4f7401d09608f5aca31c49dde385c97cc038a9d9e6333a5a9d63315af9c24
lp         build/lp/pnr/final.gds                  7c28425a7f2ae8c4d6f81278759e80c98802dbbdaf7c45c6702786196d143d8e
lp         build/lp/pnr/final.def                  05ae4104226aa32fde77f5e91bc3f065832e0e9be2cf23fdc78bcfa8a74a394e
lp         build/lp/pnr/final.v                    4f4c99b075020542d7aaea8ae9af3ccd0838c0dbb51f9eb7567c2e648adbdf24
lp         build/lp/synth/s2tlb.v                  01932edd17600d861eba4263e70b3f6d97efbb5bf020176f419baa93c8988a69
=========  ======================================  ================================================================

Window and timing models
========================

``make window-power`` measured the all-hit window (2,200 cycles) alone:
136.51 mW for the low-power layout (macros 122.81 mW) against 138.35 mW for
the 1.2 database, which came out as in run r29. ``make lp-validate`` timed
the new views against the flat layout: the model is on the stricter side at
every port group but the resets, by at most 18.3 ps (ring inputs' hold at
SS), and its failing case without vrd_ready fails.

CI
==

``.ci/run`` ran on a fresh clone of commit cd0d7c6 with an empty HOME on a
quiet machine and passed 35 of 35 stages in 23 min 31 s (225 min of
processor time). The new stage lp-own-tests (the harness and the
cache-enable bench, each after its failing case) took 67 s in the 1.1 lane,
and lp-power-proof 545 s in the low-power lane. The 1.1 bench and coverage
(1,082 s) set the time.

Not done
========

- The layouts of the signed-off, 1.0, 1.1 and 1.2 databases and of the
  1.2 GHz grade were not changed, so they keep finding E21.
- Survivor 11 of the second draw still has neither a test nor a proof.
