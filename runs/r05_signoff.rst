==================================
Run r05: full sign-off to GDS
==================================

The block was built from the RTL to GDS by make and judged by the whole
sign-off configuration, both modes and every corner. Two runs decided
something. The first, on the layout built before the reset changes of r04
(steps H and after), failed two checks. The second, on the frozen RTL at commit
3e13422 with the fixed outline, passed every check and recorded the figures
in ``runs/signoff.csv``.

First run
=========

The report of the first run was not kept, so its lines are not quoted. It
failed two checks, by class as follows.

===========  ===============================================================
Check        Finding and fix
===========  ===============================================================
crossings    The asynchronous clear of both reset synchronizer flip-flops
             reached the synchronous reset of about 3,500 flip-flops. The
             pin now clears only the first flop, and mis_link_up became a
             synchronous delay line (commit 7c0d978).
record       No ``runs/signoff.csv`` existed yet. The second run wrote it.
===========  ===============================================================

Every other check passed, among them setup +24 ps at SS and hold +10.6 ps at
FF in func mode, static IR drop 1.77% on VDD and 1.68% on VSS, DRC and LVS.

Second run
==========

The verdict line of the second run is given below.

::

  SIGNOFF PASS s2tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner is listed in the following table.
Every TNS is 0, because no endpoint fails.

=====  ======  ========  =======  ===================================================
Mode   Corner  Setup ps  Hold ps  Worst setup path
=====  ======  ========  =======  ===================================================
func   SS      +14.1     +36.6    vrd_ready to u_queue.head_data[26]
func   TT      +102.9    +22.1    vrd_ready to u_queue.write_select[6]
func   FF      +143.1    +13.0    vrd_ready to u_queue.write_select[6]
shift  SS      +3,203    +36.6    vrd_ready to u_queue.head_data[26]
shift  TT      +3,292    +22.1    vrd_ready to u_queue.write_select[6]
shift  FF      +3,332    +13.0    vrd_ready to u_queue.write_select[6]
=====  ======  ========  =======  ===================================================

The vrd_ready paths of design review finding R2 are the worst setup paths of
the block at every corner, 14.1 ps inside the west budget at SS. The port
registers of finding R6 clock within 13.3 ps of the mean clk arrival at SS
(238.3 ps), against sign-off's window of 44.4 ps, and none of the 381 port
registers lies outside it. The worst west output is vrd_valid with +96.8 ps.

Other lines of the report are given below.

::

  drop/VDD pass 1.8477 % (at most 3), 12.9 mV at g_way[2].u_way.u_data.u_macro (90.338, 146.208)
  drop/VSS pass 1.7019 % (at most 3), 11.9 mV at g_way[7].u_way.u_tag.u_macro (107.058, 145.824)
  total pass 136.4 mW on the run test=workload, mode func, corner TT
  slew/func/TT pass 47.809 ps (at most 60), g_way[6].u_way.data_e2[36]$_DFF_P_/CLK; 0 of 10063 pins over
  lines pass 100 % (at least 90), 664 of 664 covered
  branches pass 99.288 % (at least 90), 279 of 281 covered
  all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  rules pass 0 violations
  deck pass ran 258 rules

What the run leaves out
=======================

The report's notes state what sign-off did not judge, and they stand as
follows.

- DRC ran on 90 of the die's 450 windows, and 45,510 markers in 13 rules that
  stock blocks break too were not judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The SRAM macros are black boxes taken as
  their LEF pins in DRC and LVS.
- ASAP7 has no antenna rules, so the antenna check had nothing to judge.
- The RTL-to-netlist comparison rests on random simulation for 1,395 of its
  31,852 compare points (the macro enables among them). The project's own
  equivalence proof of the placed netlist, run in CI, covers the whole
  netlist.
- The SRAM's Liberty view is typical only, so every slack on a macro pin is an
  estimate.
- The mutation run left two survivors in the way's range compare
  (rtl/s2tlb_way.v line 216, ways 2 and 3) and one in the valid array's fill
  enable (rtl/s2tlb_valid_array.v line 89, set 5 of group 14). No better test
  for them has landed yet, so they stay listed as open weaknesses of the
  bench.

The figures of the block that sign-off does not measure come from the
project's own scripts on the same layout (``make own-checks``).

==========================  ===============================================
Check                       Result
==========================  ===============================================
Scan flush, final netlist   8 chains, 0 errors
Four-state reset, RTL and   no unknown control output from the third edge
final netlist
SLVT share                  2,239 of 55,638 cells (4.0%)
Utilization                 55.1% routed, 53.0% at the start
Chains                      7 clk chains of 1,411 to 1,413, one ring_clk
                            chain of 170
clk latency and skew, SS    mean 246.2 ps, skew 34.6 ps (9,911 sinks)
clk latency and skew, FF    mean 144.6 ps, skew 28.2 ps
ring_clk, SS                mean 108.9 ps, skew 4.6 ps
==========================  ===============================================
