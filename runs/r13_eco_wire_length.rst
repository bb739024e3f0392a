==========================================
Run r13: wire length of the ECO database
==========================================

The routed wire of the ECO database is 610.0 mm against 560.2 mm in the
signed-off database (+8.9%, runs/signoff.csv), for a patch of 1,321 added and
1,104 removed cells. The two final DEFs were compared net by net with
scripts/wire_growth.py, the route of the ECO was repeated on its own
placement, and a change to the ECO's place stage was tried for the next ECO,
which starts from the ECO database. Both databases were first rebuilt with
``make THREADS=4 finish eco`` in a fresh clone at commit 5f2fadd, and their
final DEFs came out with the sha256 of the working build.

Where the wire went
===================

The growth is spread over all layers, and most of it is on M5 to M7, as the
following table shows (signal and clock nets, um).

=====  ==========  ==========  ==========  ===========
Layer  Signed-off  ECO         Gain        Fix (below)
=====  ==========  ==========  ==========  ===========
M2     54,483.7    56,252.3    +1,768.6    55,652.7
M3     141,634.3   151,060.2   +9,425.9    145,331.1
M4     83,131.3    87,210.0    +4,078.7    85,497.9
M5     125,928.1   137,901.0   +11,973.0   129,924.9
M6     81,291.4    90,320.3    +9,029.0    86,180.7
M7     73,765.8    87,234.0    +13,468.2   83,149.6
Total  560,234.6   609,977.9   +49,743.3   585,736.9
=====  ==========  ==========  ==========  ===========

Each net of the ECO DEF was put in one class by its name, its wires and its
pins. The classes are listed in the following table with their routed length
and the half perimeter of their pins (HPWL), in um. The power grid is the same
in both DEFs.

======================  ======  ==========  ===========  ==========
Class                   Nets    Wire gain   HPWL gain    Beyond box
======================  ======  ==========  ===========  ==========
Unchanged               54,255  0           0            n/a
Rerouted, same pins     224     +42.6       0            0
Rerouted, pins changed  1,778   +6,578.8    +5,951.2     213.7
New                     2,033   +48,536.2   +46,867.3    n/a
Removed                 1,104   -5,414.2    -5,481.4     n/a
All                     59,394  +49,743.3   +47,337.1
======================  ======  ==========  ===========  ==========

The wire is 1.103 times the HPWL in the signed-off DEF and 1.099 times in the
ECO DEF, so the growth lies in the places of the pins and not in the way they
were wired. Ten rerouted nets grew by more than 10 um beyond the growth of
their pin boxes, 199.4 um in all. No rerouted net runs past an end of a
macro column, 71 of the 100 worst cross over one on M6 as their pins require,
and no net of either DEF has wires with fewer than two pins. The nets of the
security state (req_data[71:70], their repeaters and the D and QN nets of the
76 state flops, 156 nets found by name in the ECO netlist) hold 4,045 um, 8.1%
of the growth.

Of the new wire, 19.9 mm is on nets driven by the patch's cells, 24.2 mm on
nets of the buffers that the place stage's repair added (12.4 mm behind 135
slew buffers, 11.2 mm behind 333 setup buffers), 4.3 mm on new nets of frozen
drivers and 0.2 mm behind 223 hold buffers.

Cause
=====

The route of the patch is not the cause. The global route left 13 overflow
after the incremental route of 2,841 nets and rerouted nets beside the
congestion, but the 224 frozen nets that lost their wires with their pins
unchanged came back 42.6 um longer in all. Routing again the wires of the
finished ECO database gave the figures in the following table, with the
router's check and the stage timing on extracted wires (ps).

==============================  ============  ===  ========  =======  ========  =======
Route                           Wire um       DRC  Setup SS  Hold SS  Setup FF  Hold FF
==============================  ============  ===  ========  =======  ========  =======
ECO database as built           609,977       0    +27.3     +37.7    +149.4    +10.9
100 worst nets routed again     609,830       0    +27.3     +37.7    +149.4    +10.9
All signal nets routed again    609,277       0    +26.8     +38.3    +148.7    +10.8
Signed-off, all signal nets     560,429       0    +33.0     +38.4    +148.9    +13.5
==============================  ============  ===  ========  =======  ========  =======

A route from scratch of the same placement takes back 0.7 mm, which is all
that the incremental route costs. The growth comes from the place stage of
the patch (flow/eco_place.tcl). Each new cell is put at the mean of the
placed pins on its nets, in one pass, and is not moved again before it is
legalized. A net then weighs as many times as it has pins, so a cell on a
state or key net that reaches all ten ways is drawn toward the middle of those
ways, and the cells placed from it in the next rounds follow. The compare cell
eco_cell_746 of way 7, for example, was placed in the west channel at
(80.2, 148.2) um, across both macro columns of the east pair from its way.
The repair of the stage then started from a worst setup slack of -1,050 ps
and added the buffers above. The place stage ends at an HPWL of 553.8 mm against 507.9 mm before
the patch.

