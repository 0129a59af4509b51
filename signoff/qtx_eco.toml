include = ["signoff/qtx.limits.toml", "signoff/qtx.bumps.toml"]
# The patched copy of the RTL and bench, written by make eco-rtl
design = "build/eco/design.json"
# About 120,000 placed instances, as in the frozen layout
patience = 3

[files]
synth = "build/qtx/eco/synth.v"
odb = "build/qtx/eco/final.odb"
gds = "build/qtx/eco/final.gds"

# The late change is an ECO on the frozen final database. Its ports, pin
# shapes, pin order and outline stay. Logic, clock tree and placement change
# where the new cones go in, and scripts/eco_kept.py holds the placement to
# the specification's share of kept cells.
[frozen]
start = "build/qtx/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# One SDC for both modes: it reads SIGNOFF_MODE and holds scan_en by case analysis
[[mode]]
name = "func"
sdc = ["flow/qtx.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/qtx.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by placement after synthesis; the ECO's new flops are plain flops outside the chains"

[[allow]]
what = "unread_input"
names = ["desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]"]
reason = "descriptor bits 123:119 lie between the widest field (STREAM_INIT offset, 118:71) and the opcode, and no message uses them"

# At most 5% of the frozen layout's 112,312 standard cells (taps included,
# fillers left out) may move or go
[[goal]]
figure = "eco_cells_not_kept"
value = "cells_moved + cells_removed"
max = 5615

# Power sources at the bump sites, written by scripts/bump_sites.py from the frozen floorplan
[[rebuilt]]
committed = "signoff/qtx.bumps.toml"
built = "build/qtx/bumps.toml"
