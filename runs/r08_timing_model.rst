==============================================
Run r08: timing model against the flat layout
==============================================

The Liberty models of the signed-off database were timed in a top that holds
the block as one cell and passes every port through (tests/s2tlb_model_top.v).
The same ports were timed on the flat final netlist with the SPEF of the same
corner. Both sides ran in OpenSTA, one corner a session, under the hand-off
SDC of func mode for that corner. ``make handoff-validate-signed`` ran it on
the signed-off database, after ``make handoff-signed`` had written the views.
The tables and the report lie in build/handoff/signed/validate.

The files of the database are identified in the following table.

==========================  ================================================================
File                        sha256
==========================  ================================================================
build/pnr/finish/s2tlb.odb  89c3e0033c3c3501105df222125ebf92c823e4b745e49b92e29e1aa5d822cfa6
build/pnr/final.gds         5c01fa53e018fb5dd30f3322270aacf9b6b651f69f7009c223acee8db5b00b92
build/pnr/final.def         bddba8f2e48a2047a38bf6f760b79abfc282e0cb6af4b789c2d4acc7c84143bb
build/pnr/final.v           1a16b3df8f39be4cdc33051b9da407141b11cac70eee02b7cb625be8b9199325
==========================  ================================================================

Results
=======

The worst port slack of each group at SS setup and FF hold is given in the
following table, in ps. The difference is the model's slack minus the flat
slack. The last column of each check is the largest difference of one port in
the group, which can exceed that of the group's worst.

=============  ========  ========  ======  =======  ========  ========  =====  =======
Port group     SS setup  SS setup  Diff    Largest  FF hold   FF hold   Diff   Largest
               flat      model                      flat      model
=============  ========  ========  ======  =======  ========  ========  =====  =======
west inputs    +30.9     +24.1     -6.8    6.8      +31.1     +31.0     -0.1   0.2
west outputs   +70.6     +71.5     +0.9    0.9      +29.4     +29.0     -0.4   3.0
east inputs    +203.5    +198.8    -4.7    5.5      +35.9     +37.4     +1.5   4.9
east outputs   +117.4    +116.9    -0.5    1.3      +50.6     +50.3     -0.3   0.8
north inputs   +272.7    +266.2    -6.6    6.6      +36.4     +36.4     -0.0   0.2
north outputs  +275.5    +275.7    +0.2    0.6      +43.9     +43.7     -0.2   0.2
ring inputs    +1954.6   +1954.2   -0.3    0.4      +21.3     +21.1     -0.1   7.4
ring outputs   +2565.8   +2565.6   -0.3    0.4      +42.2     +42.3     +0.2   0.2
scan inputs    +229.4    +229.3    -0.1    0.2      +27.6     +27.4     -0.2   0.2
scan outputs   +209.2    +209.1    -0.2    0.4      +41.7     +41.8     +0.1   0.3
resets         +492.6    +772.4    +279.8  279.8    untimed   untimed   n/a    n/a
=============  ========  ========  ======  =======  ========  ========  =====  =======

At SS hold and FF setup every group's worst lies within 4.7 ps. Apart from
ring_node[3] and the resets, two ports differ by more than 5 ps in those
checks (vrd_valid with 5.2 ps and fil_data[27] with 5.1 ps at SS hold). The reserved inputs (req_data[71:70], inv_data[95:81]) reach
no register and are untimed on both sides.

Findings
========

Each difference over 5 ps and each change that the comparison forced is
listed below.

1. Constraints of one corner. The first hand-off SDC counted every port delay
   from the mean clk arrival at SS (237.99 ps). At FF that arrival is
   140.69 ps, so the outputs change about 97 ps earlier than the constraint
   assumed. The flat FF hold read -34.5 ps at vrd_valid and -30.0 ps at
   scan_out[0]. The SDC is now written for each mode and corner, each with
   the arrivals of its own corner (clk 237.99, 175.50 and 140.69 ps, ring_clk
   103.85, 75.28 and 59.21 ps at SS, TT and FF).

   ============  ===============  ===============
   Port          FF hold, SS SDC  FF hold, FF SDC
   ============  ===============  ===============
   vrd_valid     -34.5            +29.4
   scan_out[0]   -30.0            +41.7
   ============  ===============  ===============

2. Derates on the model. The model's clock-to-output arcs carry no on-chip
   variation, while its setup and hold arcs already hold the block's. With
   the model cell excluded from the top's 5% derates, the west outputs read
   +92.7 ps of SS setup against +70.6 ps flat. With the derates applied as to
   any cell, they agree within 0.9 ps. The top must therefore derate the
   model, which the integration notes state.

3. Reset bounds. rst_n is bounded by set_max_delay -ignore_clock_latency. The
   model's arc for rst_n includes the clock insertion to the reset
   synchronizer, which the flat bound leaves out, so the model is optimistic
   by about that insertion (279.8 ps at SS, 155.6 ps at FF). A check arc
   cannot carry such a bound. The flat slack (+492.6 ps at SS) is the figure
   that holds, and the integration notes send the reset paths to the flat
   netlist.

4. Input checks at SS. The clk inputs read 5.5 to 6.8 ps less setup slack in
   the model at SS (vrd_ready +24.1 against +30.9 ps), and a few ports differ
   by about 5 ps in hold. At FF the same ports agree within 1.5 ps, except
   east inputs with 4.9 ps. The difference remains without the ports' driving
   cells (5.8 ps at req_valid) and without any derate (5.6 ps), and the
   model's setup table of req_valid at zero slew (-44.15 ps) is 5.8 ps above
   the flat constraint (-49.99 ps). It therefore lies in the check tables that
   the model writer produces, not in the constraints of the top. Its cause was
   not isolated further. The ring_clk inputs, behind a shorter tree, agree
   within 0.4 ps. The model is the stricter side, so a top that closes on the
   model also closes on the flat layout.

