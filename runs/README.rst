====
Runs
====

Each run that decided something has a record in this folder. The following
table lists them, with the stage each reached and its main figures at the
slow corner. Hold is the worst hold slack over the SS and FF corners.

=====  ========  ===============  ======  =======  =======  ========  ===  ======  ========
Run    Commit    Stage            WNS ps  TNS ps   Hold ps  Overflow  DRC  Cells   Area um2
=====  ========  ===============  ======  =======  =======  ========  ===  ======  ========
r01    89ce2da   synthesis        -21     n/a      n/a      n/a       n/a  42,521  6,612
r02    1c23270   global place     -34.0   -399.5   n/a      0         n/a  48,098  n/a
r03    13e2ae1   bench            n/a     n/a      n/a      n/a       n/a  n/a     n/a
r04    3e13422   global place     0.0     0.0      n/a      0         n/a  50,574  8,339
r05a   n/a       sign-off         +24     0        +10.6    0         0    n/a     n/a
r05b   3e13422   sign-off         +14.1   0        +13.0    0         0    55,638  8,612
r06    b9121c3   bench            n/a     n/a      n/a      n/a       n/a  n/a     n/a
r07    c94674e   margin map       +35.2   0        +12.9    n/a       n/a  n/a     n/a
r08    c6a6aee   timing model     n/a     n/a      n/a      n/a       n/a  n/a     n/a
r09    77b9a1e   rebuild          n/a     n/a      n/a      n/a       n/a  55,775  n/a
r10    77b9a1e   sign-off         +35.2   0        +12.9    0         0    55,775  8,619
r11    8327006   ECO sign-off     +29.3   0        +10.8    0         0    56,704  8,721
r12    4aee79b   release          +29.3   0        +10.8    0         0    56,704  8,721
r13    5f2fadd   ECO wire length  n/a     n/a      n/a      n/a       0    56,704  n/a
r14    d030664   seed regression  n/a     n/a      n/a      n/a       n/a  n/a     n/a
r15    5424953   1.1 sign-off     +29.9   0        +10.8    0         0    56,944  8,744
r16    ff2cbd6   1.1 release      +29.9   0        +10.8    0         0    56,944  8,744
r17    9c7dfdb   1.2 sign-off     +18.4   0        +10.7    0         0    58,385  8,922
r18    e6704a5   seed regression  n/a     n/a      n/a      n/a       n/a  n/a     n/a
r19    735939e   1.2 release      +13.5   0        +10.7    0         0    58,342  8,919
r20    a1baf2c   1.2 bench        +13.5   0        +10.7    0         0    58,342  8,919
r21    645bd3e   grade map        -42.2   n/a      +10.7    n/a       n/a  58,342  n/a
r22    dfdfd83   grade route      +10.2   0        +10.0    0         n/a  55,642  8,926
r23    b1b74fc   grade sign-off   +10.2   0        +10.0    0         0    55,642  8,740
r24    3b637cb   proof and CI     n/a     n/a      n/a      n/a       n/a  n/a     n/a
r25    d5847d8   CI and release   +10.2   0        +10.0    0         0    55,642  8,740
r26    84d7696   1.3 release      +10.2   0        +10.0    0         0    55,642  8,740
r27    84d7696   power breakdown  +13.5   0        +10.7    n/a       0    58,342  8,918
r28    9001655   lp route         +19.7   0        +9.5     0         n/a  55,656  n/a
r29    06a7341   1.4 release      +21.1   0        +9.2     0         0    54,350  8,638
r30    8eb46c1   1.4 release      +13.9   0        +8.7     0         0    54,101  8,587
r31    b579f74   survivor 11      n/a     n/a      n/a      n/a       n/a  n/a     n/a
=====  ========  ===============  ======  =======  =======  ========  ===  ======  ========

Figures of r01 are for WAYS = 10 (the WNS is synthesis's own layout
estimate) and the area is standard cells before the scan swap. The area of
r04 and r05b is standard cells and taps, without filler and decap. r05a is
the first run of r05, whose commit and report were not kept. The DRC count is
sign-off's count of judged violations, which leaves out the markers that stock
blocks have too.

r06 to r09 decided the closure of the signed-off database, r10 signed off the
database that the ECO starts from, r11 is the ECO and r12 the release runs of
both. The r12 row gives the ECO database, whose release run was at 4aee79b;
the signed-off database's release run at 7bf29ae gave the figures of r10. The
area of r10 to r12 is the sign-off's cell area.

r13 found where the wire of the 1.0 ECO went, r14 ran the bench over 200
seeds on the three RTL versions, r15 is the stray-fill ECO of release 1.1 and
r16 its release run, with the rebuild of the two earlier databases and the
validation of the 1.1 timing models. r17 is the bounded-wait ECO of release
1.2, whose sign-off failed on the bench (finding E20), r18 the seed runs
of the 1.2 RTL, and r19 the verdict head's fix with the 1.2 sign-off and
release runs, the 1.2 timing model validation and the rebuild of the earlier
databases. r20 closed the 1.2 bench (new cases for two surviving mutants and
a directed case of finding E20), proved the 1.2 layout netlist equal to the
1.2 RTL, and signed off the unchanged 1.2 layout again with the final bench. r21 timed
the 1.2 layout under the 1.2 GHz grade's constraints, r22 made the grade's
first layouts, whose figures are sign-off's slack check, and r23 is the
grade's sign-off, its release run and the rebuild of the earlier databases.
r24 proved survivor 109 equivalent and timed CI with the grade's stages. r25
shortened CI and repeated the grade's release run at the final flow. r26 signed off
the grade and the 1.2 database with the locked bench's longer ecc watchdog and
made the release run of all five databases. r27 broke down the
workload power, the hold buffers and the clock gates of the 1.2 database and
the grade for the next release (its figures of the table are the 1.2
database's). r28 measured the power layer's macro edges, timed every new
gate's enable, and made the low-power layout's first routed database, whose
figures are sign-off's slack check and whose workload power is 119.0 mW.
r29 added hold and size recovery, signed the low-power layout off with its
release run from a clean checkout, rebuilt the five earlier databases to
their recorded bytes, and broke the power down against 1.2, the all-hit
window included. r30 laid the low-power layout out again from the RTL with
the cache-enable fix and the power layer's checks on the rising edge, and
signed it off. r31 added the lockstep test of survivor 11 and brought CI to
18 min 14 s. The area of r22
is cells and taps as the utilization script counts them.

``signoff.csv`` holds the main figures of the last full sign-off run of each
configuration (s2tlb, s2tlb_eco, s2tlb_fill_eco, s2tlb_bound_eco,
s2tlb_1200 and s2tlb_lp). It is written by ``signoff run ...
--record`` and compared by the sign-off's record check on every later run.
