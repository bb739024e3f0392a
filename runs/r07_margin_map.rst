==================================================
Run r07: margin map of the signed-off layout
==================================================

.. sectnum::
   :suffix: .

The signed-off layout was timed by path class, setup at SS and hold at FF, in
func mode on the parasitics that sign-off extracts. The map gives the room
that the security-state ECO has at the tag compare, the tracker key compare and
the fill path. The run also looked into the empty area of the west strip below
the request and verdict pins. A fix for it was tried in three variants and
dropped.

The map was made twice. The first map was of the layout of r05, and its
tables are kept under First map. The flow then began to remove the buffers
that placement repair leaves without loads (commit e27122e), which gave a new
signed-off database (run r10). The ECO starts from that database, so the
tables below and the room for the compare are from it, made with
``make margin-map`` at commit b09b254.

Method
======

``make margin-map`` runs the sign-off slack check into ``build/margins/signoff``
and then ``scripts/margin_map.tcl`` once for each corner. The script reads the
same libraries, DEF and SPEF as the sign-off timing session, with propagated
clocks, OCV and the functional SDC. It reports the worst path of each class.
It fails when a loaded net has no extracted wires, and when a class selects
no path. The case ``tests/cases/spef_nets_dropped.py`` leaves the nets of
u_fill.buffer_tag_word out of the SPEF, and ``margin-map-cases`` expects the
failure that follows (83 loaded nets without wires).

The map runs in the same timer as sign-off. In the router's timer the port
budgets come out differently, because that session takes the other branch of
the procedures that sign-off gives the SDC. There, vrd_valid came out at
+64.6 ps against the +96.8 ps of sign-off, and the west input at +9.7 ps
against +14.1 ps. Internal classes agreed to within 1 ps, except the crossing
into ring_clk (3.2 ps). The timer used here agrees with the sign-off report to
0.1 ps wherever both give a figure.

The first map ran on a rebuild of the layout of r05 in another folder, whose
final DEF and GDS were byte for byte those of r05. The second ran on the
database of run r10 in ``build``. Register
names below leave out the cell suffix that synthesis appends (``$_DFF_P_`` and
the like). Slack on any path that touches an SRAM pin is an estimate, because
the SRAM has a typical view only.

Setup at SS
===========

The worst setup slack of each class at SS is listed in the following table.
The ring crossings are held to one core period by ``set_max_delay``, and their
slack is taken against that bound.

======================  ========  =================================================================================
Class                   Slack ps  Worst path
======================  ========  =================================================================================
west input              +35.2     req_data[14] to u_front.request_q[14]/D
west output             +106.3    u_queue.head_valid/QN to vrd_valid
east input              +161.6    fil_data[45] to u_fill.fill_data_q[45]/D
east output             +156.3    u_trackers.send_data[13]/QN to mis_data[13]
north input             +268.0    inv_valid to u_sweep.accept_q/D
north output            +284.3    u_sweep.done_q/QN to inv_done
south input             +1964.8   ring_node[3] to u_regs.u_ring_node.ring_out_data[6]/D
south output            +2575.6   u_regs.u_ring_node.ring_out_data[20]/QN to ring_out_data[20]
scan input              +218.3    scan_in[5] to u_valid.g_group[13].g_set[10].valid[0]/SI
scan output             +241.7    u_valid.g_group[15].g_set[11].valid[0]/QN to scan_out[2]
register to register    +43.1     u_front.g_slot[15].tracker[0]/QN to u_arbiter.e1_request[64]/D
register to macro       +61.2     u_trackers.g_tracker[4].state[1]/QN to g_way[5].u_way.u_data.u_macro/addr_in[5]
macro read E1 to E2     +66.0     g_way[0].u_way.u_tag.u_macro/rd_out[14] to g_way[0].u_way.stored_key_e2[47]/D
tag read E1 to E2       +66.0     g_way[0].u_way.u_tag.u_macro/rd_out[14] to g_way[0].u_way.stored_key_e2[47]/D
way 0 tag compare, hit  +127.8    u_arbiter.e2_request[45]/QN to g_way[0].u_way.hit_e3/D
way 1 tag compare, hit  +138.8    u_arbiter.e2_request[25]/QN to g_way[1].u_way.hit_e3/D
way 2 tag compare, hit  +102.8    u_arbiter.e2_request[47]/QN to g_way[2].u_way.hit_e3/D
way 3 tag compare, hit  +135.0    u_arbiter.e2_request[47]/QN to g_way[3].u_way.hit_e3/D
way 4 tag compare, hit  +159.9    u_arbiter.e2_request[42]/QN to g_way[4].u_way.hit_e3/D
way 5 tag compare, hit  +135.9    u_arbiter.e2_request[36]/QN to g_way[5].u_way.hit_e3/D
way 6 tag compare, hit  +118.2    u_arbiter.e2_request[40]/QN to g_way[6].u_way.hit_e3/D
way 7 tag compare, hit  +129.6    u_arbiter.e2_request[43]/QN to g_way[7].u_way.hit_e3/D
way 8 tag compare, hit  +155.0    u_arbiter.e2_request[28]/QN to g_way[8].u_way.hit_e3/D
way 9 tag compare, hit  +159.1    u_arbiter.e2_request[22]/QN to g_way[9].u_way.hit_e3/D
fill data in            +161.6    fil_data[45] to u_fill.fill_data_q[45]/D
fill result store       +121.5    u_fill.fill_data_q[2]/QN to u_trackers.g_tracker[5].result[15]/D
fill tag word           +62.7     u_trackers.g_tracker[2].write_pending/QN to u_fill.buffer_tag_word[0]/D
fill data word          +71.7     u_trackers.g_tracker[0].write_pending/QN to u_fill.buffer_data_word[0]/D
fill write data         +205.4    u_fill.buffer_data_word[0]/QN to g_way[5].u_way.u_data.u_macro/wd_in[0]
fill write strobe       +81.2     u_fill.buffer_set[6]/QN to g_way[8].u_way.u_tag.u_macro/we_in
tracker key compare     +137.7    u_arbiter.e2_request[42]/QN to u_trackers.match_e3[1]/D
ring crossing to clk    +155.4    u_regs.u_bridge_ring.held_addr[7]/QN to u_regs.u_bridge_core.held_read_data[14]/D
ring crossing from clk  +594.5    u_regs.u_bridge_core.held_status[0]/QN to u_regs.u_bridge_ring.response_data[0]/D
======================  ========  =================================================================================

