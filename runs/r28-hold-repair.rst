r28: hold repair with the hold delay cells
==========================================
Run record r27 stopped in the global route stage's hold repair, whose worst
slack had stood at -64.82 ps on ``desc_data_q[40]_reg/D`` for over 1,300
iterations. This record finds why the repair was slow, changes it, and
runs the frozen design on from r27's clock tree database.

Every run here used the synthesis, floorplan, placement, scan and clock
tree databases of r27 (commit aeb2e73), in the same clone, 8 threads a
stage unless a trial says otherwise.

What the input paths need
-------------------------
In r27 the worst hold endpoints were input-port registers. The record
compared the reference register's early arrival at SS (515.9 ps, the launch
of the input budget in a hold check) with a mean of about 596 ps that was
taken over late arrivals, and so read the reference as about 80 ps early.
On one basis the two differ by less: scaled by the derates (5% early, 5%
late), that early arrival is a late arrival of about 570 ps, 36 to 40 ps
before the registers' late mean of 606.2 to 610.4 ps (this was worked out
from r27's figures, not measured). Most of the input paths' need is the
derate itself. A hold check launches the input at the reference's early
arrival and captures it at the port register's late arrival, so with
about 600 ps of insertion delay each input path needs about 60 ps at SS
before the register's own offset, the 8 ps uncertainty and the flop's hold
time. Sign-off's budgets are set by the same helper from the same
constraints, so the flow does not change them.

Why the repair was slow
-----------------------
The flow bars every fractional size (``*xp*``), and with it the hold delay
cells HB1xp67 to HB4xp67, so hold repair had BUFx2 alone, about 20 ps at
SS. At SS in LVT, HB4xp67 gives about 50 ps for 1.4 times BUFx2's area.

Trials on r27's tree database, hold repair on placement estimates after
the constraints were read (not committed; about 5 minutes each):

================================== ============ ============ ===========
Trial                              Iterations   Cells        Worst (ps)
================================== ============ ============ ===========
BUFx2 only, ``-max_passes 25``     3,430        4,907        -57.68
Delay cells, ``-max_passes 3``     3,430        3,625        -20.71
Delay cells, default passes        3,640        3,829        +10.03
================================== ============ ============ ===========

The first pass visits each of the 3,435 violating endpoints once, and the
worst slack stood still from iteration 2,800 to the end of that pass. With
``-max_passes`` given, both trials ended there; with the default, the second
pass met every endpoint within 210 iterations. The worst endpoint of the
third trial was ``desc_data_q[79]``, with two HB4xp67 between the port and
its input buffer and one after it, at +117.2 ps of hold and +162.1 ps of
setup at SS.

The two first tries of the global route stage (commit 8133bf9 and the
change before it) freed the delay cells, and were stopped in the first
pass, at iterations 3,000 and 3,350 of 3,897, since the worst slack had
stood at -16.24 ps on ``pack.stage_header[30]_reg/SI`` and TNS at
-164.67 ps since iteration 2,660. The ``-max_iterations 2700`` of the second
try did not bound hold repair. Commit c7e6ea1 leaves the passes at their
default and keeps, for endpoints that the repair leaves with RSZ-0064, one
HB2xp67 on each such pin (flow/hold_leftovers.tcl).

A hybrid trial (not committed)
------------------------------
An OpenROAD run at 4 threads beside the stage below took the stage's steps to the
end of setup repair, then hold repair on placement estimates inside an
incremental global route, the reroute, and hold repair again on
global-route parasitics:

- Global route and setup repair as in the stage: 24 minutes.
- Hold on placement estimates: 3,846 cells in 7 minutes.
- On global-route parasitics after the reroute: hold -39.77 ps, TNS
  -1.70 ns, 354 endpoints; the second repair met them with 202 buffers
  and 60 resized cells in 7 minutes, worst hold +10.00 ps.
- Setup then read -90.48 ps (TNS -234.88 ps), from +0.012 ps before hold
  repair. The run wrote no database, so the paths were not read.

So hold on placement estimates took a quarter of the time but cost setup
that the stage does not repair again before detailed routing. It was not
taken into the flow.

Global route stage at c7e6ea1
-----------------------------
``make signoff-frozen`` in the clone, from r27's tree database. The stage
took 6,786 s (1 h 53 min).

- ``global_route``: 5 min 29 s, no overflow, 1,441,673 um; before repair
  the figures equal r27's (setup -306.77 ps at SS, hold -109.77 ps at SS).
- Slew and capacitance and setup repair as in r27 (844 buffers, then 22
  cells added by setup repair, +0.012 ps).
- Hold repair with the delay cells: 3,897 endpoints, a first pass of
  3,897 iterations (worst slack standing at -16.24 ps from about 2,660),
  and a second pass to iteration 4,140 that met every endpoint at the
  10 ps margin. ``hold_leftovers`` found no endpoint. 4,039 cells were
  added by hold repair (r27's BUFx2 repair had 2,008 when stopped; r26:
  4,593 at this stage).
- The stage report, after legal placement of the new cells and the
  incremental reroute, on the functional sign-off constraints: setup
  -27.72 ps at SS (TNS -242.96 ps), +190.72 ps at TT, +260.76 ps at FF;
  hold +8.07 / +5.36 / +2.93 ps at SS / TT / FF. Five pins over the slew
  limit at SS, the worst ``pack.stage_header_bytes[222]_reg/D`` at
  415.6 ps against 320 ps (also over at TT and FF).

So setup lost 27.7 ps between the repair and the report, in the legal
placement and reroute of 4,061 new cells, and five slew misses came with
them; the route and post-route stages repair on extracted parasitics.

What was not run
----------------
The route stage started after this stage and was stopped before it
wrote a database. Every later stage, sign-off and the
own checks of this tree, and the late change on it, were not run. The
reference register that sign-off picks on extracted parasitics was not
read.
