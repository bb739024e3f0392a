=========================================
Run r04: placed timing met at 888.8 ps
=========================================

The two path groups left by r02 were moved into the ways, a reset path found
on the way was removed, and the placement stage was given a setup repair after
legalization. Each change was judged at placement, at SS with scan flops,
clock gates, ideal clocks, 5% OCV and 25 ps of setup uncertainty. The last
placement of the series is the one built from the frozen RTL at commit
3e13422.

Series
======

The steps are given in the following table, each at the commit that made it.

====  ========  ==============================================  =======  =======
Step  Commit    Change                                          WNS ps   TNS ps
====  ========  ==============================================  =======  =======
E     1c23270   r02, last step                                  -34.0    -399.5
F     4efd33e   valid-bit clear registered in each way, tree    -69.9    -103.9
                range compare
G     7f55dcb   entry combined and hit-gated in each way, the   -104.6   -149.5
                select an OR
H     2aad2af   reset pin gated by scan_mode alone              -56.9    -113.0
I     8aeec25   setup repair after legalization                 0.0      0.0
J     3e13422   frozen RTL                                      0.0      0.0
====  ========  ==============================================  =======  =======

Causes
======

In F the range compare of the sweep ends inside each way at 484 ps, with
every operand from the way's own flip-flops, and the valid array ORs the
registered way bits. Its worst path was then a one-bit clear wire that
detoured through the south band. In G the way data reaches the verdict
select as words already combined with the stage-one fields and gated by the
way's hit, so the select path (u_select.push_data) went from -41.5 to
+147.2 ps. The block's WNS moved to the detoured clear wire and to a reset
path.

That reset path came from the scan bypass of the reset synchronizer. Synthesis
built the multiplexer with a consensus term of the pin and the second flop
that scan_mode = 0 does not block, so rst_n reached 3,529 synchronously reset
endpoints and mis_link_up in func mode. The gate is now an OA21 of the second
flop, the pin and the inverted scan_mode (H).

The paths left in H were short paths that placement had made three to seven
times longer than their direct distance, through buffers in the empty bands
beside the array, and the placed WNS scattered between -40 and -225 ps from
run to run. A setup repair after legalization brought WNS and TNS to 0 (I).

Result
======

The worst placed path of J, with 67.6 ps to spare, is given below.

::

  Startpoint: u_trackers.g_tracker[2].write_pending$_SDFFE_PP0P_
  Endpoint: u_fill.buffer_tag_word[0]$_DFF_P_
  Corner: ss
                               754.2   data arrival time
                               821.8   data required time

Other figures of J: 50,574 placed cells, 3,678 of them SLVT (7.3%), 7,487 LVT
and 39,409 RVT, utilization 53.0% at the start and 54.2% placed. Hold was
not judged at placement.
