# Falun-QTX

Falun-QTX is the QUIC transmit frame scheduler and packetizer of one port of a 2x200G NIC. It takes descriptors and configuration from the host queue manager, schedules connections round robin, fills packets with ACK, control, retransmitted and new STREAM frames within the flow-control credits, and sends them as 256-bit AXI4-Stream beats to the AEAD engine. Every frame sent is reported to the loss-recovery block in the notch. It is one flat ASAP7 block at 800 MHz with 18 single-port SRAM macros, on an L-shaped outline.

![Routed layout](runs/layout_final.png)

Routed layout of the full run r08: the arm along the north edge holds the context and control banks, the south row of the lower leg the stream and retransmission banks, and the four staging banks sit under the notch (northeast, blocked).

The RTL is frozen, and so is the outline: a box of 488.376 x 247.320 um (120,785 um2) whose L is 90,589 um2, with the notch of 244.188 x 123.660 um in the northeast. The plan's floorplan section gives the reasons.

## Targets and results

Figures come from the full run r08, one uninterrupted `make signoff` from a clean export of commit 5145959 (runs/r08-full-run.rst; table runs/runs.csv, one record per run; runs/signoff.csv from its sign-off run), and from `make ci` where the table says so. Commits since then change the staging select in the RTL, the flow's wire estimates, pin spacing at the notch and stage reports, and add the hand-off rules; the next full run's figures replace these.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func | WNS 0 at 1.25 ns | -7.1 ps, 5 of 37,480 endpoints, TNS -19.6 ps | r08, sign-off |
| Hold, func and shift | no violation at SS, TT, FF | -3.9 ps at SS on one endpoint (`scan_in[5]` to a chain's first flop); +3.7 ps at TT, +1.3 ps at FF | r08, sign-off |
| Setup in shift | no violation | +4,106 ps at SS | r08, sign-off |
| Cells | at most 96,000 after synthesis (plan 48,000) | 83,498 after synthesis; 101,478 placed, with 6,337 hold buffers and 712 clock delay cells | r08, sign-off |
| Die and L area | frozen outline | die 120,785 um2 (488.376 x 247.320 um), L 90,589 um2 | r08, sign-off |
| L utilization | 54% at the floorplan | 55.2% after legal placement (`make check_floorplan`) | `make ci` at 5145959 |
| Global-route overflow | none | 0 edges | r08 |
| Routing | no marker, open or short | 1 M2 spacing marker at the notch edge on `sent_data[32]`; no open, no short | r08, sign-off |
| DRC | no marker | none judged in 245 of 1,225 windows | r08, sign-off |
| LVS | every pin on its net | passes | r08, sign-off |
| Static IR drop per rail | at most 3% | VDD 2.89% (20.3 mV), VSS 1.84% (12.9 mV) | r08, sign-off |
| Power on the workload | reported | 109.1 mW at TT, 83.2 mW of it in the SRAM models | r08, sign-off |
| Clock skew at port registers | 62.5 ps from the mean | 42.8 / 33.1 / 27.9 ps at SS / TT / FF | r08, sign-off |
| Clock slew at TT | at most 60 ps | 38.0 ps | r08, sign-off |
| Slew and capacitance | Liberty and SDC limits | 358 pins over slew at SS (worst 0.417 ns against 0.32), 4 at TT, 3 at FF; 1 pin at 26.3 fF against 23.04 | r08, sign-off |
| SLVT share | at most 28% | 17.17% of 101,478 cells; the all-SLVT copy fails | r08, `make slvt_share slvt_share_bad` |
| Scan flush on the final netlist | every chain shifts | 8 chains of 2,118 flops in 2,318 shift cycles; the copy with chain 3 cut fails | r08, `make scan_flush scan_flush_bad` |
| Port-register skew, own script | 62.5 ps | 45.2 / 34.9 / 29.5 ps at SS / TT / FF; the spoiled copy fails at SS and TT | r08, `make port_skew port_skew_bad` |
| Throughput (`bench_cycles_per_packet`) | at most 38 | 38 | r08, sign-off |
| Bench, gate-level runs, coverage, mutants | every run passes, 90% lines and branches, 85% / 70% mutants | 14 of 14 items, 22 of 22 gate-level runs, 99.9% lines and 99.6% branches, 96.7% and 95% of mutants | r08, sign-off |
| Equivalence of final and synthesized netlist | proved | passes | r08, sign-off |
| Final netlist against the RTL | proved | passes; 53 of 55,167 compare points rest on 20,000 random cycles, not on a proof | r08, sign-off |
| Reset to known outputs (four-state run) | no control output unknown | passes; the copy that holds `desc_ready` fails | r08, `make reset-x reset-x-bad` |
| Credit loop | at most 5 cycles | selector assertion holds in all 11 runs with `--assert` | r08, `make bench-assert` |
| `make signoff` | one run from a clean export | 3 h 3 min wall time, 20.0 GB peak memory, 8 threads a stage and 10 for detailed routing | r08 |

## Status

Nothing is signed off. The sign-off run of r08 ends in SIGNOFF FAIL. Routing and electrical failed, slack was open, and clocks failed only because the pending rows of r07 for port skew and clock slew matched nothing. signoff/pending now lists every miss of r08 with its figure and no other row. A second whole sign-off run on the same r08 layout with that list (`signoff run signoff/qtx.toml -j 6`, 3,539 s, without `--record`) ends in SIGNOFF OPEN, with routing, slack and electrical open and the other 26 checks passed. In the export the lock check did not apply, and `make ci` runs it in the tree.

Closed at this commit:

- The specification (doc/plan.rst), the port and message contract (doc/interface.rst) and the review table (doc/design_review.rst).
- The hand-off views (`make handoff`) and the integration notes (doc/integration.rst) with the pin order of the r08 layout.
- The Murphi models (`make model`, outside CI), the Python reference model and its 35 tests.
- The whole RTL at N_CONN = 1,024 with all 18 macros, frozen with its outline. Sign-off proves the final netlist against it, apart from 53 compare points checked on random cycles.
- The testbench with eleven runs, which all pass on the RTL and, in sign-off's gate-level runs, on the synthesized and the final netlist. Coverage and mutants pass.
- The flow from RTL to GDS in one `make signoff`: synthesis, floorplan, placement, scan stitching, clock tree, global route with no overflow, detailed route, repair on extracted parasitics with a full reroute, finishing and GDS, then every sign-off check in both modes and the project's own checks.
- Clock tree: port-register skew and clock slew pass at every corner. Power grid: static drop and DRC pass.

Open, by class:

- Slew and capacitance: 358 pins at SS. Extraction finds about 35% more wire capacitance on long nets than global routing's estimate, so slew repair at global route leaves x1 and x2 gates driving 60 to 100 um nets. The plan's routing section gives the cause and a trial with a repair margin.
- Timing: setup misses by 7.1 ps on five of the packer's beat registers behind `stage.return_bank[0]_reg`, on nets of the same kind; hold misses by 3.9 ps at SS on `scan_in[5]` to the first flop of chain 5, whose clock arrives 85 ps after the port budgets' mean.
- Routing: one M2 spacing marker between `sent_data[32]` and the notch obstruction after the post-route repair stage's reroute.
- The late change (anti-amplification limit) is specified, and its RTL, bench and model changes are patches in eco/ that pass in simulation on a patched copy (`make eco-rtl eco-model eco-bench eco-bench-frozen`). Its layout, the ECO on the r08 database, is not built.

## Use

Required tools, as installed on the build machine: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs rumur.

The test command is `make ci`. It runs the reference model's tests, `signoff run signoff/qtx.toml --only lock,design,bench,coverage,mutants`, the bench again with the RTL assertions compiled in (`make bench-assert`, and `make bench-assert-bad`, which must fail on a copy with the credit-loop bound cut), the four-state reset run and its spoiled copy (`make reset-x`, `make reset-x-bad`), and `make ci-flow`. `.ci/run` installs pytest and calls it.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis at SS, with the count of cells by unit |
| `make floorplan` | L outline, macros, pins, power grid, scan flop swap |
| `make place_global`, `make place` | Global and legal placement, with timing reports at SS |
| `make checks`, `make early` | Constraint, macro and supply checks, and `signoff run --early` |
| `make check_floorplan`, `make check_floorplan_bad` | Floorplan and layer targets on the placed design, and the same check failing on a spoiled copy |
| `make ci-flow` | All of the above from synthesis |
| `make congestion` | Global-route congestion estimate on the placed design |
| `make scan cts grt route postroute finish gds` | Scan stitching, clock tree, global and detailed routing, repair on extracted parasitics, finishing and GDS. `FINISH_FROM=route` finishes without the repair stage |
| `make bumps` | Sign-off power sources at the bump sites (committed as signoff/qtx.bumps.toml) |
| `make picture`, `make picture_final` | Small PNGs of the placed and of the routed design |
| `make backend_checks` | Port-register skew, SLVT share and scan flush on the final database, each also on a spoiled copy |
| `make handoff` | Hand-off views of the final layout in build/qtx/handoff/qtx: GDS, abstract LEF, netlist, a timing model and SPEF for SS, TT and FF, the SDC of each mode and the pin order. `HANDOFF_LEVEL` and `HANDOFF_FROM` select another level's layout |
| `make pin_order`, `make pin_order_bad` | The pin order of the final layout against doc/pin_order.rst, and the script failing on a copy without the `pkt_tkeep` pins |
| `make eco-rtl`, `make eco-model`, `make eco-bench`, `make eco-bench-frozen` | The late change's patches applied to a copy in build/eco/src, its model tests, its bench with assertions, and its bench failing on the frozen RTL |
| `make eco-synth`, `make eco`, `make eco-gds` | The late change as an ECO on the frozen final database: synthesis of the patched copy (`make eco-rtl`), its changed cones as edits, placement with frozen cells locked, repair, incremental routing and GDS, in `build/qtx/eco` |
| `make eco-kept`, `make eco-kept-bad` | At least 95% of the frozen standard cells keep their place and orientation and every macro stays, and the same check failing on a copy with a tenth of the cells and one macro moved |
| `make eco-signoff` | `signoff run signoff/qtx_eco.toml` on the ECO's GDS |
| `make signoff` | Every stage to GDS, `signoff run` in both modes on 8 cores, recorded in runs/signoff.csv, then the project's own checks. A failing check stops none of the others, only the target's status |

## Known weaknesses

| Weakness | Effect |
|---|---|
| The slot table compares only the low 16 bits of a slot's offset | Exact while the queue manager keeps the interface's rule (a slot at most 30,720 bytes above its stream's send offset), which the bench checks on every descriptor (`make bench-offset-bad` shows the check failing); a slot that breaks it by a multiple of 65,536 bytes is not caught |
| The packer holds at most 16 frames of one open packet | The selector closes a packet after 16 frames, a slot returned unsent counting as one |
| The packer is about 35,500 ASAP7 cells against a plan of 12,000 | Most of the gap between the 84,000-cell count and the 48,000 of the plan |
| The signoff bench builds without `--assert` | The RTL assertions run only in `make bench-assert` |
| Placed setup margin is small (+3.75 ps at SS in r08) and relies on one repair pass | The `scan_en` tree alone missed by up to 65 ps on some placements |
| Clock estimates at the tree stage are placement estimates | Hold met after the tree (+9.6 ps at FF) read -51.2 ps at FF at global route in r08 (-175 ps in r07), and 1,621 more hold buffers went in there |
| The staging row has only M6 for horizontal routing over its banks | Channels of 24 um were needed, and clock nets detour around the banks |
| `scripts/port_skew.py` reads mean insertion 35 ps above sign-off at SS on the r08 layout (508.4 against 473.6 ps) | Its skew figures (45.2, 34.9, 29.5 ps) are within 2.4 ps of sign-off's but are not sign-off figures; its spoiled copy fails on estimated parasitics only, since the new buffers have no wires |
| Extraction finds about 35% more wire capacitance on long nets than global routing's estimate | Slew repair there leaves 358 pins over the limit at SS after routing, and the worst setup paths run through such nets |
| The post-route repair stage judges its repairs before it reroutes every wire | Its estimate of +0.46 ps setup and +10.0 ps hold came out at -7.1 ps and -0.3 ps after the reroute in r08, and the reroute left one M2 spacing marker |
| The first flop of chain 5 is clocked 85 ps after the port budgets' mean arrival | `scan_in[5]` misses hold by 3.9 ps at SS |
| Finishing's own timing report times `scan_en` at one functional cycle, unlike the other stages | Its -272 ps of setup is on `scan_en` paths that no sign-off mode times that way; sign-off's figures stand |
| Two mutants survive: 3 (a clock gate's clock inverted at one slot entry's gate) and 103 (`slot_fill[12]` stuck at 1 in the logic of slot entry 12's stored offset) | No bench run kills them. The plan's section on surviving mutants argues from the RTL that no legal use of the ports shows either change, which is not a proof |
| Sign-off proves the final netlist against the RTL except 53 of 55,167 compare points | Those rest on 20,000 random cycles, not on a proof |
| The SRAM models have typical timing views only | Paths through the macros are estimates at SS and FF |
| The ECO's new flops are plain flops outside the scan chains | Scan does not reach the late change's registers |
| The ECO finds changed cones by random simulation of both netlists | A change that shows only on rare values is missed there, and only sign-off's equivalence check finds it |
| CONN_INIT on a connection with queued work does not return that work | Written as a rule for the host in the interface |
