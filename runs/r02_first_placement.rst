=====================================
Run r02: first placements at 888.8 ps
=====================================

Floorplan and timing-driven global placement of the WAYS = 10 netlist, with
scan flops swapped and stitched, clock gates in, ideal clocks, SS corner and
placement parasitics. Each step of the series changed one cause found in the
paths or pictures of the step before. The last step ran on commit 1c23270.

Results
=======

The series is given in the following table.

====  ==========================================  =======  =======
Step  Change                                      WNS ps   TNS ps
====  ==========================================  =======  =======
A     first floorplan, west pins along the edge   -88.8    -2,540
B     request and verdict pins in a 60 um window  -88.1    -179
C     chains run up and back down a stripe        -82.3    -139
D     way channels capped at 50% in placement     -48.6    -988
E     channel caps removed after placement        -34.0    -399.5
====  ==========================================  =======  =======

Causes
======

In A the request pins lay along the whole west edge, so the set hash was
pulled up and down the strip on its way to the 20 SRAM address pins. Grouping
the pins beside the middle of the array removed those paths (B). The scan
ports then failed, because the chain ends lay up to 300 um from the scan
pins. Running each chain up and back down its own stripe, with its pins under
both ends, removed them (C). The way channels were then found nearly empty
(2% density), because the blockage that keeps them for the way logic also
kept the way logic out. A density cap of 50% during global placement put the
decoders beside their macros (30%), and removing the caps before legalizing
gave step E.

The two path groups left in E need the RTL. The following lines are from the
timing report of step E.

::

  u_select.push_data[*]      from g_way[5].u_way.data_e3[*]      -34.0 ps
      logic 352 ps, buffers 213 ps, wire 211 ps, 109 um apart
  u_valid.pass_clear_valid   from g_way[8].u_way.stored_key_e2[*] -32.9 ps
      logic 555 ps (30-bit range compares as a ripple), wire 217 ps

Other figures of step E: die 147.0 x 289.7 um, utilization 53.0% at the start
and 53.9% placed, 48,098 cells, SLVT 8.4% of cells, seven clk chains of about
1,294 flops and one ring_clk chain of 170, no global route overflow in the
estimate. Hold, routing and IR drop were not run.
