# Falun-QTX

Falun-QTX is the QUIC transmit frame scheduler and packetizer of one port of a 2x200G NIC. It takes descriptors and configuration from the host queue manager, schedules connections round robin, fills packets with ACK, control, retransmitted and new STREAM frames within the flow-control credits, and sends them as 256-bit AXI4-Stream beats to the AEAD engine. Every frame sent is reported to the loss-recovery block in the notch. It is one flat ASAP7 block at 800 MHz with 18 single-port SRAM macros, on an L-shaped outline.

![Routed layout](runs/layout_r30_final.png)

Routed layout of run r30, on the present RTL, signed off in run r31: the arm along the north edge holds the context and control banks, the south row of the lower leg the stream and retransmission banks, and the four staging banks sit under the notch (northeast, blocked).

The outline is frozen: a box of 488.376 x 247.320 um (120,785 um2) whose L is 90,589 um2, with the notch of 244.188 x 123.660 um in the northeast. The RTL is frozen too, with two changes since the freeze, which the plan's RTL freeze section gives with their reasons and the design review with their cases: the staging select, for the worst setup path, and the selector's credit and start-order repair (design review rows 23 and 24), which keeps a stream without credit linked until its slots are back and lets a queued update start ahead of a grant beside C3. The second change alters the netlist. The layout that the flow builds of it on the present build machine (run record r30) signs off (run record r31). Run r29's layout of it, built on the old machine, signed off too, but differs from r30's from the global route on and no longer exists.

## Targets and results

