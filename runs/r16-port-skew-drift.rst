r16: chain-6 ends late after routing
====================================

In r14 ``scripts/port_skew.py`` failed at SS on both ends of scan chain 6.
``pack.stage_header_bytes[130]_reg`` (on ``scan_in[6]``) and
``pack.stage_held[16]_reg`` (on ``scan_out[6]``) read +63.1 ps from the
mean arrival of 541.0 ps, against 62.5 ps. The clock tree stage had picked
them at +13.9 ps, inside its 15 ps window. Both hang on the same leaf
buffer, ``clkbuf_leaf_55_clk_region_2_0``, with nine other flops.

That leaf was timed on each of r14's databases at SS, with the flow's
constraints and propagated clocks (``flow/scenes.tcl`` with the SS scene
only, as the check loads it) and the parasitics that each stage itself
uses. The leaf's input net is ``clknet_3_6__leaf_clk_region_2_0``.

============= ================ ====== ========= ========= ========= ========= =======
Database      Parasitics       Mean   Leaf 55   Input     Slew at   Leaf      Input
                               (ps)   from mean wire (ps) leaf (ps) buffer    net
                                                                    (ps)      (um)
============= ================ ====== ========= ========= ========= ========= =======
cts.odb       placement        561.9  +13.8     27.3      86.0      46.8      73 HPWL
grt.odb       global route     598.9  +54.6     57.2      173.2     58.1      180
route.odb     route.spef       539.6  +62.6     60.3      182.0     58.2      163
postroute.odb postroute.spef   541.0  +63.2     60.7      183.5     58.5      163
final.odb     final.spef       541.0  +63.2     60.7      183.5     58.5      163
============= ================ ====== ========= ========= ========= ========= =======

Cause
-----
The 49 ps come from the one net above the leaf, and 41 ps of them appear at
global route. Its driver, ``clkbuf_3_6__f_clk_region_2_0``, sits at
(270.2, 87.8) um, just west of staging bank 0 (274.2 to 307.4 um). Thirteen
of its fourteen loads, leaves 54 to 66, sit in the channel east of the bank
at x = 311 to 320 um. The placement estimate runs a Steiner tree straight
over the bank (18.2 fF of wire). The global router finds no room on M6 over
the bank at that height and goes round the bank's south end on M4 and M5,
180 um in all, and the detailed route follows it (163 um, 28.1 fF). The wire
into the leaf grows by 33 ps, its slew doubles, which adds 12 ps in the leaf
buffer, and the tree above it gains 4 ps on the mean. No cell was inserted,
resized or moved in this clock path after the tree stage.

The detour depends on the signal nets. Routing the clock nets alone on the
same placement gives 120 um over the bank. A global route of the whole
design on r14's tree database, with pin access first as the routing stage
does, reproduces it (181 um, leaf +65.1 ps from the mean). Without pin
access, on a rebuild of the same tree, the net took 121 um and the leaf
read +23.5 ps.

Other leaves
------------
Between the tree stage and the final database the mean falls by 20.9 ps,
so 1,409 of the 1,987 leaf buffers move by more than 20 ps in absolute
terms. Against each stage's own mean, 717 leaves move by more than 20 ps:

====================================== ======= ===================
Subtree                                Leaves  Change from the tree
                                               stage (ps)
====================================== ======= ===================
``pack.queue_entry[*]`` gates          290     +20 to +58
``pack.out_entry[*]`` gates            76      +20 to +26
``stage.bank[*]`` write-entry gates    39      +30 to +58
``pack.held_clock``                    29      +22 to +96
``clk_region_2_0``                     13      +47 to +51
``clk_region_0_0`` and ``0_1``         218     -21 to -39
``select.context_gate``                22      -20 to -21
``ingest.first_clock``                 16      -23 to -26
``select.slot_entry[*]`` gates         5       -20 to -22
SRAM clock buffers                     9       -26 to -33
====================================== ======= ===================

