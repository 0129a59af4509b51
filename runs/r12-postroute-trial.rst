r12: post-route repair with a new global route, on r11's route database
=======================================================================

Run record r10 found that the post-route stage's incremental global route
counts the detailed wires as blockages and no net as demand, and proposed
removing every wire and routing the whole block globally before the
incremental session. This trial ran that stage on a copy of r11's
``route.odb`` and ``route.spef`` (commit c511332), with the driver upsizing
for slew misses also in, on 4 threads and 6 for detailed routing.

The first attempt showed that the new global route leaves the timer without
the extracted parasitics:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 7258 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6723 hold buffers.

It was stopped there. With ``route.spef`` read again after the global route,
repair saw the same 90 setup endpoints as r11's own post-route stage,
upsized 15 drivers of slew misses, resized 31 cells and inserted 2,982 hold
buffers (r11: 1). The detailed route along the new guides ended with 0
violations in 63 minutes and 20.6 GB.

======================== ================== ====================
Post-route, extracted    r11 (stage as is)  r12 (new global route)
======================== ================== ====================
Setup WNS / TNS at SS    -14.3 ps / -58 ps  -75.0 ps / -2.42 ns
Hold WNS                 +10.6 ps           -27.8 ps (FF)
Slew pins SS / TT / FF   21 / 1 / 0         62 / 7 / 1
======================== ================== ====================

The whole block followed new guides, which global routing made without the
timing-driven context of the global-route stage, and the result was worse
on every count. The stage therefore keeps its incremental global route on
the routed database and lets it finish with overflow, as in r11. The upsizing
of slew drivers stays in the stage. Its own effect could not be read from
this trial, because the reroute changed most long nets.

Not checked: the trial's database was not finished or signed off, and the
GRT-0116 stop of r10 was not reproduced on its own database.
