r24: where the kept clock routes cost, and the ECO's first sign-off run
======================================================================
Run record r23 left the ECO's detailed route open: with the frozen clock
routes kept it started at about 59,000 violations, against about 39,000
with every clock net routed again, and no ECO database had reached
post-route, sign-off, equivalence or the kept-cell check. This record
locates the first, and takes one ECO database through every later stage
and a full sign-off run, with the detailed route cut short. The runs used
r18's final database, synthesis netlist and final netlist (the layout that
r20 rebuilt), linked into folders of their own, the flow of commit 104891a
with the trial changes named below, 4 threads a stage and 7 or 8 for
detailed routing, several runs side by side. Only the change of the
netlist difference script (e2, at the end) is in the repository.

Where the first detailed pass fails
-----------------------------------
D is r23's committed ECO: P3's placement, frozen clock routes kept through
the global route stage, frozen cells held while it legalizes its repair
cells. Its detailed route was run again from its ``guided.odb`` for two
passes on 14 threads, with a violation report after the second (59,658 and
31,232 violations, as in r23). The report's markers were sorted by the
nets that they name and by place, against the same report of r22's P2 run
with every clock net routed again (39,159 and 11,904):

=========================================== ============ ============
Markers in the second pass's report          r22 P2,      D: clock
                                             clock routed routes kept
                                             again
=========================================== ============ ============
Markers read from the report                 11,904       27,230
On data nets, inside x 90-170, y 110-180 um  8,252        23,078
On data nets, elsewhere                      3,472        3,905
Naming a clock net                           180          247
=========================================== ============ ============

The kept clock routes do not fail themselves. The data nets in the
selector's area do, and most of the rise is on M2 and M3. In the first
pass, shorts on M3 went from 891 to 4,213, end-of-line keep-out markers on
M3 from 1,840 to 4,579, and shorts on M2 from 2,814 to 5,906. Wire length
after that pass was 1,442,775 um against 1,520,316 um.

The global route's guides show the same thing. Counted inside that area,
the data nets' guide boxes on M4, M5 and M6 are about a quarter fewer
whenever the clock wires are kept:

==================================== ======== ======== ======== ========
Data-net guide boxes inside x 90-170, M3       M4       M5       M6
y 110-180 um
==================================== ======== ======== ======== ========
P2, clock routed again (r22)          54,834   28,974   20,825   12,132
K0: P3, held, clock routed again      53,741   28,233   20,034   11,393
D: P3, held, clock routes kept        47,782   21,415   14,638    8,645
F: P2, held, clock routes kept (r23)  48,788   22,347   15,240    8,790
K1: as D, 178 clock nets routed again 49,256   21,933   14,829    8,983
==================================== ======== ======== ======== ========

