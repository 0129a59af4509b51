# Falun-QTX

Falun-QTX is the QUIC transmit frame scheduler and packetizer of one port of a 2x200G NIC. It takes descriptors and configuration from the host queue manager, schedules connections round robin, fills packets with ACK, control, retransmitted and new STREAM frames within the flow-control credits, and sends them as 256-bit AXI4-Stream beats to the AEAD engine. Every frame sent is reported to the loss-recovery block in the notch. It is one flat ASAP7 block at 800 MHz with 18 single-port SRAM macros, on an L-shaped outline.

![Routed layout](runs/layout_final.png)

Routed layout of the full run r15: the arm along the north edge holds the context and control banks, the south row of the lower leg the stream and retransmission banks, and the four staging banks sit under the notch (northeast, blocked).

The outline is frozen: a box of 488.376 x 247.320 um (120,785 um2) whose L is 90,589 um2, with the notch of 244.188 x 123.660 um in the northeast. The RTL is frozen too, with one change since the freeze (the staging select, for the worst setup path), which the plan's RTL freeze section gives with its reason and the design review with its cases.

## Targets and results

Figures come from the full run r15, one uninterrupted `make signoff-frozen` (the frozen half of `make signoff`) from a clean export of commit 984481e (runs/r15-full-run.rst; table runs/runs.csv, one record per run; runs/signoff.csv from its sign-off run), and from `make ci` where the table says so. Commits since then add 10% of margin to post-route slew repair, remove every wire before its global route, add 15 ps of hold margin on the data inputs and a rule for scan chain ends in the clock tree stage, change the ECO's route step, and update the documents. No full run has built them. The late change has no routed or signed-off database yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func | WNS 0 at 1.25 ns | +6.12 ps, no endpoint below zero; +200.9 ps at TT, +282.6 ps at FF | r15, sign-off |
| Hold, func and shift | no violation at SS, TT, FF | +13.0 ps at SS, +7.9 ps at TT, **-3.8 ps at FF** (dma_data[201] to dma_data_q[201]_reg, 1 endpoint) | r15, sign-off |
| Setup in shift | no violation | +4,209 ps at SS | r15, sign-off |
| Cells | at most 96,000 after synthesis (plan 48,000, an early estimate; see the plan's size section) | 83,637 after synthesis; 107,690 in the final netlist, with 11,516 hold buffers, 864 clock delay cells and 11 slew buffers | r15, sign-off |
| Die and L area | die at most 120,785.2 um2 | die 120,785 um2 (488.376 x 247.320 um), L 90,589 um2 | r15, sign-off |
| L utilization | 54% at the floorplan | 55.2% after legal placement in r08 (`make check_floorplan`) | `make ci` at 5145959 |
| Global-route overflow | none | 0 edges | r15 |
| Routing | no marker, open or short | 0 markers, opens and shorts (the check fails only on the stub's pending row, removed since) | r15, sign-off |
| DRC | no marker | 0 markers in 245 of 1,225 windows (fails only on the stub's pending row, removed since) | r15, sign-off |
| LVS | every pin on its net | passes | r15, sign-off |
| Static IR drop per rail | at most 3% | VDD 1.58% (11.1 mV), VSS 1.60% (11.2 mV) | r15, sign-off |
| Power on the workload | reported | 109.7 mW at TT, 83.1 mW of it in the SRAM models | r15, sign-off |
| Clock skew at port registers | 62.5 ps from the mean | 60.8 / 51.5 / 47.4 ps at SS / TT / FF | r15, sign-off |
| Clock slew at TT | at most 60 ps | 45.5 ps | r15, sign-off |
| Slew and capacitance | Liberty and SDC limits | **5 pins over slew at SS** (worst 0.331 ns against 0.32), none at TT or FF; no capacitance pin | r15, sign-off |
| SLVT share | at most 28% | 15.46% of 107,690 cells; the all-SLVT copy fails | r15, `make slvt_share slvt_share_bad` |
| Scan flush on the final netlist | every chain shifts | 8 chains in 2,318 shift cycles; the copy with chain 3 cut fails | r15, `make scan_flush scan_flush_bad` |
| Port-register skew, own script | 62.5 ps | **fails at SS**: 64.7 ps on the first flop of chain 6 (scan_in[6]); 55.2 / 50.9 ps at TT / FF; the spoiled copy fails | r15, `make port_skew port_skew_bad` |
| Throughput (`bench_cycles_per_packet`) | at most 38 | 38 | r15, sign-off |
| Bench, gate-level runs, coverage, mutants | every run passes, 90% lines and branches, 85% / 70% mutants | 14 of 14 items, 22 of 22 gate-level runs, 99.92% lines and 99.62% branches, 96.7% and 95% of mutants | r15, sign-off |
| Equivalence of final and synthesized netlist | proved | passes | r15, sign-off |
| Final netlist against the RTL | proved | passes; 53 of 55,203 compare points rest on 20,000 random cycles, not on a proof | r15, sign-off |
| Reset to known outputs (four-state run) | no control output unknown | passes; the copy that holds `desc_ready` fails | r15, `make reset-x reset-x-bad` |
| Credit loop | at most 5 cycles | selector assertion holds in all 11 runs with `--assert`; the copy with the bound cut fails | r15, `make bench-assert bench-assert-bad` |
| Late change: bench, coverage, mutants | as the frozen design | 15 of 15 items, 99.92% lines, 99.64% branches, 96.7% and 95% of mutants, 38 cycles a packet | `signoff run signoff/qtx_eco.toml --only bench,coverage,mutants` at 37a7d50 |
| `make signoff-frozen` | one run from a clean export | 4 h 20 min, 20.9 GB peak (runs/r15-full-run.rst) | r15 |

## Status

Nothing is signed off. The sign-off run of r15 ends in SIGNOFF FAIL: 24 checks pass, slack fails on one input hold path at FF (-3.8 ps), electrical is open on 5 slew pins at SS, and routing and drc fail only on the pending rows of r14's M1 stub, which r15 no longer has (the rows are removed now). Setup, IR, clocks, LVS, power and every function check pass. signoff/pending lists the slew pins and the hold miss.

Closed at this commit:

- The specification (doc/plan.rst), the port and message contract (doc/interface.rst, with the queue manager's slot-offset rule) and the review table (doc/design_review.rst).
- The whole RTL at N_CONN = 1,024 with all 18 macros, frozen with its outline, and the testbench with eleven runs.
- The flow from RTL to GDS, with stage reports on the functional sign-off constraints.
- Setup at every corner (+6.12 ps at SS in r15, +6.07 ps in r14, from -14.3 ps in r11), after post-route repair aims 20 ps above zero and upsizes the drivers of slew misses.
- Routing and DRC markers: none in r15. Post-route repair removes buffers without loads ahead of its reroute, which took away r14's M1 stub.
- The long nets across staging bank 0 that no driver size clears: post-route repair buffers them ahead of its reroute (flow/slew_repair.tcl), and none of r14's 6 slew pins misses in r15.
- IR drop: the M8 offset keeps the VDD strap under the notch (runs/r13-grid-analysis.rst), and VDD fell from 3.08% to 1.58%.
- Wire parasitics fitted to the extraction (runs/r09-rc-correlation.rst) and the sent_ pins at the notch.
- The hand-off views (`make handoff`) and the integration notes (doc/integration.rst), with the pin order of the r11 layout.
- The late change as patches with its bench, model and review (`make eco-rtl eco-bench eco-bench-frozen eco-model`); its bench, coverage and mutants pass in its own sign-off configuration.

Open, by class:

- Slew: 5 pins at SS in r15, up to 0.331 ns. They read under the limit on the route stage's wires and went over after post-route repair's reroute. Two fixes followed: the search keeps 10% of margin, and the stage removes every signal wire before its incremental global route, which had routed the changed nets round their own old wires (guides of one net from 157 to 310 um). With both, a trial of the post-route stage and finishing on r15's route database passes sign-off's slack and electrical checks (no slew pin; setup +3.74 ps, hold +1.26 ps; runs/r15-full-run.rst). No full run has built them.
- Hold: -3.8 ps at FF from dma_data[201], on a flop of a late region-2 leaf that sign-off's extraction clocks 10.7 ps later than the post-route stage's. The flow now asks for 15 ps more hold on every data input. In both trials on r15's route database sign-off's slack check passes (hold +6.49 and +1.26 ps at worst).
- Own check: `port_skew` reads 64.7 ps at SS on the first flop of chain 6, 2.2 ps over, where sign-off's clock check reads 60.8 ps and passes. The flop's leaf hangs below a clock net that the router takes round staging bank 0 (runs/r16-port-skew-drift.rst). The clock tree stage now passes over such flops when it picks chain ends; a trial of that stage moved chain 6's ends to flops that read +15.2 ps on r14's final database. No full run has built it.
- The late change: on r14 its place step ran (3,446 cells added, 3,211 freed gates reused, 4,195 removed). Its route step's global route now takes about a minute (it took over an hour), after the changed nets' old wires go before the incremental route starts and the route stage's layer adjustments are cleared for it. Its detailed route does not converge: around the frozen wires it had 53,663 violations in its third pass at 26 minutes a pass on four threads, and a reroute of the whole block along the guides still had 85,080 in its second pass, where post-route repair's reroute has about 3,200. Half the adjustments made the global route slow again (over 20 minutes, stopped). It has no routed database, ECO sign-off or equivalence result, and `make signoff` has not yet run as one command through both halves. Release 1.0 has not been made.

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
| `make signoff-frozen` | one run from a clean export | 4 h 20 min, 20.9 GB peak (runs/r15-full-run.rst) | r15 |
| `make signoff-eco` | The ECO to GDS, `signoff run signoff/qtx_eco.toml` recorded beside the frozen figures, then `make eco-kept eco-kept-bad eco-bench-frozen` |

## Known weaknesses

| Weakness | Effect |
|---|---|
| The slot table compares only the low 16 bits of a slot's offset | Exact while the queue manager keeps the interface's rule (a slot at most 30,720 bytes above its stream's send offset), which the bench checks on every descriptor (`make bench-offset-bad` shows the check failing); a slot that breaks it by a multiple of 65,536 bytes is not caught |
| The packer holds at most 16 frames of one open packet | The selector closes a packet after 16 frames, a slot returned unsent counting as one |
| The packer is about 35,500 ASAP7 cells against a plan of 12,000 | Most of the gap between the 84,000-cell count and the 48,000 of the plan |
| The signoff bench builds without `--assert` | The RTL assertions run only in `make bench-assert` |
| Placed setup margin is small (+2.36 ps at SS in r14 and r15) and relies on one repair pass | The clock tree's skew and derate then take 60 to 70 ps from the worst paths, and setup closes only after post-route repair (+6.12 ps in r15) |
| Clock estimates at the tree stage are placement estimates | Hold met after the tree (+9.6 ps at FF) read -51.2 ps at FF at global route in r08 (-175 ps in r07), and 1,621 more hold buffers went in there |
| The staging row has only M6 for horizontal routing over its banks | Channels of 24 um were needed, and clock nets detour around the banks |
| `scripts/port_skew.py` refuses a layout in which any driver lacks extracted parasitics, and reads a few ps more than sign-off | In r11 one repair buffer without a load stopped it; in r15 it read 64.7 ps where sign-off read 60.8 ps. Its sessions run 8 threads whatever `-threads` says, because flow/scenes.tcl sets the count |
| The clock tree stage balances on placement estimates, which do not see clock nets routed round a staging bank | 13 leaves of region 2 came out 47 to 51 ps later against the mean than estimated in r14 (runs/r16-port-skew-drift.rst); only the chain ends are guarded |
| The fitted wire values match the median long net, but dense buses still extract about 20% above the estimate (r09) | Global-route repair keeps a 20% slew margin, and 35 pins at SS were still over after routing in r14 and r15 |
| The post-route repair stage judges its repairs before it reroutes every wire | It aims 20 ps above zero; it came out at +6.07 ps in r14 and +6.11 ps in r15 after the reroute (r11: +0.54 ps estimated, -14.3 ps extracted). Its hold repair took 1 buffer in r14 and 3,383 in r15 on nearly the same database |
| A chain's first flop can be clocked 70 ps or more after the mean arrival that the port budgets use | The flow asks for 25 ps of extra hold margin on scan_in, which met hold in r11 (+2.6 ps at SS on another path) |
| Two mutants survive: 4 (a clock gate's clock inverted at one slot entry's gate; 3 in r08) and 103 (`slot_fill[12]` stuck at 1 in the logic of slot entry 12's stored offset) | No bench run kills them. The plan's section on surviving mutants argues from the RTL that no legal use of the ports shows either change, which is not a proof |
| Sign-off proves the final netlist against the RTL except 53 of 55,203 compare points | Those rest on 20,000 random cycles, not on a proof |
| The SRAM models have typical timing views only | Paths through the macros are estimates at SS and FF |
| The ECO's new flops are plain flops outside the scan chains | Scan does not reach the late change's registers |
| The late change's IR and timing on a routed database are unknown | Its detailed route has not converged on r14's ECO placement; with a trial patch on r08 new loads on one select net cost 69 ps of setup |
| After DRT-1231 the ECO's route step names the nets and make runs it again in a new session (flow/eco.mk) | The loop in make has not run as such; the same steps ran by hand once, and that run got past the first pin and stopped on another SE pin |
| Post-route repair removes every wire before its incremental global route, so that route sees no other net as demand | Changed nets get short guides and the detailed route resolves the crowding; in the trial on r15 it ended with 0 violations, and hold at FF fell to +1.26 ps at sign-off |
| The ECO reuses dead frozen gates of the same cell for new logic | Sign-off's count of kept cells counts a reused gate as kept although its function changed (3,211 on r14) |
| The ECO finds changed cones by random simulation of both netlists | A change that shows only on rare values is missed there, and only sign-off's equivalence check finds it |
| The pin order inside each edge's region follows the placement | It changed between r08 and r11, so the chip team must take it from the released layout |
| CONN_INIT on a connection with queued work does not return that work | Written as a rule for the host in the interface |
