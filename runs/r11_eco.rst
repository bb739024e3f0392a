====================================
Run r11: security-state ECO
====================================

The security-state change was taken as an ECO on the rebuilt signed-off
database of run r10. The revised RTL (eco/rtl.patch) was synthesized, the
layout patch was found by comparing that netlist with the routed one, placed
with the frozen cells locked, routed incrementally, filled and streamed to GDS
by ``make eco``. ``make THREADS=8 eco-signoff SIGNOFF_FLAGS=--record`` ran in a
fresh clone with an empty build folder at commit 8327006, and the figures it
recorded were committed in ``runs/signoff.csv`` (commit 7bf29ae).

Patch
=====

scripts/eco_patch.py simulates both netlists on shared random values at their
registers, ports and SRAM outputs. An endpoint whose input differs, or whose
cone reads a new register, is changed, and its cone is copied back to the
first nets that the routed netlist already has with the same values and the
same leaves. The patch (eco/s2tlb_security.tcl) is grouped by unit with the
reason of each group, and ``make eco-patch`` fails when it differs from the
patch found again.

Three attempts decided the method. The first matched nets on uniform random
values alone and missed the changed hit compare of nine ways, because a 49-bit
equality is never true on uniform values; the values are now biased so that
wide compares come out true in a share of the patterns. The second joined four
registers (the E1 state and two ID bits) to nets of equal values but other
functions, which sign-off's equivalence check found; a net now matches only
when its cone reads the same leaves. The third passed the equivalence
checker (make eco-equivalence) but left 57
registers of the tag decoders of ways 0 and 1 undecided in sign-off's proof,
also with three and ten times its default time, because synthesis of the
revised RTL builds those two decoders differently from the frozen ones. The
patch now takes those two decoders whole from the revised synthesis
(eco/whole.tsv), and the proof passes in 33 s. The patch's figures are given
in the following table.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Cells added (of them registers)        1,321 (76)
Endpoints changed                      220
Frozen cells removed                   1,104
Frozen instances (cells and macros)    55,795
Kept in place                          54,691 (98.02%)
Moved or resized                       0
Nets routed again                      5,139
=====================================  ==============

Each new register is a scan flip-flop, put into the chain after the nearest
flop of its clock and clocked from that flop's leaf of the tree. The longest
chain grew from 1,413 to 1,444 flops.

Verdict
=======

The verdict line of the run is given below. The clone had no copy of the lock
beside it, so the lock was not compared here; the release run of r12 compares
it.

::

  SIGNOFF PASS s2tlb_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

Figures
=======

The worst slack of func mode at each corner and of shift mode at SS is listed
in the following table, beside the signed-off database of r10. Every TNS is 0.

=====  ======  ===========  ==========  ==========  =========  ===================================
Mode   Corner  Setup r10    Setup ECO   Hold r10    Hold ECO   Worst ECO setup path
=====  ======  ===========  ==========  ==========  =========  ===================================
func   SS      +35.2        +29.3       +36.5       +36.5      req_data[40] to u_front.request_q[40]
func   TT      +113.2       +113.4      +21.5       +21.5      vrd_ready to u_queue.head_data[17]
func   FF      +152.2       +152.0      +12.9       +10.8      vrd_ready to u_queue.write_select[6]
shift  SS      +3,224       +3,218      +36.5       +36.5      req_data[40] to u_front.request_q[40]
=====  ======  ===========  ==========  ==========  =========  ===================================

The worst ECO hold path at FF is a scan shift path of the new flops,
g_way[5].u_way.stored_security_e2[1] to g_way[5].u_way.stored_key_e2[24]/SI,
at +10.8 ps. The other main figures are compared in the following table.

===============================  ==============  ==============
Figure                           r10             ECO
===============================  ==============  ==============
Port registers from mean, SS     11.3 ps         15.7 ps (limit 44.4)
Static IR drop VDD / VSS         1.85% / 1.89%   1.85% / 1.89%
Power, workload at TT            136.5 mW        137.5 mW
Cell area                        8,618.5 um2     8,720.6 um2
Placed cells                     55,775          56,704
Registers                        10,063          10,139
DRC, judged / stock markers      0 / 43,465      0 / 44,652
Mutants, all / control           100% / 100%     96.7% / 100%
Lines / branches                 100% / 100%     100% / 100%
Lookup rate / hit latency        100 / 5         100 / 5
===============================  ==============  ==============

Other lines of the report are given below.

::

  PASS  frozen       ports, pins, pin_order, outline: 0 changes
  PASS  goals        frozen_instances_moved_or_removed_pct 1.9787 (at most 3)
  PASS  rebuilt      11 of 11 items passed (views/ against build/handoff/eco)
  PASS  equiv        6 of 6 items passed
  PASS  mutants      all 96.667 % (at least 85), 29 of 30 caught; control 20 of 20
  PASS  ir           drop/VDD 1.8519 %, drop/VSS 1.888 % (at most 3)

The mutant that survived is at rtl/s2tlb_valid_array.v line 91 of the
revised copy: multi_clear_valid stuck at 1 in set 7 of group 0. It is listed
under Open below.

Own checks
==========

``make eco-own-checks`` ran on the same ECO database (its DEF and GDS have the
same sha256 in the clone and in the working build) and passed: scan flush of
all 8 chains of the ECO netlist, the four-state reset check on the revised RTL
and the ECO netlist, the clock report (clk at SS mean 252.5 ps and skew
31.8 ps, at FF 148.0 ps and 23.7 ps), the frozen share (98.02%, macros,
outline and 479 pins unchanged), the equivalence checker's proof of the ECO
netlist against the
revised RTL (equivalent), SLVT 5.8% (3,279 of 56,704 cells), utilization 55.4%
and the longest chain of 1,444 flops. The first make call of the clone stopped
in the scan flush's failing case, which took the ECO chain table with the
placed frozen netlist; the chain table is now an argument of the flush
(commit c3c48ff).

Open
====

- The mutant of the revised RTL named above survived this run's bench. A
  case that catches it (hits beside fills, commit e8a0f18) was added after
  the run, and the release run of r12 gives the new score.
- The revision's bench fails with random seed 79 on a stray fill at the edge
  of its tracker's miss, which the frozen RTL shares (design review finding
  E7). The run list uses seed 1.
- The patch generator chooses its matches by simulation, and its result rests
  on the equivalence proofs (sign-off and ``make eco-equivalence``).
