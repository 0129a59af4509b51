r21: the late change on r18's signed-off database
=================================================
The late change was placed on the final database of r18 (r17's stages to
post-route with r18's finishing, the signed-off frozen layout), and four
placements were judged by the two-round global-route probe of run record
r19. One of them was routed through every ECO stage. The runs used the
patches in ``eco/`` of commit 57d483e, r18's final database, synthesis
netlist and final netlist linked into folders of their own, and 3 or 4
threads a stage beside the full run r20; a release run uses 8 (10 for
detailed routing), so its figures will differ in detail.

Placements
----------
``make build/qtx/eco/placed.odb`` with the frozen inputs held old. Setup is
the place step's own figure after its repair, at SS on placement
estimates. The probe removes every signal wire and runs two rounds of the
route stage's global route with congestion allowed; r17's route stage
ended at 1,447,199 um with no overflow.

==================================== ========== ========== ========== ==========
Figure                               A: as r19  B: gate    C: B, and  D: B, and
                                                inputs     outputs    spread
                                                rewired    taken over
==================================== ========== ========== ========== ==========
Changed points served by a frozen    0          1,886      1,886      1,886
gate that stays
Changed points served by a frozen    0          0          265        0
gate's net taken over
Compare points rewired               2,564      678        413        678
Cells copied by scripts/eco_cones.py 6,631      4,649      4,649      4,649
New cells placed                     3,441      2,728      2,731      2,728
Dead gates reused                    3,216      1,947      1,944      1,947
Dead gates removed                   4,213      1,449      1,202      1,449
Cells added by repair                1,967      886        670        887
Frozen cells changed by repair       562        445        530        424
Setup after repair (ps)              -78.4      -24.3      -50.8      -53.6
Failing endpoints after repair       157        26         47         44
Probe: overflowing edges             4,874      1,097      1,180      1,133
Probe: wire length (um)              1,566,069  1,525,209  not read   not read
Place step time (4 or 3 threads)     610 s      453 s      513 s      not read
==================================== ========== ========== ========== ==========

- A is the stage as committed at 57d483e. On r18's database it gives the
  figures r19 gave on r15's: the worst path after repair ends at
  ``select.context_bank[1]`` write data bit 71.
- B keeps the frozen gate in front of a changed point and rewires its
  inputs where that gate, followed through its buffers, drives only points
  that change alike (the plan's ECO section gives the rule). Most of the
  context, stream and retransmission write data bits are of that kind: the
  four macros of a bank share one driver, which now stays with its buffer
  tree. The worst path after repair (-20.8 ps on the probe's own timing
  report) runs from ``select.c3_outcome[1]_reg`` through a copied OR chain
  to ``select.context_bank[1]`` write data bit 133, where the copied top gate
  drives the four macros through five new buffers.
- C also lets a copied gate take over the frozen gate's output net, with
  its buffers, where the inputs could not be rewired. 130 nets were taken
  over. Setup after repair fell to -50.8 ps: the kept trees carry the
  frozen hold buffers and slow fan-out buffers (``_124587_`` to
  ``_124592_``, each driving 10 loads) into the new logic. Not kept.
- D moves each new cell of B whose 10 um square is above 0.60 of its row
  area (the frozen global placement's density) to the nearest square with
  room within 40 um, worst slack first; 1,327 of 2,728 cells moved. The
  square at (120, 140) um fell from 375 to 188 overflowing edges, but its
  neighbours took the rest, and setup lost 29 ps. Not kept.

B's hot square is the same as r19's: 1,042 new cells, 312 um2 of cells in
400 um2, 375 of the 1,097 edges. Its cells are the new allowance adders and
registers and the copied cones of the context hold and command registers.
Overflow is mostly on M6 (686 edges) and M4 (237).

Global route of B
-----------------
With the ECO's global route of 57d483e (every wire removed, the route
stage's layer adjustments, 50 rounds, no repair), B's placement routed with
no overflow after 15 extra rounds: 1,623,109 um, 12.3% more than r17's
route stage, in 9 min of global route and 14 min 46 s for the step. On
global-route parasitics without repair, setup read -482.8 ps, hold
-103.9 ps and the worst slew 829 ps at SS. The frozen global route stage
repairs on its own parasitics after the route, and the ECO's step did not,
so the ECO now runs the frozen stage itself (``flow/route.tcl`` with
``ROUTE_FROM=unrouted``) on its placement without wires.

The frozen global route stage on B: no overflow (the same route); before
repair setup -216.7 ps with 691 failing endpoints; ``repair_design`` found
411 slew and 6 capacitance violations and added 801 buffers on 387 nets;
setup repair ended at +0.055 ps with 124 buffers added and 385 cells
resized; hold repair started from 363 failing endpoints (worst -75.3 ps, on
scan input ``select.context_hold[233]_reg/SI``).

After the incremental route of the repaired nets and legalization, the
stage's own report (sign-off's ``func`` constraints on global-route
parasitics) read setup -438.8 ps and hold -116.0 ps at SS, against
-46.9 ps and -5.2 ps at the same point of r17. The worst setup path drives
the context bank's write data through ``_124857_``, a dead gate reused by a
copied cell, whose net read 57.7 fF and 428 ps of slew; the guides stored
for that net after the stage did not reach one of its two loads. Hold
repair had stopped at -51.0 ps on ``select.packet_taken[9]_reg``, a new
flop whose clock pin read 333 ps of slew and 110 ps of wire from its leaf
buffer: the frozen register whose clock leaf it took sat far from it. Each
new flop now takes the leaf of the nearest frozen register below the same
clock gate (the plan's ECO section).

Detailed route of B, on 4 threads: 44,523 violations after the first pass
(r17's route stage: 27,514), in 28 min 45 s. The run was stopped in its
second pass so that B with the clock-leaf rule (E below) could take its
threads.

E: B with the clock-leaf rule
-----------------------------
26 new flops moved to the leaf of their nearest register. Setup after the
place step's repair -25.4 ps with 27 failing endpoints, 882 cells added by
repair and 489 frozen cells changed.

E was then taken through the ECO's stages with 6 threads a stage and 7
for detailed routing, beside the end of r20.

======================================== ===================================
Stage of E                               Result
======================================== ===================================
Wires removed (``unrouted.odb``)         32 s
Frozen global route stage                1,953 s; no overflow after 14
                                         extra rounds, 1,622,345 um;
                                         ``repair_design`` 741 buffers on
                                         360 nets (380 slew, 7
                                         capacitance); setup repair to
                                         +0.216 ps with 127 buffers and 393
                                         cells resized; hold repair from
                                         335 endpoints to -17.3 ps (scan
                                         input of
                                         ``select.context_hold[233]_reg``)
Stage report after the incremental       setup -310.2 ps, hold -63.1 ps at
route of the repaired nets               SS (r17: -46.9 and -5.2 ps)
Detailed route, violations after each    42,203; 17,163; 17,311; 12,302;
pass                                     10,943; 10,264 (r17's route
                                         stage: 27,514; 3,259; 2,170; 70;
                                         6; 6)
======================================== ===================================

The detailed route was still running, in its seventh pass, when this record
was written, and was stopped there; E has no post-route, final or
signed-off database.

Findings
--------
- The stage report's -310.2 ps after the global route stage does not come
  from stale guides: a check of every signal net of the stage's database
  found no pin outside its net's guides (103,807 nets of r20's global
  route stage and 111,758 of E's, each 0). Its worst path runs from
  ``select.c3_outcome[1]_reg`` through ``eco_124689``, a buffer copied from
  the patched synthesis that drives 10 loads and 46.5 fF at 382 ps of
  slew, and ``_135036_`` (28.0 fF, 449 ps) to the context bank's write
  data. The stage's ``repair_design`` had reported those classes fixed, so
  the loads grew after it, in setup or hold repair or in the incremental
  route of the repaired nets. Not yet traced.
- The detailed route converges far more slowly than the frozen route
  stage's although the global route has no overflow. Where its violations
  lie has not been read yet (the router writes its marker report every
  tenth pass).

Next
----
Read the detailed route's markers and the congestion around the square at
(120, 140) um, trace the loads behind the -310.2 ps, and judge the next
placement at global route and the first detailed passes before a full
ECO run.
