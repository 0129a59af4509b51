r13: power grid under the notch
===============================

The full run r11 read 3.08% of VDD drop at ``output436`` (486.945,
119.61 um), against the 3% limit. The cause was looked for on placed
databases, before the next full run, with OpenROAD's own grid analysis.

Method
------
Commit 37a7d50 and the same commit with a changed grid were each built to
legal placement in a clean export (``make place bumps``). In each database
the grid was torn down and built again where a variant needed it
(``pdngen -ripup``, ``pdngen -reset``, then the variant of flow/pdn.tcl),
and ``analyze_power_grid -source_type BUMPS`` ran for VDD and VSS with
``set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16``. That
bump grid is the analyzer's, not the sign-off's per-rail bump sites, and
the currents come from its default activity, so only the differences
between variants count here. Sign-off's own IR check could not judge these
databases, since its extraction wants routed nets (``error run:
extraction found no routed net``).

Cause
-----
On r11's grid both tools put the worst cell in the same place, a cluster
of about 40 output buffers and ``pkt_tdata`` registers at x 483 to 487 um,
y 119.6 to 122.9 um, at the east end of the rows under the notch. The VDD
straps near it, from the floorplan database:

.. code-block:: text

   VDD M5 476.712 1.327 476.832 123.413
   VDD M8 1.512 108.28 483.85 110.28
   VSS M8 1.32 117.58 480.65 119.58
   VDD M9 481.85 1.071 483.85 122.66

The M8 pattern (12.5 um pitch, offset 5.0 um) puts its next VDD strap at
120.78 to 122.78 um. That strap crosses the grid's keep-out below the
notch, which ends at 122.66 um, so pdngen drops it east of the notch
corner. The rows under the notch then take their VDD from the strap at
108.28 um, through M5 risers and the M1 and M2 rails, with no bump above
them.

Variants
--------
==================================================== ========== ==========
Grid                                                 VDD worst  VSS worst
==================================================== ========== ==========
r11 (M8 offset 5.0 um, M9 pitch 12.5 um)             3.91%      2.29%
M9 pitch 6.25 um, 1.8 um wide                        3.86%      2.28%
M9 pitch 6.25 um, M8 offset 4.8 um                   2.61%      2.27%
M9 pitch 6.25 um, M8 offset 4.8 um, M5 pair at east  2.61%      2.27%
M9 as r11, M8 offset 4.8 um (the fix)                2.64%      2.28%
==================================================== ========== ==========

Halving the M9 pitch bought only 0.05 points, since the drop was not in
the long M9 path to the bump row at y = 75 um. With the M8 offset at
4.8 um the VDD strap at 120.58 to 122.58 um stays, and the worst cell
moves to the middle of the die at (171.4, 86.7) um. An extra M5 pair at the
east edge changed nothing at the worst cell.

Fix
---
flow/pdn.tcl sets the M8 offset to 4.8 um and keeps r11's M9 straps, so
the bump sites in signoff/qtx.bumps.toml stay as they were. The next full
run judges the fix with sign-off's bump sites and workload power. A first
start of that run with the halved M9 pitch was stopped after synthesis,
once the analysis above showed where the drop was.
