# Falun-QTX sign-off limits, from the statement of work
kind = "block"
kit = "asap7"

# planned 48,000 cells; twice that as the ceiling
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis powers for the kit SRAMs
[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram_256x128 = 1.8

# Functional clock, 800 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# West edge, descriptor channel
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# West edge, staging slot-free return
[[timing.port]]
name = "slot_*"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# South edge, DMA payload
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East edge of the lower leg, packets to the AEAD engine; tready held to the data's split
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Notch inner edge, sent-frame records to loss recovery, which abuts
[[timing.port]]
name = "sent_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reset, scan and any other port in functional mode: half a cycle outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift: half the tester cycle outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: 64 connections, 1,200-byte packets
[[goal]]
figure = "bench_cycles_per_packet"
max = 38

# Outline frozen with the RTL: the L's bounding box, 488.376 x 247.320 um
[[goal]]
figure = "die_area_um2"
max = 120785.2
