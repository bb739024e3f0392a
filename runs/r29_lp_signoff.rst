========================================================
Run r29: recovery, sign-off and breakdown of release 1.4
========================================================

Run r28 left the low-power layout at 119.0 mW with every timing check met.
This run added the two late stages that the release asks for, hold repair on
routed parasitics and size and threshold recovery, signed the final database
off, and broke its power down against release 1.2.

Recovery stages
===============

Hold recovery (flow/hold_recovery.tcl, chosen by scripts/hold_removal.py)
takes a hold buffer out only if every path through any hold buffer keeps at
least 8 ps of sign-off hold slack in func and shift mode at SS and FF, on a
sign-off slack run of the routed database, with each removed buffer's delay
counted in full on every path through it. Size recovery
(flow/size_recovery.tcl) changes only size and threshold, leaves cells with
less than 60 ps of sign-off setup slack at SS alone, and undoes any change
that takes a watched pin below 20 ps of setup or 10 ps of hold in the
router's timer. Both are stages of ``make lp`` (commits 093ef1a and aaaaf4b).
The figures of each stage are given in the following table (``make
lp-recovery-figures``, sign-off slack in ps).

=============  ======  ============  =========  =====  =====  ==============  ===============
Stage          Cells   Hold buffers  Cell area  Util.  SLVT   Setup SS / FF   Hold SS / FF
=============  ======  ============  =========  =====  =====  ==============  ===============
Routed         55,656  3,080         8,973 um2  55.6%  3.1%   +19.7 / +145.8  +30.2 / +9.5
Hold recovery  54,350  1,774         8,876 um2  55.3%  3.2%   +23.4 / +151.4  +28.9 / +9.5
Size recovery  54,350  1,774         8,824 um2  55.2%  1.7%   +21.1 / +151.9  +29.9 / +9.2
=============  ======  ============  =========  =====  =====  ==============  ===============

Size recovery made 1,796 threshold and 2,099 size changes. The two stages
saved 0.23 mW together (118.77 mW against 119.00 mW), almost all in logic
cells, and a second round of hold recovery would take only 28 more buffers.

Sign-off
========

The whole sign-off of s2tlb_lp with --record ran at commit a90e84f on the
final database. Every layout, timing, equivalence, power and deck check
passed (27 passed). The bench, coverage and goals checks failed: the E2 check
of the power layer named each macro's gated clock through the hierarchy, and
the sign-off simulator read that clock after the falling edge, so the check
fired in every bench run there while the project's simulator passed them.
Commit 1f0ce16 checks the word's chip enables and its own load instead and
leaves the pulse to the SRAM wrapper's own check. The synthesized netlist and
the layout came out with the same bytes. The sign-off figures are given in
the following table.

=================================  ===========================
Figure                             Low-power layout
=================================  ===========================
Setup slack at SS                  +21.1 ps
Hold slack at SS and FF            +29.9 ps, +9.2 ps
Clock skew, port skew              18.9 ps, 8.4 ps
Cells placed, synthesized          54,350, 46,246
Cell area, utilization             8,638 um2, 55.2%
Static IR drop, VDD and VSS        1.60%, 1.47%
Workload power at TT               118.77 mW
Mutants caught, all and control    100%, 95%
=================================  ===========================

Release run
===========

A clean clone was built from scratch: ``make finish eco fill-eco bound-eco
grade`` with their views at commit a90e84f rebuilt all 23 files of the five
earlier databases with their recorded sha256 (18 min 34 s at 6 threads),
after the flow's shared scripts took the low-power layout's settings. ``make
lp lp-views`` then built the low-power database, whose synthesized netlist,
final DEF, netlist, GDS and database equal those of the working build byte
for byte. The clone was brought to commit 06a7341, which changes only an
assertion of the power layer, the record and tests, and make rebuilt the same
bytes. The first release run failed only its record check, since the bench
figures were not yet in runs/signoff.csv. After they were recorded, sign-off
with --release at commit 06a7341 ended SIGNOFF PASS with 31 checks passed
(not applicable: antenna, levels, faults) in 45 min at 10 threads, and
``make lp-own-checks`` passed on the same layout bytes: the floorplan and scan
check (25 of 25), the scan flush through all 8 chains, the four-state reset
of the RTL and the final netlist, the clock report, the pin order against
1.2, the spare table, the equivalence of the final netlist with the power
layer's RTL (EQUIVALENT), SLVT share 1.7%, utilization and chain length
(1,442 flops), each after its failing case. Both mutant draws met their bars:
30 of 30 and 19 of 20 in the release run's draw, and 26 of 30 and 18 of 20 in
the draw of ``--seed 2``.

Power by group
==============

``make power-breakdown-s2tlb_lp`` read that run. The groups are given in the
following table in mW, against release 1.2 (run r27).

=========================  ========  ========  ========
Group                      1.2       1.4       Change
=========================  ========  ========  ========
Macros, own view           63.38     46.66     -16.72
Clock network              3.14      4.33      +1.19
Flip-flops                 6.04      4.96      -1.08
Hold buffers               0.47      0.28      -0.19
Other logic                5.04      2.54      -2.50
Standard cells             14.69     12.11     -2.58
Macros, added for IR drop  60.00     60.00     0
Workload power             138.07    118.77    -19.30
=========================  ========  ========  ========

