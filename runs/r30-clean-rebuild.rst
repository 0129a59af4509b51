r30: the frozen design rebuilt from a clean clone on a new build machine
========================================================================
The build machine was replaced, and with it the build folder that held
r29's databases. The frozen design was rebuilt with ``make
build/qtx/final.gds`` in a clean clone of commit 70d2caa, 8 threads a stage
and 10 for detailed routing, as in r26 to r29. The run ended with status 0
after 17,145 s (4 h 45 min) and a final layout whose stage reports meet
setup, hold and slew at every corner. It is not r29's layout: from the
global route stage on, every figure differs.

Where the rebuild leaves r29
----------------------------
Synthesis, placement, scan and the clock tree gave r26's and r27's figures
exactly: 83,855 cells, +0.731 ps of setup after placement repair, 1,160
clock delay cells, and register arrivals at SS of 588.4 / 610.4 / 642.2 ps
(ungated) and 589.0 / 606.2 / 624.2 ps (gated), min / mean / max.

The global route stage's first ``global_route`` on that tree database gave
1,439,269 um of wire where r27 and r28 both had 1,441,673 um, and with it
setup -309.57 ps and hold -112.34 ps at SS before repair (r28: -306.77 and
-109.77 ps). The stage's first commands ran again on the same database
(load, constraints, layer adjustments, ``pin_access``, ``global_route``)
in a separate OpenROAD session, and gave 1,439,269 um and the same two
slacks, so the result repeats on this machine. The cause was not found.
The clock tree stage also runs pin access and a global route, and its
arrival figures matched to 0.1 ps, but its log gives no wirelength, so it
cannot tell whether its routes differed too. The machine reports an AMD
EPYC processor. The old machine's processor and OpenROAD binary were not
recorded, so neither could be compared.

So r29's signed-off database cannot be made again on this machine, and
the rebuilt layout is a new one that needs its own sign-off. The late
change has to be placed on it too.

Stages
------

============ ======== ======== ==============================================
Stage        r30 (s)  r26-r29  r30 figures (r26 to r29 in parentheses)
============ ======== ======== ==============================================
synth           143      182   83,855 cells (83,855)
floorplan        16       18
place_global    216      286
place            90       95   setup +0.731 ps after repair (+0.73)
scan             40       39
cts           2,304    1,824   1,160 clock delay cells (1,160)
grt           7,744    6,786   15 cells by setup repair (22), 3,929 hold
                               cells (4,039), 4 more on endpoints that
                               repair left (0); stage report setup
                               -13.05 ps at SS, hold +1.62 ps at FF
                               (-27.72 and +2.93)
route         2,570    2,692   11 passes, 26,661 violations after the
                               first (12, 27,267); extraction setup
                               -46.20 ps at SS, hold -10.24 ps at FF,
                               30 slew pins at SS (-27.41, -8.94, 29)
postroute     2,636    3,138   20 drivers upsized and 14 slew buffers
                               (23, 17), 99 cells resized for setup (100),
                               2,440 hold cells (1,945); reroute 11 passes;
                               extraction setup +13.69 ps at SS, hold
                               -9.20 ps at FF, 2 slew pins (+8.58, -7.50, 5)
holdfix       1,038    1,412   2 hold cells, 4 nets routed again, no router
                               violation (2, 4, none)
finish          325      433   one driver to SLVT (``hold8430``), 0 slew
                               pins left
gds              21       35
============ ======== ======== ==============================================

The clock tree and global route stages ran beside other work (the CI
trial and the RTL own checks during the clock tree), which may account
for part of their longer times.

Final stage report, on the functional constraints with the finishing
stage's extraction:

======== ============ ===========
Corner   Setup (ps)   Hold (ps)
======== ============ ===========
SS       +13.69       +26.40
TT       +204.12      +20.39
FF       +280.17      +10.35
======== ============ ===========

Before finishing, the two slew pins were on one net: ``hold8430``, an
HB4xp67 in RVT that post-route hold repair put by the ``dma_data[226]``
pin on the south edge, drives ``input276`` 57 um north, next to
``dma_data_q[226]_reg`` (348.8 ps at ``input276/A`` at SS against 320 ps).
The stage's slew repair left that net unbuffered, and finishing cleared it
with the same cell in SLVT.

The picture of the final layout is runs/layout_r30_final.png
(``make picture_final``).

The late change on the rebuilt layout
------------------------------------
``make signoff`` started the ECO's stages once the frozen GDS existed. The
netlist difference was the same as on r29's layout (34 registers added,
101 gate inputs rewired). The place step took about 8 minutes:
2,768 cells added, 730 freed gates reused, 905 dead gates removed, 1,085 of
the new cells moved by the spreading, setup -5.53 ps at SS after repair on
placement estimates (``select.c3_outcome[0]_reg/D``; r29: -6.08 ps),
205 hold buffers and 118 frozen cells changed.

