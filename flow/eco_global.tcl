# Falun-QTX late change: global route of the ECO placement
# Run with BUILD set to the ECO's folder. Reads placed.odb from the ECO's
# place step and writes grt.odb, which the frozen route, post-route and
# finishing stages then take in the same folder.
#
# Every signal wire goes, and the whole block is routed again by the same
# global route as the frozen route stage. Three incremental routes of the
# changed nets did not converge in detailed routing (the plan's ECO section
# has their figures): around the frozen wires, and along incremental guides
# that saw the frozen wires as blockages or saw no other net at all. Only
# the wires change; every frozen cell that the ECO left alone keeps its
# place, and sign-off's frozen check and eco-kept count them.
set ::clock_tree_built 1
source flow/scenes.tcl
load_stage placed
flow_constraints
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

# The route stage's layer capacity, for the reasons given there
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1

# Any overflow stops the step here, before detailed routing is tried.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes $reports/grt_slack.txt grt
report_design_area
write_db $build/grt.odb
