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

Not run
=======

The ECO database has not been built, so its views were not compared. TT and
shift mode were not compared. The top passes the ports straight through, so
the model was not tried against the wires and drivers of the SoC top.