With the clock wires in the database as blockages, the global router keeps
the selector's data on the lower layers, where its capacity model still
finds room and the detailed router does not. Why it does so was not found.
The kept wires take 128,360 units of derated gcell-edge capacity over the
block (D against r22's P2 run, whose capacity has no clock wires in it),
close to the demand that routing the clock nets adds: the total demand was
2,415,325 in D and 2,537,830 in r22's P2 run, which also routes the nets of
2,504 more hold buffers.

Two runs tested the finding from D's placement:

- K1 routed again the 178 clock nets with a frozen guide in one of the 24
  squares whose 30 um pin mean rose by more than 10% over the frozen
  layout's (and exceeds 800), and kept the other 3,152. The guides did not
  change (table above), the first pass ended at 67,783 violations, and the
  stage's repair fell to setup -72.2 ps on global-route parasitics, with
  hold repair stopping at -154.0 ps (2 buffers) on a scan input of
  ``select.context_hold``. So the cost is not that of the clock wires
  inside the crowded squares.
- K0 routed every clock net again and held the frozen cells. Its first
  pass ended at 40,748 violations, close to r22's P2 (39,159). Its second
  pass was lost: the operating system stopped the run for memory while
  four runs shared the machine. Hold repair in the stage passed with 324
  buffers (+10.0 ps), but the stage's report after the incremental route
  read setup -1,019 ps and hold -31.8 ps. The worst path runs from
  ``select.c3_opcode[1]`` to the write data of ``select.context_bank[1]``
  through new OR3 gates placed at (124, 178) um whose nets, 34 um across,
  carry 52.7 fF (849 ps of slew): the global route detours them round the
  crowded area.

So the area round (120, 140) um has no room for both the ECO's new nets and
the data nets that the frozen layout already routes there: with the clock
routes kept, the global route under-uses M4 to M6 and the detailed route
fails; with the clock nets routed again, the global route detours the new
nets and setup fails by a nanosecond.

The ECO's later stages, on a detailed route cut short (run S)
-------------------------------------------------------------
To reach the stages after routing, run S took D's ``guided.odb`` through
the route, post-route, finishing and GDS stages with the detailed routes
of the route and post-route stages stopped after three passes (a trial
``-droute_end_iter 2``), then ran ``signoff run signoff/qtx_eco.toml -j 4``
and ``scripts/eco_kept.py`` on the result.

====================================== ===============================
Figure                                 Run S
====================================== ===============================
Route stage, violations after passes   59,658 / 31,232 / 31,966
1 to 3
Route stage's extraction, setup / hold -175.34 / -10.75 ps
Post-route stage, violations after     63,682 / 34,161 / 34,771
passes 1 to 3
Post-route stage's extraction, setup   -124.47 ps at SS / +6.47 ps at FF,
/ hold                                 505 hold buffers
Frozen cells kept (``eco_kept.py``)    98.56%: 259 moved or turned,
                                       1,472 removed, 6,228 cells added;
                                       18 of 18 macros in place; PASS
====================================== ===============================

The worst setup path after post-route repair runs from
``select.packet_used[0]`` through new gates of the allowance and the
packet-close adder to the write data of ``select.context_bank[1]``, the
C3-to-write-data path of r21 to r23.

Sign-off of run S
-----------------
The run took 5,574 s on 4 jobs and ended in SIGNOFF FAIL, with 20 checks
passing, lock, antenna, levels and faults not applicable, and these
verdicts:

=============== ========== ================================================
Check           Verdict    What it says
=============== ========== ================================================
rebuilt         PASS       bump sites
design          PASS       14 of 14
size            PASS       2 of 2
structure       PASS       7 of 7
bench           PASS       15 of 15, on the patched RTL
frozen          PASS       4 of 4: ports, pins, pin order, outline kept
equiv           FAIL       315 of 16,970 registers' next states and 507 of
                           3,526 macro inputs differ from the patched
                           synthesis netlist
coverage        PASS       3 of 3
crossings       PASS       4 of 4
lvs             FAIL       403 shorts (the detailed route was cut short)
placement       PASS       4 of 4
rtl             FAIL       313 of 17,131 registers and 507 macro inputs
                           differ from the patched RTL
grid            PASS       7 of 7
gatesim         FAIL       12 of 24: every run on the synthesis netlist
                           passes, every run on the final netlist fails
                           (watchdog or traffic that does not drain)
macros          PASS       11 of 11
mutants         PASS       2 of 2, on the patched RTL
electrical      PASS       13 of 13
parasitics      PASS       3 of 3
slack           FAIL       setup -124.47 ps at SS in func, 188 of 37,506
                           endpoints, from ``select.packet_used[0]`` to
                           the write data of ``select.context_bank[1]``;
                           hold +9.2 ps
corners         PASS       11 of 11
drc             FAIL       3,654 markers in 19 rules in 245 of 1,225
                           windows, most of them at x 120 to 131 um
exceptions,     PASS       all items
clocks,
constrained,
sdc
routing         FAIL       26,617 router violations, 8,537 shorts; wire
                           length 1,440,743 um
power, ir       ERROR      the workload fails on the final netlist, so no
                           activity exists
goals           PASS       3 of 3; 1,731 frozen cells not kept (limit
                           5,615)
record          ERROR      runs/signoff.csv has no row for ``qtx_eco``
                           (the run was not recorded)
=============== ========== ================================================

The lvs, routing and drc failures follow from the cut-short route, and the
setup miss from the same crowded area. The equivalence, RTL, gate-level,
power and IR failures do not: the ECO's netlist is not the patched design.

Why the ECO's netlist differs
-----------------------------
``scripts/eco_cones.py`` decides with simulation, not with a proof. It
gives every register and input 2,048 random values (of three densities),
takes a compare point as unchanged when its patched and frozen values agree
on all of them, and reuses a frozen net or rewires a frozen gate's input
when the values agree. Run again on the same inputs, it wrote the same
edits (29 s). Of the 822 points that sign-off's equivalence check names:

- 105 are not in its list of changed points at all: their values agreed on
  all 2,048 patterns, although the function changed. Most are bits of
  ``ingest.spare``, where the change keeps the received-byte count; a
  carry into a high bit of a count is rare in random values.
- 525 are points that it found to read a new register, and 192 points whose
  value changed. 525 of its 771 points that read a new register fail. The
  26 new registers themselves pass. So the edits that serve those points,
  a frozen net reused or a frozen gate rewired because the values agreed,
  are wrong in cases that the patterns did not reach.

Sign-off's equivalence check of the place step's database (a copy of
``signoff/qtx_eco.toml`` naming ``placed.odb``, outside the repository,
``--only equiv``, 88 s)
named the same 315 registers and 507 macro inputs, so the place step and
the later stages add no difference of their own.

Edits with the refuted points copied
------------------------------------
The 822 points went into ``eco/refuted_points.txt``, and
``scripts/eco_cones.py`` takes each of them as changed and serves it by
copying its patched cone, never by rewiring a frozen gate's inputs. Two
variants of the edits were placed with the committed place step, and the
place step's database was checked as above:

====================================== ============== ==============
Figure                                 e1: nets still e2: nets taken
                                       taken by value by structure
                                                      only
====================================== ============== ==============
Changed compare points                 2,695          2,695
Points served by rewired gate inputs   1,169          1,169
Cells copied                           6,167          8,989
Frozen nets taken by structure / value 860 / 1,067    1,130 / 0
Equivalence of the placed database     FAIL: 1        PASS
                                       register
                                       (``select.
                                       c3_outcome[2]``)
Placed netlist against the RTL         not run        PASS, 53 of
                                                      55,282 points on
                                                      random cycles
Gate-level runs of the placed netlist  not run        24 of 24 PASS
Setup after the place step's repair    not read       -110.2 ps
Densest 30 um area (signal pins per    1,645          1,617
10 um square)
Frozen cells changed by the place step 658            701
====================================== ============== ==============

The rtl and gatesim checks of e2 ran the same way (``--only rtl,gatesim``).
e2 is what the script now does: it takes no net by value, and
``make eco-refuted`` adds the points of the last ECO sign-off run to the
list. Its edits are byte for byte those of the committed script with the
committed list. The rewired gate inputs that serve the other 1,169 points
are still chosen on the patterns; the check passes on them here, but a
change of the patch needs the check again, and the points it refutes then
go into the list. Setup after the place step's repair fell from -84.9 ps
(P3) to -110.2 ps with the 4,363 more copied cells. The committed global
route stage (clock routes kept, frozen cells held) on e2's placement was
still removing overflow in its 29th extra round after about an hour, where
D's had none after 18 rounds in 15 minutes, and was stopped there. e2 has
no global route.

Conclusion
----------
- The kept clock routes make the global route under-use M4 to M6 in the
  selector's area, which the detailed route cannot follow; routing the
  clock nets again detours the new nets instead. The area needs less
  demand: fewer or shorter nets from the change, or room made by moving
  frozen cells there (the specification allows 5% of them to move; 1.44%
  have).
- The ECO's post-route, finishing, GDS and sign-off stages run to the end
  on its database, and the kept-cell check passes at 98.56%.
- The ECO's netlist of run S was not equivalent to the patched synthesis
  netlist (315 registers, 507 macro inputs), and its gate-level runs
  failed. This came from the random-pattern choices of the netlist
  difference script. With the refuted points copied and no net taken by
  value, the place step's database passes the equivalence check (e2), at
  25 ps more setup miss on placement estimates. Its global route did not
  converge in 29 extra rounds, so the added cells make the crowding worse.
