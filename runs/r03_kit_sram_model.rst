======================================
Run r03: ecc run with the kit's SRAM
======================================

The bench run test=ecc was run in the four-state simulator with the kit's
simulation model of fakeram_256x64 in place of the project's, at commit
13e2ae1 (``make bench-kit-sram``). The kit's model ORs each write into the old
word. The run fills one way of set 500, invalidates it with op 3, refills it
with a new data word, invalidates it again and refills it with another key,
so that both the tag and the data macro of that way are written three times.
Registers and macro words start at 0 in this run, because from X the first hit
is already unknown and the merge never shows.

Result
======

The run fails at the first refill, as design review finding R10 predicts. The
first lines of its log are given below.

::

  BENCH FAIL cycle 388: key 000091eead1f4 walked while its entry (filled at 375) must still be cached
  BENCH FAIL cycle 398: hit after the refill: lookup sent 1 walks, expected 0
  BENCH FAIL cycle 690: key 0015659ed2cd2 walked while its entry (filled at 677) must still be cached
  BENCH FAIL cycle 699: hit on the other key: lookup sent 1 walks, expected 0
  BENCH FAIL cycle 1013: refill of one way: ECC_CORRECTED reads 1, expected 0 to 0
  BENCH FAIL 5 errors, run ecc stopped

The merged tag word no longer matches its key, so each refilled entry misses
and is walked again, and the merged code word reads as a corrected error.

The same run passes with the project's overwriting model, which every other
simulation and the sign-off configuration use. The make target passes only
when the run fails with the refill message above, so a change that hid the
difference would show. No layout or timing figure rests on this run.
