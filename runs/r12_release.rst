====================================
Run r12: release runs of 1.0
====================================

Both configurations were judged with ``signoff run --release`` from fresh
clones with empty build folders, each clone beside the lock so that the lock
check ran. Each run was started by make, which built its database from the
checkout, ran the sign-off with ``SIGNOFF_FLAGS=--release`` and then the
project's own checks. The builds used 8 threads, and the signed-off database
came out with the sha256 of run r09.

Signed-off database
===================

``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` ran at commit 7bf29ae and
ended as follows.

::

  PASS  lock         2 of 2 items passed
  PASS  record       17 of 17 items passed
  PASS  mutants      all 100 % (at least 85), 30 of 30 caught; control 20 of 20
  PASS  coverage     lines 661 of 661, branches 279 of 279 (the outcome_retry arm excluded)
  SIGNOFF PASS s2tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed passed: floorplan and scan check, scan flush,
four-state reset on the RTL and final netlist, clock report (clk SS mean
251.3 ps, skew 31.3 ps), SLVT 5.1%, utilization 55.1% and the longest chain
of 1,413 flops. Every figure equals that of r10.

ECO database
============

``make THREADS=8 eco-signoff SIGNOFF_FLAGS=--release`` ran at commit 4aee79b
and ended as follows. The first attempt of this run was void, because an
earlier make call in the same clone folder was still running and both wrote
the same build; it was run again alone in a new clone.

::

  PASS  lock         0 of 1 locked files are missing or changed
  PASS  record       recorded figures within their bounds
  PASS  frozen       ports, pins, pin_order, outline: 0 changes
  PASS  goals        frozen_instances_moved_or_removed_pct 1.9787 (at most 3)
  PASS  rebuilt      views/ equal to build/handoff/eco
  PASS  equiv        10139 of 10139 registers' next states proved equal to the synthesised netlist
  PASS  mutants      all 100 % (at least 85), 30 of 30 caught; control 20 of 20
  PASS  coverage     lines 673 of 673, branches 281 of 281 (the outcome_retry arm excluded)
  SIGNOFF PASS s2tlb_eco: 31 passed; not applicable: antenna, levels, faults

The own checks that followed passed: scan flush of the 8 ECO chains, the
four-state reset on the revised RTL and the ECO netlist, the clock report
(clk SS mean 252.5 ps, skew 31.8 ps), the frozen share (98.02%), the equivalence checker's proof of the
ECO netlist against the revised RTL (equivalent), the failing case of the
revision's bench, SLVT 5.8% and the longest chain of 1,444 flops. The ECO
database had the sha256 of run r08 (DEF c2224898..., GDS e452ca7d...). With
the hits-beside-fills case the mutant that survived in r11 is caught.

What was not run
================

The release runs judged only what the configurations name, as r10 and r11 list
under their notes: the SRAM's typical view, DRC on 90 of 450 windows, LVS
without devices, and no antenna rules in the kit.
