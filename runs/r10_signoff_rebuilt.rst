=================================================
Run r10: sign-off of the rebuilt signed-off database
=================================================

The signed-off database was rebuilt after two changes that came after r05.
The flow now removes the buffers and inverters that placement's rebuffering
leaves without loads (455 of them stood in the layout of r05, commit
e27122e), and the bench gained the tests of r06. The RTL and the outline are
those of the freeze. ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran in a
fresh clone with an empty build folder at commit 77b9a1e, and the figures it
recorded were committed in ``runs/signoff.csv`` (commit 09f167f). The final
database of this build is the one of run r09, whose hashes it shares.

Verdict
=======

The verdict line of the run is given below. The clone had no copy of the
lock beside it, so the lock was not compared in this run; CI and the release
run compare it.

::

  SIGNOFF PASS s2tlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures
=======

The worst slack of each mode and corner is listed in the following table.
Every TNS is 0.

=====  ======  ========  =======  ==================================================
Mode   Corner  Setup ps  Hold ps  Worst setup path
=====  ======  ========  =======  ==================================================
func   SS      +35.2     +36.5    req_data[14] to u_front.request_q[14]
func   TT      +113.2    +21.5    vrd_ready to u_queue.head_data[17]
func   FF      +152.2    +12.9    vrd_ready to u_queue.write_select[6]
shift  SS      +3,224    +36.5    req_data[14] to u_front.request_q[14]
shift  TT      +3,302    +21.5    vrd_ready to u_queue.head_data[17]
shift  FF      +3,341    +12.9    vrd_ready to u_queue.write_select[6]
=====  ======  ========  =======  ==================================================

The other main figures of the run are compared with those of r05 in the
following table.

===============================  ==============  ==============
Figure                           r05             r10
===============================  ==============  ==============
Setup, func SS                   +14.1 ps        +35.2 ps
Hold, func FF                    +13.0 ps        +12.9 ps
Worst west output (vrd_valid)    +96.8 ps        +106.3 ps
Port registers from mean, SS     13.3 ps         11.3 ps (limit 44.4)
Clock skew at SS, own report     34.6 ps         31.3 ps
Static IR drop VDD / VSS         1.85% / 1.70%   1.85% / 1.89%
Power, workload at TT            136.4 mW        136.5 mW
Cell area                        8,612 um2       8,618.5 um2
Placed cells                     55,638          55,775
DRC, judged / stock markers      0 / 45,510      0 / 43,465
Mutants, all / control           93.3% / 95%     100% / 100%
Lines / branches                 100% / 99.3%    100% / 100%
===============================  ==============  ==============

Branch coverage is 100% of the branches left after the exclusion of the arm
after outcome_retry, which no outcome reaches (run r06). Other lines of the
report are given below.

::

  PASS  slack        42 of 42 items passed
  PASS  ir           drop/VDD 1.8489 % (at most 3), 12.9 mV at g_way[2].u_way.u_data.u_macro
                     drop/VSS 1.8864 % (at most 3), 13.2 mV at clkbuf_leaf_136_clk
  PASS  clocks       port_skew/func/SS/clk 0.011313 ns (at most 0.04444), 0 of 381 port registers over
  PASS  drc          the deck ran on 90 of the die's 450 windows; 43465 markers lie in 13 rules
                     that stock blocks break too, and are not judged
  PASS  mutants      100 % (at least 85), 30 of 30 caught; control 20 of 20

Own checks
==========

The project's checks ran after sign-off in the same make call and passed:
floorplan and scan check, scan flush of all 8 chains on the final netlist,
the four-state reset check on the RTL and final netlist, SLVT 5.1% (2,844 of
55,775 cells), utilization 55.1%, longest chain 1,413 flops, and the clock
report (clk at SS mean 251.3 ps and skew 31.3 ps, at FF 147.3 ps and 22.5 ps;
ring_clk at SS 128.6 ps and 5.1 ps).

What was not checked
====================

The lock was not compared in this run, because the clone stood without the
lock beside it. The SRAM slack is an estimate, on its typical view. DRC ran on
90 of the 450 windows.
