r20: full run, frozen design, one uninterrupted make signoff-frozen
===================================================================
Commit 57d483e was exported with ``git archive`` into an empty folder and
built with ``/usr/bin/time -v make signoff-frozen``, 8 threads a stage and
10 for detailed routing: every stage from synthesis to GDS, ``signoff run
signoff/qtx.toml -j 8 --record``, and the own checks. Its flow scripts are
those of r17's stages and r18's finishing.

The run took 4 h 7 min 52 s of wall time with a peak of 20.5 GB, and make
ended with status 0. ECO trials of 3 to 7 threads shared the machine (run
record r21), so the stage times are not a clean comparison.

Sign-off ends in **SIGNOFF PASS qtx: 28 passed**, with ``lock``,
``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` not
applicable, and signoff/pending empty. The final netlist and DEF are byte
for byte those of r18 (the GDS differs only in its header), so r18's
figures, runs/signoff.csv and runs/layout_final.png stand as this run's:
the row that ``--record`` wrote equals the committed runs/signoff.csv.

Stages
------
========== ======== =====================================================
Stage      Time (s) Notes
========== ======== =====================================================
synth         195   83,637 cells
floorplan      13
place_glob    362
place         103
scan           32
cts           798
grt         4,017   2,451 hold buffers, 10 cells of setup repair
route       2,198   setup -70.76 ps, hold -18.92 ps at SS on the stage's
                    extraction; 27,514 violations after the first pass,
                    0 at the end
postroute   2,611   setup +2.35 ps, hold +0.91 ps on its extraction
finish        218
gds            18
sign-off    about   ``signoff run signoff/qtx.toml -j 8 --record``; the
            3,100   last check (routing) ended at 3,110 s
========== ======== =====================================================

Sign-off figures
----------------
Setup at SS func +2.35 ps (TNS 0), TT +196.3 ps, FF +283.5 ps; shift
+3,979 / +4,235 / +4,343 ps. Hold +19.3 / +18.3 / +2.25 ps at SS / TT / FF
in both modes. Slew and capacitance pins over the limit: 0. DRC 0 markers;
routing 0 violations, opens and shorts; LVS passes. IR drop 1.60% on the
worse rail (11.2 mV). Power 109.8 mW. 83,637 cells after synthesis,
109,422 placed. Clock slew 46.3 ps. Wire length 1,257,756 um.

Own checks
----------
``port_skew`` passes at 43.0 / 32.5 / 28.4 ps at SS / TT / FF, and the
spoiled copy fails (82.1 / 68.8 / 61.2 ps). ``slvt_share`` passes at
15.28% and the all-SLVT copy fails at 100%. ``scan_flush`` passes (8
chains of 2,118 flops, 2,318 shift cycles) and the cut copy fails.
``reset-x`` passes and its spoiled copy fails with 9 errors.
``bench-assert`` passes all 11 runs and ``bench-assert-bad`` fails all 11
on the credit-loop assertion. ``bench-offset-bad`` fails on the slot-offset
assertion, as intended.

What it closes
--------------
This is the one uninterrupted ``make signoff-frozen`` from a clean
checkout, recorded with ``--record``, that r17 and r18 together stood in
for. The frozen half of ``make signoff`` is therefore shown; the ECO half
has not yet run inside one ``make signoff`` (run record r21).
