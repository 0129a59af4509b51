# Falun-QTX routing: ROUTE_STEP=global writes grt.odb, ROUTE_STEP=detailed writes route.odb
# Each step reads the stage before it (cts.odb, grt.odb), or the one that
# ROUTE_FROM names (the ECO's unrouted and guided databases).
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/hold_leftovers.tcl
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  if {[info exists ::env(ROUTE_FROM)]} {
    load_stage $::env(ROUTE_FROM)
  } else {
    load_stage cts
  }
  flow_constraints
  set block [ord::get_db_block]

  # Global route
  # Any overflow stops the stage here, before detailed routing is tried.
  routing_layer_adjustments
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose

  # Repair on global-route parasitics
  estimate_parasitics -global_routing
  report_scenes $reports/grt_before_repair.txt

  # Slew and capacitance repair with margin
  # With the fitted wire values the median long net matches extraction, but
  # nets in dense buses (the SRAM read data on M6 and M7) still read about
  # 20% more capacitance once extracted, so repair keeps that much room.
  repair_design -slew_margin 20 -cap_margin 20
  set cells_before [llength [$block getInsts]]
  # SETUP_PASSES=0 skips setup repair, for a trial of the later stages
  if {$::env(SETUP_PASSES) > 0} {
    repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_PASSES) -verbose
  }
  set setup_cells [llength [$block getInsts]]
  # HOLD_REPAIR=0 skips it, for a trial of the later stages
  # Hold repair with the hold delay cells
  # Every input-port path needs 60 to 115 ps of delay at SS: its budget
  # launches at the reference register's early arrival and is captured at the
  # port register's late arrival, 5% under and over an insertion delay of
  # about 600 ps. With BUFx2 (about 20 ps at SS) as the only buffer, r27's
  # repair took 2,008 buffers in an hour and was not half done. HB1xp67 to
  # HB4xp67 (about 17 to 50 ps at SS in LVT) are freed here in LVT and RVT,
  # for this repair only; the SLVT ones stay barred for the SLVT share.
  if {$::env(HOLD_REPAIR)} {
    set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 10 -verbose
    set_dont_use $hold_cells
    set leftovers [hold_leftovers 10 50 4 hold_leftover_grt]
  }
  set hold_buffers [expr {[llength [$block getInsts]] - $setup_cells}]

  # New cells legal and their nets routed again
  # ROUTE_HOLD names a script that locks cells which must not move here (the
  # ECO's frozen cells) and returns them.
  set held {}
  if {[info exists ::env(ROUTE_HOLD)]} {
    set held [source $::env(ROUTE_HOLD)]
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Antennas
  # The ASAP7 technology LEF has no antenna rules, so this should find nothing.
  check_antennas -report_file $reports/grt_antennas.txt

  # Reports
  estimate_parasitics -global_routing
  set out [open $reports/grt_summary.txt w]
  puts $out "cells added by setup repair [expr {$setup_cells - $cells_before}]"
  puts $out "hold buffers $hold_buffers"
  if {$::env(HOLD_REPAIR)} {
    puts $out "hold cells on endpoints that repair left $leftovers"
  }
  close $out
  report_scenes $reports/grt_slack.txt grt
  report_clock_skew > $reports/grt_skew.txt
  report_design_area

  write_db $build/grt.odb

} elseif {$step eq "detailed"} {
  if {[info exists ::env(ROUTE_FROM)]} {
    load_stage $::env(ROUTE_FROM)
  } else {
    load_stage grt
  }
  flow_constraints
  set_thread_count $::env(ROUTE_THREADS)

  # Port pins on their tracks
  # The router cannot reach an M4 port pin that lies between two M4 tracks,
  # which the sent_ pins of databases placed before commit 9ab89a6 did. Any
  # pin still off its track is moved onto the nearest one, within its gcell.
  if {[[ord::get_db_block] getDbUnitsPerMicron] != 1000} {
    error "route: the track grid below is in nanometres"
  }
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {$name ni {M4 M5}} continue
        set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
        if {$name eq "M4"} {
          set centre [expr {($y1 + $y2) / 2}]
        } else {
          set centre [expr {($x1 + $x2) / 2}]
        }
        set track [expr {12 + 48 * round(($centre - 12) / 48.0)}]
        set shift [expr {$track - $centre}]
        if {$shift == 0} continue
        odb::dbBox_destroy $box
        if {$name eq "M4"} {
          odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]
        } else {
          odb::dbBox_create $bpin $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
        }
        incr moved
      }
    }
  }
  puts "route: $moved port pins moved onto their tracks"

  # Detailed route
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -drc_report_iter_step 10 -verbose 1

  # Antennas
  check_antennas -report_file $reports/route_antennas.txt
  if {![design_is_routed]} {
    error "route: the design has unrouted nets"
  }
  report_design_area
  write_db $build/route.odb

  # Extracted parasitics for the repair stage
  # extract_parasitics drops the router's patches from the database in
  # memory, so it runs only after the database is written, and the next
  # stage reads the SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route.spef
  # The timer sees extracted parasitics only once they are read back.
  read_spef $build/route.spef
  report_scenes $reports/route_slack.txt route

} else {
  error "route: ROUTE_STEP must be global or detailed, not $step"
}
