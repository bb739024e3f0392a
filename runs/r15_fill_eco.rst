==========================================
Run r15: stray-fill ECO of release 1.1
==========================================

Release 1.1 drops a fill that arrives at the edge at which its tracker sends
its miss (design review, finding E7). The 1.1 RTL (eco/fill/rtl.patch on the
1.0 RTL) was synthesized, the layout patch was found against the routed
netlist of the 1.0 database and placed on that database, which ``make
THREADS=8 eco`` rebuilt to the bytes of run r08, by ``make THREADS=8
fill-eco``. ``make THREADS=8 fill-eco-signoff SIGNOFF_FLAGS=--record`` then
ran in the working build at commit 5424953, and the figures it recorded were
committed in ``runs/signoff.csv`` (commit d7dafab).

Patch
=====

scripts/eco_patch.py found the patch as for release 1.0, with the 1.0 final
netlist as the routed start and 128 blocks of uniform patterns ahead of the
biased ones. With one block, as for release 1.0, no pattern held a fill, its
tracker walking and that tracker's miss at one edge, so the changed acceptance
looked unchanged. The patch (eco/fill/s2tlb_fill.tcl) has four groups: the
fill acceptance, the tracker store, the tracker result gates and the ID
register. Its figures are given in the following table.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Cells added (of them registers)        223 (0)
Endpoints changed                      36
1.0 cells removed                      70
Buffers added by repair (slew, setup,  6, 46, 35
hold)
Patch cells resized by repair          148
1.0 instances moved or resized         0
Nets routed again                      541, and 310 new
=====================================  ==============

The patch adds no register, so no chain and no clock leaf changed. The 35
hold buffers lie on 1.0 paths outside the fix (scan links and the sweep's
command inputs). The place stage's repair judged hold on global-route
estimates over the whole design and saw misses there, while sign-off of the
1.0 database had none (+10.8 ps at FF), so those buffers serve no need of the
fix. They were left in, and a later ECO should hold its hold repair to the
nets that the patch touches. Each
logic cell of the 1.0 database was locked while the patch was placed, and the
new cells were moved to the median of their nets before legalization
(flow/fill_eco_median.tcl, run r13), in six passes (1,641 um, 138, 22, 4.7,
2.5 and 0 um).

Two attempts decided the patch and its proof.

- The first 1.1 RTL also let the stray fill holder load at the edge at which
  it is emptied (finding E10). That enable needs the select unit's pass error.
  The patch joined it to the D net of u_select.error_kind[2], which equals the
  complement of the pass error in every pattern without a multi-hit, and no
  pattern held a multi-hit beside a waiting stray fill. Sign-off's proofs
  found it: ``3 of 10139 registers' next states differ from the RTL:
  u_fill.stray_id[0], u_fill.stray_id[1], u_fill.stray_valid``. The holder
  change was taken out of release 1.1 (commit d030664), and E10 stays open.
- Against the synthesized 1.1 netlist, sign-off's equivalence proof then left
  ``166 of 10139 registers' next states undecided``, all in the SEC-DED
  decoders of ways 0 and 1 and the tag decoder of way 1 at E2, also with three
  times its time (1,864 s). Synthesis of the 1.1 RTL builds those unchanged
  decoders otherwise than the cells that the 1.0 database holds. Taking them
  whole, as release 1.0 did for two tag decoders, would remove an estimated 1,000
  cells of the 1.0 database, against the bound of 567. The place stage now
  writes the netlist with the patch in place before repair, and the
  configuration names it as the netlist before layout. The proof against it
  passed in 36 s, and the RTL check still proves the final netlist against
  the 1.1 RTL.

Instances kept
==============

scripts/frozen_share.py compared the final DEF with both earlier databases,
in make fill-eco-own-checks. The figures are given in the following table.

=========================================  ===================  ===================
Figure                                     Against 1.0          Against signed-off
=========================================  ===================  ===================
Instances counted (cells and macros)       56,724               55,795
Kept in place                              56,654 (99.88%)      54,628 (97.90%)
Moved or removed                           70 (0.12%)           1,167 removed
Bound                                      at most 1%           at least 97% kept
Macros, outline, rows, 479 pins            unchanged            unchanged
=========================================  ===================  ===================

Wire and layers
===============

scripts/wire_growth.py compared the routed DEFs of the 1.0 and 1.1
databases. The wire grew by 2,503 um (0.4%), 2,794 um on the 310 new nets and
151 um on the 467 rerouted nets whose pins changed, less 448 um of the 70
removed nets. No rerouted net grew beyond its pin box by more than 10 um, the
power grid (M1 rails to M9) kept every shape, and the 156 nets of the
security state kept their wires. Every signal layer changed, M2 by 271 um, M3
by 379, M4 by 569, M5 by 436, M6 by 286 and M7 by 562. The new cells and the
fill and decap cells placed around them change the base layers (active, poly,
contacts and M1) too, so every mask from the base layers up to M7 changes.

