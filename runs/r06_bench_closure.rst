=================================================
Run r06: bench closure of mutants and branches
=================================================

The mutation run of r05 left three survivors, and its coverage run left two
branches of 281 unreached. The RTL is frozen, so the testbench was given
general cases for each, and the mutation and coverage groups of sign-off were
run again on it (``signoff run signoff/s2tlb.toml -j 6 --only
mutants,coverage``). The design and bench groups passed on the same bench
(``--only design,bench``), and so did every run in the four-state simulator
(``make bench``).

Results
=======

The figures before and after are given in the following table.

======================  ======================  ======================
Figure                  r05                     r06
======================  ======================  ======================
Mutants, all            93.3% (28 of 30)        100% (30 of 30)
Mutants, control        95% (19 of 20)          100% (20 of 20)
Branches                99.3% (279 of 281)      99.6% (280 of 281)
Lines                   100% (664 of 664)       100% (664 of 664)
invalidate run          19,127 cycles           117,927 cycles
ecc run                 8,468 cycles            22,257 cycles
All bench runs          n/a                     3.8 s of processor time
======================  ======================  ======================

The report lines of the new run are given below.

::

  lines pass 100 % (at least 90), 664 of 664 covered
  branches pass 99.644 % (at least 90), 280 of 281 covered; not rtl/s2tlb_front.v:169 (else)
  all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

  0,all,caught,test=invalidate,"rtl/s2tlb_way.v:216: bit 19 of '~(low ^ high)' inverted
      in 'equal[2*node+1] & less[2*node]', in the logic of g_way[3].u_way.in_range"
  24,all,caught,test=invalidate,"rtl/s2tlb_way.v:216: 'equal[2*node+1] & less[2*node]'
      stuck at 0, in the logic of g_way[2].u_way.in_range"
  99,control,caught,test=ecc,rtl/s2tlb_valid_array.v:89:
      u_valid.g_group[14].g_set[5].fill_here stuck at 1

Range compare
=============

Mutant 0 sits in way 3's first-bound compare, at the tree node of bits 19
and 18, and mutant 24 in way 2's last-bound compare, at the node of bits 27
and 26. Either one changes the compare only for a page that equals the bound
in every bit above its node, and mutant 24 only when the lower bit of the node
decides it. The old case placed entries one bit away from the bounds
0x1555_5555 and 0x2aaa_aaaa. A page above the first bound, or below the last
bound, therefore always differed from it first at an odd bit, so the lower
half of a first-level node never decided a compare that held, and no page
equalled a bound. In a copy of the RTL in which plusargs switch one mutant on,
the old bench missed 33 of the 60 lower-half terms of way 2's two compares
stuck at 0, with the node of the padding bits left out.

The new case takes 61 ranges. For every bit d from 0 to 29, one range has a
first bound that ends in 0 and then ones up to bit d and a last bound that
ends in 1 and then zeros, and another range the opposite, so that first - 1,
first + 1, last - 1 and last + 1 differ from their bound first at bit d or at
bit 0. The bits above d alternate. For each range, entries in every way hold
pages first - 1, first, first + 1, last - 1, last and last + 1, in six sets
compared by input page under op 1 and six by output page under op 2. The
lowest invalid way is the victim, so the sets are filled one way at a time.
Each entry's other page is taken from the other end of the range, so that an
op that compares the wrong page is seen too. After each command every entry
is looked up, and the model judges each hit and walk. In the same switched
copy, the new bench catches every node of both compares in ways 0 and 9,
stuck at 0 and with its upper equal bit inverted, and every inverted equal
bit (360 mutants). The only ones left are the node of the two padding bits 31
and 30, whose term is constant.

Valid array
===========

With the fill enable of set 229 stuck at 1, the set ORs the way of every fill
into its group of 16 into its own valid bits, since the group shares one
clock enable. The old case filled one key into every set, removed all with op
0 and wrote new keys into sets 15 and 14 of each group. With the mutant on,
the removed key of set 229 was still walked again as it should be. The
mutant had already marked way 0 valid while other sets of group 14 were
filled, so the key had gone to way 1, and the way made valid later held a
word that no lookup asks for.

