======================================
s2tlb Stage-Two Translation Cache
======================================

-----------------
Integration notes
-----------------

.. sectnum::
   :suffix: .


Block
=====

The s2tlb block is delivered as one flat hardened level in ASAP7, with its 20
SRAM macros (WAYS = 10) inside it. The SoC places two instances, one for each
I/O interconnect. They are identical apart from the ring node number, which is
tied on the ring_node strap. Function, pipeline and registers are given in the
specification, and ports, messages and the rules that bind the blocks around
it in the interface specification, section Integration rules.

Hand-off views
==============

The block is handed off as two databases, the signed-off layout and the
layout after the security-state ECO. ``make handoff`` builds the views of both,
each into its own folder, build/handoff/signed and build/handoff/eco, and
``make handoff-signed`` or ``make handoff-eco`` builds one. The views of one
database are listed in the following table.

===============  ==========================================  =====================
View             Content                                     File
===============  ==========================================  =====================
GDS              final layout with the kit's cells and the   s2tlb.gds
                 SRAM macros as instances
DEF              final placement and wiring                  s2tlb.def
Netlist          final Verilog netlist, scan stitched        s2tlb.v
LEF              abstract with pins and obstructions         s2tlb.lef
Liberty          timing model, one file for each corner      s2tlb_CORNER.lib
SPEF             parasitics extracted from the final         s2tlb_CORNER.spef
                 layout, one file for each corner
SDC              stand-alone constraints, one file for       s2tlb_MODE_CORNER.sdc
                 each mode (func, shift) and corner
===============  ==========================================  =====================

Two documents in doc/ complete the views. The pin order document
(doc/pin_order.rst) lists the pins by edge, in order along each edge, and is
written by ``make handoff`` from the signed-off DEF. The ECO keeps every pin,
and the view check holds the ECO's DEF to the signed-off one. The ring
register map, with the address, access, reset value and fields of each
register, is given in the interface specification, section Register map.

Each Liberty view is written in a session that holds only its own corner, from
an SDC without the ports' driving cells, because a session with several
corners gives the fast view the slow clock-to-output, which hides hold misses
at the top. The model's clock-to-output arcs carry no on-chip variation, so
the top must apply the 5% derates to the model as it does to its own cells.
The model cannot carry the bound on rst_n and ring_rst_n, which ignores clock
latency, so the reset paths must be judged on the flat netlist.

The SDC views source no script. Each port delay is a number against the clock
edge at the block's clock port, namely the port budget plus the mean arrival
of the port's clock at the block's registers. That arrival is measured on the
database at the corner of the file and named in its banner. It moves with the
corner, so the SDC of each corner must be used with the views of the same
corner. The block's own constraints in constraints/ count the budgets from
one register's clock pin instead, and judge a port up to about 20 ps more
strictly than the hand-off SDC.

Security state
==============

The ECO database takes the requester's security state on req_data[71:70]. The
top must drive those bits from each client with the state of the request, and
a client with one state ties them to 0. A client built for the signed-off
database, which left the bits free, must be changed, because free bits split
one page into up to four entries and walks. The walker must answer every miss
with one fill of its id and merge no walks of one page, and its result for a
page cannot depend on the state, which the link does not carry (interface
specification, Integration rules 8 and 9).

A block built before the ECO, the signed-off database, reads req_data[71:70]
as reserved. It leaves the pins unconnected, ignores the state, and lets one
entry serve every state, so a request of one state can hit an entry that a
walk of another state wrote. Its ID register reads version 1 (0x5332_010A),
and the ECO database reads version 2 (0x5332_020A), so that software can tell
the two apart. In the signed-off views the two pins have no timing arcs. The
ECO database times them with the west budget, so the top must be timed again
with the views of the ECO database, which are committed under views/.

Release 1.1
===========

The release 1.1 database is the ECO database with the stray-fill fix, and it
replaces the ECO database of release 1.0 in the SoC. Its ports, pins, pin
order, outline and macros are those of release 1.0, and its ID register reads
version 3 (0x5332_030A). A fill that the walker sends for an id at the edge
at which the block sends that id's miss is stray in release 1.1 and is logged
as error kind 5, where release 1.0 took it as the walk's result. A walker that
follows the link rules sends a fill only after it has taken the miss, so it
sees no change. The timing views of release 1.1 are committed under
views/1.1/, and the top must be timed again with them, because the fill and
miss paths inside the block changed.

Release 1.2
===========

The release 1.2 database is the 1.1 database with the bounded wait for a
tracker, the lost stray fill rule and the spare islands, and it replaces the
1.1 database in the SoC. Its ports, pins, pin order, outline and macros are
those of release 1.1, and its ID register reads version 4 (0x5332_040A). A
request that waits for a tracker is served in order and waits for at most 16
tracker releases. For a walker that keeps N walks and credits outstanding and
answers every miss within L cycles, the miss of a request's key leaves, or
its verdict is offered, within 3R(L + 4) + 2L + 886 cycles of acceptance, with
R = ceil(8 / N). The walker's latency is therefore part of the bound that the
SoC can rely on. While a reserved retry pass waits for its slot, req_ready is
low. ERRLOG sets overflow also for a stray fill that the block could not hold
for the log. Across a core reset vrd_data now holds the last verdict while
vrd_valid is low, which earlier releases broke when a verdict entered the
empty queue at the reset's first edge. The timing views of release 1.2 are
committed under views/1.2/,
and the top must be timed again with them.

