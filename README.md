# Falun-QTX

Falun-QTX is the QUIC transmit frame scheduler and packetizer of one port of a 2x200G NIC. It takes descriptors and configuration from the host queue manager, schedules connections round robin, fills packets with ACK, control, retransmitted and new STREAM frames within the flow-control credits, and sends them as 256-bit AXI4-Stream beats to the AEAD engine. Every frame sent is reported to the loss-recovery block in the notch. It is one flat ASAP7 block at 800 MHz with 18 single-port SRAM macros, on an L-shaped outline.

![Routed layout](runs/layout_final.png)

Routed layout of the full run r11: the arm along the north edge holds the context and control banks, the south row of the lower leg the stream and retransmission banks, and the four staging banks sit under the notch (northeast, blocked).

The outline is frozen: a box of 488.376 x 247.320 um (120,785 um2) whose L is 90,589 um2, with the notch of 244.188 x 123.660 um in the northeast. The RTL is frozen too, with one change since the freeze (the staging select, for the worst setup path), which the plan's RTL freeze section gives with its reason and the design review with its cases.

## Targets and results

Figures come from the full run r11, one uninterrupted `make signoff` from a clean export of commit c511332 (runs/r11-full-run.rst; table runs/runs.csv, one record per run; runs/signoff.csv from its sign-off run), and from `make ci` where the table says so. Commits since then change the post-route repair stage (driver upsizing for slew misses), finishing (buffers without loads removed), the stage reports, the late change and the documents, which no full run has built yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func | WNS 0 at 1.25 ns | -14.3 ps, 14 of 37,480 endpoints, TNS -57.8 ps; +194.7 ps at TT, +256.7 ps at FF | r11, sign-off |
| Hold, func and shift | no violation at SS, TT, FF | +2.6 ps at SS, +8.0 ps at TT, +3.8 ps at FF | r11, sign-off |
| Setup in shift | no violation | +4,219 ps at SS | r11, sign-off |
| Cells | at most 96,000 after synthesis (plan 48,000, an early estimate; see the plan's size section) | 83,637 after synthesis; 106,001 in the final netlist, with 7,052 hold buffers and 864 clock delay cells | r11, sign-off |
| Die and L area | die at most 120,785.2 um2 | die 120,785 um2 (488.376 x 247.320 um), L 90,589 um2 | r11, sign-off |
| L utilization | 54% at the floorplan | 55.2% after legal placement in r08 (`make check_floorplan`) | `make ci` at 5145959 |
| Global-route overflow | none | 0 edges | r11 |
| Routing | no marker, open or short | none | r11, sign-off |
| DRC | no marker | none judged in 245 of 1,225 windows | r11, sign-off |
| LVS | every pin on its net | passes | r11, sign-off |
| Static IR drop per rail | at most 3% | VDD 3.08% (21.5 mV), VSS 1.61% (11.3 mV) | r11, sign-off |
| Power on the workload | reported | 109.6 mW at TT, 83.1 mW of it in the SRAM models | r11, sign-off |
| Clock skew at port registers | 62.5 ps from the mean | 29.4 / 20.0 / 17.0 ps at SS / TT / FF | r11, sign-off |
| Clock slew at TT | at most 60 ps | 43.2 ps | r11, sign-off |
| Slew and capacitance | Liberty and SDC limits | 21 pins over slew at SS (worst 0.405 ns against 0.32), 1 at TT, none at FF; no capacitance pin | r11, sign-off |
| SLVT share | at most 28% | 15.59% of 106,001 cells; the all-SLVT copy fails | r11, `make slvt_share slvt_share_bad` |
| Scan flush on the final netlist | every chain shifts | 8 chains of 2,118 flops in 2,318 shift cycles; the copy with chain 3 cut fails | r11, `make scan_flush scan_flush_bad` |
| Port-register skew, own script | 62.5 ps | failed to run in r11 on one buffer without load (see Status); after the finishing fix, on r11's post-route database, 31.8 / 21.1 / 18.0 ps at SS / TT / FF; the spoiled copy fails | r11, `make port_skew port_skew_bad` |
| Throughput (`bench_cycles_per_packet`) | at most 38 | 38 | r11, sign-off |
| Bench, gate-level runs, coverage, mutants | every run passes, 90% lines and branches, 85% / 70% mutants | 14 of 14 items, 22 of 22 gate-level runs, 99.9% lines and 99.6% branches, 96.7% and 95% of mutants | r11, sign-off |
| Equivalence of final and synthesized netlist | proved | passes | r11, sign-off |
| Final netlist against the RTL | proved | passes; 53 of 55,203 compare points rest on 20,000 random cycles, not on a proof | r11, sign-off |
| Reset to known outputs (four-state run) | no control output unknown | passes; the copy that holds `desc_ready` fails | r11, `make reset-x reset-x-bad` |
| Credit loop | at most 5 cycles | selector assertion holds in all 11 runs with `--assert`; the copy with the bound cut fails | r11, `make bench-assert bench-assert-bad` |
| `make signoff` | one run from a clean export | see runs/r11-full-run.rst for wall time and memory | r11 |

## Status

Nothing is signed off. The sign-off run of r11 ends in SIGNOFF FAIL with an empty pending list: 25 checks pass, and ir, slack and electrical fail. signoff/pending now lists those three misses with their figures and causes. Hold, routing, DRC, LVS, clocks, power and every function check pass.

Closed at this commit:

- The specification (doc/plan.rst), the port and message contract (doc/interface.rst, now with the queue manager's slot-offset rule) and the review table (doc/design_review.rst).
- The whole RTL at N_CONN = 1,024 with all 18 macros, frozen with its outline, and the testbench with eleven runs.
- The flow from RTL to GDS in one `make signoff`, with stage reports on the functional sign-off constraints.
- Wire parasitics: the estimate's per-layer values are fitted to the extraction (runs/r09-rc-correlation.rst). At the route stage the slew pins at SS fell from 380 (r08) to 21, and setup TNS from -13.0 to -1.25 ns.
- Hold at every corner and mode, and routing (the notch marker of r08 is gone with the sent_ pins spread out).
- The hand-off views (`make handoff`) and the integration notes (doc/integration.rst), with the pin order of the r11 layout.
- The late change as patches with its bench, model and review (`make eco-rtl eco-bench eco-bench-frozen eco-model`), and an ECO layout stage with its own sign-off configuration and kept-in-place check (`make eco`, `make eco-kept`). It has run on the r08 database with a trial patch, not yet with the real patch.

Open, by class:

- Setup: -14.3 ps at SS on 14 beat registers, on the staging return path (select buffer tree, AND2x2 on a 70 to 80 um wire to the rotator) with 68 ps of skew and derate between launch and capture.
- Slew: 21 pins at SS and 1 at TT, at the far ends of those same AND2x2 nets. Upsizing each driver to the largest size of its cell took them to 1 on the r11 database in a timing session; the post-route stage now does that, and no full run has built it yet.
- IR: VDD 3.08% at the east edge below the notch; the grid there has not been changed.
- Own check: `port_skew` could not run on r11's final layout because one repair buffer drove no load; finishing now removes such buffers.
- The post-route stage's estimate and its extracted result differ by 15 ps (+0.54 against -14.3 ps).
- The late change has not been placed and routed with the real patch, and neither the ECO sign-off nor its equivalence has run.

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
| Placed setup margin is small (+2.36 ps at SS in r11) and relies on one repair pass | The clock tree's skew and derate then take 60 to 70 ps from the worst paths, which later stages win back only partly |
| Clock estimates at the tree stage are placement estimates | Hold met after the tree (+9.6 ps at FF) read -51.2 ps at FF at global route in r08 (-175 ps in r07), and 1,621 more hold buffers went in there |
| The staging row has only M6 for horizontal routing over its banks | Channels of 24 um were needed, and clock nets detour around the banks |
| `scripts/port_skew.py` refuses a layout in which any driver lacks extracted parasitics | In r11 one repair buffer without a load stopped it at every corner; finishing now removes such buffers |
| The fitted wire values match the median long net, but dense buses still extract about 20% above the estimate (r09) | Global-route repair keeps a 20% slew margin, and 21 pins at SS were still over after routing in r11 |
| The post-route repair stage judges its repairs before it reroutes every wire | Its estimate of +0.54 ps setup came out at -14.3 ps after the reroute in r11 (+0.46 against -7.1 ps in r08) |
| A chain's first flop can be clocked 70 ps or more after the mean arrival that the port budgets use | The flow asks for 25 ps of extra hold margin on scan_in, which met hold in r11 (+2.6 ps at SS on another path) |
| Two mutants survive: 4 (a clock gate's clock inverted at one slot entry's gate; 3 in r08) and 103 (`slot_fill[12]` stuck at 1 in the logic of slot entry 12's stored offset) | No bench run kills them. The plan's section on surviving mutants argues from the RTL that no legal use of the ports shows either change, which is not a proof |
| Sign-off proves the final netlist against the RTL except 53 of 55,203 compare points | Those rest on 20,000 random cycles, not on a proof |
| The SRAM models have typical timing views only | Paths through the macros are estimates at SS and FF |
| The ECO's new flops are plain flops outside the scan chains | Scan does not reach the late change's registers |
| The late change's IR and timing on a routed database are unknown | The ECO stage has run only with a trial patch on r08, where the new loads on one select net cost 69 ps of setup |
| The ECO finds changed cones by random simulation of both netlists | A change that shows only on rare values is missed there, and only sign-off's equivalence check finds it |
| The pin order inside each edge's region follows the placement | It changed between r08 and r11, so the chip team must take it from the released layout |
| CONN_INIT on a connection with queued work does not return that work | Written as a rule for the host in the interface |
