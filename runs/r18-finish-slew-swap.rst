r18: finishing again on r17's post-route database, and sign-off
==============================================================
The finishing stage of commit bde8bc3 swaps the driver of a slew or
capacitance miss that the post-route reroute left to the same cell in
SLVT. The ASAP7 LVT, RVT and SLVT cells have the same footprint and pin
shapes (their LEF macros differ only in the implant layers), so no wire
moves. A swap stays only if it clears its net and leaves the worst setup
and hold slack no lower than before, with scan_en free so that both modes'
paths count.

The run used a clean export of commit 5138dde with the finishing script of
bde8bc3 and r17's post-route database and SPEF, and ran ``make
build/qtx/final.gds`` with the earlier stages held old (``make -o``), then
``signoff run signoff/qtx.toml -j 8 --record`` with the pending list empty,
then ``make -k backend_checks``. Every file that the stages before
finishing read is the same in both commits.

Finishing found the one pin, swapped ``dma_data_q[232]_reg`` from
SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, and left no pin over. Its
extraction read setup +2.35 ps at SS and hold +0.91 ps at FF, as before.

Sign-off: SIGNOFF PASS for qtx, 28 checks pass, none open or failed, in
52 min 33 s with a peak of 17.7 GB.

=============================== ==========================================
Figure                          r17 with r18's finishing
=============================== ==========================================
Setup at SS / TT / FF, func     +2.35 / +196.3 / +283.5 ps
Setup at SS / TT / FF, shift    +3,979 / +4,235 / +4,343 ps
Hold at SS / TT / FF            +19.3 / +18.3 / +2.25 ps, func and shift
                                (at FF dma_data_q[31]_reg to
                                stage.bank[3].data_q[31]_reg)
Slew                            0 pins; worst _078732_/A 0.308 ns at SS
Capacitance                     0 pins; worst 17.2 fF against 23.04
Routing                         0 router violations, 0 opens of 111,560
                                nets, 0 shorts
DRC                             0 markers in 245 of 1,225 windows
LVS                             passes
IR drop                         VDD 1.58% (11.1 mV), VSS 1.60% (11.2 mV)
Power at TT on the workload     109.8 mW
Port-register skew (sign-off)   40.5 / 30.9 / 26.9 ps at SS / TT / FF,
                                limit 62.5 ps
Clock slew at TT                46.3 ps
Wire length                     1,257,756 um
Cells                           83,637 after synthesis, 109,422 in the
                                final netlist (13,284 hold buffers, 864
                                clock delay cells, 33 slew buffers)
Bench, coverage, mutants        14 of 14, 99.92% lines, 99.62% branches,
                                29 of 30 and 19 of 20 mutants
Gate-level runs, equivalence    22 of 22, passes
RTL against the final netlist   passes, 53 of 55,203 points on random
                                cycles
=============================== ==========================================

Own checks on the new final database: ``port_skew`` 43.0 / 32.5 / 28.4 ps
and passes, its spoiled copy fails; ``slvt_share`` 15.28% and passes, the
all-SLVT copy fails; ``scan_flush`` passes and the cut chain fails. The
RTL and bench checks (``reset-x``, ``bench-assert``, ``bench-offset-bad``)
read no layout and were not run again; their r17 results stand.

This is not one uninterrupted ``make signoff-frozen``: the stages up to
post-route come from r17 (commit b4222c1), finishing, GDS and sign-off
from this run. The next full run from a clean checkout builds it as one.
The hold buffer count rose from 11,516 in r15 to 13,284, with 4,380 from
post-route repair; that is listed as a weakness.