A fix with metal alone would have needed spare cells in the 1.0 layout near
the fill unit: for the compare, three XNOR2 or XOR2 gates, one NAND3 or AND3
and one AND2 beside u_fill.fill_data_q[2:0] and u_trackers.send_data[2:0], and
for the 36 changed endpoints of the tracker store a gate for each tracker's
state, pending write and result gate enable, about 40 gates in all, tied off
until used. The 1.0 layout has none, because its ECO placed only the cells
that its patch needed.

Timing
======

The sign-off figures of the 1.1 database are given in the following table
beside those of the 1.0 database (run r11).

===========================  =============  =============
Figure                       1.0 (r11)      1.1 (r15)
===========================  =============  =============
Setup, func, SS              +29.3 ps       +29.9 ps
Hold, func, SS               n/a            +36.5 ps
Hold, func and shift, FF     +10.8 ps       +10.8 ps
Setup, func, FF              n/a            +152.3 ps
IR drop, VDD and VSS         1.85%, 1.89%   1.85%, 1.89%
Power, workload at TT        137.5 mW       137.6 mW
Placed cells                 56,704         56,944
SLVT share                   5.8%           5.9%
Longest scan chain           1,444          1,444
Wire                         610.0 mm       612.5 mm
DRC, judged                  0              0
Hit latency, lookup rate     5, 100         5, 100
===========================  =============  =============

The worst setup path is that of the 1.0 database, req_data[40] into
u_front.request_q[40], and the worst hold paths are scan shift paths at FF.
make cone-slack times the worst path from each start of the changed cone in
the sign-off timing sessions of both databases. Its figures are given in the
following table, in ps.

==========================  ================  ================  ===============  ===============
Start                       Setup SS, 1.0     Setup SS, 1.1     Hold FF, 1.0     Hold FF, 1.1
==========================  ================  ================  ===============  ===============
u_fill.fill_q               +389.4            +389.1            +68.5            +80.9
u_fill.fill_data_q[0]       +135.6            +139.6            +83.6            +87.5
u_fill.fill_data_q[1]       +114.4            +117.0            +32.6            +32.9
u_fill.fill_data_q[2]       +109.5            +110.7            +32.1            +32.4
u_trackers.send_q           +240.4            +217.7            +89.7            +97.2
u_trackers.send_data[0]     +233.1            +211.4            +56.0            +57.8
u_trackers.send_data[1]     +155.8            +154.3            +37.2            +37.2
u_trackers.send_data[2]     +168.8            +167.6            +38.8            +38.8
==========================  ================  ================  ===============  ===============

The fix took 22.7 ps from the miss port flip-flops, whose outputs now also
drive the compare, and their worst paths to mis_valid and mis_data keep
+211.4 ps. The fill id paths into the tracker results gained up to 4 ps,
because the patch rebuilt and placed their cone, and no path of the cone comes
within 80 ps of the worst setup slack of the block.

Verdict
=======

The last lines of the run are given below. The project's own checks passed
after it: scan flush, four-state reset of the RTL and the final netlist, clock
report at SS and FF (skew 32.0 and 23.6 ps), frozen shares against both
earlier databases, equivalence of the final netlist with the 1.1 RTL, the
failing case of the 1.1 bench, SLVT share, utilization and chain lengths::

  PASS  mutants      2 of 2 items passed, 2256 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS s2tlb_fill_eco: 30 passed; not applicable: antenna, levels, faults, record

Coverage was 673 of 673 lines and 281 of 281 branches, with the one reasoned
exclusion, and mutants 30 of 30 and 20 of 20 were caught.

Not checked
===========

- The patch generator matches nets on random values, and the equivalence
  proofs are what shows the patch right. The first attempt above shows that a
  wrong join can pass the bench, since no bench run put a multi-hit beside a
  waiting stray fill.
- The patch generator holds scan_mode at 0 while it matches nets, as for
  release 1.0, so a join could rest on functional mode alone. With scan_mode
  left free the 1.1 patch came out the same, byte for byte, and the proofs of
  the final netlist leave scan_mode free and hold only scan_en at 0.
- The cells of the SEC-DED decoders of ways 0 and 1 are proved against the
  patched netlist, which holds the 1.0 cells, and against the 1.1 RTL by the
  RTL check, not against the 1.1 synthesis.
