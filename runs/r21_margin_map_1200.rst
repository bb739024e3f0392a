====================================================
Run r21: margin map of the 1.2 layout at 833.3 ps
====================================================

Before the first layout of the 1.2 GHz grade, the routed 1.2 database was
timed by path class under the grade's constraints (GRADE=1200: clk at
833.3 ps, the neighbors' delays of 578, 400 and 356 ps), as run r07 did at
888.8 ps. The map took the parasitics and timing sessions of the last
sign-off run of the 1.2 database, whose layout is that of run r19, and ran
scripts/margin_map.tcl at SS and FF with the grade's constraints; ``make grade-margin-map-1.2`` repeats it, with
a sign-off slack run of its own. The figures below gave the grade's plan its
targets (the specification, section 1.2 GHz grade).

Setup at SS
===========

The classes that fail at 833.3 ps, and the closest ones that pass, are given
in the following table. Every other class keeps more than 25 ps.

======================  ========  ========  ===============================================
Class                   888.8 ps  833.3 ps  Worst path at 833.3 ps
                        (r19)
======================  ========  ========  ===============================================
West input              +13.5     -42.2     vrd_ready to u_queue.head_data[26]
Register to register    +16.2     -39.3     u_trackers.g_tracker[4].state[0] to
                                            u_arbiter.e1_request[64]
Fill tag word           n/a       -14.0     g_tracker[3].write_pending to
                                            u_fill.buffer_tag_word[32]
Register to macro       n/a       -4.9      u_front.g_slot[15].tracker[0] to
                                            g_way[5] data macro addr_in[3]
Fill data word          n/a       +6.0      g_tracker[0].write_pending to
                                            u_fill.buffer_data_word[0]
Macro read E1 to E2     n/a       +8.4      g_way[2] tag macro rd_out[42] to
                                            stored_security_e2[1]
Tracker key compare     n/a       +15.6     u_arbiter.e2_request[3] to
                                            u_trackers.match_e3[7]
======================  ========  ========  ===============================================

The req_data inputs fail too, at -27.0 ps (req_data[40] to
u_front.request_q[40]). Hold at FF holds at every class (+10.7 ps at the
worst), since the period does not enter a hold check.

Diagnosis
=========

The two worst paths are the ones that run r19 named, each about 55 ps worse,
which is the cut of the period. They sit in the cones that the 1.2 patch
changed on a placement that was made for the frozen netlist:

- vrd_ready crosses its port buffer, an OA21, a hold buffer, the written
  edit's AND2 (eco_head_load_stored), an AO32, an AO21 and a second hold
  buffer, 207 ps in all against the 255.3 ps inside budget. The launch
  reference is taken with the late derate (267.0 ps) and the capture at the
  head register with the early one (217.4 ps), which leaves about 50 ps to
  the derates alone.
- the tracker state reaches the E1 request through 21 cells, two of them
  rebuffer stages with fanouts of 29 and 40 that the ECO repair added around
  the frozen cells (787 ps of data path).
- a req_data input carries its port buffer and four hold buffers (188 ps),
  which the hold repair at FF put in against the 0 ps minimum input delay.

Levers
======

The plan took the levers in the order floorplan and placement, SLVT,
scheduled clock skew and sizing. The first lever for all four classes is a
new synthesis and placement of the 1.2 RTL at 833.3 ps, which maps the head
load select and the tracker cone from the RTL instead of from two patches and
a written edit, and repairs every path at the grade's period. Clock skew at
the E1 request register was held back for the tracker class, with the tag
compare classes as its room (+28.6 ps at the worst here), and an earlier
clock at the west input port flip-flops, within the port window, for the
req_data inputs. Run r22 is the first layout.