5. ring_node hold. ring_node[3] reads 14.6 ps less hold slack in the model at
   SS and 7.4 ps less at FF. Its worst flat path ends on
   u_regs.u_ring_node.ring_out_data[5], and no path reaches a clk register,
   so the crossing exceptions that the model leaves out are not the cause.
   The group's worst slack is not affected (-0.1 ps). This finding is open and
   lies on the stricter side, on a strap that is static in operation.

The hand-off SDC counts from the mean arrival, as the specification's budgets
do. The block's own constraints count from the clock pin of
u_queue.g_entry[9].entry_data[9], whose late arrival at SS is 259.7 ps, so
the flat west inputs read +30.9 ps here and +14.1 ps in the sign-off run r05.

Release databases
=================

The tables above are of the layout of r05. Both release databases, the
rebuilt signed-off one of run r10 and the ECO one of run r11, were validated
again with ``make handoff-validate`` at commit 4a5220c, on the views that
``make handoff`` wrote from them. The signed-off database gave the following
table.

=============  =============  =======  ======  ============  =======  ====
Port group     SS setup flat  model    diff    FF hold flat  model    diff
=============  =============  =======  ======  ============  =======  ====
west inputs    +53.8          +53.7    -0.1    +34.6         +32.2    -2.4
west outputs   +83.4          +83.9    +0.4    +37.4         +36.5    -0.9
east inputs    +190.3         +186.6   -3.7    +43.3         +43.4    +0.1
east outputs   +123.1         +122.5   -0.6    +53.3         +53.0    -0.2
north inputs   +285.3         +279.0   -6.4    +37.4         +37.2    -0.2
north outputs  +265.2         +265.1   -0.2    +46.7         +46.5    -0.2
ring inputs    +1965.1        +1964.9  -0.2    +23.5         +23.2    -0.4
ring outputs   +2564.8        +2564.4  -0.4    +41.1         +41.4    +0.3
scan inputs    +236.3         +236.4   +0.2    +25.8         +25.6    -0.2
scan outputs   +220.6         +220.1   -0.5    +45.3         +45.6    +0.3
resets         +490.6         +767.4   +276.7  untimed       untimed  n/a
=============  =============  =======  ======  ============  =======  ====

The ECO database gave the following table.

=============  =============  =======  ======  ============  =======  ====
Port group     SS setup flat  model    diff    FF hold flat  model    diff
=============  =============  =======  ======  ============  =======  ====
west inputs    +49.2          +49.3    +0.1    +35.6         +35.4    -0.2
west outputs   +82.6          +83.0    +0.4    +37.2         +36.3    -0.9
east inputs    +188.3         +183.7   -4.6    +42.7         +42.9    +0.2
east outputs   +121.0         +120.4   -0.6    +54.3         +54.1    -0.2
north inputs   +285.1         +279.7   -5.4    +39.8         +39.6    -0.2
north outputs  +257.9         +257.6   -0.3    +46.9         +46.7    -0.2
ring inputs    +1965.1        +1964.9  -0.2    +23.5         +23.2    -0.4
ring outputs   +2564.8        +2564.4  -0.4    +41.1         +41.4    +0.3
scan inputs    +235.0         +235.2   +0.2    +29.1         +28.7    -0.4
scan outputs   +221.8         +221.3   -0.5    +45.3         +45.6    +0.3
resets         +490.6         +768.4   +277.8  untimed       untimed  n/a
=============  =============  =======  ======  ============  =======  ====

The differences over 5 ps in the ECO database are of the kinds of findings 3
to 5, and every one lies on the stricter side of the model except the resets.
They are listed below.

- resets, 277.8 ps at SS and 160.1 ps at FF (finding 3)
- clk inputs, 5.2 to 6.4 ps (vrd_ready, fil_data[33], inv_valid), as in
  finding 4
- ring_in_data[20] hold, 14.9 ps at SS and 7.7 ps at FF, the ring input of
  finding 5 in this layout

req_data[71:70] are timed in the model and in the flat layout of the ECO
database alike, since the comparison fails on a port that only one side
times.

The files of the two databases are identified in the following table. Both
are rebuilt by make to the same bytes (run r09 for the signed-off one).

=========  ==========================  ================================================================
Database   File                        sha256
=========  ==========================  ================================================================
signed     build/pnr/finish/s2tlb.odb  1fff1b83ce1b63baeea493b199b92e96f9dea6e66e897a5f1c5911d8966615fd
signed     build/pnr/final.gds         6e8464e1e9d552f758e68f09843cbb4af66764256186280c52f8acaec2812226
signed     build/pnr/final.def         b1dfa7d90f230fc6a149bf617cef21a47a399e47a3b0bafc2acc2632323f2ee3
signed     build/pnr/final.v           6028bf3eda946148767738d4edc2ee4ba8b7cc3fff3912c158fa8a69379189db
ECO        build/eco/pnr/eco_finish/   0eebf348520294e60eb1edb50d3bda1ce1cf7133157f61ed65a780e6da7d8020
           s2tlb.odb
ECO        build/eco/pnr/final.gds     e452ca7dbb11f286dceab0421c29314c4572b3aa36f72aa7f7d12e96a9e73854
ECO        build/eco/pnr/final.def     c2224898cf82e662823846dd3809e5172d69c71b0385f51176fbded411220e97
ECO        build/eco/pnr/final.v       8ae0bb2f79bb1155bc998f5c4ae3f7f2770b6610c0f6fe8b2f7530cfaea2cb57
=========  ==========================  ================================================================

Not run
=======

TT and shift mode were not compared. The top passes the ports straight through, so
the model was not tried against the wires and drivers of the SoC top.
