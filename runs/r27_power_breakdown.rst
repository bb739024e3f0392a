===========================================================
Run r27: power, hold buffers and clock gates of 1.2 and 1.3
===========================================================

The next release is to recover power or area, and its goal is to be set from
a measured breakdown. This run measured it on the two sign-off runs of run
r26 (commit 5644ab5): the 1.2 database at 888.8 ps and the 1.2 GHz grade at
833.3 ps. Nothing in the design was changed. ``make power-breakdown-NAME``
(commit 84d7696) reads the run's report.json, power/instances.tsv (the power
of every instance at TT with the workload's activity), activity/activity.tcl
(toggle rate and duty of every pin) and layout/final.def. It also times every
hold buffer in func and shift mode at SS and FF with the run's own libraries,
parasitics and written constraints (scripts/recovery_timing.tcl, whose worst
slacks equal sign-off's: +13.5 ps setup at SS and +31.2 ps hold at SS on the
1.2 layout).

Every figure below is that of the bench's workload run on the final netlist,
over the whole run as sign-off takes it: 3,034.3 ns or 3,417 clk cycles for
1.2 (the bench's clk is 888 ps) and 2,874.3 ns or 3,446 cycles for the grade
(834 ps). The run resets the block, fills the cache through misses and then
holds a 2,200-cycle all-hit window with a lookup every cycle.

Power by group and kind
=======================

The workload power at TT, which sign-off reports and the README gives, holds
three parts: the standard cells, the macros' own view, and the power per
macro that the limits add for the IR drop (3 mW, or 3.2 mW for the grade).
The groups are given below in mW. The clock network is
every buffer, inverter and clock gate between a clock pin and the registers
and macros. Hold buffers are the cells that the router's hold repair named
hold<number>.

The 1.2 database's groups are given in the following table.

===========================  ======  ========  =========  =======  ======
Group                        Cells   Internal  Switching  Leakage  Total
===========================  ======  ========  =========  =======  ======
Macros, own view             20      60.61     0.19       2.58     63.38
Clock network                1,018   1.14      2.00       0.00     3.14
Flip-flops                   10,302  5.60      0.44       0.00     6.04
Hold buffers                 5,015   0.36      0.11       0.00     0.47
Other logic                  42,007  1.38      3.60       0.06     5.04
Standard cells, all          58,342  8.48      6.14       0.07     14.69
Macros, added for IR drop    20                                    60.00
Workload power                       69.09     6.33       2.64     138.07
===========================  ======  ========  =========  =======  ======

The grade's groups are given in the following table.

===========================  ======  ========  =========  =======  ======
Group                        Cells   Internal  Switching  Leakage  Total
===========================  ======  ========  =========  =======  ======
Macros, own view             20      64.53     0.18       2.58     67.29
Clock network                794     1.19      2.13       0.00     3.33
Flip-flops                   10,302  5.97      0.42       0.00     6.39
Hold buffers                 3,508   0.31      0.08       0.00     0.39
Other logic                  41,038  1.32      3.33       0.04     4.70
Standard cells, all          55,642  8.80      5.96       0.04     14.81
Macros, added for IR drop    20                                    64.00
Workload power                       73.33     6.14       2.62     146.10
===========================  ======  ========  =========  =======  ======

Leakage is 2.64 mW for 1.2 and 2.62 mW for the grade, of which the macros'
view gives 2.58 mW (128.9 uW each) and the standard cells 0.07 and 0.04 mW.
Each macro's own power is 3.169 mW in 1.2 and 3.365 mW in the grade: its view
charges 1.345 pJ on every clock edge, rising and falling, whether or not the
macro is enabled (3.031 mW at the bench's 1.126 GHz and 3.227 mW at 1.199
GHz), plus 128.9 uW of leakage and about 10 uW of switching on its pins. So
89% of the workload figure is macro power (123.4 of 138.1 mW, 131.3 of
146.1 mW), of which 60 or 64 mW is the limits' addition for IR drop, which
no change of the design moves. The standard cells take 14.7 and 14.8 mW.

Hold buffers
============

A hold buffer's class follows the chain of hold buffers that it belongs to:
macro inputs when the chain ends at a macro pin, port inputs when it starts at
an input port through buffers alone (the port buffer), port outputs when it
ends at an output port, scan links when every end is a scan flip-flop's SI
pin, and register paths otherwise, which includes inputs that pass a gate
before the chain. Its stage is the first stage database of the flow
that holds it. The classes are given in the following tables, with the worst
sign-off slack through any buffer of the class at FF in func mode (shift mode
gives the same values at every buffer) and the buffers that could be taken
out with every path through them kept at least 10 ps above its hold
requirement in both modes at SS and FF. That last figure is an estimate: it
takes each buffer's own delay at each corner and counts every buffer of a
chain on every path of the chain, which understates what a repair on routed
parasitics could take out.

The 1.2 database's buffers are given in the following table.

==============  =======  =====  ======  =======  ================================  ========  ============
Class           Buffers  Paths  um2     uW       Stage that added them             Worst FF  Could go
==============  =======  =====  ======  =======  ================================  ========  ============
Macro inputs    322      173    26.0    9.6      CTS 286, global route 28,         +33.5 ps  184, 14.3 um2
                                                 route 7, 1.0 place 1
Port inputs     807      294    72.5    313.5    CTS 504, global route 184,        +16.8 ps  296, 22.4 um2
                                                 route 79, 1.0 place 35,
                                                 1.1 place 5
Port outputs    45       40     3.3     21.2     global route 40, 1.0 place 1,     +49.1 ps  45, 3.3 um2
                                                 1.1 place 4
Register paths  344      247    27.4    27.4     CTS 150, global route 74,         +17.1 ps  269, 20.7 um2
                                                 route 83, 1.0 place 27,
                                                 1.1 place 9, 1.2 place 1
Scan links      3,497    2,992  268.8   97.5     CTS 737, global route 965,        +13.0 ps  1,959,
                                                 route 1,584, 1.0 place 159,                 143.4 um2
                                                 1.1 place 17, 1.2 place 35
All             5,015    3,746  398.1   469.3                                                2,753,
                                                                                             204.0 um2
==============  =======  =====  ======  =======  ================================  ========  ============

The grade's buffers are given in the following table.

==============  =======  =====  ======  =======  ================================  ========  ============
Class           Buffers  Paths  um2     uW       Stage that added them             Worst FF  Could go
==============  =======  =====  ======  =======  ================================  ========  ============
Macro inputs    193      124    15.2    5.8      CTS 160, global route 33          +25.4 ps  110, 8.4 um2
Port inputs     676      243    62.6    317.5    CTS 485, global route 191         +10.3 ps  196, 15.6 um2
Port outputs    6        6      0.4     2.5      global route 6                    +45.6 ps  6, 0.4 um2
Register paths  152      107    12.2    5.1      CTS 87, global route 65           +14.6 ps  99, 7.5 um2
Scan links      2,481    2,362  192.1   60.8     CTS 1,243, global route 1,238     +15.3 ps  340, 24.8 um2
All             3,508    2,842  282.6   391.7                                                751, 56.7 um2
==============  =======  =====  ======  =======  ================================  ========  ============

Every repair stage times func mode only, at SS and FF, from the flow's
constraints (constraints/func.sdc): CTS on placement estimates, global route
on its estimates, the route stage on extracted wires, and the place stage of
each ECO on placement estimates. Sign-off's slack through these buffers is
the same in shift mode, since the clock gates pass the clock in both modes.

The causes are the following. The worst path through each class's worst
buffer in the grade, at FF in func mode, shows them (``RECOVERY_PATHS`` of
scripts/recovery_timing.tcl).

- Macro inputs answer the 50 ps of hold that the macro's view asks at every
  pin and corner. In the worst path, from the fill buffer's tag word into
  way 2's tag macro, the macro's clock comes at 150.8 ps against the launch
  at 122.1 ps, and with 8 ps of uncertainty and the 50 ps hold the data must
  arrive after 202.1 ps. It arrives at 227.5 ps, of which hold11295 gives
  35.3 ps, so the class keeps +25.4 ps.
- Port inputs answer the 0 ps minimum input delay. The delay counts from the
  clock of the port's reference register, derated by 0.95, while the
  capturing register's clock is derated by 1.05 and the 8 ps uncertainty
  comes on top. The worst is a ring input into the ring node's command
  register, which sits behind a clock gate: the input is launched at 90.4 ps,
  captured at 106.1 ps, and needs 23.7 ps of path, of which the port buffer
  gives 15.7 ps and hold12097 16.0 ps (+10.3 ps). Each input has about 2.3
  buffers. Port buffers take the most power each (0.39 to 0.47 uW for
  inputs and outputs, against 0.02 to 0.08 uW elsewhere), because the
  request, verdict and fill data that they carry toggle with every lookup.
- Register paths are short paths between registers of different clock leaves
  or from an input through one gate, which the skew between launch and
  capture and the FF derates bring under the uncertainty.
- Scan links are direct connections from one flip-flop's output to the next
  one's SI pin. The scan flip-flop's SI hold check stays active in func mode
  with scan_en at 0, so the func-mode repair buffers the links that skew and
  the FF derates bring under the uncertainty, and shift mode needs the same
  hold on them. In the worst link, between two request slots behind different
  clock gates, the capture clock comes 26.1 ps after the launch, and
  hold12243 adds the 14.9 ps that keep +15.3 ps. Scan links are 70% of the
  buffers and 16% to 21% of their power.
- Repair before routing that the routed wires did not need is what the last
  column estimates. Most of 1.2's surplus stands in its scan links, where the
  route stage of the signed-off database added 1,584 buffers on extracted
  wires and the later stages kept them, and in the frozen database's CTS-stage
  buffers on port inputs. The grade's flow added none at the route stage, and
  less is left over.

Clock gates and enables
=======================

The RTL has 91 clock gates, each an instance of the clock gate wrapper. Their
groups and the duty of their enables in the workload are given in the
following table (mean over the gates of a kind; the two designs agree to
0.006).

===============================================  =====  ======  =========  ===================================
Gate                                             Gates  Flops   Duty       Registers behind it
===============================================  =====  ======  =========  ===================================
g_way[N].u_way.u_command_gate                    10     830     0          each way's copy of the command
u_valid.g_group[N].u_gate                        16     2,816   0.010      valid and parity bits of 16 sets
u_front.g_slot[N].u_gate                         16     1,280   0.043      request held in each slot
u_queue.g_entry[N].u_gate                        15     840     0.046      verdict queue entries
                                                                (0.689 at
                                                                most)
u_trackers.g_tracker[N].u_key_gate and           16     776     0.004      tracker keys and results
u_result_gate
u_regs.u_core_regs.g_counter[N].u_gate           9      288     0.163      the nine counters
u_fill.u_buffer_gate                             1      139     0.034      fill buffer
u_sweep.u_command_gate                           1      81      0.992      north command register
ring bridge, ring node, error log and masks      7      241     0.003 to   ring-side and register holding
                                                                0.021      registers
===============================================  =====  ======  =========  ===================================

Of the 10,302 flip-flops, 7,291 are behind a gate and 3,011 are clocked on
every edge. The ungated ones are the pipeline registers of the lookup path,
which take a new value whenever a lookup passes: in the workload each way's
stored key, data and combined word (1,350 flip-flops) change in 44% of the
cycles, the E1 to E3 request registers in 42%, and the syndromes in 11%.
Their internal power is 4.42 mW in 1.2 and 4.71 mW in the grade. The command
register of the sweep engine loads on every cycle that inv_ready is high,
which is 99% of the workload, although no command arrives in it (163 and
174 uW).

The macros are clocked on every edge: their clock pins hang on register
leaves without a gate. In the workload each tag and data macro is enabled on
2,464 to 2,560 of the 3,417 cycles (1.2), and 2,466 to 2,562 of 3,446 (grade),
every cycle of the all-hit window among them. Ways 0 and 1 are written on 96
and 20 cycles, the others on none.

Levers
======

The savings below are estimates for the workload at TT and were not applied.

==================================  ======================  ======================  ==================================
Lever                               1.2                     Grade                   Basis
==================================  ======================  ======================  ==================================
Hold repair on routed parasitics,   0.19 mW, 204 um2        0.10 mW, 57 um2         buffers that could go (above);
unneeded buffers taken out          (0.47 mW, 398 um2 for   (0.39 mW, 283 um2 for   every buffer is the upper bound
                                    all)                    all)
Clock gates through the wrapper     at most 3.0 mW,         at most 3.2 mW,         ungated flip-flops' internal power
                                    plus 0.16 mW at the     plus 0.17 mW at the     on cycles that change no bit of
                                    sweep command register  sweep command register  their group; a gate costs about
                                                                                    0.3 um2
Threshold and size recovery         under 0.06 mW of        under 0.04 mW of        all LVT and SLVT leakage at TT;
                                    leakage; size 0.77 mW,  leakage; size 0.67 mW,  cells above the smallest drive
                                    350 um2                 260 um2                 with 100 ps of setup slack at SS,
                                                                                    power scaled by area
Macro clocks stopped on cycles      16.7 mW                 18.1 mW                 each macro's edge energy on the
that read nothing                                                                   cycles without enable in this run;
                                                                                    none inside the all-hit window
==================================  ======================  ======================  ==================================

The macro clock is the one lever of size, and its saving depends on the
workload's idle share, not on the design: the whole saving of this run comes
from the reset and fill phase before the all-hit window. Stopping the macro
enable alone saves nothing in the view, which charges every edge. The 60 or
64 mW that the limits add for IR drop lies outside every lever. The cells'
14.7 mW hold the rest, of which the ungated pipeline registers are the
largest part that a gate could reach.

Not done
========

- No lever was applied, and no saving was measured on a changed layout.
- The hold-buffer estimate was not checked by removing buffers. It keeps
  10 ps on sign-off's own parasitics, and the wires would change.
- The size estimate scales each cell's power by its area and does not time
  the smaller cells.
- Hold buffers are counted as the cells that hold repair named. Buffers that
  other repairs put on a path that hold later depended on are not counted.
