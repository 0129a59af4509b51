r27: clock tree with gate copies, balanced on global-route parasitics
=====================================================================
Run record r26 traced its hold buffers to clock nets whose global route
was far slower than the placement estimate that the latency balancing
read. This record finds why, changes the clock tree stage, and judges the
change at the global route stage, as the plan asks, before any full run.

Every run here used the synthesis, floorplan and placement databases of
r26 (commit f1bc739). No input of those stages has changed since, and the
scan stage was run again from r26's placed database, so that the chain
list is the scan stage's own. The stages ran in a clone of the commit
named with each result, 8 threads a stage.

Why the estimate was wrong
--------------------------
A script (not committed) read the clock tree of r26's scan database, as
the tree stage leaves it before balancing, and took the mean clock arrival
of each subtree's flops at SS, on placement estimates and on global-route
parasitics (one ``global_route`` of the whole block with the stage's layer
adjustments). Most subtrees read about 20 ps later on the global route.
Seven, all in the east of the lower leg, read 118 to 278 ps later:

=================================== ======== ======== ===========
Subtree root                        Estimate GR       Flops
=================================== ======== ======== ===========
``stage.bank[3].entry_gate``        555.7    834.0    264
``clkbuf_region_3_0``               528.6    675.6    472
``pack.out_entry[1].gate``          514.2    666.1    324
``pack.out_entry[2].gate``          511.2    663.6    324
``pack.out_entry[0].gate``          510.6    662.0    324
``pack.held_gate``                  497.5    626.3    256
``stage.bank[2].entry_gate``        490.1    607.8    264
=================================== ======== ======== ===========

(ps at SS.) In each, a clock
net runs from one staging channel to another. Over the staging banks M4 is
blocked and M6 is the only horizontal layer, and the global route took
such nets round the banks. The net from a level-1 buffer of
``stage.bank[3]``'s gate, at (328, 123) um, to its 15 leaf buffers at x =
410 to 416 um is 131 um in half-perimeter; its route went west, south past
staging bank 0 to y = 33 um, east along the south edge and north again,
about 300 um, and the worst path into that subtree gave one leaf buffer
259 ps, its own delay with the wire ahead of it.

Trials
------
1. Clock buffers moved to the centre of their loads where a load lay
   across a macro (18 buffers). The crossing moved up one level:
   ``stage.bank[3]`` fell to 661.4 ps, but ``stage.bank[2]`` rose to
   892.7 ps and ``pack.held`` to 824.2 ps. Not kept.
2. Each gate's flops, and each region's, split into groups in reach of one
   another without crossing a macro, with a gate copy or region buffer for
   each group (commit 506189f). 47 gate copies beside the 84 gates, and 15
   region buffers. The latest subtree fell to 663.8 ps, and the east
   subtrees now read 105 to 115 ps over their estimate, through the top
   tree, which still crosses the banks (``wire5689``, 120.5 ps on the
   global route). At FF on the same parasitics the east group was about
   38 ps later than the largest region, against 30 ps at SS.
3. Balancing on global-route parasitics (commit 52b4ac1, with the
   incremental routing of commit 1e49b24). Inside an incremental global
   route, ``report_clock_skew`` stopped on an assertion in the timer, so
   slack is now read only between incremental routes. On global-route
   parasitics each ``insert_buffer`` routed its nets again at once, and one
   round of about 1,000 delay cells had not ended after 7 minutes, so cells
   now go in on placement estimates and are routed afterwards.
4. The SRAM clock taps. With small region groups, the tap three levels
   above the nearest leaf could lie ahead of the region's delay cells
   (SRAM arrivals from 368.9 ps against registers from 660.6 ps, commit
   1e49b24); with that tap barred (commit b5169bd), the four staging banks
   were fed from region 1_0's buffer, 130 to 240 um west, and the latest
   macro came 813.1 ps against a register mean of about 595 ps. The tap
   now is the nearest ungated leaf that the pin reaches without crossing a
   macro, climbing no further than its region buffer (commit aeb2e73).

The clock tree stage at aeb2e73
-------------------------------
``make signoff-frozen`` in the clone, from the scan stage on. The tree
stage took 1,824 s (r26: 1,400 s, with timing repair).

