# Falun-QTX

Falun-QTX is the QUIC transmit frame scheduler and packetizer of one port of a 2x200G NIC. It takes descriptors and configuration from the host queue manager, schedules connections round robin, fills packets with ACK, control, retransmitted and new STREAM frames within the flow-control credits, and sends them as 256-bit AXI4-Stream beats to the AEAD engine. Every frame sent is reported to the loss-recovery block in the notch. It is one flat ASAP7 block at 800 MHz with 18 single-port SRAM macros, on an L-shaped outline.

![Routed layout](runs/layout_final.png)

Routed layout of the full run r14: the arm along the north edge holds the context and control banks, the south row of the lower leg the stream and retransmission banks, and the four staging banks sit under the notch (northeast, blocked).

The outline is frozen: a box of 488.376 x 247.320 um (120,785 um2) whose L is 90,589 um2, with the notch of 244.188 x 123.660 um in the northeast. The RTL is frozen too, with one change since the freeze (the staging select, for the worst setup path), which the plan's RTL freeze section gives with its reason and the design review with its cases.

## Targets and results

Figures come from the full run r14, one uninterrupted `make signoff-frozen` (the frozen half of `make signoff`) from a clean export of commit ce97c7c (runs/r14-full-run.rst; table runs/runs.csv, one record per run; runs/signoff.csv from its sign-off run), and from `make ci` where the table says so. Commits since then move the removal of unloaded buffers from finishing into post-route repair, change the ECO stage (freed-gate reuse, port nets, DRT-1231 recovery) and the documents, which no full run has built yet. The late change has no routed or signed-off database yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func | WNS 0 at 1.25 ns | +6.07 ps, no endpoint below zero; +198.5 ps at TT, +282.6 ps at FF | r14, sign-off |
| Hold, func and shift | no violation at SS, TT, FF | +12.7 ps at SS, +12.8 ps at TT, +2.3 ps at FF | r14, sign-off |
| Setup in shift | no violation | +4,222 ps at SS | r14, sign-off |
| Cells | at most 96,000 after synthesis (plan 48,000, an early estimate; see the plan's size section) | 83,637 after synthesis; 107,333 in the final netlist, with 8,134 hold buffers and 864 clock delay cells | r14, sign-off |
| Die and L area | die at most 120,785.2 um2 | die 120,785 um2 (488.376 x 247.320 um), L 90,589 um2 | r14, sign-off |
| L utilization | 54% at the floorplan | 55.2% after legal placement in r08 (`make check_floorplan`) | `make ci` at 5145959 |
| Global-route overflow | none | 0 edges | r14 |
| Routing | no marker, open or short | 1 marker (M1 minimum area, a stub left by finishing), no open or short | r14, sign-off |
| DRC | no marker | the same M1 marker, in 245 of 1,225 windows | r14, sign-off |
| LVS | every pin on its net | passes | r14, sign-off |
| Static IR drop per rail | at most 3% | VDD 1.58% (11.1 mV), VSS 1.60% (11.2 mV) | r14, sign-off |
| Power on the workload | reported | 109.7 mW at TT, 83.1 mW of it in the SRAM models | r14, sign-off |
| Clock skew at port registers | 62.5 ps from the mean | 59.3 / 50.3 / 46.3 ps at SS / TT / FF | r14, sign-off |
| Clock slew at TT | at most 60 ps | 42.9 ps | r14, sign-off |
| Slew and capacitance | Liberty and SDC limits | 6 pins over slew at SS (worst 0.418 ns against 0.32), none at TT or FF; no capacitance pin | r14, sign-off |
| SLVT share | at most 28% | 15.51% of 107,333 cells; the all-SLVT copy fails | r14, `make slvt_share slvt_share_bad` |
| Scan flush on the final netlist | every chain shifts | 8 chains of 2,118 flops in 2,318 shift cycles; the copy with chain 3 cut fails | r14, `make scan_flush scan_flush_bad` |
| Port-register skew, own script | 62.5 ps | fails at SS: 63.1 ps on the first flop of chain 6 (scan_in[6]); 54.0 / 49.8 ps at TT / FF; the spoiled copy fails | r14, `make port_skew port_skew_bad` |
| Throughput (`bench_cycles_per_packet`) | at most 38 | 38 | r14, sign-off |
| Bench, gate-level runs, coverage, mutants | every run passes, 90% lines and branches, 85% / 70% mutants | 14 of 14 items, 22 of 22 gate-level runs, 99.9% lines and 99.6% branches, 96.7% and 95% of mutants | r14, sign-off |
| Equivalence of final and synthesized netlist | proved | passes | r14, sign-off |
| Final netlist against the RTL | proved | passes; 53 of 55,203 compare points rest on 20,000 random cycles, not on a proof | r14, sign-off |
| Reset to known outputs (four-state run) | no control output unknown | passes; the copy that holds `desc_ready` fails | r14, `make reset-x reset-x-bad` |
| Credit loop | at most 5 cycles | selector assertion holds in all 11 runs with `--assert`; the copy with the bound cut fails | r14, `make bench-assert bench-assert-bad` |
| Late change: bench, coverage, mutants | as the frozen design | 15 of 15 items, 99.92% lines, 99.64% branches, 96.7% and 95% of mutants, 38 cycles a packet | `signoff run signoff/qtx_eco.toml --only bench,coverage,mutants` at 37a7d50 |
| `make signoff-frozen` | one run from a clean export | 4 h 22 min, 21.0 GB peak (runs/r14-full-run.rst) | r14 |

## Status

Nothing is signed off. The sign-off run of r14 ends in SIGNOFF FAIL: 23 checks pass, electrical is open on 6 slew pins, routing and drc fail on one M1 stub, and ir and slack fail only on pending rows of r11 that nothing falls under any more (they are removed now). Setup, hold, IR, clocks, LVS, power and every function check pass. signoff/pending lists the slew pins and the stub.

Closed at this commit:

- The specification (doc/plan.rst), the port and message contract (doc/interface.rst, with the queue manager's slot-offset rule) and the review table (doc/design_review.rst).
- The whole RTL at N_CONN = 1,024 with all 18 macros, frozen with its outline, and the testbench with eleven runs.
- The flow from RTL to GDS, with stage reports on the functional sign-off constraints.
- Setup at every corner (+6.07 ps at SS in r14, from -14.3 ps in r11), after post-route repair aims 20 ps above zero and upsizes the drivers of slew misses.
- IR drop: the M8 offset keeps the VDD strap under the notch (runs/r13-grid-analysis.rst), and VDD fell from 3.08% to 1.58%.
- Wire parasitics fitted to the extraction (runs/r09-rc-correlation.rst), hold at every corner and mode, and the sent_ pins at the notch.
- The hand-off views (`make handoff`) and the integration notes (doc/integration.rst), with the pin order of the r11 layout.
- The late change as patches with its bench, model and review (`make eco-rtl eco-bench eco-bench-frozen eco-model`); its bench, coverage and mutants pass in its own sign-off configuration.

Open, by class:

- Slew: 6 pins at SS in r14 on nets that need a buffer. Post-route repair now buffers such nets ahead of its reroute of the whole block (flow/slew_repair.tcl): on r14's route database it upsized 24 drivers and put 11 buffers on the 4 nets of 140 to 153 um that sizing could not clear. The separate repair stage on the post-route database that was tried on r14 is removed, because its own detailed route stopped with DRT-1231. No full run has built this yet.
- Routing and DRC: one M1 minimum-area stub, left when finishing removed an unloaded buffer after routing. The removal now runs in post-route repair before its reroute, and finishing refuses such a buffer; no full run has built this.
- Own check: `port_skew` reads 63.1 ps at SS on the first flop of chain 6, 0.6 ps over, where sign-off's clock check reads 59.3 ps and passes.
- The late change: on r14 its place step ran (3,446 cells added, 3,211 freed gates reused, 4,195 removed), and its route step was still in the incremental global route after an hour, with 12,654 nets to route. It has no routed database, ECO sign-off or equivalence result, and `make signoff` has not yet run as one command through both halves. Release 1.0 has not been made.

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
| `make signoff` | `make signoff-frozen`, then `make signoff-eco`. A failing check stops none of the others, only the target's status |
| `make signoff-frozen` | Every stage to GDS, `signoff run` in both modes on 8 cores, recorded in runs/signoff.csv, then the project's own checks |
| `make signoff-eco` | The ECO to GDS, `signoff run signoff/qtx_eco.toml` recorded beside the frozen figures, then `make eco-kept eco-kept-bad eco-bench-frozen` |

## Known weaknesses

| Weakness | Effect |
|---|---|
| The slot table compares only the low 16 bits of a slot's offset | Exact while the queue manager keeps the interface's rule (a slot at most 30,720 bytes above its stream's send offset), which the bench checks on every descriptor (`make bench-offset-bad` shows the check failing); a slot that breaks it by a multiple of 65,536 bytes is not caught |
| The packer holds at most 16 frames of one open packet | The selector closes a packet after 16 frames, a slot returned unsent counting as one |
| The packer is about 35,500 ASAP7 cells against a plan of 12,000 | Most of the gap between the 84,000-cell count and the 48,000 of the plan |
| The signoff bench builds without `--assert` | The RTL assertions run only in `make bench-assert` |
| Placed setup margin is small (+2.36 ps at SS in r14) and relies on one repair pass | The clock tree's skew and derate then take 60 to 70 ps from the worst paths, and setup closes only after post-route repair (+6.07 ps in r14) |
| Clock estimates at the tree stage are placement estimates | Hold met after the tree (+9.6 ps at FF) read -51.2 ps at FF at global route in r08 (-175 ps in r07), and 1,621 more hold buffers went in there |
| The staging row has only M6 for horizontal routing over its banks | Channels of 24 um were needed, and clock nets detour around the banks |
| `scripts/port_skew.py` refuses a layout in which any driver lacks extracted parasitics, and reads a few ps more than sign-off | In r11 one repair buffer without a load stopped it; in r14 it read 63.1 ps where sign-off read 59.3 ps |
| The fitted wire values match the median long net, but dense buses still extract about 20% above the estimate (r09) | Global-route repair keeps a 20% slew margin, and 35 pins at SS were still over after routing in r14, 6 after post-route repair |
| The post-route repair stage judges its repairs before it reroutes every wire | It aims 20 ps above zero; in r14 it came out at +6.07 ps after the reroute (r11: +0.54 ps estimated, -14.3 ps extracted) |
| A chain's first flop can be clocked 70 ps or more after the mean arrival that the port budgets use | The flow asks for 25 ps of extra hold margin on scan_in, which met hold in r11 (+2.6 ps at SS on another path) |
| Two mutants survive: 4 (a clock gate's clock inverted at one slot entry's gate; 3 in r08) and 103 (`slot_fill[12]` stuck at 1 in the logic of slot entry 12's stored offset) | No bench run kills them. The plan's section on surviving mutants argues from the RTL that no legal use of the ports shows either change, which is not a proof |
| Sign-off proves the final netlist against the RTL except 53 of 55,203 compare points | Those rest on 20,000 random cycles, not on a proof |
| The SRAM models have typical timing views only | Paths through the macros are estimates at SS and FF |
| The ECO's new flops are plain flops outside the scan chains | Scan does not reach the late change's registers |
| The late change's IR and timing on a routed database are unknown | Its route step had not finished on r14 after an hour in the incremental global route; with a trial patch on r08 new loads on one select net cost 69 ps of setup |
| Recovery from DRT-1231 restarts the detailed route in the same session (flow/eco.tcl) | In a slew repair trial on r14 the same restart ended its first pass with 27,682 violations against 43 before the error; a restart in a fresh session is untried |
| The ECO reuses dead frozen gates of the same cell for new logic | Sign-off's count of kept cells counts a reused gate as kept although its function changed (3,211 on r14) |
| The ECO finds changed cones by random simulation of both netlists | A change that shows only on rare values is missed there, and only sign-off's equivalence check finds it |
| The pin order inside each edge's region follows the placement | It changed between r08 and r11, so the chip team must take it from the released layout |
| CONN_INIT on a connection with queued work does not return that work | Written as a rule for the host in the interface |
