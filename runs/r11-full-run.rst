r11: full run, make signoff from a clean export
===============================================

Commit c511332 was exported with ``git archive`` and built with
``/usr/bin/time -v make signoff``, 8 threads a stage and 10 for detailed
routing. It is the first full run with the staging select registered as it
is used, the wire values fitted to r08's extraction (r09), a 20% slew and
capacitance margin at global route, sent_ pins spread along the notch edges,
25 ps of extra hold margin on the scan_in ports and stage reports on the
functional sign-off constraints.

The run took 4 h 11 min 28 s of wall time with a peak of 20.4 GB, and
make ended with status 2. Sign-off ends in SIGNOFF FAIL: 25 checks pass and ir, slack and electrical
fail, with signoff/pending empty. Hold, routing, DRC, LVS, clocks and every
function check pass. signoff/pending now lists the three misses.

Stages
------

========== ======== =====================================================
Stage      Time (s) Notes
========== ======== =====================================================
synth         115   83,637 cells (sign-off count), r08 83,498
floorplan      13
place_glob    210
place          75   setup +2.36 ps at SS
scan           30
cts           848   864 clock delay cells, 5,984 hold buffers
grt         2,552   1,437 slew buffers in 700 nets, 1,067 hold buffers
route       2,298   0 violations after the last iteration
postroute   2,587   31 cells resized, 1 hold buffer, full reroute
finish        199
gds            21
sign-off    4,481   ``signoff run signoff/qtx.toml -j 8 --record``
========== ======== =====================================================

Timing and slew by stage
------------------------

All stage figures are on the functional constraints with scan_en at 0.
Hold there still includes the flow's 25 ps of margin on scan_in, which the
reports dropped only from the next commit. Slew pins are those over
320 ps at SS.

====================== ===================== ===================== =========
Stage                  Setup WNS / TNS r08   Setup WNS / TNS r11   Slew r11
====================== ===================== ===================== =========
Global route, before   -131.2 ps / -26.8 ns  -169.8 ps / -11.9 ns  635
Global route, after    -75.9 ps / -4.7 ns    -74.4 ps / -0.50 ns   7
Route, extracted       -94.0 ps / -13.0 ns   -48.1 ps / -1.25 ns   21
Post-route, estimate   +0.46 ps              +0.54 ps
Final, extracted       -7.1 ps / -0.02 ns    -14.3 ps / -0.06 ns   21
====================== ===================== ===================== =========

The route stage's extraction had 380 slew pins at SS in r08 and 21 in
r11, with no capacitance pin, so the fitted wire values and the margin
removed most of the class but not all of it. The post-route stage's estimate
(+0.54 ps) and the extracted result (-14.3 ps) differ by 15 ps, more than
the 10 ps hoped for.

The 21 pins are the far ends of 70 to 80 um nets from AND2x2 gates of the
staging select (for example ``_140794_`` at (329, 53) um driving 35 fF to
``_140795_/B`` at (405, 53) um), which global-route repair left at x2
although it saw some of them over the limit on its own estimate. On the
final database, giving each driver of a slew miss the largest size of its
cell (AND2x2 to AND2x6, AO22x1 to AO22x2) took the pins at SS from 21 to 1
in a timing session on the same extracted wires, without a reroute. The
post-route stage now does that before its setup repair, and that change has
not yet run in a full run.

The worst setup path is the same staging return path as in r08, now from
``stage.return_low_upper_reg``: a buffer tree to the AND2x2 select, the
long wire to the rotator, and 13 more cells to ``pack.beats[878]_reg``. The
launch clock's late arrival is 546 ps and the capture clock's early arrival
478 ps, so 68 ps of the cycle go to skew and derate on a tree whose mean
insertion is 496 ps at SS.

Sign-off
--------

=============================== ==========================================
Figure                          r11
=============================== ==========================================
Setup at SS, func               -14.3 ps, 14 of 37,480 endpoints, TNS -57.8 ps
Setup at TT / FF, func          +194.7 / +256.7 ps
Setup in shift                  +4,219 ps at SS
Hold, func and shift            +2.6 ps SS, +8.0 ps TT, +3.8 ps FF
Slew                            21 pins at SS, 1 at TT, 0 at FF
Capacitance                     0 pins (worst 17.4 fF against 23.04)
Routing                         0 markers, 0 opens, 0 shorts
DRC                             0 judged markers in 245 of 1,225 windows
IR drop                         VDD 3.08% (21.5 mV), VSS 1.61% (11.3 mV)
Power at TT on the workload     109.6 mW, 83.1 mW of it in the SRAM models
Port-register skew              29.4 / 20.0 / 17.0 ps at SS / TT / FF
Clock slew at TT                43.2 ps
Cells                           83,637 after synthesis, 106,001 in the
                                final netlist without taps and fillers
SLVT share                      15.59% (``make slvt_share``)
Bench, coverage, mutants        14 of 14, 99.9% lines, 99.6% branches,
                                29 of 30 and 19 of 20 mutants
Gate-level runs, equivalence    22 of 22, passes
RTL against the final netlist   passes, 53 of 55,203 points on random cycles
=============================== ==========================================

The sent_ pins now start 2 um from the notch's inner corner, eight tracks
apart, and no routing marker is left at the notch, where r08 had one M2
spacing marker. The scan_in hold margin took the chain-start miss away:
hold at SS is +2.6 ps, on ``dma_addr[4]`` to its input register.

VDD drop went from 2.89% in r08 to 3.08%, at the east edge just below the
notch, where the nearest VDD bump sites are farthest away. The grid was not
changed in this run. A fix in the grid near that corner is open.

Own checks
----------

``port_skew`` failed at every corner, because one buffer of global-route
repair (``load_slew5577``) was left driving a net with no load, so its
output had no parasitics after extraction and the script refuses such a
layout. Its spoiled copy failed at SS and TT as it should. Finishing now
removes buffers without loads. Run again on r11's post-route database (not
a full run), the new finishing stage removed that one buffer, and the
script passed at every corner: 31.8 / 21.1 / 18.0 ps at SS / TT / FF.
``slvt_share`` and ``scan_flush`` pass and their spoiled copies fail.
``reset-x`` passes and its spoiled copy fails. ``bench-assert`` passes in
all 11 runs and ``bench-assert-bad`` fails in all 11. ``bench-offset-bad``
fails on the workload run with the slot-offset error, as intended.
