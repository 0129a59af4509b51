r25: a smaller ECO, from the outcome coding and cut nets
=======================================================
Run record r24 left the ECO's detailed route open: the selector's area
round (120, 140) um could not hold the new nets beside the frozen data, and
the netlist difference that passed equivalence copied 8,989 cells. This
record shrinks the change itself, in the patch and in
``scripts/eco_cones.py``, and takes the smaller ECO through the place step,
sign-off's equivalence check and the later stages. The runs used r18's
final database, synthesis netlist and final netlist (the layout that r20
rebuilt), linked into folders of their own, the flow of this record's
commit, 8 threads a stage and 12 for detailed routing.

Why the change was large
------------------------
The patch of r24 widened the C3 outcome from three bits to four, for two
new codes. Every bit that C3 decodes from the outcome then read a new
register: the context, stream and retransmission write data, the command
queue's input and the open packet's state. On those 2,695 changed compare
points the script copied 8,989 cells, since ABC maps a changed module
afresh and few of the patched cones' nets have a frozen net of the same
structure.

The patch now keeps the frozen coding (the plan's Outcome coding section).
OUT_LIMIT takes the free code 7, and a new flag ``c3_limit`` tells a held
decision from a skip; a stream skipped for the limit is an OUT_SKIP with
the flag. The limit acts in the module ``qtx_limit`` on the outcome as the
frozen outcome register would take it. The bench and its assertions,
coverage and mutants were run again on it (below).

Steps of the netlist difference
-------------------------------
Each row is ``scripts/eco_cones.py`` on r18's netlists, with no refuted
list unless said.

============================================ ========= ========= ========
Script and patch                             Changed   Changed   Cells
                                             points    cut nets  copied
============================================ ========= ========= ========
r24's patch, r24's script with its 822       2,695     none      8,989
refuted points
Three-bit coding, r24's script               1,017     none      5,021
Cut nets with random values of their own     519       719       9,285
Cut nets that carry their patched values,    178       236       2,579
``qtx_limit`` and the cut map, loop search,
second patterns
As above, with the 215 points that           345       236       3,420
sign-off's equivalence check refuted
============================================ ========= ========= ========

Cut nets at first took random values of their own, independent of the
logic in front of them. Cones that read the net on one side and its logic
on the other then compared unequal where nothing had changed (the stream
length's cone read ``room_c2`` bit 2 of each table entry on the frozen side
and bit 8 on the patched side), and the copy grew. Each cut net now carries
its patched value on both sides.

Before ``qtx_limit`` and the cut map, the limit was part of the C2 outcome
logic, which the script then copied whole (957 cells), and setup after the
place step's repair read -155.8 ps at ``c3_outcome[0]`` (placement of the
three-bit coding with cut nets, 2,121 cells added). The frozen path to that
register had 9.5 ps of slack on placement estimates of the frozen final
database. The map names the module's input as the frozen data net of
``c3_outcome``, and the module's equations were reduced so that little
logic stands behind the late outcome bits.

Equivalence on the placed database
----------------------------------
``signoff run`` with a copy of signoff/qtx_eco.toml that names
``placed.odb``, ``--only equiv``:

- Before the loop search, one placed database gave ten combinational
  loops and 229 differing registers. The loops came from a rewired frozen
  gate whose output a copied cone also took. Such outputs are now refused,
  and the script searches the edited netlist for loops.
- With the loop search and the second patterns (which refuted
  ``select.packet_rank[0]``), 215 registers still differed, 142 of them
  bits of ``ingest.spare``, and no loop. The check's counterexample for
  ``ingest.spare[101]`` was traced on a cone of 37 leaves: a one-word
  update with opcode 9 in the queue entry that the read pointer selects,
  with the queue's fill and the update handshake in one state. The
  script's patterns and a check on patterns of other densities (all zeros,
  all ones, 1/64, 63/64) had not reached it; the script's model of the
  netlist reproduces the difference when given those values.
- With the 215 points in ``eco/refuted_points.txt``: PASS, 6 of 6 items
  (47 s).

