r17: full run, frozen design, with the fixes made after r15
===========================================================
Commit b4222c1 was exported with ``git archive`` and built with
``/usr/bin/time -v make signoff-frozen``, 8 threads a stage and 10 for
detailed routing. Against r15 it adds four changes: post-route slew repair
searches against 288 ps, every data input asks for 15 ps more hold, the
clock tree stage passes over chain ends below a clock net across a macro
or the notch (run r16), and the post-route stage removes every signal wire
before its incremental global route.

The run took 4 h 8 min 14 s of wall time with a peak of 20.6 GB, and make
ended with status 2. ECO trials of 3 to 6 threads shared the machine
(run record r19), so the times are not a clean comparison.

Sign-off ends in SIGNOFF FAIL: 26 checks pass. slack passes every timing
item and fails only on r15's two pending hold rows, under which nothing
fails any more. electrical is open on one slew pin, ``_078732_/A`` at
0.344 ns at SS in both modes, which is not one of r15's five. Run r18
finishes the same post-route database again with a fix for that pin.

Stages
------
========== ======== =====================================================
Stage      Time (s) Notes
========== ======== =====================================================
synth         120   83,637 cells, as r15
floorplan      11
place_glob    220
place          78   setup +2.36 ps at SS, as r15
scan           33
cts           913   setup -0.18 ps, hold +2.69 ps; chain 6 ends on
                    pack.stage_user[54] and [51] at -1.6 ps, with 102
                    candidates passed over for a clock net across a macro
grt         3,923   -46.9 ps after repair (r15: -75.8), 2,451 hold buffers
route       2,439   -70.8 ps, hold -18.9 ps; 43 slew or capacitance pins
                    at SS, 5 at TT, 2 at FF; 27,514 violations after the
                    first pass, 0 at the end
postroute   2,464   1 unloaded buffer removed, 73 drivers upsized, 33
                    buffers on 18 nets, 4,380 hold buffers; 28,075
                    violations after the first pass, 0 at the end
finish        170
gds            19
sign-off    3,326   ``signoff run signoff/qtx.toml -j 8 --record``
========== ======== =====================================================

The post-route stage's extraction read setup +2.35 ps at SS and hold
+0.91 ps at FF, with one slew pin at SS.

The pin
-------
``_078732_/A`` (INVx2) is the far load of net ``_000901_``, 110 um from its
driver ``dma_data_q[232]_reg`` (SDFHx1, LVT) at the south edge. The net
carries 21.2 fF of wire. It read under the stage's 288 ps search limit on
the route stage's wires and 344 ps after the reroute, the same mechanism
as r15's five pins with a smaller margin left.

Own checks
----------
``port_skew`` passes at every scene: 43.0 / 32.5 / 28.4 ps at SS / TT / FF
(r15: 64.7 ps at SS), so the chain-end rule removed the miss. The spoiled
copy fails at SS and TT. ``slvt_share`` passes at 15.28% and its all-SLVT
copy fails. ``scan_flush`` passes (8 chains, 2,318 shift cycles) and the
copy with chain 3 cut fails with 99 mismatches. ``reset-x`` passes and its
spoiled copy fails with 9 errors. ``bench-assert`` passes all 11 runs and
``bench-assert-bad`` fails all 11. ``bench-offset-bad`` fails on the
slot-offset assertion, as intended.
