r26: frozen design again, after the selector's credit and start-order repair
==========================================================================
The selector's second change since RTL freeze (rows 23 and 24 of the design
review) changes the frozen netlist, so the frozen design needs a new layout.
Commit f1bc739 was cloned into an empty folder and built with
``/usr/bin/time -v make signoff-frozen``, 8 threads a stage and 10 for
detailed routing. While post-route repair ran, the clone was moved to commit
88b0f06, which changes the bench, the models, the make targets and documents
but no input of a layout stage, so that the sign-off would run the new bench.
Bench runs of that commit and a CI trial shared the machine, so the
stage times are longer than r20's.

The run did not reach sign-off. Post-route repair inserted 6,545 hold
buffers (r17: 4,380), and its detailed reroute fell only from 6,586 to 4,325
violations between passes 4 and 11, at six to seven minutes a pass, so the
run was stopped after 5 h 2 min. The layout of r20, on the RTL before the repair, is therefore
the last signed-off frozen layout, and its figures no longer describe the
present RTL.

Stages
------
========== ======== =====================================================
Stage      Time (s) Notes
========== ======== =====================================================
synth         182   83,855 cells (r20: 83,637)
floorplan      18
place_glob    286
place          95   setup +0.73 ps after repair (r17: +2.36)
scan           39
cts         1,400   1,069 delay cells (r20: 864), 6,270 hold buffers
grt         6,298   no overflow after 10 extra rounds; setup -57.82 ps,
                    hold -79.03 ps at FF; 4,593 hold buffers (r17: 2,451)
route       2,422   28,666 violations after the first pass, 0 after 12;
                    setup -40.31 ps at SS, hold -72.57 ps at FF on the
                    stage's extraction (r20: -70.76 / -18.92 ps)
postroute   stopped repair estimate setup +20.25 ps, 6,545 hold buffers;
                    reroute 42,725 violations after pass 1, then 12,866,
                    11,784, 6,586, 5,935, 5,505, 5,315, 5,253, 5,120,
                    4,862 and 4,325 after pass 11
========== ======== =====================================================

Cause of the hold buffers
-------------------------
The worst hold paths at global route and after the route stage all end on
flops below clock gates in the east of the lower leg (``pack.held``,
``stage.bank[3]`` entries), launched from ungated flops nearby. Their
capture clock passes ``wire5689``, a BUFx16f that the tree builder's
long-wire repair put on ``clknet_3_5_0_clk`` at x = 325 um. It drives 7
delay chains of the latency balancing, five of them at x = 457 to 464 um,
so the net runs 140 um east along the staging row. On the route stage's
extraction the buffer takes 90 ps at FF, and the whole capture clock of
``pack.held[127]`` arrives 137 ps after the launch clock::

   90.11  223.06 ^ wire5689/Y (BUFx16f_ASAP7_75t_SL)
   27.80  250.86 ^ clkdelay_1615852/Y (BUFx2_ASAP7_75t_L)
   ...
    0.75  423.48 ^ pack.held[127]_reg/CLK (SDFHx1_ASAP7_75t_L)
  -72.57   slack (VIOLATED)

The latency balancing reads placement estimates. On those, at SS on the
clock tree stage's database, the buffer takes 55.6 ps and the capture clock
of ``pack.held[127]`` arrives 73.5 ps after its launch clock. On the route
stage's extraction at FF, which should be the faster corner, the buffer
takes 90.1 ps and the gap is 137.6 ps. The routed net is far slower than its
estimate, so these branches come out late by more than the hold margin, and
every stage after the tree buffers the paths into them. Where the
reroute's violations lie was not mapped.

What was not run
----------------
Finishing, GDS, sign-off and the own checks of the new frozen layout, and
every stage of the late change on it.

Next
----
The net ``clknet_3_5_0_clk`` is a leaf net of the top tree, whose sinks are
the region buffers and the clock gates. They are few and far apart, and the
builder gave this net loads from x = 315 to 464 um, which its long-wire
repair then split with ``wire5689``.

One trial of the clock tree stage alone, on r26's scan database with a
cluster diameter limit of 40 um (``-sink_clustering_max_diameter 40``),
kept the long net: ``wire5689`` still drives loads from x = 326 to 464 um.
That tree needed 786 delay cells and 4,744 hold buffers against 1,069 and
6,270, but it was not routed. The change left to try is latency balancing on
global-route parasitics of the clock nets, or a top tree that reaches the
east gates through a buffer placed among them. Either is judged at global
route, by the hold buffers it needs and the hold slack at FF, before a full
run.
