r10: congestion stop in the post-route repair's incremental global route
========================================================================

On the route database of the 30% slew-margin trial (``repair_design
-slew_margin 30 -cap_margin 30`` at global route, 1,930 buffers in 923 nets
against 287 in r08), the post-route repair stage resized 39 cells, inserted
41 hold buffers and then stopped in ``global_route -end_incremental`` with
``[ERROR GRT-0116] Global routing finished with congestion``. The same stage
had passed on r08's own databases after 91 resized cells and 59 hold buffers.
The probes below show how the incremental global route starts on a
database that is already routed in detail, which is taken to be the cause.
The trial's own route database was not reached in this work (see the last
section), so the cause is inferred and not yet confirmed on it.

Cause
-----

The stage reads ``route.odb``, which holds a detailed wire for every signal
net, and opens the incremental session with ``global_route
-start_incremental``. The router then keeps no net at all and subtracts the
detailed wires from the layer capacity as if they were obstructions. It does
not read the guides back either, so no net counts as demand. The start of the
session on r08's route database shows it:

.. code-block:: text

   [INFO GRT-0019] Found 3214 clock nets.
   [INFO GRT-0001] Minimum degree: 2147483647
   [INFO GRT-0002] Maximum degree: 1

The capacity is fixed at that point. The stage removes every signal wire
only after repair, just before ``-end_incremental``, and the wires stay
subtracted. The incremental route then places the new and changed nets into
what the detailed wires left over, while the old wires of the changed nets
still count against them. The table gives the capacity that the router
reports in the two cases, on the same r08 route database, next to the grt
stage's own demand.

======= ============== ================ ========= ==============
Layer   Derated,       Session start    Taken by  grt stage
        wires removed  with the wires   wires     demand
======= ============== ================ ========= ==============
M2      935,642        637,428          31.9%     361,062
M3      1,752,695      1,167,766        33.4%     500,936
M4      1,622,816      1,055,567        35.0%     518,374
M5      2,106,539      1,832,370        13.0%     263,457
M6      2,188,176      1,690,533        22.7%     464,922
M7      2,193,215      2,142,712        2.3%      46,110
Total   10,799,083     8,526,376        21.0%     2,154,861
======= ============== ================ ========= ==============

The wires take about as much capacity as the whole global route needed, but
as a fixed blockage that the rip-up iterations cannot move. The detailed
router may use every track of a gcell, while the global capacity is derated
(M2 by half), so wherever it used more tracks than the derated figure no
room is left, and any rerouted net that must cross such a gcell overflows.
This is a reading of the figures. The remaining capacity was not mapped
gcell by gcell.
The grt stage's own incremental route after repair starts from the global
routes in memory instead and passed on the trial with 3,628 new cells
(1,930 slew buffers, 13 setup buffers, 1,685 hold buffers).

Two other explanations were ruled out:

* Layer adjustments. The grt stage writes its adjustments into the
  database (``getLayerAdjustment`` on ``route.odb`` reads 0.5 for M2, 0.3
  for M3, 0.15 for M4 and M5, 0.1 for M6 and M7), so the stage routes with
  them although it never sets them. Setting them again in the session gave
  the same capacity to the track and the same result. ``global_route``
  sets 50 congestion iterations when ``-congestion_iterations`` is not
  given, which is the grt stage's value.
* Guides counted twice. The session loads no guide as demand (the final
  report after a reroute lists only the rerouted nets' demand), so the
  wires are not counted on top of the guides. They replace them.

Probes
------

Each probe read a copy of r08's route database with the flow's views,
constraints and routing layers, opened the session, inserted buffers in
front of flop data pins in the manner of hold repair, and closed the session
with ``-verbose``. Repair itself was not run. All rows end without overflow.

===================================== ========== ====== ========
Probe on r08's ``route.odb``          Rerouted   Over-  Ends
                                      nets       flow
===================================== ========== ====== ========
Wires kept at start, 19 buffers       36         0      passes
spread over the die
Wires kept at start, 460 buffers      842        0      passes
spread over the die
Wires kept at start, 400 buffers on   704        0      passes
packer flops
Same, adjustments set in the session  704        0      passes
Wires kept at start, 4,000 buffers    6,297      0      passes
on the first flops in database order
Wires removed, full ``global_route``  704        0      passes
first, 400 buffers on packer flops
===================================== ========== ====== ========

Even 4,000 new buffers fit into what r08's wires leave free, so r08's
route database has room nearly everywhere. A stop after 80 changes needs
gcells that the detailed wires have filled beyond the derated capacity,
which the trial's denser routing may have and r08's has not. This is
unconfirmed, and so is the alternative that the overflow sits at the
trial's slew buffers.

In the row with the full global route, the session starts from the full
derated capacity with every net as demand (2,157,538 before and 2,156,666 after the reroute), as
in the grt stage. The full global route of the routed block took
2 min 53 s on 2 threads.

Removing the wires before ``-start_incremental`` without a full global
route first is no fix. The router then sees the whole capacity with no
demand, so the reroute passes on an empty grid and says nothing about the
space that the other nets use.

Recommended fix
---------------

``flow/postroute.tcl`` should remove every signal wire and route the whole
block globally before it opens the incremental session, and close the
session without ``-allow_congestion``:

.. code-block:: tcl

   foreach net [$block getNets] {
     if {[$net getSigType] in {POWER GROUND}} continue
     set wire [$net getWire]
     if {$wire ne "NULL"} {
       odb::dbWire_destroy $wire
     }
   }
   global_route -congestion_iterations 50 -congestion_report_file $reports/postroute_congestion_start.rpt
   global_route -start_incremental

   global_route -end_incremental -congestion_report_file $reports/postroute_congestion.rpt

The stage already removes every wire and routes the whole block again in
detail, so only the guides of the untouched nets change. They come from a
fresh global route with the grt stage's settings instead of from the grt
stage.

Not checked
-----------

* The trial was rebuilt from r08's clock-tree database with 4 threads. Its
  global route stage gave the same 1,930 buffers in 923 nets and 1,685 hold
  buffers without overflow, but its detailed route had
  not finished when this record was written, so the GRT-0116 stop was not
  reproduced here. Overflow by layer and its location on the trial's route
  database, and whether it lies at the slew buffers, were therefore not
  measured.
* Neither the fix nor ``-allow_congestion`` was run on the trial database,
  and no detailed route followed either, so their violation counts are not
  known.
* The probes insert buffers but run no repair. Whether the full global
  route first changes repair's moves or its run time was not checked.
