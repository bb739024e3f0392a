======================================
s2tlb Stage-Two Translation Cache
======================================

-----------------
Release note 1.2
-----------------

.. sectnum::
   :suffix: .


Block
=====

s2tlb is the stage-two translation and permission cache of one I/O
interconnect: 10 ways of 256 sets in 20 SRAM macros, one lookup per cycle at
1.125 GHz, hit verdicts in 5 cycles, up to 8 walks outstanding, selective
invalidation and a register ring, with security-state separation since
release 1.0 and the stray-fill rule since release 1.1. Release 1.2 is a
functional ECO on the 1.1 database. It bounds the wait of a request for a walk
tracker (design review, finding E14), counts every stray fill that the block
cannot log in ERRLOG's overflow bit (finding E10), keeps vrd_data unchanged
across a core reset while vrd_valid is low (finding E20), and places islands
of spare cells for later metal-only fixes. The specification is doc/spec.rst (sections
Wait for a tracker, Error handling and Release 1.2), and the ports, registers
and integration rules are in doc/interface.rst and doc/integration.rst.

What changed
============

The changes against release 1.1 are listed in the following table.

================================  ==========================================
Item                              Release 1.2
================================  ==========================================
Wait for a tracker                in order of waiting, at most 16 tracker
                                  releases, and at most
                                  3R(L + 4) + 2L + 886 cycles at the ports
                                  for a walker of N walks and latency L
                                  (R = ceil(8 / N))
req_ready                         also low while a reserved retry pass
                                  waits for its slot, which happens only
                                  while requests wait for trackers
Stray fill that finds the holder  counted in ERRLOG overflow with the next
full                              logged event
vrd_data in a core reset          holds the last verdict while vrd_valid is
                                  low; earlier releases could load a verdict
                                  pushed at the reset's first edge
ID register                       version 4 (0x5332_040A)
Logic                             1,312 cells added, of them 127 flip-flops,
                                  515 removed, no 1.1 cell moved (runs r17
                                  and r19)
Spare cells                       14 islands, 36 flip-flops and 218 gates
                                  with 60 tie cells (doc/spare_islands.rst)
Masks                             base layers (active, poly, contacts, M1)
                                  and M2 to M7; M8 and M9 unchanged
Timing views                      written again (views/1.2/), because the
                                  request slot and error log paths changed
================================  ==========================================

A walker sees no change in function. Clients see the same ports and order
rules. Under sustained misses a request that waits for a tracker is now served
in order, and while a reserved retry pass waits for its slot req_ready is low,
so the lookup rate falls a little during such bursts. An all-hit stream still
gets one lookup per cycle with a hit latency of 5 cycles. Software that reads
ERRLOG sees overflow set in cases where release 1.1 left it clear. A client
that samples vrd_data only with vrd_valid, as the interface asks, sees no
change from the verdict head's fix.

What did not change
===================

The following are those of release 1.1: the ports and their timing budgets,
the outline, the pins and their order (doc/pin_order.rst), the macros and
their places, the power grid, the scan chains' ports, the register map other
than ID, the pipeline, the hit latency, the slot arbiter and the credit round
robin. The timing models differ from the flat layout as in release 1.1, with
two more ports over 5 ps on the model's stricter side (vrd_ready 6.6 ps and
inv_valid 6.4 ps at SS setup), and the resets must be timed flat (run r19).

Spare cells
===========

Each island holds scan flip-flops and the gates that the patches of releases
1.0 and 1.1 used most. Their inputs are tied low, their outputs are open, and
the spare flip-flops are clocked from the nearest leaf of clk and are on no
scan chain. The islands and their cells are listed in doc/spare_islands.rst.
The 1.2 fix itself needed 127 flip-flops and about 1,180 gates, far beyond
the islands, so it could not have been made in metal alone. The verdict
head's part alone is two AND2 gates, and the front-end island holds two
AND2x2 cells; whether the wire from that island to the verdict head would
have met timing was not checked. The islands are
sized for fixes of the size of release 1.1 (223 gates, no flip-flop).

Databases
=========

Four databases are built by make from this checkout, each from the one
before. The following table lists them.

==============  =====================================  ==========================
Database        Content                                Built by
==============  =====================================  ==========================
signed-off      the frozen RTL, without security       ``make``, into build/pnr
                state
1.0             the signed-off database with the       ``make eco``, into
                security-state patch of eco/            build/eco/pnr
1.1             the 1.0 database with the stray-fill   ``make fill-eco``, into
                patch of eco/fill/                      build/fill_eco/pnr
1.2             the 1.1 database with the              ``make bound-eco``, into
                bounded-wait patch of eco/bound/        build/bound_eco/pnr
==============  =====================================  ==========================

The 1.2 database is the one to integrate. ``make handoff-bound-eco`` writes
its views into build/handoff/bound_eco: GDS, DEF, netlist, LEF abstract,
Liberty and SPEF of each corner (SS, TT, FF) and a stand-alone SDC of each
mode and corner. Its small views are committed under views/1.2/, and sign-off
of 1.2 proves them equal to the ones just built.

Open items
==========

The items below are open, and each is listed in the README with its run.

- The signed-off, 1.0 and 1.1 databases keep findings E10, E14 and E20, and
  the signed-off and 1.0 databases finding E7.
- A tracker whose miss leaves at the edge at which a command marks it stale
  walks stale and spends a walk (finding E11), as the specification states.
- The timing models differ from the flat layout by more than 5 ps at the
  ports listed in run r19, on the model's stricter side, and the resets must
  be timed flat.
- The block's worst setup path at SS, +13.5 ps, runs from vrd_ready into the
  verdict head (run r19).
- One mutant of the 1.2 RTL survives the bench. It changes a queued slot's
  release only in a state that no input reaches, so no test can catch it,
  and no proof of that was completed (run r20).
