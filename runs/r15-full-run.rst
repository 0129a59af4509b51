r15: full run, frozen design, with slew buffering in post-route repair
=====================================================================
Commit 984481e was exported with ``git archive`` and built with
``/usr/bin/time -v make signoff-frozen``, 8 threads a stage and 10 for
detailed routing. Against r14 it changes only the post-route stage: the
unloaded buffer goes ahead of the reroute, each slew driver takes the
smallest size that clears its net, and the nets that no size clears get
buffers. Every stage up to the route stage had the same inputs as r14 and
gave the same figures.

The run took 4 h 20 min 16 s of wall time with a peak of 20.9 GB, and make
ended with status 2. Other jobs shared the machine (ECO route trials of 4
and 8 threads, a clock tree trial of 4 threads, and from the GDS on a
trial of the post-route stage described below), so the times are not a
clean comparison.

Sign-off ends in SIGNOFF FAIL: 24 checks pass, slack fails on one hold
path at FF, electrical is open on 5 slew pins at SS, and routing and drc
fail only on their pending rows for the M1 stub, which is gone.

Stages
------
========== ======== =====================================================
Stage      Time (s) Notes
========== ======== =====================================================
synth         123   83,637 cells, as r14
floorplan      12
place_glob    217
place          73   setup +2.36 ps at SS, as r14
scan           29
cts           923   as r14
grt         4,787   as r14: -75.8 ps after repair
route       2,405   as r14: -65.7 ps, 35 slew pins at SS
postroute   2,367   1 unloaded buffer removed, 24 drivers upsized,
                    11 buffers on 4 nets, 3,383 hold buffers
finish        165   no buffer without load
gds            19
sign-off    3,373   ``signoff run signoff/qtx.toml -j 8 --record``
========== ======== =====================================================

Post-route stage
----------------
The stage removed ``load_slew5577`` ahead of the reroute, so the stub of
r14 is gone: the router, routing and drc checks all read zero markers.

Of the 35 slew pins at SS on the route stage's extraction, sizing cleared
all but the 4 long nets into the packer's header registers. Each got two
or three BUFx4f on the straight line across staging bank 0, one at each
edge of the bank (``pack.packet_pn[5]`` at (328.7, 112.5) and (400.7,
111.5) um). None of those nets misses any more.

Hold repair took a different course from r14's on almost the same
database. In r14 it stopped at +12.9 ps with one buffer, here it reached
its 15 ps margin with 3,383 buffers, so the final netlist has 11,516 hold
buffers against 8,134.

================================= ================ ================
Post-route, extracted             r14              r15
================================= ================ ================
Setup WNS at SS                   +6.07 ps         +6.11 ps
Hold WNS at SS / TT / FF          +12.7 / +12.8 /  +13.0 / +14.1 /
                                  +6.5 ps          +5.8 ps
Slew pins at SS                   6                5
Detailed route violations         0                0
================================= ================ ================

The 5 pins left at SS were not misses before the reroute. Four of them
(``_102430_/A`` 315 ps, ``_102809_/A``, ``_103185_/A``, ``_104151_/A``)
read 307 to 315 ps on the route stage's wires and 322 to 331 ps after the
reroute, and ``_140344_/B`` was cleared by an AND2x4 at just under 320 ps
and came out at 327 ps.

Sign-off
--------
=============================== ==========================================
Figure                          r15
=============================== ==========================================
Setup at SS / TT / FF, func     +6.12 / +200.9 / +282.6 ps
Setup at SS, shift              +4,209 ps
Hold at SS / TT / FF            +13.0 / +7.9 / -3.8 ps, func and shift
                                (dma_data[201] to dma_data_q[201]_reg at
                                FF, 1 endpoint)
Slew                            5 pins at SS (worst _102430_/A 0.331 ns),
                                none at TT or FF
Capacitance                     0 pins
Routing, DRC                    0 markers, 0 opens, 0 shorts; both checks
                                fail only on the stub's pending rows
LVS                             passes
IR drop                         VDD 1.58% (11.1 mV), VSS 1.60% (11.2 mV)
Power at TT on the workload     109.7 mW, 83.1 mW of it in the SRAM models
Port-register skew (sign-off)   60.8 / 51.5 / 47.4 ps at SS / TT / FF,
                                limit 62.5 ps
Clock slew at TT                45.5 ps
Cells                           83,637 after synthesis, 107,690 placed
                                (11,516 hold buffers, 864 clock delay
                                cells, 11 slew buffers)