The spare islands are listed in doc/spare_islands.rst with their places and
cells. Their inputs are tied low and their outputs are open, the spare
flip-flops are clocked from clk and are on no scan chain, and they count in
the block's cell, power and drop figures. A later metal-only fix uses them by
routing to their pins in M2 to M7.

1.2 GHz grade
=============

The 1.2 GHz grade (release 1.3) is the release 1.2 function at a clk period
of 833.3 ps, for the faster bin of the SoC. It takes the place of the 1.2
block at the SoC top: its outline, ports, pins, pin order and supply straps
are those of release 1.2, and its ID register reads version 4 as in 1.2. Its
cells and macros are placed anew, so its timing views (views/1.3/) differ
from those of 1.2 and the top must be timed with them. The neighbors keep
their delays in ps (578 ps west, 400 ps east, 356 ps north), so the top's
port budgets are the same numbers against the shorter period. ring_clk stays
at 200 MHz and scan shift at 100 MHz. ``make grade`` builds its database
into build/grade_1200/pnr and ``make handoff-grade_1200`` its views into
build/handoff/grade_1200. Each macro is taken at 3.2 mW for the grade's IR
drop, 64 mW for the 20 macros. Its spare islands are listed in
doc/spare_islands_1200.rst.

Low-power layout
================

The low-power layout (release 1.4) is the release 1.2 function at 1.125 GHz
with a clock gate in front of every SRAM macro and gated pipeline registers.
It takes the place of the 1.2 block at the SoC top: its outline, ports, pins,
pin order, supply straps, clocks and port budgets are those of release 1.2,
and its ID register reads version 4 as in 1.2. Its cells and macros are
placed anew, so its timing views (views/1.4/) differ from those of 1.2 and
the top must be timed with them. ``make lp`` builds its database into
build/lp/pnr and ``make handoff-lp`` its views into build/handoff/lp. Its
spare islands are listed in doc/spare_islands_lp.rst.

The block's workload power is 118.8 mW against 138.1 mW for 1.2, in the
1.2 bench's workload run at TT. The saving comes from cycles without a
lookup, sweep, retry or fill write, on which the macros get no clock edge, so
it depends on the SoC's traffic: in a stream of lookups on every cycle the
macros draw as in 1.2. The release note gives the saving per idle macro
cycle. In shift mode scan_en opens every gate, so test power is that of 1.2.

Outline, pins and power
=======================

The outline is a rectangle of about 2:1 with its long edges west and east. Its
die and core sizes, fixed at RTL freeze, are given in the specification,
section RTL freeze, and the pins by edge in section Pins and in the pin order
document. The request and verdict pins
stand in a window beside the middle of the SRAM array on the west edge, which
the client caches' routes should reach without crossing the block.

The block's supply pins are its M9 straps (VDD and VSS). Signals use M2 to M7,
and M8 and M9 carry power. The top must join every M9 strap. The static IR
drop limit of 3% per rail is shared between the levels, because their drops
add. The block's own drop, measured with its straps fed at their ends, is
given in the README. The rest of the 3% is the top's share.

Clocks and timing
=================

clk and ring_clk enter on the west and south edges. Each drives its own tree
inside the block, and the SRAM clock pins hang on the register tree. The
block's clock insertion delay at each corner is measured by make clock-report
and given in the README. The top must deliver each clock with that insertion
taken into account, so that the block's port flip-flops see the mean arrival
that the port budgets count from.

The port budgets, counted from the mean clock arrival at the block's
registers, are given in the following table. The budget is the share of the
period taken outside the block, on the way in and on the way out alike.

=====================  ===========  ========  =========
Ports                  Clock        Share     Outside
=====================  ===========  ========  =========
req_*, vrd_* (west)    clk          65%       578 ps
mis_*, fil_* (east)    clk          45%       400 ps
inv_* (north)          clk          40%       356 ps
ring_* (south)         ring_clk     45%       2.25 ns
scan_* (south)         clk, ring    45%       of the chain's clock
=====================  ===========  ========  =========

Every port is timed with a BUFx2_ASAP7_75t_L driver and a 4 fF load. Each
output comes from a flip-flop through one buffer, and each input reaches one
flip-flop, so the block's side of a port path changes little with the top.

Reset and test
==============

Each reset is asserted asynchronously at its pin, and the logic of its domain
takes it at the second rising edge of its clock (specification, section
Resets). The clients and the command source must be reset with rst_n.
Several of the block's assertions have no reset term, so a simulation that
starts in two states from random values must hold them off until the third
rising edge of clk after rst_n is asserted.

Scan uses eight chains, scan_in[i] to scan_out[i], on the south edge. Seven
run on clk and one on ring_clk, and no chain mixes clocks. The chains invert,
because the ASAP7 scan flip-flop has only an inverted output, and the chain
table written at placement gives each chain's length and the parity of its
inversions. Shift runs at 10 ns on both clocks with scan_mode and scan_en held
at 1. In func mode both are held at 0.