Two cases replace it. In the invalidate run, every set takes a fill one
position of the 16 groups at a time, in rising and then falling order, first
with the rest of its set empty after op 0, and then with every other way
valid after op 3 has removed one way (the group's number modulo WAYS) of every
set. Every new key must hit, every remaining entry must hit and every removed
key must walk. In the ecc run, every set holds an entry while a fill into the
first and then the last set of each group carries a valid parity flip. The
other 15 sets of the group are read before the target and must hit with no
error, and only the target may log the parity error and lose its entries. The
target is read last because its parity clear rewrites the stored parity of
the whole group. With the enable stuck at 1 in each of the 256 sets in turn,
the invalidate run caught 255 of them and the ecc run all 256. Set 118
escapes the invalidate run, because the mutant moves that set's entries while
the case fills it.

Branches
========

rtl/s2tlb_fill.v line 128 is the stray fill holder keeping its fill while a
pass error takes the error port. No run had a stray fill meet a pass error.
The ecc run now sends a stray fill at each edge from 2 before to 10 after a
lookup that corrects a word, and the log must hold both errors, either one
first with the overflow bit set. The branch is covered.

rtl/s2tlb_front.v line 169, the arm in which a slot outcome is none of push,
attach, wait and retry, can't be reached. outcome_valid is is_search or
is_replay, and outcome_push is single_hit or is_replay, so an outcome that
is not a push is a search miss. The trackers split every miss into exactly
one of attach, wait and retry (rtl/s2tlb_trackers.v lines 117 to 121), so
retry is high whenever push, attach and wait are low. The RTL is frozen, and
the arm stays uncovered.

Mutants on copies
=================

Each survivor was written into a copy of rtl/ under /tmp, with the mutant
only in the instance that the mutation run named, and the bench was built and
run with Verilator as in tests/README.rst.

::

  verilator --binary --timing -Wno-fatal --top-module s2tlb_tb -o s2tlb_tb \
      --Mdir $COPY/verilator $COPY/rtl/model/fakeram_256x64.v \
      $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      $COPY/rtl/*.v model/s2tlb_ref.sv tb/s2tlb_tb.sv
  $COPY/verilator/s2tlb_tb +test=invalidate +period_ns=0.8888
  $COPY/verilator/s2tlb_tb +test=ecc +period_ns=0.8888

The copies and the run that catches each are given in the following table.
The stray holder was also checked, with a copy in which it drops the fill at
once.

==============================================  ==========  =====
Change in the copy                              Run         Cycle
==============================================  ==========  =====
Mutant 0, way 3, first compare, ~equal[19] in   invalidate  75574
the lower term of the node of bits 19 and 18
Mutant 24, way 2, last compare, lower term of   invalidate  98184
the node of bits 27 and 26 at 0
Mutant 99, fill_here of set 229 at 1            ecc         6933
Mutant 99                                       invalidate  23062
Stray holder that drops its fill at once        ecc         18518
==============================================  ==========  =====

The first failing line of each run is given below, in the order of the table.

::

  BENCH FAIL cycle 75574: tag 795 key 0aaa00002d0f8 accepted 75569: verdict c6c13c2aac0001
      at 75575 is not legal; [walk id 5 sent 74893 filled 74897 matches but may not be
      returned, removed at 75530]
  BENCH FAIL cycle 98184: tag 351 key 15ffffffad0ad accepted 98179: verdict 57c17c13fffffe
      at 98185 is not legal; [walk id 1 sent 97478 filled 97486 matches but may not be
      returned, removed at 98164]
  BENCH FAIL cycle 6933: key 0004807331a08 walked while its entry (filled at 1818) must
      still be cached
  BENCH FAIL cycle 23062: key 0020007a48455 walked while its entry (filled at 19074) must
      still be cached
  BENCH FAIL cycle 18518: stray fill 2 edges after a corrected lookup: ERRLOG reads
      01440a03, expected 01440a13 or 0400001b with overflow

The entry of mutant 0 has page 0x1554_0000, which is first + 1 of the range
0x1553_ffff to 0x2aac_0000, and that of mutant 24 has page 0x2bff_ffff, which
is last - 1 of the range 0x13ff_ffff to 0x2c00_0000. Each was left in the
array by op 1. The ecc run passes on the copies of mutants 0 and 24, and the
invalidate run on the copy of the stray holder. The copies fail in the
four-state simulator as well (tools/bench.sh), where mutant 99 already fails
the workload run with req_ready unknown, because the way that it marks valid
holds an unknown word.

What was not checked
====================

The gate-level simulation of sign-off was not run on the new bench. The
invalidate run is 6.2 times and the ecc run 2.6 times as long as before, so
that check will take longer. The new cases ran with seed 1 only, as sign-off
runs them. The switched copy of the RTL was swept over ways 0 and 9 of the
compares only. The front arm above stays uncovered, and an exclusion in the
sign-off configuration would have to state its reason.
