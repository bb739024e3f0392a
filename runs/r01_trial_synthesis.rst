=================================
Run r01: trial synthesis and WAYS
=================================

Synthesis of the full RTL at the slow corner (SS, 0.63 V, 100 C) with the
function mode constraints (888.8 ps, 25 ps setup uncertainty, 5% derate, 10%
on the SRAM), LVT and RVT cells, registers kept and no flops without a scan
twin. RTL at commit 89ce2da with the register block as then written. The run
was repeated at WAYS = 7 to 10 with the same settings.

Result
======

The cell counts are given in the following table. The layout estimate is the
slack that synthesis gives with its own wire, tree and port buffer estimate.

====  ======  =====  =================  ======  ===============
WAYS  Cells   Flops  Std-cell area um2  Macros  Estimated slack
====  ======  =====  =================  ======  ===============
7     34,691  7,934  5,410              14      -2 ps
8     37,006  8,366  5,790              16      -15 ps
9     39,670  8,798  6,212              18      -23 ps
10    42,521  9,230  6,612              20      -21 ps
====  ======  =====  =================  ======  ===============

At WAYS = 8 the area by cell class, before the scan swap, was as follows.

=============  ======  ========
Class          Cells   Area um2
=============  ======  ========
flops          8,366   2,440.8
clock gates    81      21.3
macros         16      11,007.5
buffers        8       0.6
combinational  28,535  3,327.3
=============  ======  ========

The flip-flops exceed the plan's 6,800 because the 16 request slots (about 85
bits each) and the 15 stored verdicts (56 bits each) are flops.

Decision
========

Each way adds about 2,500 to 2,900 cells. Layout adds port, hold and fan-out
buffers and the clock tree, 10 to 20% here, so WAYS = 10 comes nearest the
specification's 50,000 cells. The design was set to WAYS = 10 at commit
58c8b0f. The first placement at WAYS = 10 (r02) held 48,098 cells.

Not checked in this run: hold, scan area (added at the floorplan), and the
real wire delays of the 210 um array.

Area after scan
===============

The scan swap at the floorplan replaces every flip-flop but the reset
synchronizers' with its scan twin. The area by cell class after scan is
given below for the frozen RTL (commit 3e13422), synthesized with the same
settings at both sizes and counted by the floorplan stage, with each
flip-flop at its twin's area. The flip-flops and cells grew from the trial
RTL by the registered valid-bit clear of each way and the copies of the
invalidation command beside it.

=============  =================  =================
Class          WAYS = 8, um2      WAYS = 10, um2
=============  =================  =================
flip-flops     3,293.0 (9,033)    3,668.8 (10,063)
clock gates    23.4               23.9
buffers        0.6                15.2
combinational  3,405.7            3,989.5
total          6,722.7            7,697.4
cells          39,052             45,395
=============  =================  =================
