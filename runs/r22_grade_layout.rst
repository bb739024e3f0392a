=================================================
Run r22: first layouts of the 1.2 GHz grade
=================================================

The grade was built from the 1.2 RTL by the flow of the 1.125 GHz databases
with GRADE=1200 (``make THREADS=8 grade-finish``): synthesis at 833.3 ps, the
fixed outline and macro array of the floorplan script, placement with the
spare islands of release 1.2, the clock tree, global and detailed routing.
Each layout was judged by sign-off's slack and clocks checks (``signoff run
signoff/s2tlb_1200.toml --only slack,clocks``, 3 and 10 minutes) and the
margin map on that run's parasitics. Three layouts were made: the first at
commit 3b4f617, the second from the working tree before commit bfc863c,
whose pin source changed before it was committed, and the third at commit
dfdfd83.

First layout: pins placed for the grade's netlist
=================================================

The first layout met every class with the first lever of the plan (run r21),
a new synthesis and placement at the grade's period. Sign-off's slack check
passed 42 of 42 items, with setup at SS +6.9 ps (req_data[35] to
u_front.request_q[35]) and hold at FF +9.5 ps, and its clocks check passed 16
of 16 items, the port register window among them.

Its hand-off view check then failed on the pins:

    FAIL pins_unchanged: 457 of 477 pins differ from build/pnr/final.def,
    first clk M4 (0.042, 163.308) against M4 (0.042, 159.372)

The floorplan script places the pins for the netlist it reads, within each
edge's window, so a new netlist gets new places. The grade must drop into
the place of the 1.2 block at the SoC top, so the floorplan now copies every
signal pin, shape for shape, from the signed-off layout when the grade's
settings ask for it (copy_signed_off_pins), and scan stitching keeps the
copied scan pins. The pins of every ECO database are those of the signed-off
one, which sign-off's frozen check held in each.

The first copy took the pins from the signed-off floorplan DEF. The 16 scan
pins differed then, because the flow places them during stitching, after the
floorplan. The third layout takes the pins from the signed-off placed DEF,
and its pin order document equals views/1.2/s2tlb_pin_order.rst line for
line (``make grade-pin-order``).

Third layout
============

Sign-off's slack check passed 42 of 42 items and its clocks check 16 of 16.
The worst paths of the classes of run r21 and the block's figures are given
in the following table.

============================  ==============  ============  ============
Figure                        1.2 at 833.3    First layout  Third layout
                              ps (r21)
============================  ==============  ============  ============
Setup slack at SS             -42.2 ps        +6.9 ps       +10.2 ps
Hold slack at FF              +10.7 ps        +9.5 ps       +10.0 ps
vrd_ready to the queue        -42.2 ps        +23.2 ps      +21.0 ps
req_data to request_q         -27.0 ps        +6.9 ps       +10.2 ps
Tracker state to E1 request   -39.3 ps        +35.4 ps      +28.3 ps
Fill tag word                 -14.0 ps        +53.4 ps      +43.7 ps
Register to macro             -4.9 ps         +38.0 ps      +39.4 ps
Register to register          -39.3 ps        +26.2 ps      +14.6 ps
Cells placed                  58,342          55,366        55,642
SLVT share                    6.6%            5.6%          3.6%
Hold buffers                  13,694          n/a           9,830
Utilization                   55.9%           55.3%         55.4%
Pins equal to 1.2             yes             20 of 477     479 of 479
============================  ==============  ============  ============

The worst setup path of the third layout is a west input, whose 255.3 ps
inside budget goes as follows: 25.0 ps of uncertainty, 42.0 ps between the
mean arrival with the late derate (254.7 ps) and the capture flip-flop's
arrival with the early derate (212.7 ps), 18.4 ps of setup, and 159.7 ps for
the pin, the port buffer and three hold buffers, which leaves +10.2 ps. The
hold buffers answer the 0 ps minimum input delay at FF. On the final layout
the same input has +31 ps of hold at FF, so the repair before routing buffered
more than the routed wires need; it was left as it is, since the path meets
setup. The worst register path (+14.6 ps) runs from tracker 0's state into
u_front.queue_count[4], the wait queue's count.

Global routing began with 33,282 tracks of overflow on 6,826 gcell edges and
ended with none after one extra iteration; detailed routing ended with 0
violations, 0 antenna violations and 0 wiring faults. Hold repair left 9,830
hold buffers, fewer than in any earlier database, because the grade's
synthesis sized the paths for the shorter period.

The levers kept in reserve (run r21) were not needed. SLVT stayed at 3.6%,
all of it from the flow's own repair.

Checks on the third layout
==========================

- make grade-pin-order: the pin order document equals that of 1.2.
- make grade-check-floorplan: 25 checks passed, the 36 spare flip-flops off
  the chains, after its failing case (two flip-flops swapped in the chain
  table fail the stitching of chain 0). The check first failed the stitching
  of four chains, where setup repair had moved an SI load behind an inverter
  pair; it now traces SI through inverter pairs and still fails on an odd
  count.
- make grade-equivalence-placed: the placed netlist is equivalent to the 1.2
  RTL (exit 0, 25 s, mode replace, scan_en = 0).
