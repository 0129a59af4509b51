r29: route, post-route repair, hold fix and sign-off on r28's tree
=================================================================
Run record r28 ended with the global route stage's database of the present
RTL (commit c7e6ea1's flow, on r27's clock tree). This record takes that
database through the route, post-route, finishing and GDS stages, adds a
hold fix stage for what the post-route reroute left, and signs the frozen
design off.

Every stage ran in the same clone as r27 and r28, with ``make`` from r28's
global route database, 8 threads a stage and 10 for detailed routing.

Route stage
-----------
2,692 s. The detailed route converged in 12 passes (27,267 violations
after the first, then 3,115, 2,024, 70, 11, 10, 10, 1, 1, 1, 1, 0), at
1,256,572 um of wire and 1,136,287 vias, with a peak of 18.1 GB. The
stage's extraction read:

- setup -27.41 ps at SS (TNS -699.79 ps), +198.07 ps at TT, +269.96 ps
  at FF;
- hold +0.16 ps at SS, -3.54 ps at TT, -8.94 ps at FF (worst
  ``pack.beats[313]_reg/SI``);
- 29 pins over the slew limit at SS, the worst
  ``pack.stage_header_bytes[222]_reg/D`` at 422.3 ps, on a 163 um net from
  an OA21x2 with no buffer; that pin alone also missed at TT and FF.

Post-route stage
----------------
3,138 s, at commit c7e6ea1's settings.

- Slew: 23 drivers upsized and 17 buffers on 22 nets, among them three on
  ``pack.header_lanes[222]``; 11 nets were left unbuffered (port, clock
  or short nets).
- Setup repair on the route stage's extraction: 161 endpoints, 100 cells
  resized (75 of them to a faster Vt) and 6 pin swaps, +20.13 ps by the
  stage's estimate.
- Hold repair with the delay cells: 2,484 endpoints under the 15 ps
  margin, met with 1,945 cells; ``hold_leftovers`` found none.
- The reroute of every net converged in 12 passes (27,421 violations after
  the first, 0 after the last), at 1,255,428 um and 1,148,919 vias, with a
  peak of 20.5 GB.

Its extraction after the reroute read setup +8.58 ps at SS (no endpoint
below zero), +186.45 ps at TT and +259.89 ps at FF, and hold +0.09 ps at
SS, -4.20 ps at TT and -7.50 ps at FF, and five slew pins at SS (worst
``wire4114/A``, 346.9 ps). The hold miss is a single scan endpoint,
``pack.beats[176]_reg/SI``, fed straight from ``pack.beats[689]_reg/QN``:
its capture clock arrives through another slot entry's clock gate 52 ps
after the launch clock at FF (early against late arrival).

Hold repair had left every endpoint at 15 ps or more. The cause, read on
the route and post-route databases with their extractions at FF (an
OpenSTA session for each):

- At the route stage the QN net ``_014108_`` also fed ``wire5644``, a
  BUFx6f that, with ``wire5643`` after it, drove nothing. The QN pin drove
  14.53 fF with an 80 ps slew, 54.5 ps of delay, and the path's hold slack
  was +22.49 ps.
- The post-route stage removes buffers that drive nothing ahead of its
  repair (five here: ``rebuffer5622``, ``wire5643``, ``wire5644``,
  ``wire5687``, ``wire5688``). The QN net kept the route stage's extracted
  wire, the removed branch included, until the reroute, so hold repair
  timed the old 54.5 ps.
- After the reroute the QN pin drove 2.38 fF, 32.2 ps of delay, and the
  slack was -6.85 ps. The late clock arrivals at the two registers moved
  by 1.2 and 0.4 ps between the two extractions.

So the miss comes from stale parasitics on a net that the stage changed,
not from the clock. The commit message of 3af30c2 and the first form of
this record put it down to moved clock arrivals, before this was read.

First finishing and sign-off
----------------------------
Finishing (429 s) swapped the drivers of the five slew pins' two nets to
SLVT (``_090298_`` and the delay cell ``hold10157``), which left no pin over
the limit, and its report read the post-route stage's worst setup and hold
slack. GDS took 32 s.

The sign-off run on that GDS was stopped after 4,152 s, once the database
with the hold fix below existed. By then 21 checks had passed: rebuilt,
design, size, structure, bench, equiv, coverage, gatesim, mutants, lvs,
rtl, crossings, placement, grid, drc, macros, power, electrical,
parasitics, corners and ir. Slack failed on the one endpoint alone: hold
-3.79 ps at TT and -6.85 ps at FF, in func and in shift, with every setup
item passing. Lock, frozen, routing, antenna, clocks, sdc, constrained,
exceptions, levels, goals, faults and record had not reported.

So equivalence and the netlist-to-RTL check pass with the clock tree's 47
gate copies and the hold delay cells in the netlist. Both also passed on
the global route stage's database, in ``--only`` runs of a copy of the
configuration that named it (not sign-off).

Hold fix stage
--------------
Commit 3af30c2 adds ``flow/holdfix.tcl`` between post-route repair and
finishing, for the frozen design and the ECO. It reads the post-route
stage's extraction, puts one HB2xp67 on the pin of each endpoint under
10 ps where setup keeps 50 ps, places the new cells with every other cell
locked, and routes only the nets of the new cells, so that every other
wire stays.