The thirteen leaves of ``clk_region_2_0`` are exactly those under
``clknet_3_6__leaf_clk_region_2_0``. Eighteen clock nets gain more than
10 ps of wire delay at routing, eight of them more than 20 ps, and every
one is driven from the lower leg under the notch, among the staging banks.
The worst are ``clknet_2_2_0_stage.bank[2].entry_clock`` (+55 ps),
``clknet_2_0__leaf_pack.held_clock`` (+49 ps, 171 um routed against
103 um of spread) and ``clknet_3_6__leaf_clk_region_2_0`` (+35 ps).
Crossing a macro alone does not predict a detour. Of 128 driver-to-load
pairs whose straight routes both cross a macro or the notch, 40 gain more
than 10 ps, and the rest route over it. Apart from chain 6, no port register lies on a
moved leaf far enough to fail. The worst of the others is
``desc_open_q_reg`` at -43.4 ps.

Fix
---
``flow/cts.tcl`` now passes over a flop as a chain end when a net between
its region buffer and its clock pin has a macro or the notch across both
L-shaped routes from driver to load. In r14 this happens only on the net
into a leaf buffer, for 32 of the 739 region leaves (18 in region 2_0, 14
in region 3_0). Those came out between 4.4 and 51.0 ps later against the
mean than the tree stage estimated, and the other 707 between 38.6 ps
earlier and 19.4 ps later, so the rule separates them cleanly on this run.
It guards the port registers only. The leaves are built and balanced as
before, so the gated staging subtrees still come out up to 96 ps late
after routing.

Picking the ends on a global route run inside the stage was tried first,
and dropped. A route of the netlist before repair put r14's ends of chains
5 and 7 some 28 ps away from their figures on r14's final database, and a
second route of the same tree moved single leaves by about 10 ps. Pin access and routing
also cost about 11 minutes at 4 threads.

========================================== ===============================
Stage variant on r14's scan database       Outcome
========================================== ===============================
Global route without pin access, ends      chain 6 moved, and chains 0 and
within 15 ps on both estimates             7 as well. The new end of chain
                                           7 left the scan_out[7] path at
                                           -20.7 ps of setup after repair
Global route with pin access, 15 ps        no candidate for scan_out[5]
Global route with pin access, 30 ps on     chain 6 moved, chain 7 moved
the route                                  again. Chain 5's ends read
                                           +23.8 ps on this route and
                                           -4.9 ps on r14's final
                                           database. Stopped in repair
Clock nets across a macro passed over      only chain 6 moved (below)
========================================== ===============================

Trial
-----
The stage as committed ran on a copy of r14's scan database and chain
list, with setup and hold repair as ``make cts`` runs them, held to 4
threads (``flow/scenes.tcl`` asks for 8). It took 21 min 19 s with a peak
of 3.7 GB. The tree is r14's, and the arrival report is identical. On a
global route of the trial's database, with pin access, the input net of
leaf 55 again went round bank 0 (180 um), and r14's first flop of chain 6
read +45.8 ps from the mean where the new ends read +8.5 ps.

=========================================== ================ ================
Figure at SS                                r14              Trial
=========================================== ================ ================
Chain 6 first flop, from the mean           stage_header_    stage_user[54],
                                            bytes[130],      -1.6 ps
                                            +13.9 ps
Chain 6 last flop, from the mean            stage_held[16],  stage_user[51],
                                            +13.9 ps         -1.6 ps
The same flops on r14's final database      +63.1 ps         +15.2 ps
The same flops on a global route of the     +65.2 ps         +8.5 ps
stage's database, with pin access
Candidates passed over, chains 5 and 6      none             72 and 102
Ends of the other chains                                     unchanged
Distance of the chain 6 ends from the pins  231 um           370 um
Setup WNS / TNS after repair                -0.18 / -0.22 ps -0.18 / -0.22 ps
Hold WNS, hold buffers                      +2.69 ps, 5,983  +2.69 ps, 5,983
Stage time                                  1,043 s, 8       1,279 s, 4
                                            threads          threads
=========================================== ================ ================

Not run
-------
No routing stage, finishing or ``port_skew`` ran on the trial's database,
so the chain 6 figure after routing is a forecast from r14's own routing
of the same flops and from a global route, not a measurement. TT and FF
were not timed. The rule rests on one run's 739 leaves. The new chain 6
ends are 139 um farther from the scan pins, and their port paths were
checked only at this stage, where setup and slew are as in r14. The scan
flush did not run on the new chain list.
