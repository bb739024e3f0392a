===================================================================
Run r28: power layer, gate enable timing and first low-power layout
===================================================================

The low-power layout needs 13.8 mW less than release 1.2 in the workload run
(at most 124.3 mW against 138.07 mW). Run r27 put 63.4 mW in the macros' own
view, charged on every clock edge, so the power layer stops the macro clocks
on edges without chip enable and gates four register groups (doc/power_plan.rst).
This run measured what the enables keep, timed every new gate's enable, laid
the design out once and measured its power with sign-off.

Macro edges
===========

The 20 macros were counted in the workload run of the power layer's RTL
(commit 1f9ce43, simulator seed 1, an instrumented copy of the SRAM wrapper
that counts clock edges, gated edges and edges with chip enable high). The
counts are given in the following table.

=================================  ===========
Edges over the 20 macros           Count
=================================  ===========
Clock edges (as in 1.2)            68,680
Edges with chip enable high        49,680
Gated edges (power layer)          49,756
Idle edges stopped                 18,924 of 19,000 (99.6%)
=================================  ===========

The 76 edges that pass without chip enable are retries held behind a fill
write and sweep requests behind a replay, which the enable does not see
because it leaves the grants out.

Gate enable timing
==================

``make lp-gate-timing`` (commit 17bba23) times every new gate's enable at SS
with the constraints' OCV and uncertainty. On the placement the clock is ideal
and each gate's clock pin is taken early by 1.05 times the gate's own delay,
so the figure of the way gates is a bound with the one-drive gate driving all
its 94 flops. After the tree and after routing the clocks are propagated. The
worst slack of each class in ps is given in the following table.

============  =====  =========  ================  ======
Class         Gates  Placement  After clock tree  Routed
============  =====  =========  ================  ======
Macro         20     +65.5      +44.9             +46.2
Way           20     +18.8      +179.9            +170.8
Request       2      +309.7     +381.1            +396.0
Command       1      +102.8     +215.4            +228.1
============  =====  =========  ================  ======

The worst macro gate path runs from u_fill.buffer_set through the valid-bit
read of the fill's set and the victim choice, about 18 cells, into the
write term of a data macro's gate (way 7 after routing). The read term comes
from the acceptance register and the slot states. The enable is therefore
deeper than one level of logic, and it meets at SS with 46 ps to spare.

First layout
============

The first layout (commits 48fbccf and 17bba23, ``make THREADS=8 lp-finish``,
about 3 minutes) places each macro's gate in the row of its clock pin, 1.4 to
2.3 um from the pin, and keeps the gate's clock pin as the tree's leaf, so
that the tree balances the macro pin behind the gate with the register
leaves. Global routing started with 34,595 tracks of overflow and ended with
none, and detailed routing ended with no violation. The clock arrivals in ps
(``make lp-clock-report``, extracted, no derates) are given in the following
table.

======  ======  ===========  ====================  =============
Corner  Clock   Group        Mean (min to max)     Skew
======  ======  ===========  ====================  =============
SS      clk     registers    271.2 (259.9-278.9)   19.0
SS      clk     macros       268.4 (262.5-278.9)   16.4
FF      clk     registers    155.4 (146.1-161.6)   15.4
FF      clk     macros       154.8 (149.1-163.8)   14.7
======  ======  ===========  ====================  =============

Sign-off's slack, electrical and clocks checks passed on this layout
(``signoff run signoff/s2tlb_lp.toml --only slack,electrical,clocks``). The
worst slacks are given in the following table.

=====  =========  =========  ========  ========
Mode   Setup SS   Setup FF   Hold SS   Hold FF
=====  =========  =========  ========  ========
func   +19.7 ps   +145.8 ps  +30.2 ps  +9.5 ps
shift  +3.209 ns  +3.335 ns  +30.2 ps  +9.5 ps
=====  =========  =========  ========  ========

The worst setup path is vrd_ready into u_queue.write_select[11], and the worst
hold path ring_in_data[33] into u_ring_node.command_data[17]. Port skew on clk
is 7.8 ps at SS. The layout has 55,656 cells, 3,080 hold buffers (5,015 in
1.2), 3.1% SLVT and 55.6% utilization.

Power
=====

Sign-off's power and IR checks ran on this layout at commit 9001655
(``--only power,ir,goals,parasitics``). The workload power is 118.998 mW,
5.3 mW under the goal of 124.3 mW. The parts are given in the following table,
in mW.

===========================  =========  ========  ========
Part                         1.2 (r27)  r28       Change
===========================  =========  ========  ========
Macros, own view             63.38      46.66     -16.72
Macros, added for IR drop    60.00      60.00     0
Clock network                3.14       4.33      +1.19
Flip-flops                   6.04       4.96      -1.08
Combinational cells          5.51       3.05      -2.46
Total                        138.07     119.00    -19.07
===========================  =========  ========  ========

The macros' saving equals the edge count above (18,924 edges at 0.887 uW).
The clock network grew by the 45 new gates and the buffers behind them. Static
IR drop is 1.60% (11.2 mV). Sign-off notes that the activity comes from a run
without cell delays, so glitch power is left out, and that the macro power is
what its Liberty and the limits state, so power and IR drop are estimates.

Not done
========

The goals check failed in that run only because the run did not include the
bench and layout checks whose figures it needs. Hold repair on routed
parasitics and size recovery had not run, nor the equivalence proof, the seed
regression, the mutant draws and the whole sign-off run.
