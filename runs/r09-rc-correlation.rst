r09: wire RC correlation of the r08 route database
==================================================

Slew repair at global route works on the global route's parasitic estimate,
and in r08 the extraction after detailed routing found long nets with much
more wire capacitance than that estimate (25.32 against 18.47 fF on
``_066594_``, 104 um routed). The estimate used the kit's per-layer values,
which were correlated on other designs. Per-layer resistance and
capacitance were fitted to this block's own extraction and the result put into
``flow/setup.tcl`` in place of the kit's file.

What was run
------------

Everything ran on the r08 databases of commit 5145959 (``route.odb`` with
its ``route.spef`` from OpenRCX and the kit's ``rcx_patterns.rules``, and
``grt.odb``). The routed database was written out as DEF, and the global
route estimate was written as SPEF, once with the old settings and once with
the new:

.. code-block:: tcl

   read_db route.odb
   write_def route.def

   source flow/setup.tcl
   set_thread_count 4
   load_stage grt
   estimate_parasitics -global_routing -spef_file est_after.spef

``scripts/rc_correlation.py`` then reads the DEF wires (length per layer and
vias per cut layer) and both SPEF files, keeps the 7,280 signal nets with
more than 50 um of routed wire (630,720 um in all), and fits wire C per um
and R per um for M2 to M7 by non-negative least squares. Capacitance is the
``*D_NET`` total, which holds no pin capacitance in either file, so the
coupling to neighbours counts as wire capacitance. Resistance is the sum of
``*RES``, with the kit's via resistance taken off before the fit. The
tables below are its output:

.. code-block:: sh

   python3 scripts/rc_correlation.py --def route.def --spef route.spef \
     --layer-rc $FLOW_HOME/platforms/asap7/setRC.tcl \
     --estimate before=est_before.spef --check before
   python3 scripts/rc_correlation.py --def route.def --spef route.spef \
     --layer-rc flow/setup.tcl \
     --estimate before=est_before.spef --estimate after=est_after.spef --check after

Per-layer values
----------------

Share is the layer's part of the routed length of these nets. R is in
ohm/um and C in fF/um.

===== ===== ======== ======== ===== ======== ======== =====
Layer Share R kit    R fit    Ratio C kit    C fit    Ratio
===== ===== ======== ======== ===== ======== ======== =====
M2    5.8%  46.23    29.98    0.65  0.1845   0.1776   0.96
M3    16.4% 36.33    31.45    0.87  0.1540   0.1478   0.96
M4    20.8% 20.31    18.34    0.90  0.1894   0.2053   1.08
M5    17.9% 19.30    19.00    0.98  0.1716   0.1697   0.99
M6    35.3% 11.86    11.97    1.01  0.1761   0.1943   1.10
M7    3.9%  12.53    12.60    1.01  0.1470   0.2121   1.44
===== ===== ======== ======== ===== ======== ======== =====

A second fit with the via resistance free gave 17.5 to 17.8 ohm for V1 to
V3 (kit 17.2), 12.2 and 12.3 ohm for V4 and V5 (kit 11.8) and 8.6 ohm for V6
(kit 8.2), so the vias keep the kit's values. M1 carries too little of these
nets to fit and keeps them too.

For placement, which estimates with one layer and no vias, a single value
over the same nets with the vias folded in gives 23.25 ohm/um and
0.1842 fF/um (the kit had 32.32 ohm/um and 0.1733 fF/um). This is now
``set_wire_rc -signal``. The clock keeps ``set_wire_rc -clock -layer M5``,
which now reads 19.00 ohm/um and 0.1697 fF/um. Over the 3,214 clock nets
the extraction gives 0.1735 fF/um, and 20.8 ohm/um of wire alone, or
34.8 ohm/um with the vias of these short nets folded in. The clock value was
not moved, because the tree was built and checked against the M5
figure and the tree stage was not run again here.

Agreement
---------

Each figure is the global route estimate over the extraction for the same
net, matched by name, as the median with the 10th and 90th percentile.

=============================== ======================= =======================
Nets over 50 um (7,280)         Kit values              Fitted values
=============================== ======================= =======================
Capacitance, all                0.962 (0.792 to 1.261)  1.013 (0.846 to 1.311)
Capacitance, mostly M6 (3,261)  0.950 (0.754 to 1.296)  1.036 (0.827 to 1.414)
Capacitance, mostly M7 (131)    0.831 (0.700 to 1.049)  1.025 (0.894 to 1.378)
Capacitance, below 0.8          11.4% of nets           4.3% of nets
Resistance, all                 1.056 (0.978 to 1.169)  1.002 (0.884 to 1.064)
Resistance, mostly M2 (278)     1.325 (1.160 to 1.475)  0.990 (0.892 to 1.039)
=============================== ======================= =======================

The script's check asks for the median capacitance ratio within 10%, over
all nets and for every group of nets by the layer that holds most of their
length. The kit values fail it (``FAIL before, median capacitance ratio off
by up to 16.9%``, on M7) and the fitted values pass (``PASS after ... up to
3.6%``).

The medians now agree, but the spread does not shrink. Per unit length the
extraction of these nets reads from about 0.13 to 0.22 fF/um (10th to 90th
percentile), depending on how many neighbours run alongside, and one value
per layer cannot follow that. The worst nets are the parallel SRAM
read-data buses over the macros on M6 and M7. The r08 example net now
estimates 20.16 fF against 25.32 fF extracted, still 20% low, and
``select.context_bank[0].memory.read_data[26]`` 18.74 against 24.24 fF.
Slew repair therefore still needs a margin on those nets, though a smaller
one than the 30% of the margin trial in the plan.

Not checked
-----------

* No stage of the flow was run with the new values, so their effect on
  repair at global route, on the slew misses after routing and on timing is
  not known.
* The placement value was fitted on routed length, not on the Steiner
  length that placement estimates from, which is shorter by the detours.
* Only the one extraction corner of the kit's rules file was used, and nets
  of 50 um or less were not compared.
* Coupling is counted as capacitance to ground in both the fit and the
  comparison. Its effect on delay with switching neighbours is not covered.
