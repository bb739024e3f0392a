======================================
s2tlb Stage-Two Translation Cache
======================================

-----------------
Release note 1.1
-----------------

.. sectnum::
   :suffix: .


Block
=====

s2tlb is the stage-two translation and permission cache of one I/O
interconnect: 10 ways of 256 sets in 20 SRAM macros, one lookup per cycle at
1.125 GHz, hit verdicts in 5 cycles, up to 8 walks outstanding, selective
invalidation and a register ring, with security-state separation since
release 1.0. Release 1.1 is a functional ECO on the 1.0 database. It drops a
fill that the walker sends for an id at the edge at which the block sends that
id's miss, which release 1.0 took as the walk's result (design review,
finding E7). The specification is doc/spec.rst, with the rule in section
Fills, and the ports, registers and integration rules are in
doc/interface.rst and doc/integration.rst.

What changed
============

The changes against release 1.0 are listed in the following table.

================================  ==========================================
Item                              Release 1.1
================================  ==========================================
Fill at the edge that sends its   stray: dropped, never written, logged as
tracker's miss                    error kind 5 with its id
ID register                       version 3 (0x5332_030A)
Logic                             223 cells added, 70 removed, no register
                                  added, no 1.0 cell moved (run r15)
Masks                             base layers (active, poly, contacts, M1)
                                  and M2 to M7, since the 1.0 layout has no
                                  spare cells; M8 and M9 unchanged
Timing views                      written again (views/1.1/), because the
                                  fill and miss paths changed inside
================================  ==========================================

A walker that follows the link rules sends a fill only after it has taken the
miss, so it sees no change in function. A walker that sends a fill at the
miss edge now gets error kind 5 in ERRLOG where release 1.0 answered the
waiting requests with that fill.

What did not change
===================

The following are those of release 1.0: the ports and their timing budgets,
the outline, the pins and their order (doc/pin_order.rst), the macros and
their places, the power grid, the scan chains, the register map other than
ID, the pipeline, the hit latency and the lookup rate. The differences of the
timing models from the flat layout are those of release 1.0 (run r08, and the
same findings for the 1.1 views in run r16): the resets must be timed flat,
and a few inputs differ by up to 14.9 ps, the model being stricter.

Databases
=========

Three databases are built by make from this checkout. The following table
lists them.

==============  =====================================  ==========================
Database        Content                                Built by
==============  =====================================  ==========================
signed-off      the frozen RTL, without security       ``make``, into build/pnr
                state
1.0             the signed-off database with the       ``make eco``, into
                security-state patch of eco/            build/eco/pnr
1.1             the 1.0 database with the stray-fill   ``make fill-eco``, into
                patch of eco/fill/                      build/fill_eco/pnr
==============  =====================================  ==========================

The 1.1 database is the one to integrate. The other two are kept because the
ECOs start from them, and they rebuild to the bytes of runs r09 and r08 at the
release commit (run r16). ``make handoff-fill-eco`` writes the views of the
1.1 database into build/handoff/fill_eco: GDS, DEF, netlist, LEF abstract,
Liberty and SPEF of each corner (SS, TT, FF) and a stand-alone SDC of each
mode and corner. Its small views are committed under views/1.1/, and sign-off
of 1.1 proves them equal to the ones just built.

Open items
==========

The items below are open, and each is listed in the README with its run.

- Two stray fills on successive edges log only the first, without overflow
  (finding E10), in every release.
- A request that waits for a tracker has no bound on its wait while misses
  keep every tracker busy (finding E14, run r14), in every release.
- A tracker whose miss leaves at the edge at which a command marks it stale
  walks stale and spends a walk (finding E11), as the specification states.
- The signed-off and 1.0 databases keep finding E7.
- The timing models differ from the flat layout as in release 1.0.
