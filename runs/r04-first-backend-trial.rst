r04: first trial past placement, stopped in global route
========================================================

Targets ``make place scan cts grt route eco finish gds`` on commit aa35232,
6 threads, with ``TNS_END_PERCENT=0 SETUP_PASSES=0`` so that no setup repair
ran after placement. The RTL was the one of run r02, before the selector and
packer timing work, so this run judges the later stages and not the design's
timing.

================================ ==========================
Stage                            Time
================================ ==========================
Synthesis                        132 s
Floorplan                        13 s
Global placement                 308 s
Legal placement                  76 s
Scan stitching                   33 s (eight chains)
Clock tree and hold repair       746 s
Global route                     stopped after 65 minutes
================================ ==========================

The clock tree left the sinks between 210 and 721 ps of network latency, so
511 ps of skew. The tree builder puts each of the clock gates on a leaf and
builds a second tree under it, so flops behind a gate arrive up to 300 ps
after the free ones. Hold repair then found 10,221 failing endpoints, mostly
scan links from ungated to gated flops, and stopped with RSZ-0064 after
10,740 hold buffers. After the tree, setup WNS at SS was -447 ps and hold WNS
-277 ps (SS), -190 ps (FF).

Global route printed nothing after pin access for 58 minutes. This
floorplan still had the macro grid at 5.4 um, which the congestion estimate
of r03 later showed overflowing 471 edges, mostly on M6 over the staging
banks, so the router was most likely stuck in its congestion rounds. It
was stopped, since its RTL and floorplan were already replaced.

What follows: the clock gates must get balanced subtrees before any further
routing trial, and the next global route runs on the 10.8 um macro grid.
Detailed route, GDS and the whole sign-off run were not reached.