A trial at 8 threads beside the sign-off run (1,721 s) and the stage in
``make`` at 10 threads (1,412 s) gave the same result: two endpoints under
10 ps, two cells, four nets routed again, no router violation, setup
unchanged at +8.58 ps at SS and hold +31.24 / +22.11 / +10.31 ps at SS /
TT / FF.

A quirk of the make rules showed here: the run that made the hold fix and
finished again did not stream the GDS again, since the DEF has no recipe
of its own and make kept its old date; the next make run streamed it.
Commit d7976dc dates the GDS by the final database as well.

Final layout and sign-off
-------------------------
Finishing from the hold fix database took 433 s and left no slew pin;
GDS 35 s. ``make signoff-frozen`` then streamed the GDS again (see above),
ran ``signoff run signoff/qtx.toml -j 8 --record`` and the own checks.
The sign-off took 6,298 s beside the ECO's stages below and ended in
SIGNOFF PASS: 28 checks passed; lock (no lock copy beside the clone),
frozen, antenna (no antenna rules in the kit), levels, faults and record
(figures written to runs/signoff.csv, not compared) were not applicable.

================================ =======================================
Figure                           Sign-off
================================ =======================================
Setup, func                      +8.58 / +179.46 / +248.22 ps at SS / TT / FF
Hold, func and shift             +31.24 / +22.19 / +10.10 ps at SS / TT / FF
Setup, shift                     +4,139 / +4,308 / +4,406 ps
Port-register skew               21.6 / 28.6 / 35.3 ps (limit 62.5)
Clock slew at TT                 28.9 ps (limit 60)
Worst slew, capacitance          0.307 ns at SS, 21.0 fF; no pin over
IR drop                          VDD 1.75% (12.2 mV), VSS 1.53% (10.7 mV)
Power at TT                      109.7 mW
Routing                          0 router violations, 0 opens of 104,812
                                 signal nets, 0 shorts, 1,255,433 um
DRC                              0 markers in 245 of 1,225 windows
Cells                            83,837 synthesized; 102,605 placed
                                 standard cells and 18 macros
================================ =======================================

The final netlist holds 6,381 hold cells by name (6,338 of them HB delay
cells), 1,160 clock delay cells and 17 slew buffers (counted in
``final.v``). Equivalence passed with the 47 gate copies, and the netlist
matched the RTL except 53 of 55,203 compare points, which rest on
20,000 random cycles, as before the repair.

The own checks in the same make run:

- port skew 23.4 / 29.9 / 37.2 ps at SS / TT / FF, the spoiled copy
  failing at all three;
- SLVT share 16.50% of 102,605 cells, the all-SLVT copy failing;
- scan flush: 8 chains of 2,118 flops in 2,318 shift cycles, the copy
  with chain 3 cut failing with 99 mismatches;
- four-state reset passing, the copy that holds ``desc_ready`` failing;
- the bench with assertions passing in all 11 runs, the copy with the
  credit-loop bound cut failing in all 11, and the slot-offset check
  failing on the copy that breaks the queue manager's rule.

The make run ended with status 0 after 8,989 s (2 h 29 min 49 s), with a
peak of 18.5 GB.

So the frozen design on the present RTL signs off, on a database that was
built by make stage by stage over runs r26 to r29 in one clone, not by one
run from a clean checkout.

The ECO on this layout
----------------------
``make build/qtx/eco/placed.odb`` and then ``make signoff-eco`` started in
the same clone once the final GDS existed, beside the sign-off run
(8 threads a stage).

- The netlist difference: 34 registers added, 101 gate inputs rewired,
  227 compare points rewired, 457 cut-net loads rewired, 3,464 cells
  copied, with the committed refuted points.
- Place step (744 s): setup -408.45 ps before repair on placement
  estimates, -6.08 ps after it (``select.c3_outcome[0]_reg/D``), 86 hold
  buffers, 125 frozen cells changed; the densest 30 um area holds 1,538
  signal pins per 10 um square (r25: 1,618).
- Sign-off's equivalence check, in an ``--only equiv`` run of a copy of
  the ECO's configuration that names the placed database (not sign-off),
  passed with the committed refuted points.
- Global route stage (1,669 s): 101,461 frozen cells held, no overflow,
  1,484,733 um; setup -104.72 ps before repair and +0.36 ps in the stage
  report, hold +10.03 ps at FF with 31 hold cells.
- Detailed route: 34,399 violations after the first pass, then 8,565,
  7,488, 3,372, 2,906, 2,687, 2,464, 2,361, 2,145, 1,851, 1,359 and 1,257
  after the twelfth (the frozen route reached 1 after its eighth). Of the 1,359
  markers in the router's report after the eleventh pass, 924 lie in one 20 um square
  at x 120 to 140, y 180 to 200 um, beside the context banks, and nearly
  all the rest in the three squares next to it. The stage was stopped
  after that, still converging, and wrote no database. Post-route repair, the hold fix, finishing,
  GDS and the ECO's sign-off have not run on this layout.

What was not run
----------------
- No ``make signoff-frozen`` from a clean checkout of this commit; the
  frozen database comes from stages run by make over r26 to r29.
- The ECO's detailed route and every later ECO stage, and so the ECO's
  sign-off and own checks, on this layout.
- ``make handoff`` on r29's database.
