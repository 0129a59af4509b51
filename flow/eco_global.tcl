# Falun-QTX late change: the ECO placement without wires
# Run with BUILD set to the ECO's folder. Reads placed.odb from the ECO's
# place step and writes unrouted.odb, which the frozen global route stage
# (flow/route.tcl, ROUTE_STEP=global, ROUTE_FROM=unrouted) then takes, with
# its layer adjustments and its repair on global-route parasitics, followed
# by the frozen detailed route, post-route and finishing stages in the same
# folder.
#
# Every signal wire goes, and the whole block is routed again. Three
# incremental routes of the changed nets did not converge in detailed
# routing (the plan's ECO section has their figures): around the frozen
# wires, and along incremental guides that saw the frozen wires as
# blockages or saw no other net at all. Only the wires change here; every
# frozen cell that the ECO left alone keeps its place, and sign-off's frozen
# check and eco-kept count them.
set ::clock_tree_built 1
source flow/scenes.tcl
load_stage placed
set block [ord::get_db_block]

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco_global: wires of $removed nets removed"
write_db $build/unrouted.odb
