======================================
s2tlb Stage-Two Translation Cache
======================================

-----------------
Release note 1.0
-----------------

.. sectnum::
   :suffix: .


Block
=====

s2tlb is the stage-two translation and permission cache of one I/O
interconnect: 10 ways of 256 sets in 20 SRAM macros, one lookup per cycle at
1.125 GHz, hit verdicts in 5 cycles, up to 8 walks outstanding, selective
invalidation and a register ring. Release 1.0 is the block with security-state
separation, made as an ECO on the signed-off database. The specification is
doc/spec.rst and the ports, registers and integration rules are in
doc/interface.rst.

Databases
=========

Two databases are released, both built by make from this checkout. The
release runs built them at commits 7bf29ae and 4aee79b, and the later commits
change documents and move the rule of make equivalence into tools/. The
following table lists them.

==============  =====================================  ==========================
Database        Content                                Built by
==============  =====================================  ==========================
signed-off      the frozen RTL (rtl/, freeze commit    ``make``, into build/pnr
                3e13422), without security state
ECO             the signed-off database with the       ``make eco``, into
                security-state patch of eco/            build/eco/pnr
==============  =====================================  ==========================

The ECO database is the one to integrate. The signed-off database is kept
because the ECO starts from it, and because make must rebuild it to the same
bytes (run r09). Its ID register reads version 1 and that of the ECO database
version 2.

Both passed sign-off against the locked limits in the release runs of
runs/r12_release.rst: SIGNOFF PASS for signoff/s2tlb.toml (commit 7bf29ae) and
for signoff/s2tlb_eco.toml (commit 4aee79b), with the project's own checks
passing on the same layouts.

Hand-off views
==============

``make handoff`` writes the views of both databases, into build/handoff/signed
and build/handoff/eco: GDS, DEF, netlist, LEF abstract, Liberty and SPEF of
each corner (SS, TT, FF) and a stand-alone SDC of each mode (func, shift) and
corner. The small views of the ECO database (LEF, Liberty, SDC and the pin
order) are committed under views/, and its sign-off proves them equal to the
ones just built. The pin order is also in doc/pin_order.rst, and the ring
register map in doc/interface.rst, section Register map. doc/integration.rst
gives the rules for the SoC top, among them how to drive req_data[71:70].

Open items
==========

The items below are open, and each is listed in the README with its run.

- A stray fill sent at the edge of its tracker's miss is taken as the walk's
  result (design review finding E7). It needs a walker that breaks the link
  rules, and it is not fixed.
- The timing models differ from the flat layout by more than 5 ps on the
  resets and a few inputs, always on the stricter side except the resets,
  which must be timed flat.
- The west strip keeps an empty area below the request and verdict pins.
