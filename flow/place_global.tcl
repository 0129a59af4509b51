# Falun-QTX global placement
source flow/setup.tcl
load_stage floorplan

buffer_ports

# Timing-driven placement is left off. At 100,000 cells each of its passes
# rebuffers every net of the design (about six minutes a pass), and the
# repair after placement sizes and buffers the same nets once.
# The target density leaves the selector band room for the late change.
# With the stock phi coefficient the placer diverged at 15% overflow and fell
# back to a snapshot at 25% (GPL-0998), so it takes the smaller step that
# GPL-0307 asks for.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -max_phi_coef 0.95

# Scan enable tree
# Left to repair_design, the 16,700 SE and clock gate enable pins got a chain
# of about 27 buffers in series, 1.9 ns too slow for the functional clock.
# A placement-aware tree of the flow's own is built instead: at most 32 loads to a
# leaf buffer, in a group at most 40 um wide (half perimeter), and 12 to each
# buffer above it.
source flow/fanout_tree.tcl
set block [ord::get_db_block]
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "place_global: scan_en has no port buffer"
}
build_fanout_tree [[$port_buffer findITerm Y] getNet] scan_en_tree 32 12 40 BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Port and tree buffers need their supply pins joined
global_connect

write_db $build/place_global.odb