Hold at FF
==========

The worst hold slack of each class at FF is listed in the following table.
Scan shift paths, which end at SI pins, fall under register to register.

======================  ========  =============================================================================
Class                   Slack ps  Worst path
======================  ========  =============================================================================
west input              +22.9     vrd_ready to u_queue.head_data[32]/D
west output             +47.7     u_front.ready_q/QN to req_ready
east input              +30.3     fil_valid to u_fill.fill_q/D
east output             +64.3     u_trackers.send_data[35]/QN to mis_data[35]
north input             +25.3     inv_data[23] to u_sweep.command[23]/D
north output            +57.2     u_sweep.ready_q/QN to inv_ready
south input             +16.8     ring_in_data[22] to u_regs.u_ring_node.command_data[6]/D
south output            +47.5     u_regs.u_ring_node.ring_out_data[3]/QN to ring_out_data[3]
scan input              +13.5     scan_in[3] to u_valid.g_group[14].g_set[14].valid[0]/SI
scan output             +51.5     u_regs.u_ring_node.ring_out_data[47]/QN to scan_out[7]
register to register    +12.9     u_queue.head_data[52]/QN to u_front.request_q[11]/SI
register to macro       +30.1     u_fill.buffer_tag_word[59]/QN to g_way[2].u_way.u_tag.u_macro/wd_in[59]
macro read E1 to E2     +168.1    g_way[8].u_way.u_tag.u_macro/rd_out[45] to g_way[8].u_way.stored_key_e2[38]/D
tag read E1 to E2       +168.1    g_way[8].u_way.u_tag.u_macro/rd_out[45] to g_way[8].u_way.stored_key_e2[38]/D
way 0 tag compare, hit  +65.3     g_way[0].u_way.uncorrectable_tag_e2/QN to g_way[0].u_way.hit_e3/D
way 1 tag compare, hit  +69.0     g_way[1].u_way.stored_key_e2[43]/QN to g_way[1].u_way.hit_e3/D
way 2 tag compare, hit  +63.3     g_way[2].u_way.uncorrectable_data_e2/QN to g_way[2].u_way.hit_e3/D
way 3 tag compare, hit  +64.4     g_way[3].u_way.stored_key_e2[21]/QN to g_way[3].u_way.hit_e3/D
way 4 tag compare, hit  +81.8     g_way[4].u_way.stored_key_e2[11]/QN to g_way[4].u_way.hit_e3/D
way 5 tag compare, hit  +79.9     g_way[5].u_way.stored_key_e2[13]/QN to g_way[5].u_way.hit_e3/D
way 6 tag compare, hit  +78.5     g_way[6].u_way.stored_key_e2[36]/QN to g_way[6].u_way.hit_e3/D
way 7 tag compare, hit  +69.7     g_way[7].u_way.stored_key_e2[21]/QN to g_way[7].u_way.hit_e3/D
way 8 tag compare, hit  +82.0     g_way[8].u_way.stored_key_e2[13]/QN to g_way[8].u_way.hit_e3/D
way 9 tag compare, hit  +84.9     u_arbiter.e2_kind[1]/QN to g_way[9].u_way.hit_e3/D
fill data in            +31.7     fil_data[29] to u_fill.fill_data_q[29]/D
fill result store       +30.2     u_fill.fill_data_q[28]/QN to u_trackers.g_tracker[6].result[21]/D
fill tag word           +28.6     u_regs.u_core_regs.mask_high[27]/QN to u_fill.buffer_tag_word[59]/D
fill data word          +26.8     u_regs.u_core_regs.mask_high[21]/QN to u_fill.buffer_data_word[53]/D
fill write data         +30.1     u_fill.buffer_tag_word[59]/QN to g_way[2].u_way.u_tag.u_macro/wd_in[59]
fill write strobe       +47.6     u_fill.lfsr[0]/QN to g_way[0].u_way.u_tag.u_macro/we_in
tracker key compare     +38.1     u_arbiter.e3_request[48]/QN to u_trackers.previous_key_equal/D
ring crossing to clk    none      no hold check
ring crossing from clk  none      no hold check
======================  ========  =============================================================================

