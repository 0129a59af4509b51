r02: placement without timing-driven passes
===========================================

Targets ``make synth floorplan place_global checks early place``, RTL of
commit 97c7b2c, 8 threads.

Global placement in r01 never finished. Its log showed that timing-driven
global placement calls the resizer on every timing pass, and the resizer
buffers every net of the design each time, so one pass took about six minutes.
``-timing_driven`` was dropped, and the stage runs ``repair_design`` once after global
placement. With the stock phi coefficient the placer diverged at 15% overflow
(GPL-0998), so ``-max_phi_coef 0.95`` is set as GPL-0307 suggests, and it
converged at 10% overflow.

The new checks found three faults in the floorplan, which were fixed before
this run:

- ``buffer_ports`` and ``repair_design`` left their buffers without supply
  pins, so both stages now run ``global_connect``.
- ``place_macro`` snaps macros to the 48 nm track grid, which put the arm and
  staging rows 12 to 18 nm outside the core or inside the notch. Rows now
  start one track clear.
- The row just below the notch had its top rail on the notch edge, with no
  vias. That row is removed east of the notch corner.

==================== =============================================
Figure               Value
==================== =============================================
Synthesis            93,021 cells, 131 s
Floorplan            15 s, box 491.18 x 248.94 um, L 91,688 um2
L utilization        54.2% at the floorplan (cells with scan, taps and macros)
Global placement     228 s, overflow 0.0997
Legal placement      66 s, 4,808 buffers added, 55.2% of the L
Setup WNS / TNS, SS  -1,907 ps / -13.56 us (placement parasitics, ideal clock)
Hold worst, SS       +12 ps
==================== =============================================

Worst groups of endpoints at SS in ``func``:

====================================== ========== =========
Group                                  Endpoints  Worst ps
====================================== ========== =========
scan_en to SE and clock-gate pins      15,357     -1,907
select.c2_bank to C3 length and fin    2,814      -969
reset flop to ready map and context    ~1,600     -600
top flop to packer fetch queue         61         -614
pack.frame_read to pack.current        812        -230
====================================== ========== =========

``repair_design`` strung ``scan_en`` through a chain of about 27 buffers,
which accounts for the worst group. The selector's two-bit bank select drives
the 128-bit read multiplexer through about 25 buffers. Both are being fixed,
the first in the flow and the second in the RTL.

The early sign-off run (``signoff run --early``) passed lock, placement
(taps), exceptions, constrained and sdc on 74,568 timed endpoints. Each of the
four CI checks failed once on a spoiled input: an SDC without the ``pkt_``
output delays and with an unmatched port gave STA-0366 and 354 unconstrained
endpoints, and a database with two overlapping context banks and one
unpowered flop failed the macro and supply checks. Congestion was not
measured in this run.