Place step
----------
2,570 cells added, 875 of them in freed frozen gates, and 1,061 dead gates
removed; 908 new cells moved to squares with room, 8.4 um on average. The
densest 30 um area holds 1,618 signal pins per 10 um square (frozen layout
1,354; r24's e2 1,617). Setup after the step's repair is -17.3 ps at SS on
placement estimates (TNS -126.1 ps, 9 endpoints, at a context bank's write
data), against -110.2 ps for r24's e2 and -84.9 ps for P3; hold +10.1 ps
with 35 hold buffers. 237 frozen cells changed. The step took 11 min 55 s.

Global route stage
------------------
The whole-block global route reached no overflow after 11 extra rounds
(5 min 19 s), at 1,448,855 um, where r23's D needed 18 and r24's e2 still
overflowed after 29. The stage took 1,585 s. Its report after repair and
its incremental route reads setup -0.10 ps at SS and hold +2.33 ps, with
703 hold buffers (r23's D: -6.7 ps and +3.0 ps with 698).

Detailed route
--------------
The route stage's detailed route converged: 0 violations after 13 passes
(2,837 s for the stage on 12 threads, 18 GB).

=============== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Pass            1      2     3     4     5     6     7     8     9     10    11    12    13
=============== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
r25             32,296 5,739 4,708 583   300   218   76    66    17    17    5     5     0
r17 (frozen)    27,514 3,259 2,170 70    6     6
r23 D           59,658 31,232
=============== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The stage's extraction reads setup -110.72 ps at SS (TNS -7.25 ns), hold
-8.56 ps at FF and one slew pin at SS (323 ps against 320). The worst
setup paths run from ``c3_decision`` to a context bank's write data, from a
context bank's read data to the room table (``room_c2``), and into the
command queue's storage: the copied cones of the C3 write-back and of the
room with ``packet_taken``. r20's route stage read -70.76 ps and -18.92 ps
at the same point, which post-route repair took to +2.35 ps.

The bench of the patched design
-------------------------------
``signoff run signoff/qtx_eco.toml --only bench,coverage,mutants -j 4``
on the patches of this commit: bench 15 of 15 items, 38 cycles a packet;
coverage 99.92% of lines and 99.64% of branches; mutants 96.7% (29 of 30)
and 95% (19 of 20 control). Survivors: 5, a clock gate's clock inverted at
one slot entry's gate, and 103, ``select.slot_fill[12]`` stuck at 1, both
as in the frozen design. ``make eco-bench`` passes its 12 runs with the
RTL assertions, the outcome assertion of ``qtx_limit``'s equations among
them, and ``make eco-bench-frozen`` passes: the frozen RTL passes the
eleven frozen runs and fails the amplification run and each of its parts.

Post-route, finishing and the kept cells
----------------------------------------
Post-route repair, on the route stage's extraction, resized 450 cells for
setup (its report, which aims 20 ps above zero, ended at -10.59 ps) and
inserted 590 hold buffers. After its reroute of every wire, whose detailed
route also reached 0 violations in 13 passes (32,964 after the first),
the stage's own extraction reads:

===================== ========== ========== ==========
Post-route extraction SS         TT         FF
===================== ========== ========== ==========
Setup WNS             -79.66 ps  +235.36 ps +306.85 ps
Hold WNS              +25.07 ps  +22.74 ps  +7.68 ps
===================== ========== ========== ==========

Setup TNS at SS is -1.23 ns. Finishing found no slew or capacitance pin.
The stage times were 3,337 s for post-route, 271 s for finishing and 35 s
for GDS.

``make eco-kept`` passes: 119,151 of 120,256 frozen standard cells keep
their place and orientation (99.08%), 38 moved or turned and 1,067 were
removed, 4,474 cells were added, and all 18 macros are in place.
``make eco-kept-bad`` fails on its spoiled copy, as it must (89.17%, one
macro moved).

Sign-off
--------
``signoff run signoff/qtx_eco.toml -j 8 --record`` in the copy of the
repository (1 h 9 min) ended in SIGNOFF FAIL with 28 checks passing and
only ``slack`` failing. lock, antenna, levels, faults and record were not
applicable; the copy had no lock to compare, and its record row is not
kept.

=========================== =============================================
Check                       Result
=========================== =============================================
equiv, rtl, gatesim         pass; 24 of 24 gate-level runs
bench, coverage, mutants    pass; 38 cycles a packet
slack                       setup -79.66 ps at SS in func, 38 of 37,505
                            endpoints, 1.23 ns in all; TT +231.4 ps, FF
                            +301.9 ps; hold +25.1 / +23.7 / +10.4 ps at
                            SS / TT / FF; every shift item passes
routing, drc, lvs           0 violations, opens and shorts; pass; pass
ir, power                   VDD 1.58%, VSS 1.60%; 110.1 mW at TT
frozen, placement, macros   pass
goals                       1,105 frozen cells not kept (at most 5,615)
=========================== =============================================

``make handoff HANDOFF_LEVEL=qtx_eco HANDOFF_FROM=build/qtx/eco`` wrote
every view of the ECO in 9 min 43 s. ``make eco-picture`` drew
runs/layout_eco_final.png.

Where setup misses
------------------
All ten worst paths at SS start at ``ingest.update_word0[38]`` and end at a
context bank's write data for the received count (``wd_in[150]``). The
patch saturates the count of a CONN_RECEIVED update in C3, from the update
word: ``|update_word0[58:26]`` became a chain of six OR gates (330 ps) in
front of the context write-back. The frozen design has no such path. The
fix is to form the saturated count in C2, beside the connection credit sum,
and register it for C3 (nine flops). The repository's patch now does
that. On the same frozen database, its first placement failed sign-off's
equivalence check on the eight received-count bits of ``context_hold``.
With those added to the refuted points (223 in all), the script copies
3,494 cells and adds 34 flops, the place step adds 2,662 cells and removes
1,069, setup after its repair reads +0.55 ps on placement estimates
(against -17.3 ps), hold +10.1 ps, and the placed database passes the
check. Its bench (12 runs with assertions, and 15 of 15 items in
sign-off's bench), coverage (99.92% and 99.64%) and mutants (96.7% and
95%) are as before, at 38 cycles a packet. Its global route reached no
overflow after 9 extra rounds, the stage's report read setup -1.39 ps and
hold +2.34 ps with 700 hold buffers, and its route stage's detailed route
reached 0 violations after 31 passes (32,076, 6,648, 5,549 and 1,694 after
the first four, 2 from pass 23 to 30; 3,518 s). The stage's extraction
reads setup -97.84 ps at SS, from ``c3_decision`` to a context bank's
write data, and hold -9.72 ps at FF (this record's run: -110.72 ps and
-8.56 ps, which post-route repair took to -79.66 ps and +10.4 ps). Its
post-route stage, finishing and sign-off have not run.