Fill path
=========

The fill path runs from fil_data through the port flops to the tracker
result, then through the write buffer to the write of the victim way's
macros. On the rebuilt database its worst stage at SS is the tag word at
+62.7 ps, then the data word at +71.7 ps and the write strobe at +81.2 ps
(tables above). The first map traced the stages in more detail, as listed in
the following table.

=================  ======  ======  =====================================================================
Stage              SS ps   FF ps   Worst path at SS
=================  ======  ======  =====================================================================
fil_data in        +190.4  +20.1   fil_data[20] to u_fill.fill_data_q[20]/D
result store       +155.4  +37.6   u_fill.fill_data_q[2]/QN to u_trackers.g_tracker[2].result[29]/D
tag word           +72.2   +25.1   u_trackers.g_tracker[2].write_pending/QN to u_fill.buffer_tag_word[0]/D
data word          +29.2   +25.0   u_trackers.g_tracker[2].write_pending/QN to u_fill.buffer_data_word[0]/D
write data         +230.7  +30.0   u_fill.buffer_tag_word[22]/QN to g_way[0].u_way.u_tag.u_macro/wd_in[22]
write strobe       +41.8   +42.4   u_fill.buffer_set[4]/QN to g_way[3].u_way.u_tag.u_macro/we_in
=================  ======  ======  =====================================================================

In the first map the worst fill-path slack at SS was +29.2 ps, on the data
word, and the tag word, which the ECO changes, had +72.2 ps. Both word paths start at the choice of the
pending tracker, whose select drives 47 and then 45 loads, and end in the
SEC-DED encoder, whose XOR tree takes 21 to 70 ps a level at SS. The write
data has most room at the macros of the south row. The farthest macro from the
buffer flops (centroid at 45.9, 205.7 um) is g_way[5].u_way.u_data.u_macro,
about 248 um away, with +258.6 ps on wd_in and +46.7 ps on we_in. The least
slack on wd_in is +230.7 ps, at g_way[0].u_way.u_tag.u_macro. The write
strobe of every macro starts at buffer_set, which picks the victim, and
has +41.8 ps at its worst.

Room for the security-state compare
===================================

The ECO adds two bits to the 49-bit key at both compares. The request's
security state (req_data[71:70]) goes to key_e2 of every way and to the
trackers, and tag bits 50:49 come through the SEC-DED decode into
stored_key_e2. The slack that the change may take is the worst of each class
at SS. Hold only gains from the longer paths.

===================  ========  ========  ======================================================
Compare              Setup SS  Hold FF   Reduction on the worst path (first map)
===================  ========  ========  ======================================================
tag compare, hit     +102.8    +63.3     XOR2 72 ps, then OR5, OR3, OR4 at 56 to 73 ps each
tracker key compare  +137.7    +38.1     XOR2 52 ps, three AO221 at 48 ps, OR5, OR4
tag read E1 to E2    +66.0     +168.1    decode of tag bits 50:49, as for every payload bit
fill tag word        +62.7     +28.6     two more payload bits into the encoder's XOR trees
===================  ========  ========  ======================================================

