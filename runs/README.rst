====
Runs
====

Each run that decided something has a record in this folder. The following
table lists them, with the stage each reached and its main figures at the
slow corner.

====  ========  ===============  ======  =======  ====  ========  ===  ======  ========
Run   Commit    Stage            WNS ps  TNS ps   Hold  Overflow  DRC  Cells   Area um2
====  ========  ===============  ======  =======  ====  ========  ===  ======  ========
r01   89ce2da   synthesis        -21     n/a      n/a   n/a       n/a  42,521  6,612
r02   1c23270   global place     -34.0   -399.5   n/a   0         n/a  48,098  n/a
====  ========  ===============  ======  =======  ====  ========  ===  ======  ========

Figures of r01 are for WAYS = 10 (the WNS is synthesis's own layout
estimate) and the area is standard cells before the scan swap.
