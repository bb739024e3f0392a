# ------------------------------------------------------------------------------
# verdict_head.tcl  Written edit of the 1.1 layout for the verdict head
# ------------------------------------------------------------------------------
# reason: the head register loads no verdict in a core reset, so vrd_data holds the last verdict while vrd_valid is low
#
# In the 1.1 netlist the head's load enable is _51401_ (OA21x2): vrd_ready or
# an empty head (A1, A2), and B, the registered term that a verdict is ready
# (_13391_). The 1.2 RTL joins the core reset to the registered terms ahead of
# the select, so the edit puts an AND2 with the core reset (net5516, which
# also gates head_valid's next state) in front of pin B; vrd_ready keeps its
# single gate. Data bit 26 also loads from the store through a term of its
# own, _16411_ (vrd_ready or an empty head, and a stored verdict), into pin
# B2 of _51650_, which sign-off's register check found when the edit held
# only the first gate. That pin now takes the gated load enable (net14374,
# the hold buffer's copy that only _51650_ reads) and a stored verdict
# (net3615), which is the same term with the core reset in it. Taken from
# _16411_ itself, the gate loaded the vrd_ready path into the read pointer,
# the block's worst path then, by 6 ps.
eco_cell {eco_head_load} AND2x2_ASAP7_75t_R
eco_connect {eco_head_load} A {_13391_}
eco_connect {eco_head_load} B {net5516}
eco_connect {eco_head_load} Y {eco_net_head_load}
eco_move {_51401_} B {eco_net_head_load}
eco_cell {eco_head_load_stored} AND2x2_ASAP7_75t_R
eco_connect {eco_head_load_stored} A {net14374}
eco_connect {eco_head_load_stored} B {net3615}
eco_connect {eco_head_load_stored} Y {eco_net_head_load_stored}
eco_move {_51650_} B2 {eco_net_head_load_stored}
