r31: sign-off of the rebuilt frozen layout
==========================================
Run r30's frozen layout, which ``make build/qtx/final.gds`` built from a
clean clone of commit 70d2caa on the present build machine, signed off in
this run with SIGNOFF PASS, and every own check that ``make
signoff-frozen`` calls passed.

Set-up
------
The clone that r30 built was moved to commit 3451ad5. Between the two
commits, the bench's space run gained STREAM frames at the length field's
step, the Makefile gained ``make bench-room-bad``, and README and run
records changed. No RTL, constraint, flow script, or input of a stage
changed, and ``make -q build/qtx/final.gds`` reported the final stream up
to date (status 0) before the run. ``make signoff-frozen`` then ran
``signoff run signoff/qtx.toml -j 8 --record`` and the own checks. It ended
with status 0 after 8,136 s: 5,478 s of sign-off, the rest the own
checks. For most of it the ECO's detailed route ran beside it at 10
threads.

Sign-off
--------
Verdict: ``SIGNOFF PASS qtx: 28 passed; not applicable: lock, frozen,
antenna, levels, faults, record``. runs/signoff.csv is this run's record.

========================= ===================================================
Check                     Figures
========================= ===================================================
Setup, func               +13.69 / +198.12 / +267.91 ps at SS / TT / FF;
                          worst at SS ``pack.inflight_rotation[0]_reg`` to
                          ``pack.beats[218]_reg/D``
Hold, func and shift      +26.40 / +20.52 / +10.03 ps at SS / TT / FF
Setup, shift              +4,113 / +4,290 / +4,393 ps
Electrical                0 slew or capacitance pins at any corner; worst
                          slew ``input277/A`` 313.5 ps at SS (limit 320)
Clocks                    port-register skew 22.0 / 19.2 / 26.0 ps at SS /
                          TT / FF (limit 62.5), clock slew 28.8 ps at TT
                          (limit 60), mean arrival 522.7 ps at SS
Routing                   0 router violations, 0 opens of 104,816 signal
                          nets, 0 shorts, 1,254,662 um of wire
DRC, LVS                  0 markers; LVS passes (0 opens of 104,818 nets)
IR drop                   VDD 1.75% (12.2 mV), VSS 1.53% (10.7 mV)
Power                     109.7 mW at TT on the workload run
Bench, gate-level         14 of 14 bench items; 22 of 22 gate-level runs
                          (synthesized and final netlist, the space run
                          with its new frames among them)
Coverage, mutants         99.92% lines, 99.62% branches; 29 of 30 and 19
                          of 20 mutants (survivors 4 and 103, as before)
Equivalence, RTL          passes; 53 of 55,203 compare points rest on
                          20,000 random cycles
Goals                     38 cycles a packet; die 120,785 um2
========================= ===================================================

The final netlist has 102,627 instances (taps and fillers left out, the 18
macros in): 6,387 hold cells (6,341 of them HB delay cells), 1,160 clock
delay cells and 14 slew buffers. Synthesis gave 83,837 cells by
sign-off's count.

Own checks
----------
All passed, and each spoiled copy failed for its own reason:

- Port-register skew (``scripts/port_skew.py``): 25.1 / 19.9 / 27.4 ps at
  SS / TT / FF (mean insertion 560.5 / 426.8 / 351.7 ps). The copy with four
  clock buffers ahead of ``desc_data_q[0]_reg`` failed at all three
  corners (116.7 ps at SS).
- SLVT share: 16.51% of 102,609 cells (LVT 29,521, RVT 56,151, SLVT
  16,937). The all-SLVT copy failed at 100%.
- Scan flush: 8 chains of 2,118 flops flushed in 2,318 shift cycles. The
  copy with chain 3 cut failed with 99 mismatches.
- Four-state reset run passes. The copy that holds ``desc_ready`` failed
  with 9 errors.
- Bench with assertions: 11 of 11 runs pass. The copy with the
  credit-loop bound cut failed all 11.
- Slot-offset copy: failed on the offset rule in the workload run.
- Room-table copy (``make bench-room-bad``): failed in the space run alone,
  connection 112 sending 66 bytes where 67 are expected.

What this does not show
-----------------------
The layout is r30's, built by make from a clean clone of 70d2caa. It is
not one uninterrupted ``make signoff`` from a clean checkout, since the
frozen stages ran in r30 and the sign-off here. Another build machine may
build a different layout from the same commit (r30), so this signed-off
database has to be kept as built.

The late change on this layout
------------------------------
The ECO's detailed route started from the guided database that r30 left,
with the flow of 70d2caa (``make build/qtx/eco/final.gds``; the later
commits change no ECO stage input), at 10 threads. Violations after each
pass:

====== ========== ====== ========== ====== ==========
Pass   Violations Pass   Violations Pass   Violations
====== ========== ====== ========== ====== ==========
1      32,660     10     1,047      19     561
2      7,468      11     835        20     468
3      6,104      12     697        21     325
4      2,070      13     634        22     320
5      1,692      14     430        23     211
6      1,432      15     417        24     210
7      1,263      16     406        25     162
8      1,235      17     379        26     1,304
9      1,150      18     1,423      27     508
====== ========== ====== ========== ====== ==========

The router's report after pass 11 places 831 of its 835 violations in x
100 to 140 um, y 160 to 200 um: 546 in the 20 um square at (120, 180), 144
at (100, 180), 75 at (120, 160) and 66 at (100, 160). That is the channel
between context banks 2 and 3 and the banks' edges beside it, where r30
found the ECO's spreading had put up to 1,455 signal pins in a 10 um square
that the frozen layout routes with 857. Of the 835, 393 are end-of-line
keep-out faults, 195 shorts and 183 spacing faults, 684 of them on M2 to
M4; 454 name a macro's net and 478 a net of the ECO's new cells. Pass 18
rose to 1,423. Pass 19 reached half its
workers in under 11 minutes, and from then on one worker, in maze search
on one net, kept one thread busy for about 45 minutes before
the pass ended at 561. Passes 18 and 26 each rose before falling again.
The route was still running, at pass 28 after about 5 h 45 min, when the
run was stopped, so the ECO has no routed database, no post-route repair,
hold fix, finishing or GDS on this layout, and no sign-off.

What was not run
----------------
The ECO's post-route, hold fix, finishing and GDS stages, its sign-off
(``make signoff-eco``) and its own checks. ``make handoff`` on the signed-off
frozen database.