Figures in the first table come from run r31's sign-off, `signoff run signoff/qtx.toml -j 8 --record` inside `make signoff-frozen` at commit 3451ad5 (runs/signoff.csv is that record), and from the own checks that the same make run called, unless the table says otherwise. The database is run r30's: `make build/qtx/final.gds` built it from a clean clone of commit 70d2caa on the present build machine, in 4 h 45 min with status 0, and the clone was then moved to 3451ad5, whose changes touch no stage input (`make -q` found the GDS up to date). So the database was made by one make run from a clean checkout, and signed off by a second make run in the same clone. The same make on the old build machine gave a different layout from the global route on (runs r26 to r29, whose database no longer exists; run record r30). runs/runs.csv has one row per run; the figures of the RTL before the credit and start-order repair (r20) are in run record r20.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func | WNS 0 at 1.25 ns | +13.69 ps, no endpoint below zero; +198.1 ps at TT, +267.9 ps at FF | r31, sign-off |
| Hold, func and shift | no violation at SS, TT, FF | +26.4 ps at SS, +20.5 ps at TT, +10.0 ps at FF, in both modes | r31, sign-off |
| Setup in shift | no violation | +4,113 ps at SS | r31, sign-off |
| Cells | at most 96,000 after synthesis (plan 48,000, an early estimate; see the plan's size section) | 83,837 after synthesis; 102,627 instances in the final netlist (taps and fillers left out, the 18 macros in), with 6,387 hold cells (6,341 of them HB delay cells), 1,160 clock delay cells and 14 slew buffers | r31, sign-off; the final netlist counted by name and cell |
| Die and L area | die at most 120,785.2 um2 | die 120,785 um2 (488.376 x 247.320 um), L 90,589 um2; 43.4% of the core under cells and macros | r31, sign-off |
| L utilization | 54% at the floorplan | 55.2% after legal placement in r08 (`make check_floorplan`) | `make ci` at 5145959 |
| Global-route overflow | none | 0 edges | r30 |
| Routing | no marker, open or short | 0 router violations, 0 opens of 104,816 signal nets, 0 shorts, 1,254,662 um of wire | r31, sign-off |
| DRC | no marker | 0 markers in 245 of 1,225 windows | r31, sign-off |
| LVS | every pin on its net | passes | r31, sign-off |
| Static IR drop per rail | at most 3% | VDD 1.75% (12.2 mV), VSS 1.53% (10.7 mV) | r31, sign-off |
| Power on the workload | reported | 109.7 mW at TT | r31, sign-off |
| Clock skew at port registers | 62.5 ps from the mean | 22.0 / 19.2 / 26.0 ps at SS / TT / FF | r31, sign-off |
| Clock slew at TT | at most 60 ps | 28.8 ps | r31, sign-off |
| Slew and capacitance | Liberty and SDC limits | 0 pins at any corner (worst slew 0.3135 ns at SS) | r31, sign-off |
| SLVT share | at most 28% | 16.51% of 102,609 cells (LVT 29,521, RVT 56,151, SLVT 16,937); the all-SLVT copy fails | r31, `make slvt_share slvt_share_bad` |
| Scan flush on the final netlist | every chain shifts | 8 chains of 2,118 flops in 2,318 shift cycles; the copy with chain 3 cut fails (99 mismatches) | r31, `make scan_flush scan_flush_bad` |
| Port-register skew, own script | 62.5 ps | 25.1 / 19.9 / 27.4 ps at SS / TT / FF; the spoiled copy fails | r31, `make port_skew port_skew_bad` |
| Throughput (`bench_cycles_per_packet`) | at most 38 | 38 | r31, sign-off |
| Bench, gate-level runs, coverage, mutants | every run passes, 90% lines and branches, 85% / 70% mutants | 14 of 14 items, 22 of 22 gate-level runs, 99.92% lines and 99.62% branches, 96.7% and 95% of mutants | r31, sign-off |
| Equivalence of final and synthesized netlist | proved | passes, with the clock tree's gate copies and the hold delay cells in the final netlist | r31, sign-off |
| Final netlist against the RTL | proved | passes; 53 of 55,203 compare points rest on 20,000 random cycles, not on a proof | r31, sign-off |
| Reset to known outputs (four-state run) | no control output unknown | passes; the copy that holds `desc_ready` fails | r31, `make reset-x reset-x-bad` |
| Credit loop | at most 5 cycles | selector assertion holds in all 11 runs with `--assert`; the copy with the bound cut fails in all 11. The late change's 12 runs hold it too | r31, `make bench-assert bench-assert-bad`; CI trial at d31b928 (`make eco-bench`) |
| STREAM length field step | the largest payload whose header and payload fit: 63 bytes where 64 would need a two-byte length field (interface, Packet building) | the space run sends 63 bytes at a room of header + 63 and of header + 64, for two header sizes, and passes; the copy whose room table steps at 63 fails in that run alone (connection 112 sends 66 bytes where 67 are expected) | `make bench-room-bad` at 3451ad5, and r31 |
| Late change: bench, coverage, mutants | as the frozen design | 15 of 15 items, 99.92% lines, 99.64% branches, 96.7% and 95% of mutants, 38 cycles a packet | `signoff run signoff/qtx_eco.toml --only bench,coverage,mutants` at 35fe160 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passing; lock, frozen, antenna, levels, faults and record not applicable (no lock copy beside the clone, nothing frozen, no antenna rules in the kit, no hardened block, no fault listed, figures written and not compared) | r31, sign-off |
| `make signoff-frozen` | one run from a clean export | not run so in one piece: in r30, `make build/qtx/final.gds` from a clean clone of 70d2caa ran every stage in 4 h 45 min with status 0; in r31, `make signoff-frozen` in that clone at 3451ad5 found the GDS up to date, signed off and ran the own checks in 2 h 16 min with status 0 | r30, r31 |

The late change as an ECO on r18's final database, from one run of its stages with the scripts and patch of commit 9791bee (run record r25), with `signoff run signoff/qtx_eco.toml -j 8 --record` in a copy of the repository. Since then the patch forms the received count's saturation in C2, for the setup miss below, and writes the ready bit after a held decision as after a skip, and the frozen RTL under it has the credit and start-order repair, so this table describes neither the present patch nor a present layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 checks passing, only `slack` failing (lock, antenna, levels, faults and record not applicable in the copy) | r25, sign-off |
| Setup, func | WNS 0 at 1.25 ns | -79.66 ps at SS, 38 of 37,505 endpoints, 1.23 ns in all (`ingest.update_word0[38]` to a context bank's write data); +231.4 ps at TT, +301.9 ps at FF; shift +3,941 ps at SS | r25, sign-off |
| Hold, func and shift | no violation | +25.1 / +23.7 / +10.4 ps at SS / TT / FF | r25, sign-off |
| Equivalence with the patched synthesis | proved | passes, with 215 refuted points copied whole (`eco/refuted_points.txt`) | r25, sign-off |
| Final netlist against the patched RTL, gate-level runs | proved, every run passes | rtl passes; 24 of 24 gate-level runs | r25, sign-off |
| Routing, DRC, LVS | no marker, open or short | 0 router violations, 0 opens of 114,967 nets, 0 shorts, 1,313,137 um of wire; DRC passes; LVS passes | r25, sign-off |
| Static IR drop per rail | at most 3% | VDD 1.58% (11.1 mV), VSS 1.60% (11.2 mV); power 110.1 mW at TT | r25, sign-off |
| Frozen cells kept in place | at least 95%, every macro | 99.08% (119,151 of 120,256; 38 moved, 1,067 removed, 4,474 added), 18 of 18 macros; the spoiled copy fails; sign-off's goal counts 1,105 cells not kept (at most 5,615) | r25, `make eco-kept eco-kept-bad`, sign-off |
| Cells changed | as few as the change needs | 3,420 copied cells and 25 new flops from 345 changed points and 236 changed cut nets (r24's patch: 8,989 cells) | r25, `scripts/eco_cones.py` |
| Detailed route | converges | 0 violations after 13 passes in the route stage (32,296 after the first) and in post-route | r25 |
| Bench, coverage, mutants, throughput | as the frozen design | 15 of 15 items, 99.92% lines, 99.64% branches, 96.7% and 95% of mutants, 38 cycles a packet; the patched bench fails on the frozen RTL | r25, also on the present patch |
| Layout picture | | runs/layout_eco_final.png (`make eco-picture`) | r25 |
| Hand-off views | built | GDS, LEF, netlist, Liberty and SPEF for SS, TT and FF, SDC for both modes (`make handoff HANDOFF_LEVEL=qtx_eco HANDOFF_FROM=build/qtx/eco`, 9 min 43 s); not signed off | r25 |

## Status

The frozen design `qtx` signs off on the present RTL, with the selector's credit and start-order repair: run r31's sign-off of the layout that `make build/qtx/final.gds` built from a clean clone on the present build machine (run record r30) ended in SIGNOFF PASS in `func` and `shift` with 28 checks passing and signoff/pending empty, recorded with `--record`, and every own check that `make signoff-frozen` calls passed, each spoiled copy failing (run record r31, commit 3451ad5). The build and the sign-off were two make runs in one clone, not one `make signoff-frozen` from a clean checkout. The same make on the old build machine gave a different layout from the global route on (runs r26 to r29, also signed off, database gone), so the layout depends on the build machine, and the signed-off database has to be kept as built. The late change's last full sign-off run (run record r25) was on r18's layout with an older patch, and failed only setup at SS. With the present patch on r30's layout, the ECO ran through placement and its global route stage (run record r30); its detailed route in run r31 went from 32,660 violations after the first pass to 162 after the 25th and was still running at pass 28 when the run was stopped, with most violations in the channel between context banks 2 and 3. `make signoff` has not run as one command through both halves, and release 1.0 has not been made.

Closed at this commit:

- The specification (doc/plan.rst), the port and message contract (doc/interface.rst, with the queue manager's slot-offset rule and the repaired credit rule) and the review table (doc/design_review.rst, 24 rows).
- The whole RTL at N_CONN = 1,024 with all 18 macros, frozen with its outline, with its two changes since the freeze, and the testbench with eleven runs, whose space run puts a STREAM frame at each side of the length field's step (`make bench-room-bad` fails on a copy that steps one byte early). The credit run holds the parts that fail on the RTL before the repair (`stalled`: slots held behind a stream's last credit; `granted`: a queued update kept out by one connection's grants).
- The flow from RTL to GDS, with stage reports on the functional sign-off constraints, the clock tree with gate copies and balancing on global-route parasitics, hold repair with the hold delay cells, and the hold fix stage after post-route repair.
- On r30's layout (present RTL, run r31): SIGNOFF PASS with setup at every corner (+13.69 ps at SS), hold at every corner and mode (+10.0 ps at FF), no slew or capacitance pin, routing, DRC and LVS clean, port-register skew in the own script and in sign-off, IR drop at 1.75% and 1.53%, and every own check of `make signoff-frozen` passing. r29's layout, built on the old machine, had signed off too.
- The late change as patches with its bench, model and review (`make eco-rtl eco-bench eco-bench-frozen eco-model`), including the parts `hang`, which fails on the patch before the repair, and `idle`, which fails with only the held decision's ready write reverted; its bench, coverage and mutants pass in its own sign-off configuration.
- The project's own checks on the late change in `make signoff` (SLVT share and scan flush on the ECO's netlist, four-state reset and assertion runs on the patched RTL, each with a spoiled copy) and the patched bench, model tests and reset run in CI. The netlist checks have run only on a small hand-made netlist, since no ECO database exists on the present RTL.
- The ECO stage from the frozen final database to GDS, with a detailed route that converges, the kept-cell check and a full sign-off run in which every check but setup at SS passes (run record r25, commit 9791bee, on r18's layout).

Open:

- The late change as an ECO on that layout, with the present patch (C2 saturation of the received count and the held decision's ready write). On r29's layout placement and the global route stage ran (run record r29) and the detailed route, whose last violations crowded one 20 um square beside the context banks, was stopped; on r30's layout it ran through its global route stage (setup +0.29 ps at SS, hold +10.33 ps at FF), and its detailed route (run record r31) reached 162 violations after 25 passes, 831 of 835 after pass 11 in that channel, and was stopped at pass 28. Run record r30 finds the cause of that crowding: the spreading caps every 10 um square at 1,600 signal pins whatever its share of rows, and on r30's layout the 14 um channel between context banks 2 and 3, which also holds 1,044 macro pins, took up to 1,455 pins in a square where the frozen layout routes 857. A cap that follows the rows and is lower in such channels is next, then detailed routing, post-route repair, the hold fix, finishing, GDS, sign-off and the ECO's own checks are next. On r18's layout the ECO's last full sign-off run (run record r25, older patch) failed only setup at SS.
- The hand-off views and doc/integration.rst give r18's layout (the RTL before the repair); `make handoff` has not run on the signed-off r30 database, and the integration notes' timing, clock and drop figures are not yet of it.
- The route stage's own extraction, before post-route repair, still has slew or capacitance pins (29 at SS in r29, 30 in r30); the specification's closure asks for none there. Post-route repair and finishing clear them.
- The ECO's netlist difference rests on random patterns, with sign-off's equivalence check as the proof and `make eco-refuted` as the way back.
- `make signoff` as one command through both halves from a clean checkout, and release 1.0. From r30's stage times (synthesis to GDS 4 h 45 min at 8 threads), r31's sign-off with the own checks (2 h 16 min beside the ECO's detailed route) and r25's ECO stages with the hold fix stage added (about 4 h with the ECO's sign-off, from the frozen final database on), one run would take about 8 h 40 min if the ECO's detailed route took r25's time, but on r30's layout it ran 5 h 45 min without ending; the global route stage's hold repair (about an hour) is the first place to save.

## Use

Required tools, as installed on the build machine: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs rumur.

The test command is `make ci`. It runs the reference model's tests, `signoff run signoff/qtx.toml --only lock,design,bench,coverage,mutants`, the bench again with the RTL assertions compiled in (`make bench-assert`, `make bench-assert-bad`, which must fail on a copy with the credit-loop bound cut, and `make bench-room-bad`, which must fail in the space run on a copy whose room table takes the two-byte length field one byte early), the four-state reset run and its spoiled copy (`make reset-x`, `make reset-x-bad`), the late change's model tests, its bench with assertions and its four-state reset run with the spoiled copy (`make eco-model eco-bench eco-reset-x eco-reset-x-bad`), and `make ci-flow`. `.ci/run` installs pytest and calls it. The patched bench's compile makes CI about ten minutes longer.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis at SS, with the count of cells by unit |
| `make floorplan` | L outline, macros, pins, power grid, scan flop swap |
| `make place_global`, `make place` | Global and legal placement, with timing reports at SS |
| `make checks`, `make early` | Constraint, macro and supply checks, and `signoff run --early` |
| `make check_floorplan`, `make check_floorplan_bad` | Floorplan and layer targets on the placed design, and the same check failing on a spoiled copy |
| `make ci-flow` | All of the above from synthesis |
| `make congestion` | Global-route congestion estimate on the placed design |
| `make scan cts grt route postroute holdfix finish gds` | Scan stitching, clock tree, global and detailed routing, repair on extracted parasitics, a hold delay cell on each endpoint that the post-route reroute left under 10 ps (routed with every other wire kept), finishing and GDS. `FINISH_FROM=route` finishes without the two repair stages |
| `make bumps` | Sign-off power sources at the bump sites (committed as signoff/qtx.bumps.toml) |
| `make picture`, `make picture_final` | Small PNGs of the placed and of the routed design |
| `make backend_checks` | Port-register skew, SLVT share and scan flush on the final database, each also on a spoiled copy |
| `make handoff` | Hand-off views of the final layout in build/qtx/handoff/qtx: GDS, abstract LEF, netlist, a timing model and SPEF for SS, TT and FF, the SDC of each mode and the pin order. `HANDOFF_LEVEL` and `HANDOFF_FROM` select another level's layout |
| `make pin_order`, `make pin_order_bad` | The pin order of the final layout against doc/pin_order.rst, and the script failing on a copy without the `pkt_tkeep` pins |
| `make eco-rtl`, `make eco-model`, `make eco-bench`, `make eco-bench-bad`, `make eco-bench-frozen` | The late change's patches applied to a copy in build/eco/src, its model tests, its bench with assertions and the same bench failing on a copy with the credit-loop bound cut, and its bench failing on the frozen RTL (every amplification part must fail there) |
| `make eco-synth`, `make eco`, `make eco-gds` | The late change as an ECO on the frozen final database: synthesis of the patched copy (`make eco-rtl`), its changed cones and cut nets as edits (rewired inputs of frozen gates where that serves, copied cones elsewhere; `eco/cut_map.txt`, `eco/refuted_points.txt`), placement with frozen cells locked and repair, every data wire removed and the unchanged clock nets' frozen routes kept (flow/eco_global.tcl), the frozen global route stage with its repair and the frozen cells held (flow/eco_hold.tcl), the frozen detailed route, post-route, hold fix and finishing stages, and GDS, in `build/qtx/eco` |
| `make eco-kept`, `make eco-kept-bad` | At least 95% of the frozen standard cells keep their place and orientation and every macro stays, and the same check failing on a copy with a tenth of the cells and one macro moved |
| `make eco-reset-x`, `make eco-reset-x-bad` | The four-state reset run on the patched RTL, and on a patched copy whose `desc_ready` keeps its value in reset |
| `make eco-slvt-share`, `make eco-slvt-share-bad`, `make eco-scan-flush`, `make eco-scan-flush-bad` | SLVT share and scan flush on the ECO's final netlist and chain list (the frozen chains, which the ECO keeps), each with its spoiled copy. They never start the ECO's stages, so they fail without its database |
| `make eco-signoff` | `signoff run signoff/qtx_eco.toml` on the ECO's GDS |
| `make eco-picture` | Small PNG of the routed ECO layout, by the frozen layout's rule |
| `make eco-refuted` | Adds the compare points that the last ECO sign-off run's equivalence check refuted to `eco/refuted_points.txt` |
| `make signoff` | `make signoff-frozen` and `make signoff-eco` under `make -j 2 -k`, so the ECO's stages run beside the frozen sign-off. A failing check stops none of the others, only the target's status |
| `make signoff-frozen` | The frozen design to GDS, `signoff run signoff/qtx.toml` recorded, then the own checks (`make backend_checks reset-x reset-x-bad bench-assert bench-assert-bad bench-offset-bad bench-room-bad`) |
| `make signoff-eco` | The ECO to GDS, `signoff run signoff/qtx_eco.toml` recorded beside the frozen figures, then `make eco-kept eco-kept-bad eco-slvt-share eco-slvt-share-bad eco-scan-flush eco-scan-flush-bad eco-bench-frozen eco-bench eco-bench-bad eco-reset-x eco-reset-x-bad` |

## Known weaknesses

| Weakness | Effect |
|---|---|
| The slot table compares only the low 16 bits of a slot's offset | Exact while the queue manager keeps the interface's rule (a slot at most 30,720 bytes above its stream's send offset), which the bench checks on every descriptor (`make bench-offset-bad` shows the check failing); a slot that breaks it by a multiple of 65,536 bytes is not caught |
| The packer holds at most 16 frames of one open packet | The selector closes a packet after 16 frames, a slot returned unsent counting as one |
| The packer is about 35,500 ASAP7 cells against a plan of 12,000 | Most of the gap between the 84,000-cell count and the 48,000 of the plan |
| The signoff bench builds without `--assert` | The RTL assertions run only in `make bench-assert` |
| Placed setup margin is small (+2.36 ps at SS in r14, r15 and r17) and relies on one repair pass | The clock tree's skew and derate then take 60 to 70 ps from the worst paths, and setup closes only after post-route repair (+2.35 ps in r17) |
| The clock insertion delay is about 560 to 600 ps at SS (mean 557.1 ps in r29's own port-skew run) | A hold check launches an input at the reference register's early arrival and captures it at the port register's late arrival, so with the 5% derates each input-port path needs about 60 ps of hold delay at SS before any skew: r28's global route stage added 4,039 hold cells, most on input paths |
| Hold repair on global-route parasitics takes about an hour | It visits each of about 3,900 violating endpoints once per pass at about one second each (r28: 4,140 iterations in two passes); the same repair on placement estimates took 7 minutes but cost 90 ps of setup in a trial |
| The flow's layout depends on the build machine | From r27's clock tree database, whose figures the present machine matched to 0.1 ps, the global route stage's first route gave 1,439,269 um of wire here and 1,441,673 um on the old machine, and every later stage differs (run record r30). Each machine repeats its own result at a fixed thread count, so a signed-off layout must be kept as built, and the commit alone does not give it back |
| The clock tree's balancing reads SS only | Delay cells and wires scale differently between corners, so a tree balanced at SS drifts at FF: in r27 the registers' arrivals spread 553.8 to 641.5 ps at SS and 348.0 to 412.7 ps at FF on global-route parasitics, each register's offset from the mean differing by up to 30 ps between the corners. Before r27 the balancing read placement estimates, which missed clock nets routed round the staging banks by up to 278 ps (r26) |
| The clock tree stage copies clock gates whose flops lie on both sides of a macro (47 copies in r27) | Sign-off's equivalence and RTL checks pass with the copies (r29); the ECO's netlist difference refuses changed clock gates, and sign-off's equivalence check passed on r29's ECO placement, but no full ECO sign-off has run with copies |
| The staging row has only M6 for horizontal routing over its banks | Channels of 24 um were needed, and clock nets detour around the banks |
| `scripts/port_skew.py` refuses a layout in which any driver lacks extracted parasitics, and reads a few ps more than sign-off | In r11 one repair buffer without a load stopped it; in r15 it read 64.7 ps where sign-off read 60.8 ps, in r17 43.0 ps against 40.5 ps. Its sessions run 8 threads whatever `-threads` says, because flow/scenes.tcl sets the count |
| The fitted wire values match the median long net, but dense buses still extract about 20% above the estimate (r09) | Global-route repair keeps a 20% slew margin, and 35 pins at SS were still over after routing in r14 and r15, 43 slew or capacitance pins in r17 |
| The post-route repair stage judges its repairs before it reroutes every wire | It aims 20 ps above zero; it came out at +6.07 ps in r14, +6.11 ps in r15, +2.35 ps in r17 and +8.58 ps in r29 after the reroute (r11: +0.54 ps estimated, -14.3 ps extracted). Its hold repair took 1 buffer in r14, 3,383 in r15, 4,380 in r17 and 1,945 in r29 |
| Post-route hold repair times nets that the stage changed ahead of it on the route stage's extraction | In r29 the stage removed two unloaded wire buffers from a flop's QN net (14.5 fF of load before, 2.4 fF after), and a scan path from it that repair read at +22.49 ps came out at -6.85 ps of hold at FF after the reroute. The hold fix stage puts a delay cell on each endpoint left under 10 ps (two in r29) and routes only their nets; a change that reached many endpoints would need many such cells, each placed next to its endpoint |
| A chain's first flop can be clocked 70 ps or more after the mean arrival that the port budgets use | The flow asks for 25 ps of extra hold margin on scan_in, which met hold in r11 (+2.6 ps at SS on another path) |
| Two mutants survive: 4 (a clock gate's clock inverted at one slot entry's gate; 3 in r08) and 103 (`slot_fill[12]` stuck at 1 in the logic of slot entry 12's stored offset) | No bench run kills them. The plan's section on surviving mutants argues from the RTL that no legal use of the ports shows either change, which is not a proof |
| Sign-off proves the final netlist against the RTL except 53 of 55,203 compare points | Those rest on 20,000 random cycles, not on a proof |
| The SRAM models have typical timing views only | Paths through the macros are estimates at SS and FF |
| The ECO's new flops are plain flops outside the scan chains | Scan does not reach the late change's registers |
| STREAM_CREDIT and STREAM_INIT keep link terms that no input makes true | Since a stream with slots is always linked, their `!linked && chain_valid` terms are logic without a use. Coverage does not show it, because they are expressions and not branches |
| The start-order test has one packet of margin | `+test=granted` allows three packets of connection 31 ahead of the queued update. The repaired RTL gives 2 and the RTL without the repair 9. Packets of one or two decisions, where the connection index's low bits set the grant's timing, are tested only by the late change's part hang |
| The held decision's ready write is tested by a latency | Part `amplification_idle` times a control frame of another connection against the same frame with the block idle and allows 4 cycles; without the repair it took 16 more on connection 31. The fault showed on connection 31 and not on connection 40, so the trial on connection 40 is a guard and not a detector, and other connections were not tried |
| The late change's routed timing is known only for an older patch on r18's layout | Run record r25's ECO database signs off in every check except setup at SS (-79.66 ps). The present patch moves that saturation to C2 and read +0.55 ps after the place step on r18's layout, but has never been post-route repaired or signed off, and not at all on a layout of the present RTL |
| The ECO starts each new cell at the mean place of its neighbours and then spreads it by signal pins per 10 um square | Without spreading one square held 2,990 signal pins (run record r22). With the smaller change of run record r25 the densest 30 um area holds 1,618 pins per square and the detailed route converges, but the spreading still moves about a third of the new cells by 8 to 10 um. The cap of 1,600 pins is the same for a square that is partly macro, so the channel between context banks 2 and 3 reached 1,455 pins in a square (frozen layout: 857) on r30's layout, and r29's ECO route crowded there |
| The ECO keeps the wires of unchanged clock nets through its global route stage | The stage's estimate gives those nets no wire parasitics, so its repair times the clock tree without wire delay (the clock port net reads 2.25 fF against 28.6 fF in r20); only the route stage's extraction sees them. Repair that resizes a cell on a clock net makes the net route again (644 nets in run record r23) |
| The synthesis script's delay target (`abc -D 1250`) does not reach ABC | The ABC script that it names has no delay placeholder, so netlists with other targets came out identical; ABC maps for delay on each module's longest path and for area elsewhere (run record r23) |
| Post-route repair removes every wire before its incremental global route, so that route sees no other net as demand | Changed nets get short guides and the detailed route resolves the crowding; in r17 it ended with 0 violations, but one load pin went from under 288 ps to 344 ps |
| Finishing clears a slew miss that the reroute leaves only by the driver's SLVT cell, since wires may not move there | A miss that the SLVT cell does not clear stays a miss for sign-off to report; in r18 the one pin came to 0.308 ns. In r29 the swap cleared five pins with two drivers, one of them the hold delay cell `hold10157`, whose SLVT size repair itself never uses |
| The ECO reuses dead frozen gates of the same cell for new logic | Sign-off's count of kept cells counts a reused gate as kept although its function changed (1,947 on r18's database); a frozen gate with rewired inputs also counts as kept |
| The ECO finds changed cones and cut nets, and the frozen gate inputs that it rewires, by random simulation of both netlists | A change that shows only in a rare state escapes the patterns: in run record r24 sign-off's equivalence check refuted 822 points, and in run record r25, after a second pattern set had refuted one more, 215 (a queued one-word update with opcode 9 in one queue state). The refuted points are copied whole (`eco/refuted_points.txt`), and the placed database then passes; a change of the patch needs an ECO sign-off run and `make eco-refuted` again before its edits can be trusted |
| The netlist difference's loop search has not been seen to find a loop on the present edits | Its first round finds none, since a rewired gate's output is refused before it; the ten loops of run record r25's first version were found by sign-off's equivalence check, not by the search |
| The pin order inside each edge's region follows the placement | It changed between r08 and r11, so the chip team must take it from the released layout |
| CONN_INIT on a connection with queued work does not return that work | Written as a rule for the host in the interface |