The security-state compare may therefore take up to 102.8 ps at the tag
compare (way 2, the least of the ten ways) and 137.7 ps at the tracker key
compare. The two new bits feed the existing reduction trees. If a tree needs
one more level, that costs one OR or AO stage, 40 to 75 ps at SS, so at least
28 ps stays at the tag compare and at least 62 ps at the trackers. In the first
map the figures were 137.8 ps and 103.4 ps. The new key bits must reach all
ten ways, as e2_request[13] does through five buffers and inverters that take
315 ps between the flop and the XOR.

Note that the pins req_data[71:70] had no load in the frozen netlist, so the
pin placer put them at the foot of the west window (116.08 and 116.17 um),
47 um south of the other request pins. Their new port flops belong next to
them, and the bits then cross that distance as a register to register path.

West strip
==========

The placed and routed pictures show an empty area about 30 um high in the west
strip, just south of the request and verdict pins. In the placed DEF
(5 um bins) the area x 2 to 30 um, y 130 to 163 um has no cells.

The cause is the pin placement. The pin placer runs in the floorplan before
any cell is placed, so it makes a trial placement and puts each pin at least
wire length, two M4 tracks (0.096 um) from the next. The 128 connected request
and verdict pins ended up in 163.60 to 176.00 um, the north 12.4 um of the 60 um
window (116.04 to 176.04 um). The placement then fixes the 129 west port flops
at their pin heights, in a band from about 159 to 182 um, and the logic behind
them is drawn north of it. Global placement has 7,636 um2 of cells in
23,362 um2 of free area, against a target density of 0.62. It may leave about
45% of the free area empty, and it does so where no net pulls. The channel
density caps lie only in the way channels, and the clock tree is built after
the gap exists, so neither plays a part.

The gap does not lengthen the worst paths. The eight cells of vrd_ready to
u_queue.head_data[26] lie within x 2 to 10 um and y 163.6 to 166.9 um, and
its data path is 209 ps. Its slack is set by the clocks. The capture flop's
clock arrives at 211 ps (early, derated), while the input budget counts from
the late arrival at the reference register, 259 ps. The vrd_valid flop lies
0.3 um from its pin.

The fix that was tried spreads the request and verdict pins evenly over the
whole window (0.45 um apart), in the order the pin placer chose, right after
``place_pins`` in ``flow/floorplan.tcl``. In F1 the clock pin stayed at
159.37 um. In F1b it was spread with the other pins and moved to 117.13 um.
In F1c it stayed, and the other pins were kept two tracks clear of it. Each
variant was built to GDS and judged by the sign-off slack and clock checks.

==================================  ========  ========  ========  ========
Figure                              Base      F1        F1b       F1c
==================================  ========  ========  ========  ========
placed worst clk setup, ps          +67.6     +38.8     +74.0     +71.7
routed setup SS (vrd_ready), ps     +14.1     +15.5     +24.8     +9.1
routed hold SS, ps                  +36.6     +29.5     +38.5     +36.2
routed hold FF, ps                  +13.0     +10.7     +13.5     +13.2
port registers from mean SS, ps     13.33     11.33     13.58     11.88
mean clk arrival SS, ps             238.3     257.2     268.8     252.2
mean ring_clk arrival SS, ps        103.7     121.6     195.8     117.4
==================================  ========  ========  ========  ========

The fix fills most of the gap, and the internal classes gain in every variant (macro
read +16 to +59 ps, tracker registers +5 to +35 ps, fill buffer +4 to +39 ps).
The worst path moves between -5.0 and +10.6 ps, because it depends on the
clock tree and not on the gap. F1 puts the clock pin one M4 track from
req_data[46]. F1b leaves the port registers 0.25 ps further from the mean
arrival than the base, and F1c loses 5.0 ps of setup. None of the variants
improves both the worst setup slack and the port register window, so the fix
was dropped and ``flow/floorplan.tcl`` is unchanged. The worst input path
would gain from a later clock at the queue flops. The window allows 44.4 ps,
and the outputs of those flops have +96.8 ps.

Free area
=========

The free placement area that the floorplan kept for the ECO was measured on
the rebuilt signed-off database by ``make free-area`` (scripts/free_area.py,
which fails on a channel without rows, its case). Free area is row area not
covered by logic cells or taps; filler and decap cells count as free. The
figures are listed in the following table.