By kind, internal power fell from 69.09 to 51.80 mW, switching from 6.33 to
4.36 mW and leakage from 2.64 to 2.61 mW. Each macro's own power is 2.333 mW
against 3.169 mW. The macros' saving is the stopped edges of run r28. The
clock network grew by the 42 new gates (133 in all) and the buffers behind
them. The other logic lost half its power because the gated E2 and E3
registers no longer load a new word on idle cycles, so the compare and
combine logic behind them stays still.

The hold buffers by class are given in the following table.

==============  ======  =====
Class           1.2     1.4
==============  ======  =====
Macro inputs    322     75
Port inputs     807     498
Port outputs    45      0
Register paths  344     57
Scan links      3,497   1,144
All             5,015   1,774
==============  ======  =====

The clock gates and the macros' enables in the workload are given below.
The macro gates pass 2,464 to 2,560 of the run's 3,417 cycles (duty 0.721
to 0.749), the way word and combined gates 0.721, the request gates 0.789,
and the sweep command gate none (0.99 in 1.2). 8,801 flip-flops stand
behind a gate, against 7,291 in 1.2, and 1,501 are clocked on every edge.
The largest ungated groups are the port registers and the E1 request
register, whose enables would sit on the west input and tracker-state paths,
and the way syndromes, which are read under valid_e2 on any pass.

The breakdown's line "macro clocks stopped on cycles without enable:
12.12 mW" and the per-macro column of idle edges count every idle cycle at
the view's energy as if the macros were still clocked on it. They do not
apply to this layout, whose macros get no edge on those cycles.

All-hit window
==============

The workload run's all-hit window holds a lookup on every one of its 2,200
cycles, from 673.4 to 2,627.0 ns of the run (found from the accept register
of the power layer's RTL in the simulator, seed 1; the two designs move alike
at the ports, so the window is the same for both). ``make window-power`` runs
sign-off's power check over that window alone on both databases, with the
measurement configurations of signoff/window/. The figures are given in the
following table, in mW.

=========================  ========  ========  ========
Part, all-hit window       1.2       1.4       Change
=========================  ========  ========  ========
Macros, own view           63.30     62.81     -0.49
Clock network              3.16      4.87      +1.71
Flip-flops                 6.24      5.83      -0.41
Combinational cells        5.65      3.27      -2.38
Macros, added for IR drop  60.00     60.00     0
Total                      138.35    136.77    -1.58
=========================  ========  ========  ========

Every macro is enabled on every cycle of the window, so the gates save
almost nothing there, and the new gates' clock power costs 1.7 mW that the
quieter logic more than pays back. A macro cycle that a gate stops saves
2.68 pJ (16.72 mW of own view over the 18,924 stopped edges of run r28, at
0.884 uW each over 3,034.35 ns), which is 3.02 mW for a macro that is idle
on every cycle at 1.125 GHz.

Not done
========

- The power layer's proof against the 1.2 RTL (``make lp-power-proof``,
  commits 0c2dd24 and a5a5f67, 13 min 35 s at 3 threads) uses the
  equivalence checker for the macro clock gates only (EQUIVALENT in about
  20 s, with the macro clock pins tied to clk in both designs). On every
  form of the register gates the checker ended with exit 2, so sby with abc
  pdr proves the sweep, way and request gates link by link, from equal
  registers in both designs. Its failing case (the E2 request word loaded on
  lookups alone) fails in 2 min 25 s. The lockstep run (``make
  lp-lockstep``, 720 of 720 with no difference in 17,982,715 clk edges)
  covers the held macro words that a proof with shared read data cannot see.
- The 200-seed regression (``make lp-seeds``, seeds 1 to 200 of all 12
  runs in the project's simulator) passed 2,400 of 2,400 runs on the final
  power layer, as it had on the layer of commit 82d55a1.
- The second mutant draw (``--seed 2``) caught 26 of 30 and 18 of 20,
  against bars of 26 and 14. Survivors 7, 8, 25 and 107 change outputs that
  the locked bench does not reach; their tests are bench patches for the next
  lock (tests/cases/lp_bench_*.patch), each seen to fail with its survivor
  forced. Survivor 95 is proved by induction to change no output (``make
  lp-survivor-95-proof``, with the term held at 0 as its failing case).
  Survivor 11 (e2_search held at 1 in the sweep's drain) is open: it could
  only delay inv_done by 3 edges when a fill write to set 254 or 255 is
  granted right after the last sweep read, 30 directed trials of fills into
  those sets did not reach that slot order, and no proof was made. The
  draw's 26 of 30 sits exactly on its bar. Survivor 109 of the release
  run's draw is that of 1.2, whose proof also passed on the power layer's
  RTL, run by hand and not as a make target.
- The failing cases of the power assertions, the 200-seed regression and
  the lockstep run beyond seeds 1 to 10 are not in CI.
- The timing models were compared with the flat layout (``make
  lp-validate``): the model is on the stricter side at every port group
  but the resets (rst_n setup +315 ps at SS), which must be timed flat as in
  1.2, and differs by up to 18.8 ps at the ring inputs' hold at SS.
