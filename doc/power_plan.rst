=====================================
s2tlb Low-Power Layout Plan
=====================================

1. Design
=========

The low-power layout (sign-off name s2tlb_lp) is the function of release 1.2
at 1.125 GHz, laid out anew in the 1.2 outline (148.284 x 292.140 um) with the
1.2 ports and the 479 pins of 1.2 at the same places and in the same order, so
that it can take the place of the 1.2 block at the SoC top. It differs from
1.2 only by a power layer of the RTL (eco/power/rtl.patch on the 1.2 sources)
and by its layout. Its goal is a workload power of at most 124.3 mW at TT in
func mode over the whole workload run of the release 1.2 testbench, 10% below
the 138.07 mW of release 1.2 on the same views.

2. Where the power goes
=======================

Run r27 measured the 1.2 workload power by group. The parts are given in the
following table.

===============================  ========  ==================================
Part                             mW        Moved by this release
===============================  ========  ==================================
Macros, added for IR drop        60.00     no (3 mW per macro, from the limits)
Macros, own view                 63.38     yes, by the macro clock edges
Standard cells                   14.69     partly
Total                            138.07
===============================  ========  ==================================

The macro view charges 1.345 pJ on every rising and every falling clock edge,
whether or not the macro is enabled, plus 128.9 uW of leakage. One macro clock
cycle that the gate stops saves 2.69 pJ, which is 0.887 uW over the 3,034.35 ns
of the workload run, and 3.03 mW for a macro that is idle on every cycle at
1.125 GHz. The cut of 13.8 mW that the goal needs is about 22% of the
macros' own view.

3. Levers
=========

The levers, with their expected saving in the workload run and their cost, are
given in the following table. The register gating and recovery figures are
estimates from the r27 breakdown. They are confirmed or corrected by the sign-off
run's breakdown.

================================  ==========  =============================  ======================================
Lever                             Saving      Area cost                      Timing cost
================================  ==========  =============================  ======================================
Macro clock gates (20)            16.8 mW     20 ICGx4 cells, 6.1 um2        gate enable setup, gated macro clocks
                                                                             in the tree
Clock gates' own clock power      -0.2 mW     in the line above and below    none
Register gating (4 groups)        0.4 mW      22 ICGx1 cells, 5.8 um2        enables from kind registers
Sweep command register            0.16 mW     none (enable moved)            inv_valid into the gate enable
Hold repair on routed parasitics  0.2 mW      frees about 200 um2            hold held at SS and FF in both modes
Size recovery                     0.5 mW      frees about 300 um2            setup held at SS
Total                             17.9 mW
Needed                            13.8 mW
Margin                            4.1 mW
================================  ==========  =============================  ======================================

The macro clock gates carry the goal on their own, with about 3 mW to spare.
The other levers are taken where they are cheap, so that the margin covers the
error of the estimates and a workload with fewer idle cycles.

4. Macro clock gates
====================

Each SRAM macro has its own clock gate in its wrapper (s2tlb_sram), a
four-drive ICG (ICGx4) with its test enable on scan_en. The one-drive ICG
would take about 160 ps at SS to drive the macro's 25 fF clock pin, and
one gate for a way's two macros would exceed its 46 fF limit. The gate's
enable is a superset of the chip enable that leaves out the grant logic of
the slot arbiter:

- a lookup in the E1 slot (the acceptance register),
- a sweep that asks for a slot,
- a retry at the head of the retry queue when no replay is at the head of the
  replay queue,
- a fill write that asks for a slot, for the victim way alone.

It is open on every cycle with chip enable high, and closed on a cycle in which
no read can be granted. In the workload run (RTL, simulator seed 1, run r28)
the 20 macros are clocked on 68,680 edges in 1.2 and enabled on 49,680. The
gates pass 49,756 edges, so they stop 18,924 of the 19,000 edges without chip
enable (99.6%). That is 16.8 mW at 0.887 uW an edge.

The saving depends on the idle share of the workload. In the all-hit window a
lookup is accepted on every cycle, every macro is enabled on every edge, and
the gates save nothing there. Every edge saved lies in the reset, fill and
drain phases of the run. A workload with a lookup on a share p of its cycles
and no fills saves about (1 - p) x 3.03 mW per macro, 60.6 mW for the 20
macros at p = 0.

5. Register gating
==================

Each group below is gated by an instance of the clock gate wrapper (ICGx1,
test enable on scan_en) on its stage's own kind register. The E1 request
registers stay ungated, because their enable would sit on the tracker-state
cone, the worst path class of 1.2 (+16.2 ps). The groups are given in the
following table.

================================  =========  ==============================  ===========
Group                             Flops      Enable                          Gates
================================  =========  ==============================  ===========
Way stored key and data (E2)      94 a way   a read pass at E1               10
Way combined word (E3)            43 a way   a search pass at E2             10
Request word at E2                70         a pass at E1 that is not idle   1
Request word at E3                70         a pass at E2 that is not idle   1
Sweep command register            81         acceptance of a command         1 (moved)
================================  =========  ==============================  ===========

The way syndromes and ECC flags stay ungated. They are read under valid_e2,
which a replay or write pass can also carry, so a gate on them would need a
longer proof for 18 flops a way.

6. Gate enable timing
=====================

A gate's clock pin sees the clock earlier than its registers or macro by the
gate's own delay, and its enable needs the gate's setup. Before routing, every
new gate's enable is timed at SS on a placement of the low-power layout, with
the constraints' OCV and uncertainty (``make lp-gate-timing``). A gate whose
enable misses by more than placement can mend is answered at the enable's
start, never by an earlier branch for the port registers.

7. Hold repair and size recovery
================================

Hold buffers are judged on routed parasitics and on sign-off's slack in both
modes at SS and FF, never on the flow timer's shift mode alone (review
finding P4). The 0 ps minimum input delay of the port budgets stays. A late
scripted stage resizes and sets threshold on paths with slack, holding setup
at SS and hold at SS and FF.

8. What the goal depends on
===========================

The goal rests on the locked conditions of its measurement: func mode, corner
TT, the workload run of the 1.2 testbench from 0 ns over at least 3,000 ns, on
the 1.2 views with the macro's simulation model of the lock. The macro model
returns an unknown word on a clock edge without chip enable, and a gated macro
gets no edge and keeps its last word, so the activity of the macro outputs
differs from 1.2 on idle cycles. The RTL asserts that no held word is used.
