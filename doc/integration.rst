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

The views are built from the repository by make into build/handoff and are
not committed, apart from the pin order document, which make handoff writes
from the final DEF. They are listed in the following table.

===============  ==========================================  ==================
View             Content                                     Written by
===============  ==========================================  ==================
GDS              final layout with the kit's cells and the   make finish
                 SRAM macros as instances
DEF              final placement and wiring                  make finish
Netlist          final Verilog netlist, scan stitched        make finish
SPEF             parasitics extracted from the final layout  make handoff
LEF              abstract with pins and obstructions         make handoff
Liberty          timing model, one file for each corner      make handoff
SDC              the constraints of each mode, copied from   make handoff
                 constraints/
Pin order        pins by edge, in order along the edge       make handoff
Register map     the ring registers                          the interface
                                                             specification
===============  ==========================================  ==================

Each Liberty view is written in a session that holds only its own corner, from
an SDC without the ports' driving cells, because a session with several
corners gives the fast view the slow clock-to-output, which hides hold misses
at the top.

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

Scan uses eight chains, scan_in[i] to scan_out[i], on the south edge. Seven
run on clk and one on ring_clk, and no chain mixes clocks. The chains invert,
because the ASAP7 scan flip-flop has only an inverted output, and the chain
table written at placement gives each chain's length and the parity of its
inversions. Shift runs at 10 ns on both clocks with scan_mode and scan_en held
at 1. In func mode both are held at 0.