=========================================== ============= ==============
Figure (SS, global-route parasitics)        r27           r26 (estimate)
=========================================== ============= ==============
Subtree means, first round                  351.3-595.6   not recorded
Subtree means, second round                 553.5-606.1   not recorded
Ungated registers, min / mean / max (ps)    588.4 / 610.4 539.2 / 552.4
                                            / 642.2       / 606.3
Gated registers, min / mean / max (ps)      589.0 / 606.2 538.6 / 556.1
                                            / 624.2       / 618.0
SRAMs, min / mean / max (ps)                525.1 / 553.6 461.8 / 488.0
                                            / 606.2       / 516.9
Clock delay cells                           1,160         1,069
Cells added by the stage's repair           78 (slew and  53 setup, 6,270
                                            capacitance)  hold
=========================================== ============= ==============

The stage now repairs slew and capacitance only, so its slack is before
timing repair: on global-route parasitics, setup -355.16 ps at SS (TNS
-54.15 ns), hold -103.56 / -83.54 / -78.26 ps at SS / TT / FF. The worst
setup paths run from ``pack.queue_write[0]`` to ``pack.beats`` flops under
the copies of the queue entries' gates, through nets with 280 to 425 ps of
slew that the placement estimate had read as short. The worst hold path at
FF is ``dma_data[48]`` into ``dma_data_q[48]``, a port register in the
region group ``2_0_1``, which is balanced at SS but clocked 62 ps after
the mean arrival at FF: its branch of the top tree has more wire and fewer
cells than the mean's. The balancing reads SS only, so branches that differ
in their share of wire come apart at FF. This bears on the port-register
skew limit of 62.5 ps, which has not been measured on this tree.

Global route stage
------------------
The global route stage started from that tree at 17:32 and was stopped in
its hold repair, so it wrote no database:

- ``global_route``: 5 min 31 s, no overflow on any layer (M2 38.0%, M4
  32.9%, M6 21.8% used).
- Before repair, on global-route parasitics: setup -306.77 ps at SS (TNS
  -38.07 ns), hold -109.77 / -92.43 / -84.76 ps at SS / TT / FF.
- Slew and capacitance repair: 483 slew and 10 capacitance violations, 844
  buffers in 415 nets and 156 cells resized.
- Setup repair: 453 endpoints from -150.18 ps to +0.012 ps, with 131 cells
  resized, 23 buffers and 3 pin swaps (r26: -57.82 ps after repair).
- Hold repair: 3,897 endpoints (r26: 2,161). When it was stopped, after
  1,790 iterations and about an hour, it had inserted 2,008 buffers and
  taken TNS from -43.75 ns to -18.41 ns, and the worst slack had stayed at
  -64.82 ps on ``desc_data_q[40]_reg/D`` since iteration 430.

The worst hold endpoints are input-port registers (``desc_data_q``,
``dma_data_q``). Their budgets count from the register that the sign-off
helper ``at_mean_arrival`` picks whenever the constraints are applied. A
second session on the tree stage's database (not committed) applied them
as the stage does. Read before the global route, the helper picked
``select.command[195]_reg``, which on global-route parasitics is clocked
5.0 ps after the registers' mean at SS and 12.2 ps before it at FF. Applied
again on global-route parasitics, as ``report_scenes`` does through
``flow_constraints`` before the stage's repair, it picked
``dma_data_q[127]_reg``, clocked 515.9 ps at SS against a mean of about
596 ps, and the input paths then missed hold at SS by up to 114.1 ps
(``desc_data_q[45]``; ``desc_data_q[21]``: -98.97 ps, its capture clock at
612.0 ps). So most of the input-port endpoints are likely due to the
reference register and not to the tree; why the helper picks that register
on these parasitics has not been looked into. (Run record r28 shows that
this compared an early arrival with a mean of late arrivals; on one basis
the register lies about 36 to 40 ps before the mean.)

Port-register skew on the tree stage's database was measured by a copy of
``scripts/port_skew.py`` that reads global-route parasitics in place of
placement estimates (not committed): 29.9 ps at SS and 36.9 ps at FF from
the mean, against the limit of 62.5 ps (r20's final layout: 40.5 and
26.9 ps in sign-off). In the same runs all registers spread 553.8 to
641.5 ps at SS and 348.0 to 412.7 ps at FF, and a register's offset from
the mean differs by up to 30 ps between the two corners.

What was not run
----------------
The route stage and every later stage, sign-off and the own checks of this
tree, and the late change on it.
