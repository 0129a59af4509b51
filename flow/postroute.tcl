# Falun-QTX timing repair on the routed database
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/slew_repair.tcl
load_stage route
flow_constraints
set block [ord::get_db_block]

# Parasitics extracted by the route stage
read_spef $build/route.spef
report_scenes $reports/postroute_before.txt

# Cells and nets as they stand, to find what repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair
# Repair here sees extracted parasitics on the old nets only, and none on
# a net that it makes. On the r07 database, with buffering allowed, this
# stage came out at -411 ps of setup, against -91 ps before it and +0.2 ps
# by repair's own estimate. Without buffering in setup repair it still came
# out at -267 ps, on BUFx2 wire buffers that slew repair had put on long
# nets, each then driving 40 to 52 fF. Setup repair therefore only sizes and
# swaps cells, slew repair is left to the global-route stage but for the
# driver sizes below, and hold repair keeps 100 ps of setup margin, so that
# a split net whose wire goes unseen lies on a path with room for it. Setup repair is capped at 600
# moves, since with incremental global routing a move takes about two
# seconds at this size.
# Old wires
# Every signal wire goes ahead of the incremental global route, which would
# otherwise take them all as blockages, a changed net's own wires included,
# and route the changed nets round them. In a trial on r15 the guides of a
# net whose driver was upsized grew from 157 to 310 um that way, and its
# load's slew from 297 to 414 ps. Repair times the extracted parasitics,
# which the timer keeps without the wires, so the worst slack must not move.
set slack_with_wires [sta::worst_slack -max]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
if {[sta::worst_slack -max] != $slack_with_wires} {
  error "postroute: the timer lost the extracted parasitics with the wires"
}
global_route -start_incremental

# Buffers that drive nothing
# In r11 and r14 a slew buffer of global-route repair (load_slew5577) was
# left driving a net with no load after later repair moved its loads.
# Buffers and inverters whose output reaches no pin or port go, with their
# nets, until none is left, here ahead of the reroute, so that no stub of
# their input wires stays. The tree's dummy loads (clkload) drive nothing by
# design and stay.
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [string match clkload* [$inst getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0
        || [on_port_net $inst]} continue
    puts "postroute: $master [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr unloaded
    set found 1
  }
}
puts "postroute: $unloaded buffers without loads removed"

# Slew and capacitance misses
# Drivers are upsized where a size clears the net, and the nets that still
# miss get buffers (flow/slew_repair.tcl). In r14 upsizing alone left 6 pins
# at SS on nets whose driver was already at its largest size. The buffers
# are placed with the other new cells below and routed with the whole block.
# The search uses a limit 10% under the library's 320 ps, because the
# reroute moves slews. In r15 the smallest sizes that cleared 320 ps on the
# route stage's wires left 5 pins at up to 331 ps after the reroute.
set_max_transition 288 [current_design]
set violators [find_violators $reports/postroute_electrical_before.txt]
puts "postroute: [llength $violators] pins over the slew or capacitance limit"
set upsized [size_slew_drivers $violators $reports]
set remaining [find_violators $reports/postroute_electrical_sized.txt]
set slew_nets [dict size [violations_by_net $remaining]]
set slew_buffers [buffer_slew_nets $remaining]
puts "postroute: $upsized drivers of slew or capacitance misses upsized, $slew_buffers buffers on $slew_nets nets"
set_max_transition 320 [current_design]

# SETUP_PASSES=0 skips setup repair, for a trial of the later stages.
# The reroute below changes every wire: in r11 this stage's estimate was
# +0.54 ps and the extraction after the reroute -14.3 ps. Setup repair
# therefore aims 20 ps above zero on the estimate.
if {$::env(SETUP_PASSES) > 0} {
  repair_timing -setup -setup_margin 20 -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_PASSES) \
    -max_iterations 600 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
}
# The reroute below took up to 14 ps of hold from r08's estimate, which
# left FF at +1.3 ps, so hold repair here keeps 15 ps.
# The hold delay cells are freed for it, as in the global route stage.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -setup_margin 100 -verbose
set_dont_use $hold_cells
source flow/hold_leftovers.tcl
set leftovers [hold_leftovers 15 100 4 hold_leftover_postroute]
puts "postroute: $leftovers hold cells on endpoints that repair left"

# Legal placement of new and resized cells only
# Cells that repair left alone are locked, so that their wires stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires
# An incremental detailed route on the old wires stopped after ten minutes
# with DRT-1231 (a pin without an access point) on a net that repair had
# not touched. The router therefore connects the whole block again along
# its guides, which global routing has updated for the nets that repair
# changed. The count of nets whose pins or cells changed is reported for
# the record.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set changed [expr {![dict exists $nets_before [$net getName]]
    || [dict get $nets_before [$net getName]] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $cells_before $name]
          || [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr touched
  }
}
puts "postroute: $touched nets changed by repair, wires removed ahead of repair on $removed nets"
# With the wires gone the incremental global route sees no net as demand.
# On a routed trial database with 1,930 more slew buffers it stopped here
# with GRT-0116 (congestion), when the old wires still counted. A
# whole new global route ahead of repair avoids that, but in a trial on r11
# it took setup from -14 to -75 ps after the reroute. The router is
# therefore allowed to finish with overflow, which it reports, and the
# detailed route and the routed check below judge the result.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/postroute_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/postroute_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/postroute_antennas.txt
if {![design_is_routed]} {
  error "postroute: the design has unrouted nets"
}
report_design_area
write_db $build/postroute.odb

# Reports
# Extraction drops the router's patches, so it follows write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The timer sees extracted parasitics only once they are read back.
write_spef $build/postroute.spef
read_spef $build/postroute.spef
report_scenes $reports/postroute_slack.txt postroute