On r29's layout the ECO's detailed route had left most of its last
violations in x 120 to 140 um, y 180 to 200 um. That is the channel between
context banks 2 and 3 (x 114.8 to 128.8 um) and bank 3's edge beside it.
Bank 2 is mirrored, so the channel holds the 522 signal pins of bank 2's
east edge and the 522 of bank 3's west edge. The signal pins of standard
cells were counted by 10 um square on the rebuilt frozen layout and on the ECO's
placed database:

================ ============= ============= ==========
Square (um)      Frozen pins   ECO pins      New cells
================ ============= ============= ==========
(120, 190)       886           1,080         48
(120, 180)       857           1,455         159
(120, 170)       874           978           33
(120, 160)       851           1,405         148
(110, 180)       456           641           47
(110, 150)       1,228         1,668         116
================ ============= ============= ==========

The spreading caps a square at 1,600 pins whatever its share of rows, so a
channel square with 88 um2 of rows took 1,455 pins, 70% more than the
frozen layout routed there, beside 1,044 macro pins, with macros on both
sides below M5. The cap should follow the rows in a square and be lower
in a channel between banks.

A trial of the place step (not committed; 4 threads, in its own folder,
beside the sign-off run) scaled each square's cap by its share of rows and
used 1,000 pins per 100 um2 of rows where the square's row is shorter than
30 um (186 squares, every gap between macros). The channel squares then
stayed at the frozen counts (852 to 903 pins, and 688 at (120, 200)), 1,322
new cells moved by 16.3 um on average (8.3 um without the trial cap), the
three squares south of the channel reached 1,599 to 1,670 pins, and setup
after repair read -17.65 ps at SS on 11 endpoints (TNS -90.7 ps), against
-5.53 ps at 8 threads without the cap. Neither the trial's global route nor
its detailed route had run when the cap was written here, so it is not in
the flow. The trial's global route stage (4 threads) then routed
1,500,701 um against 1,477,031 um without the cap (+1.6%), and its setup
repair reached +0.241 ps on global-route parasitics, so the cap's setup
cost is repaired at that stage. Its stage report read setup +0.13 ps at
SS and hold +10.33 ps at FF, but 11 pins over the slew limit at SS (worst
``eco_123831/A2``, 383.3 ps), on new cells' inputs, where the run without
the cap had none. The trial's detailed route has not run.

Without the cap, the ECO's global route stage in ``make signoff`` took
1,231 s: no overflow, 1,477,031 um, 29 hold cells, and a stage report of
setup +0.29 ps at SS and hold +10.33 ps at FF. Its detailed route had
32,660 violations after the first pass (r29's ECO: 34,399) when the run
was stopped.

Also run
--------
In the same clone, ``make -k reset-x reset-x-bad bench-assert
bench-assert-bad bench-offset-bad`` (the RTL half of the own checks that
``make signoff-frozen`` calls) passed in 843 s: the four-state reset run
passes and its spoiled copy fails on ``desc_ready``, the bench with
assertions passes all 11 runs and the copy with the credit-loop bound cut
fails all 11, and the slot-offset copy fails on the offset rule. A CI
trial of commit 70d2caa in a clean clone with an empty home folder ended
with status 0 after 2,314 s.

Sign-off of the rebuilt layout, stopped
---------------------------------------
``make signoff`` ran ``signoff run signoff/qtx.toml -j 8 --record`` beside
the ECO's stages. It was stopped after about an hour, before its
verdict, with these checks printed as passing: rebuilt, size, structure,
design, bench, equiv, coverage, gatesim, mutants, rtl, lvs, grid, drc,
power, crossings, macros, electrical, parasitics, corners and slack (lock,
frozen and antenna not applicable). The checks ir, clocks, routing, goals
and the rest had not ended, and no verdict or record was written, so this
is not a sign-off. The slack check's timing logs read:

======== ================= ====================== ==================
Corner   Setup, func (ps)  Hold, func/shift (ps)  Setup, shift (ps)
======== ================= ====================== ==================
SS       +13.69            +26.40                 +4,113
TT       +198.12           +20.52                 +4,290
FF       +267.91           +10.03                 +4,393
======== ================= ====================== ==================

The VDD drop analysis had ended at 1.75% (12.2 mV) when the run stopped;
the VSS one had not.

What was not run
----------------
``make signoff`` was stopped before either half ended. So the rebuilt
layout has no sign-off verdict, the layout-dependent own
checks (port skew, SLVT share, scan flush) have not run on it, and the
late change has not been taken past the first pass of its detailed route
on it.