===============  ========  ========  ==========
Region           Rows um2  Free um2  Free share
===============  ========  ========  ==========
way 0 channel    495.6     335.0     67.6%
way 1 channel    496.1     344.0     69.3%
way 2 channel    495.6     341.3     68.9%
way 3 channel    496.1     319.8     64.5%
way 4 channel    494.4     318.5     64.4%
way 5 channel    495.6     338.3     68.3%
way 6 channel    496.1     365.6     73.7%
way 7 channel    495.6     360.8     72.8%
way 8 channel    496.1     355.5     71.6%
way 9 channel    494.4     363.4     73.5%
west strip       10,104.3  4,878.3   48.3%
north band       5,486.7   4,671.3   85.1%
south band       5,482.4   4,232.6   77.2%
total            26,028.9  17,224.2  66.2%
===============  ========  ========  ==========

The ten channels hold 3,442.1 um2 free, at least 318.5 um2 each, against the
patch's 1,321 cells (run r11).

First map
=========

The first map, of the layout of r05, is kept here for comparison. Its setup
slack at SS is listed in the following table.

======================  ========  ==========================================================================
Class                   Slack ps  Worst path
======================  ========  ==========================================================================
west input              +14.1     vrd_ready to u_queue.head_data[26]/D
west output             +96.8     u_queue.head_valid/QN to vrd_valid
east input              +190.4    fil_data[20] to u_fill.fill_data_q[20]/D
east output             +159.3    u_trackers.send_data[8]/QN to mis_data[8]
north input             +254.6    inv_valid to u_sweep.accept_q/D
north output            +294.3    u_sweep.done_q/QN to inv_done
south input             +1952.3   ring_node[3] to u_regs.u_ring_node.ring_out_data[5]/D
south output            +2579.9   u_regs.u_ring_node.ring_out_data[31]/QN to ring_out_data[31]
scan input              +209.2    scan_in[2] to u_valid.g_group[15].g_set[11].valid[9]/SI
scan output             +230.3    u_valid.g_group[15].g_set[11].valid[0]/QN to scan_out[2]
register to register    +14.2     u_trackers.g_tracker[1].state[0]/QN to u_trackers.send_data[13]/D
register to macro       +32.7     u_front.g_slot[15].tracker[0]/QN to g_way[0].u_way.u_tag.u_macro/addr_in[6]
macro read E1 to E2     +24.2     g_way[8].u_way.u_data.u_macro/rd_out[46] to g_way[8].u_way.data_e2[36]/D
tag read E1 to E2       +83.9     g_way[3].u_way.u_tag.u_macro/rd_out[47] to g_way[3].u_way.stored_key_e2[45]/D
way 0 tag compare, hit  +157.9    u_arbiter.e2_request[45]/QN to g_way[0].u_way.hit_e3/D
way 1 tag compare, hit  +154.4    u_arbiter.e2_request[3]/QN to g_way[1].u_way.hit_e3/D
way 2 tag compare, hit  +146.9    u_arbiter.e2_request[28]/QN to g_way[2].u_way.hit_e3/D
way 3 tag compare, hit  +151.2    u_arbiter.e2_request[44]/QN to g_way[3].u_way.hit_e3/D
way 4 tag compare, hit  +150.5    u_arbiter.e2_request[43]/QN to g_way[4].u_way.hit_e3/D
way 5 tag compare, hit  +153.5    u_arbiter.e2_request[43]/QN to g_way[5].u_way.hit_e3/D
way 6 tag compare, hit  +166.8    u_arbiter.e2_request[8]/QN to g_way[6].u_way.hit_e3/D
way 7 tag compare, hit  +156.1    u_arbiter.e2_request[43]/QN to g_way[7].u_way.hit_e3/D
way 8 tag compare, hit  +137.8    u_arbiter.e2_request[13]/QN to g_way[8].u_way.hit_e3/D
way 9 tag compare, hit  +160.8    u_arbiter.e2_request[13]/QN to g_way[9].u_way.hit_e3/D
tracker key compare     +103.4    u_arbiter.e2_request[26]/QN to u_trackers.match_e3[7]/D
ring crossing to clk    +143.5    u_regs.u_bridge_ring.held_addr[7]/QN to u_regs.u_bridge_core.held_read_data[1]/D
ring crossing from clk  +596.0    u_regs.u_bridge_core.held_status[0]/QN to u_regs.u_bridge_ring.response_data[1]/D
======================  ========  ==========================================================================

What was not checked
====================

- The map covers func mode only. Shift mode and the TT corner were not mapped.
- The tree variants were timed in func mode only, and none went through the
  other sign-off checks (DRC, IR drop, power).
- The first map's layout held 455 buffers named rebuffer that drove no load.
  The flow now removes them after placement repair (commit e27122e), and the
  rebuilt database has none.
