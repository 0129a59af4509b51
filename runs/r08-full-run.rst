r08: full run, make signoff from a clean export
===============================================

``/usr/bin/time -v make signoff`` in a clean export of commit 5145959, with
8 threads a stage and 10 for detailed routing. The run was neither stopped
nor restarted: every stage ran from synthesis to GDS, then the whole sign-off
run in both modes (``signoff run signoff/qtx.toml -j 8 --record``), then the
project's own checks. It took 3 h 3 min 23 s of wall time (44,232 s of user
time) with a peak resident memory of 20.0 GB (20,048,464 kB, in the ECO
stage's detailed route). ``make`` exits with status 2 because the sign-off
verdict is SIGNOFF FAIL; every own check gave its expected result.

The lock check did not apply, since the export ran outside the project tree;
``make ci`` runs it in the tree.

Changes since r07
-----------------

========================================= ===================================
Change                                    Reason from r07
========================================= ===================================
Notch blockage raised 1 um while the      The tree builder merged the notch
clock tree is built                       with the staging banks and pushed
                                          leaf buffers to the die edge
Tie cells split at placement              One tie net with about 400 loads
                                          broke the slew limit (1.06 ns)
Register arrays mapped word by word and   Sign-off's proof of the final
state encodings kept in synthesis         netlist against the RTL failed on
                                          5,270 register next states
Power grid: 2.0 um M8 and M9 straps at    Static drop 4.48% and 4.94%; 247
12.5 um, M9 under the bump pads, via      DRC markers in the via stacks
stacks held to eight cut rows, sources
on every strap under a pad
Chain ends found behind shared repair     A release attempt of the tie
buffers                                   split stopped in the tree stage
Parasitics read back before every         The timer sees no parasitics after
report after routing                      extraction alone
ECO: setup repair by sizing only, no      With buffering, repair came out at
slew repair, hold repair with 100 ps of   -411 ps after the reroute, with
setup margin; every signal wire routed    slew repair at -267 ps; the
again from its guides                     incremental route stopped with
                                          DRT-1231
========================================= ===================================

Stages
------

Slack in this table is OpenROAD's, with its own extraction after detailed
routing. Times are wall times from ``build/qtx/reports/stage_times.txt``.

=============================== ============================== ==============
Stage                           Result                         Time
=============================== ============================== ==============
Synthesis                       83,516 cells, 16,944 flops      106 s
Floorplan                       L outline, macros, grid         11 s
Placement (global and legal)    WNS +3.75 ps at SS; 43 low and  308 s
                                3 high tie cells
Scan stitching                  8 chains of 2,118 flops         28 s
Clock tree and repair           712 clock delay cells, 4,657    609 s
                                hold buffers; setup -83.5 ps,
                                hold +9.6 ps (FF)
Global route and repair         no overflow; before repair      1,846 s
                                setup -131.2 ps, hold -51.2 ps
                                (FF); 287 slew buffers, 1,621
                                hold buffers; after it setup
                                -75.9 ps, hold -20.7 ps (FF)
Detailed route                  0 violations, 1,246,560 um,     1,523 s
                                1,138,451 vias, 16.6 GB peak;
                                setup -94.0 ps (TNS -13.0 ns),
                                hold -1.1 / -7.9 / -26.5 ps
ECO on extracted parasitics     91 cells resized (87 by Vt),    1,661 s
                                59 hold buffers; every wire
                                routed again: 1 violation,
                                19.6 GB peak; setup -7.1 ps
                                (TNS -19.6 ps), hold -0.3 /
                                +2.3 / +2.0 ps at SS / TT / FF
Finishing                       fillers, final DEF and netlist  131 s
GDS                             223 MB                          20 s
=============================== ============================== ==============

The hold buffers of the three repairs add up to 6,337, against 11,747 in
r07. The ECO stage's repair read +0.46 ps of setup and +10.0 ps of hold by
its own estimate before the reroute. Finishing's own report times
``scan_en`` at one functional cycle, unlike the earlier stages, so its
-272 ps of setup lies on ``scan_en`` paths that no sign-off mode times that
way; sign-off's figures below stand.

Sign-off
--------

``signoff run signoff/qtx.toml -j 8 --record`` (signoff 1.6d) took 3,608 s
and wrote runs/signoff.csv. It ended in SIGNOFF FAIL: routing, electrical and
the stale pending rows of clocks failed, and slack was open.

============== ========= ===================================================
Check          Result    Figure
============== ========= ===================================================
rebuilt        pass      committed bump sites equal the rebuilt ones
size           pass      83,498 cells, 77,100 without buffers and ties
design         pass
structure      pass
bench          pass      14 of 14 items, 38 cycles a packet
equiv          pass      final netlist equal to the synthesized one
coverage       pass      99.9% of lines, 99.6% of branches
placement      pass      101,478 placed cells, 14,633.7 um2 of cells
gatesim        pass      22 of 22 runs on the synthesized and final netlist
crossings      pass
mutants        pass      96.7% of all (29 of 30), 95% of control mutants
                         (19 of 20)
grid           pass
rtl            pass      17,041 of 17,094 register next states proved, 53
                         compare points only on 20,000 random cycles
lvs            pass      metal and vias traced to the cells' pins
macros         pass
power          pass      109.1 mW at TT on the workload, 83.2 mW of it in
                         the SRAM models
drc            pass      245 of 1,225 windows, no judged marker
parasitics     pass      every loaded net annotated at SS, TT and FF
electrical     fail      358 pins over the slew limit at SS (worst
                         _134208_/C 0.417 ns against 0.32), 4 at TT, 3 at FF;
                         _103318_/Y at 26.3 fF against 23.04 fF
slack          open      setup -7.1 ps at SS in func (5 endpoints, TNS
                         -19.6 ps); hold -3.9 ps at SS in func and shift
                         (1 endpoint); setup in shift +4,106 ps at SS
corners        pass
exceptions     pass
clocks         fail      port-register skew 42.8 / 33.1 / 27.9 ps at SS /
                         TT / FF against 62.5, clock slew 38.0 ps at TT
                         against 60; fails only because the r07 pending
                         rows for both matched nothing
constrained    pass      93,006 timed endpoints
sdc            pass
ir             pass      VDD 2.89% (20.3 mV), VSS 1.84% (12.9 mV)
routing        fail      1 M2 spacing marker between sent_data[32] and the
                         notch obstruction at (244.181, 132.525) um; no
                         open, no short
goals          pass
============== ========= ===================================================

Report excerpts (``build/signoff/qtx`` of the run):

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 1992 s
           fail slew/func/SS: 358 pins over; worst _134208_/C 0.4168 ns (at most 0.32), _134207_/Y 0.4094 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _103318_/Y 26.27 fF (at most 23.04)
   OPEN  slack        33 of 36 items passed, 1994 s
           fail setup/func/SS: -0.007055 ns (at least 0), stage.return_bank[0]_reg/QN to pack.beats[34]_reg/D; 5 of 37480 endpoints miss, by 0.01955 ns in all
           fail hold/func/SS: -0.003873 ns (at least 0), scan_in[5] to build.pack_command[231]_reg/SI; 1 of 37480 endpoints miss, by 0.003873 ns in all
   PASS  ir           2 of 2 items passed, 3209 s
   FAIL  routing      5 of 6 items passed, 3608 s
   SIGNOFF FAIL qtx (not signed off): 24 passed; failed: routing, clocks, electrical; open: slack

The pending list was then brought up to date with these misses, and a
second whole sign-off run on the same layout with it (``signoff run
signoff/qtx.toml -j 6``, 3,539 s, 17.9 GB peak, not recorded) ended in
SIGNOFF OPEN: 26 checks passed, and routing, slack and electrical are open.

Own checks
----------

======================================== ====================================
Check                                    Result
======================================== ====================================
``make port_skew``                       passes: 45.2 / 34.9 / 29.5 ps at SS
                                         / TT / FF, mean insertion 508.4 /
                                         386.5 / 318.4 ps (sign-off 473.6 /
                                         360.6 / 297.5 ps)
``make port_skew_bad``                   the copy with four buffers ahead of
                                         ``desc_data_q[0]_reg`` fails at SS
                                         (+83.0 ps) and TT (+64.1 ps), on
                                         estimated parasitics
``make slvt_share``, ``slvt_share_bad``  17.17% of 101,478 cells; the
                                         all-SLVT copy fails
``make scan_flush``, ``scan_flush_bad``  8 chains of 2,118 flops flushed in
                                         2,318 shift cycles; with chain 3
                                         cut, 99 mismatches
``make reset-x``, ``reset-x-bad``        no control output unknown after
                                         reset; the copy that holds
                                         ``desc_ready`` fails with 9 errors
``make bench-assert``, ``-bad``          11 runs pass with the assertions;
                                         with the credit-loop bound cut to
                                         3, all 11 fail
======================================== ====================================

Causes of the misses
--------------------

Read on this run's route and ECO databases with a single-scene OpenSTA
session at SS and the stage's SPEF:

- Slew and capacitance: the route stage's extraction already had 380 pins
  over the limit, the ECO stage's 359, and 303 are the same pins. Global
  routing's estimate had left 23. On the worst nets the extracted wire
  capacitance is about 35% above the estimate (25.3 against 18.5 fF on
  ``_066594_``, 95 um long; 25.1 against 18.9 fF on ``_034582_``). Their
  drivers are x1 and x2 gates with one or two loads.
- Setup: the five endpoints are the packer's beat registers behind
  ``stage.return_bank[0]_reg``, whose paths cross nets of the same kind (an
  AND2x2 driving 38 fF at 314 ps of slew, an AO21x1 driving 16.7 fF at
  262 ps).
- Hold: the chain-5 start flop ``build.pack_command[231]_reg`` is clocked
  85 ps after the mean register arrival that the port budgets count from,
  and only the port buffer lies between ``scan_in[5]`` and its SI pin.
- Routing: one M2 spacing marker between ``sent_data[32]``'s port wire and
  the notch obstruction, left after the router's last round.

A trial of a slew margin at global route on this run's clock-tree database is recorded
in the plan's routing section.