Bench, coverage, mutants        14 of 14, 99.92% lines, 99.62% branches,
                                29 of 30 and 19 of 20 mutants
Gate-level runs, equivalence    22 of 22, passes
RTL against the final netlist   passes, 53 of 55,203 points on random
                                cycles
=============================== ==========================================

The hold miss sits on a port path. The launch is the input delay at the
mean arrival (298.9 ps at FF), and the capture flop hangs on
``clkbuf_leaf_51_clk_region_2_0``, which sign-off clocks at 368.8 ps and
the post-route stage's extraction at 358.1 ps. That leaf was already
about 29 ps after the mean at SS in the clock tree stage, and its buffer
takes 59 ps at FF. The stage read +7.6 ps on this path, and the 10.7 ps
difference in the capture clock makes the miss. Why the two extractions
differ on this clock net was not looked into.

Own checks
----------
``port_skew`` fails at SS with 64.7 ps on ``pack.stage_header_bytes[130]_reg``,
the first flop of chain 6, on the same detoured leaf as in r14; TT and FF
pass at 55.2 and 50.9 ps. Its spoiled copy fails at SS and TT.
``slvt_share`` passes at 15.46% and its all-SLVT copy fails. ``scan_flush``
passes (8 chains, 2,318 shift cycles) and the copy with chain 3 cut fails
with 99 mismatches. ``reset-x`` passes and its spoiled copy fails with 9
errors. ``bench-assert`` passes all 11 runs and ``bench-assert-bad`` fails
all 11. ``bench-offset-bad`` fails on the slot-offset assertion, as
intended.

Fixes after this run
--------------------
Three changes are committed after r15 and have not been built by a full
run:

* Post-route slew repair searches against 288 ps, 10% under the limit.
* The flow asks for 15 ps more hold on every data input, as it already did
  25 ps on scan_in.
* The clock tree stage no longer picks a chain end below a clock net that
  crosses a macro or the notch (run r16).

The first two were tried together on r15's route database with the
post-route stage and finishing of commit 472b872 (8 threads, 10 for
routing, beside the sign-off). The search found 131 pins, 59 drivers were
upsized and 26 buffers went on 13 nets. Hold repair put in 2,985 buffers.
After the reroute the stage's extraction read setup +6.78 ps at SS and hold
+5.14 ps at worst. Sign-off's slack and electrical checks were run on the
trial's final database (``signoff run signoff/qtx.toml --only
slack,electrical``, with r15's synthesis netlist beside it). slack passes
all 36 items, with setup +6.78 ps and hold +6.49 ps at worst, so the input
hold miss is gone. electrical stays open on two
slew pins, ``_140730_/B`` (414, 381 and 365 ps at SS, TT and FF) and
``_140799_/B`` (358 and 330 ps at SS and TT), both behind drivers that the
search had upsized on the route stage's wires (``_140730_/B`` had read
297 ps there).

The cause is the stage's global route. It starts its incremental route on
the routed block, so every old wire, the changed nets' own included,
counts as a blockage, and a net whose driver was resized is routed round
them. The guides of ``_075290_`` (driven by ``_140729_``) grew from 31
segments of 157 um in all to 184 segments of 310 um, over the same pins.
The same effect slowed the ECO's global route (see the plan's ECO
section).

The post-route stage therefore now removes every signal wire before its
incremental global route starts (commit 783e6ab). A second trial on r15's
route database with that stage and finishing, run the same way, found the
same 131 pins, upsized 59 drivers, put 26 buffers on 13 nets and 2,985
hold buffers, and ended its detailed route with 0 violations. Its own
extraction read no slew pin at any corner, setup +3.74 ps at SS and hold
+0.26 ps at FF. Sign-off's slack and electrical checks on its final
database pass every item, with setup +3.74 ps and hold +1.26 ps at worst,
and fail only on the pending rows of r15's misses, which nothing falls
under there. The other checks were not run on either trial, and neither
trial includes the new chain-end rule of the clock tree stage.

============================== ============ ============ ============
Sign-off, slack and electrical r15          Trial 1      Trial 2
============================== ============ ============ ============
Setup WNS at SS                +6.12 ps     +6.78 ps     +3.74 ps
Hold WNS, worst scene          -3.8 ps (FF) +6.49 ps     +1.26 ps
Slew pins SS / TT / FF         5 / 0 / 0    2 / 2 / 1    0 / 0 / 0
============================== ============ ============ ============
