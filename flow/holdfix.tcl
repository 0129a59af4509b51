# Falun-QTX hold fix on the routed database
# Post-route repair times its hold repair on the route stage's extraction.
# A net that the stage changed ahead of repair keeps that extraction until
# the reroute: in r29 it removed a chain of two wire buffers that drove
# nothing from the QN net of pack.beats[689]_reg, whose load fell from
# 14.5 to 2.4 fF, and the scan path from that QN to pack.beats[176]_reg/SI
# went from +22.49 ps of hold at FF, as repair timed it, to -6.85 ps after
# the reroute, with both clock arrivals within 1.2 ps of the route stage's.
#
# This stage reads the post-route stage's extraction, puts one hold delay
# cell on the pin of each endpoint under the margin
# (flow/hold_leftovers.tcl), places the new cells with every other cell
# locked, and routes only the nets that it changed. Every other wire stays,
# the clock's included, so no other arrival moves. It reads HOLDFIX_FROM
# (the post-route stage's database and extraction) and writes holdfix.odb
# and holdfix.spef for finishing.
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/hold_leftovers.tcl
set from $::env(HOLDFIX_FROM)
load_stage $from
flow_constraints
set block [ord::get_db_block]
read_spef $build/$from.spef
report_scenes $reports/holdfix_before.txt

set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}

# Incremental global routing follows the nets that change from here on.
global_route -start_incremental

# One HB2xp67 a round on each endpoint under 10 ps, where setup keeps 50 ps.
# The margin is the global route stage's; the wires of this stage's nets are
# short, so no reroute of the block follows that would move them.
set added [hold_leftovers 10 50 4 hold_fix]
puts "holdfix: $added hold cells"

# New cells placed, every other cell locked
set locked {}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    lappend new_insts $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of the new cells lose their wires: the net that now ends at a
# new cell's input still reaches the endpoint's pin, and the new output net
# has none.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "holdfix: [llength $new_insts] new cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/holdfix_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/holdfix_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/holdfix_antennas.txt
if {![design_is_routed]} {
  error "holdfix: the design has unrouted nets"
}
report_design_area
write_db $build/holdfix.odb

# Reports
# Extraction drops the router's patches, so it follows write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/holdfix.spef
read_spef $build/holdfix.spef
report_scenes $reports/holdfix_slack.txt holdfix