Fix
===

The new cells are moved to the median of the box edges of their nets before
they are legalized, in passes until no cell moves (flow/fill_eco_median.tcl).
That point gives each cell the least HPWL while the others stay, and it counts
each net once. flow/fill_eco_place.tcl is flow/eco_place.tcl with this file
sourced after the first places. The 1.0 patch was placed again with it on the
signed-off database in the clone, and then routed and filled with
flow/eco_route.tcl and flow/eco_finish.tcl as they are. The results of both
place stages are compared in the following table.

==================================  ====================  ====================
Figure                              ECO (1.0)             Fix
==================================  ====================  ====================
HPWL after legalization             552,075 um            527,906 um
Cells moved over 12 rows, most      436, 28.8 um          431, 19.4 um
Worst setup / hold before repair    -1,049.9 / -74.5 ps   -988.2 / -15.4 ps
Buffers added (slew, setup, hold)   135, 333, 223         100, 167, 163
Cells resized                       1,664                 860
HPWL after repair                   553,800 um            530,302 um
Nets routed again after repair      3,791                 3,419
Router markers, first pass / end    429 / 0               476 / 0
Wire after route                    609,977 um            585,737 um
Wire gain on signed-off             +49.7 mm, 8.9%        +25.5 mm, 4.6%
State nets                          4,045 um              2,410 um
Setup SS / FF after fill            +27.3 / +149.4 ps     +29.0 / +150.1 ps
Hold SS / FF after fill             +37.7 / +10.9 ps      +34.2 / +12.3 ps
Router check and wiring faults      0 and 0               0 and 0
Frozen instances kept               98.02%                98.02%
==================================  ====================  ====================

Half of the growth is taken back. The route is clean, setup and FF hold gain,
SS hold falls from +37.7 to +34.2 ps, and the frozen share is the same. The
rest (1,738 new nets, 29.2 mm) was not divided further between the patch's
own fanout and the moves of the legalizer.

The next ECO should run flow/fill_eco_place.tcl as its place stage, with
STAGE_IN the finished ECO database (build/eco/pnr/eco_finish/s2tlb.odb),
ECO_PATCH its own layout patch and ECO_CHAINS_IN the chain table of the ECO
(build/eco/pnr/eco_place/scan_chains.tsv), and the stage checks of
eco_place, which tools/pnr_stage.tcl must then name for the new stage. Its route and finish stages run flow/eco_route.tcl and
flow/eco_finish.tcl unchanged, with ECO_FROZEN_CELLS and ECO_FILL taken from
its own place stage. The route needs no change, because routing the worst
nets or all of them again gains less than 1 mm. flow/fill_eco_reroute.tcl
routes named nets of a routed database again (REROUTE_NETS names a file, or
``signal`` for every signal net) and gave the route figures above.

Commands
========

The comparison and its failing case ran as follows (the case must end with
exit code 1 and a FAIL line)::

  python3 scripts/wire_growth.py build/pnr/final.def build/eco/pnr/final.def \
      --netlist build/eco/pnr/final.v --nets rerouted.tsv
  python3 tests/cases/def_nets_dropped.py build/eco/pnr/final.def no_nets.def
  python3 scripts/wire_growth.py build/pnr/final.def no_nets.def

The second gives ``FAIL wire_growth: no_nets.def has no NETS section``. The
prototype stages and the routes of the table above ran in the clone through
tools/pnr_stage.tcl with PNR_SCRIPT naming a file that runs the stage checks
of eco_place or eco_route and then the flow script, with the environment of
the ECO rules in tools/eco.mk. The stage timing is the router's own, on
extracted wires, and not sign-off's. Every layout stage ran at the 8 threads
that flow/setup.tcl pins, whatever THREADS says.

Not checked
===========

- Sign-off, the equivalence proof, the scan flush and the reset check did not
  run on the prototype database. Its netlist differs from the ECO's only in
  the buffers and sizes that the repair chose.
- The fix was tried with the 1.0 patch on the signed-off database. No layout
  patch of the next ECO exists yet, so its own result is unknown.
- Pins are taken at the centre of the first shape of each LEF pin, and DEF
  port shapes are not rotated by the pin's orientation.
- Clock nets were not routed again in the whole-route rows.
- The bound of an unconstrained median placement of all 2,033 new instances
  (frozen cells held, no legality) is 50.0 mm of HPWL on their nets against
  75.3 mm as placed. It was computed on the DEF and is an estimate only.
