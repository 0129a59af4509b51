# Falun-QTX

Falun-QTX is the QUIC transmit frame scheduler and packetizer of one port of a 2x200G NIC. It takes descriptors and configuration from the host queue manager, schedules connections round robin, fills packets with ACK, control, retransmitted and new STREAM frames within the flow-control credits, and sends them as 256-bit AXI4-Stream beats to the AEAD engine. It is one flat ASAP7 block at 800 MHz with 18 single-port SRAM macros.

No layout picture yet: the design has not been placed.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.25 ns | not measured yet | none |
| Cells | at most 96,000 (plan 48,000) | 101,108 after the first ASAP7 synthesis, over the ceiling | `make synth`, this commit |
| Throughput (`bench_cycles_per_packet`) | at most 38 | not measured yet | none |
| SLVT share | at most 28% | not measured yet | none |
| Static IR drop per rail | at most 3% | not measured yet | none |
| Credit loop | at most 5 cycles | assertion in the selector, not run yet | none |

## Status

Nothing is signed off. This tree holds the port contract (doc/interface.rst), the whole first RTL, the testbench, the constraints and the sign-off configuration. At the commit that added this sentence, `signoff run signoff/qtx.toml --only lock,design,bench` passes lock and design. Of the nine bench runs only credit passes, and the others are listed open with their causes. The reference model's 33 tests pass, and both Murphi models run clean in `make model` (outside CI), where a seeded fault copy of each fails as it should. `make synth` and `make floorplan` run, and the synthesized design has 101,108 cells (11,809 um2 of cells, 16,562 flops), over the 96,000 ceiling, so the RTL must shrink. The placement stage and the floorplan check are written but have not finished a run. Also open are the covering bench tests for the review table, scan, clock tree, routing and every layout check. The misses that sign-off reports stand in signoff/pending.

## Use

Required tools, as installed on the build machine: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command is `make ci`, which runs the reference model's tests and `signoff run signoff/qtx.toml --only lock,design,bench`. `.ci/run` installs pytest and calls it.

## Known weaknesses

| Weakness | Effect |
|---|---|
| Lists are pushed at their head | Retransmission ranges, ACK before control, and streams of one priority are not served in arrival order |
| Index 0 marks an empty list | Stream 0, retransmission entry 0 and control entry 0 cannot be used |
| The packer starts a packet only once its close is queued, with an eight-command queue | A packet of more than seven frames before its close deadlocks the packer unless the selector limits it |
| Each extra frame in a packet costs the packer one cycle | A two-frame packet takes 39 cycles, over the 38-cycle goal |
| qtx_pack synthesizes to about 28,800 generic cells | Well over its 12,000-cell estimate |
