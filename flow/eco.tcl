# Falun-QTX late change on the frozen final database
# ECO_STEP=place applies the edits of scripts/eco_cones.py, places and
# repairs them and writes eco/placed.odb; ECO_STEP=route routes the changed
# nets, puts the fillers back and writes eco/final.odb.
set ::clock_tree_built 1
source flow/scenes.tcl
set_thread_count $::env(ECO_THREADS)
set eco $build/eco
file mkdir $eco/reports
set step $::env(ECO_STEP)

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

if {$step eq "place"} {
  load_stage final
  flow_constraints
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Frozen cells, nets and fillers as they stand
  set cells_before [dict create]
  set fillers_before {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers_before [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      continue
    }
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$master getName]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
  }

  # Fillers out, so that new cells find free sites
  remove_fillers

  # Edits
  proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [db_name $name]]
    }
    if {$bterm eq "NULL"} {
      error "eco: no port $name"
    }
    set net [$bterm getNet]
    # Logic hangs behind the input buffer, not on the port net itself.
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
    return $net
  }

  # Instance names keep the netlist's brackets escaped.
  proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
  }

  proc instance_pin {block name pin} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "eco: no instance $name in the frozen database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin on $name"
    }
    return $iterm
  }

  set nets [dict create]
  set new_cells {}
  set touched [dict create]
  set unloaded {}
  set edits [open $eco/edits.txt]
  while {[gets $edits line] >= 0} {
    if {[string match "#*" $line]} continue
    set words [split $line]
    switch [lindex $words 0] {
      ref {
        lassign $words - name kind where pin
        if {$kind eq "port"} {
          set net [port_net $block $where]
        } else {
          set net [[instance_pin $block $where $pin] getNet]
        }
        if {$net eq "NULL"} {
          error "eco: $where $pin has no net"
        }
        dict set nets $name $net
      }
      cell {
        lassign $words - name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || [$block findInst [db_name $name]] ne "NULL"} {
          error "eco: cannot add $name as $master_name"
        }
        lappend new_cells [odb::dbInst_create $block $master [db_name $name]]
      }
      net {
        dict set nets [lindex $words 1] [odb::dbNet_create $block [lindex $words 1]]
      }
      conn {
        lassign $words - name pin net_name
        set net [dict get $nets $net_name]
        [instance_pin $block $name $pin] connect $net
        dict set touched [$net getName] 1
      }
      rewire {
        lassign $words - name pin net_name
        set iterm [instance_pin $block $name $pin]
        set old [$iterm getNet]
        $iterm disconnect
        lappend unloaded [$old getName]
        dict set touched [$old getName] 1
        set net [dict get $nets $net_name]
        $iterm connect $net
        dict set touched [$net getName] 1
      }
      default {
        error "eco: unknown edit $line"
      }
    }
  }
  close $edits

  # Dead gates
  # A gate whose output lost its last load is dead, and so may be its
  # drivers in turn. Registers, clock gates, macros and clock nets stay.
  # Nets go by name, since one can be queued twice.
  proc has_live_loads {net dead} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
        return 1
      }
    }
    return 0
  }
  set dead [dict create]
  for {set index 0} {$index < [llength $unloaded]} {incr index} {
    set net [$block findNet [lindex $unloaded $index]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [has_live_loads $net $dead]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $dead [$driver getName]] || [[$driver getMaster] getType] ne "CORE"
        || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP)} [[$driver getMaster] getName]]} continue
    dict set dead [$driver getName] 1
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend unloaded [$input getName]
      }
    }
  }

  # First places: the mean of each new cell's placed neighbours
  proc neighbour_centre {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
        lassign [dict get $placed [$cell getName]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
      }
    }
    if {$count == 0} {
      return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  # Cells fed only by other new cells take their places in later rounds.
  set waiting $new_cells
  for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
    set later {}
    foreach inst $waiting {
      set centre [neighbour_centre $inst $placed]
      if {$centre eq ""} {
        lappend later $inst
        continue
      }
      dict set placed [$inst getName] $centre
    }
    set waiting $later
  }
  if {[llength $waiting] > 0} {
    error "eco: [llength $waiting] new cells have no placed neighbour"
  }

  # Freed gates
  # A new gate takes over the nearest dead gate of its kind (the same cell
  # in any size or Vt) within 10 um of its first place. The dead gate keeps
  # its name, cell and place and only its connections change, so fewer
  # frozen cells go. The copied cones free thousands of gates, and removing
  # them all would leave fewer frozen cells in place than the specification
  # asks. A wider reach frees more cells, but the gates then sit too far
  # from their new neighbours for the C2 paths of the change.
  proc gate_kind {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins [$mterm getName]
      }
    }
    return [list [regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] {}] {*}[lsort $pins]]
  }
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set free [dict create]
  foreach name [dict keys $dead] {
    set inst [$block findInst $name]
    dict lappend free [gate_kind [$inst getMaster]] [list $name {*}[dict get $placed $name]]
  }
  set remaining {}
  set reused 0
  foreach inst $new_cells {
    set kind [gate_kind [$inst getMaster]]
    lassign [dict get $placed [$inst getName]] x y
    set best -1
    set best_distance $reach
    if {[dict exists $free $kind]} {
      set candidates [dict get $free $kind]
      for {set index 0} {$index < [llength $candidates]} {incr index} {
        lassign [lindex $candidates $index] - gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$distance <= $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    if {$best < 0} {
      lappend remaining $inst
      continue
    }
    set gate [$block findInst [lindex $candidates $best 0]]
    dict set free $kind [lreplace $candidates $best $best]
    dict unset dead [$gate getName]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $iterm disconnect
        lappend unloaded [$net getName]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$gate findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    incr reused
  }
  set new_cells $remaining

  # Dead gates and the nets that only they drove or read go.
  foreach name [dict keys $dead] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend unloaded [$net getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach name [lsort -unique $unloaded] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "eco: [llength $new_cells] cells added, $reused freed gates reused, [dict size $dead] dead gates removed"

  foreach inst $new_cells {
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Legal places for new cells only
  # Every frozen cell is locked, so that the legalizer moves none of them.
  proc lock_frozen {block cells_before} {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
      if {[lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    return $locked
  }
  proc unlock {locked} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  set locked [lock_frozen $block $cells_before]
  detailed_placement
  unlock $locked

  # Repair
  # The frozen layout met its own repair, so on placement estimates only the
  # new paths fail. Repair may still size a frozen cell on such a path, and
  # that cell then counts as changed and is no longer locked. Buffer removal
  # is off, since it took out port buffers.
  estimate_parasitics -placement
  report_scenes $eco/reports/eco_before_repair.txt
  set count_before [llength [$block getInsts]]

  # Port nets are kept out of repair, and cells on them get their frozen
  # cell back after it, because the route step cannot route a changed port
  # net again (the incremental global router gives it no guides). Such cells
  # are not made dont_touch, since repair then stops (RSZ-3006) when it
  # buffers a net that one of them loads.
  set port_nets {}
  set port_cells [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    lappend port_nets $net
    foreach iterm [$net getITerms] {
      dict set port_cells [[$iterm getInst] getName] [[$iterm getInst] getMaster]
    }
  }
  repair_design
  repair_timing -setup -skip_gate_cloning -skip_buffer_removal -max_iterations 300 -verbose
  repair_timing -hold -hold_margin 10 -setup_margin 50 -verbose
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
  set restored 0
  dict for {name master} $port_cells {
    set inst [$block findInst $name]
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "eco: $restored cells on port nets given their frozen cell back"
  puts "eco: repair added [expr {[llength [$block getInsts]] - $count_before}] cells"

  # Repair cells legal, unchanged frozen cells locked again
  set locked [lock_frozen $block $cells_before]
  detailed_placement
  unlock $locked

  # Changed nets
  # A net changed if its pins did, or if a cell on it is new, resized or
  # moved. Buffer removal in repair leaves cells alone and changes only pins.
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    if {[dict exists $cells_before $name]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  puts "eco: $moved frozen cells changed"

  write_db $eco/placed.odb
  set out [open $eco/changed_nets.txt w]
  foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
      puts $out $name
    }
  }
  close $out
  set out [open $eco/frozen_cells.txt w]
  dict for {name place} $cells_before {
    puts $out [list $name {*}$place]
  }
  close $out
  set out [open $eco/frozen_fillers.txt w]
  foreach filler $fillers_before {
    puts $out $filler
  }
  close $out

} elseif {$step eq "route"} {
  # Wires
  # Repair inside an incremental global route stopped with GRT-0703 once it
  # sized a frozen cell, and a net made before the router starts is unknown
  # to it. So every changed net is made again inside the incremental route,
  # under its own name, with its pins, type and rule. A port net is only
  # taken off one pin and back on, because connecting a port to a new net
  # stops OpenROAD (ORD-2008). The global router gives such a net no guides,
  # which is why the place step keeps repair away from port nets.
  load_stage eco/placed
  flow_constraints
  set block [ord::get_db_block]
  set db [ord::get_db]

  # The incremental global router takes its blockages from the wires as they
  # stand when it starts, and a wire destroyed after that still counts as a
  # blockage. The old wires of the nets to route therefore go first.
  proc remove_wires {block names} {
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  proc renew_net {block name} {
    set old [$block findNet $name]
    set iterms [$old getITerms]
    if {[llength [$old getBTerms]] > 0} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $old
      return
    }
    set type [$old getSigType]
    set rule [$old getNonDefaultRule]
    odb::dbNet_destroy $old
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
  }

  # A net of two pins or more without guides would only show up as unrouted
  # after the whole detailed route, so the step stops here instead.
  proc check_guides {block names} {
    set missing {}
    foreach name $names {
      set net [$block findNet $name]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      error "eco: [llength $missing] nets to route have no global route guides: [lrange $missing 0 19]"
    }
  }

  # Layer adjustments
  # The route stage's adjustments (M2 50% down to M7 10%) are kept in the
  # database, and the router applies them to the tracks that the frozen
  # wires leave free, so those tracks are derated twice. On r14's ECO
  # placement the incremental route then stayed in maze routing for over an
  # hour. The wires are real blockages, so the adjustments are cleared for
  # this step.
  set_global_routing_layer_adjustment M2-M7 0

  # Global route of the changed nets
  # Unchanged nets that stopped an earlier run with DRT-1231 are listed in
  # reroute_nets.txt and lose their wires here too. Overflow is allowed
  # through to the detailed route, because the router would otherwise rip up
  # the frozen wires in the overflowing cells and route their nets again.
  set changed [split [string trim [read [open $eco/changed_nets.txt]]] "\n"]
  set rerouted {}
  if {[file exists $eco/reroute_nets.txt]} {
    set rerouted [split [string trim [read [open $eco/reroute_nets.txt]]] "\n"]
  }
  set routed [concat $changed $rerouted]

  # Scan-enable nets
  # Every scan-enable net is routed again with the changed nets. In each
  # ECO detailed route so far (r07, and twice on r14's placement) the router
  # stopped with DRT-1231 on the SE pin of a frozen scan flop whose
  # scan-enable net had kept its wires, and it reached that pin once the
  # wires were gone.
  set listed [dict create]
  foreach name $routed {
    dict set listed $name 1
  }
  set scan_enable 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    if {[dict exists $listed $name]} continue
    dict set listed $name 1
    lappend routed $name
    incr scan_enable
  }

  remove_wires $block $routed
  set start [clock seconds]
  global_route -start_incremental
  foreach name $routed {
    renew_net $block $name
  }
  puts "eco: [llength $routed] nets to route, $scan_enable more scan-enable nets and [llength $rerouted] named by DRT-1231"
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $eco/reports/eco_congestion.rpt
  puts "eco: global route took [expr {[clock seconds] - $start}] s"
  check_guides $block $routed

  # Detailed route
  # On a routed block the router can stop with DRT-1231 (a pin without
  # access point) on nets that were not changed. Their names are then added
  # to reroute_nets.txt and the step stops, so that make runs it again in a
  # new session. A restart of the detailed route in the same session on
  # r14's ECO placement began with the 24,846 violations of the stopped
  # attempt and had 49,659 at 20% of its first pass. The error carries only
  # its code, so the pins come from the router's own lines.
  set_thread_count $::env(ROUTE_THREADS)
  set route_command [list detailed_route -output_drc $eco/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
  set start [clock seconds]
  if {[catch {tee -variable route_output $route_command} message]} {
    if {$message ne "DRT-1231"} {
      error $message $::errorInfo
    }
    set stopped {}
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_output] {
      set slash [string last / $pin]
      set owner [string range $pin 0 [expr {$slash - 1}]]
      set term [string range $pin [expr {$slash + 1}] end]
      if {$owner eq "PIN"} {
        set object [$block findBTerm $term]
      } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
        }
        set object [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
      }
      if {$object eq "NULL" || [$object getNet] eq "NULL"} {
        error "eco: DRT-1231 names $pin, which is on no net"
      }
      set name [[$object getNet] getName]
      if {$name in $routed} {
        error "eco: DRT-1231 names $pin on net $name, whose wires were already destroyed"
      }
      if {$name ni $stopped} {
        lappend stopped $name
      }
    }
    if {[llength $stopped] == 0} {
      error "eco: DRT-1231 without a pin in the router's lines"
    }
    set out [open $eco/reroute_nets.txt a]
    puts $out [join $stopped "\n"]
    close $out
    puts "eco: restart after DRT-1231, [llength $stopped] unchanged nets added to reroute_nets.txt: [join $stopped { }]"
    error "eco: detailed route stopped with DRT-1231"
  }
  puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
  set_thread_count $::env(ECO_THREADS)
  check_antennas -report_file $eco/reports/eco_antennas.txt
  if {![design_is_routed -verbose]} {
    error "eco: the design has unrouted nets"
  }

  # Fillers
  # Frozen fillers go back where no new cell sits, under their own names,
  # and the placer fills what is left.
  set cells_before [dict create]
  foreach line [split [string trim [read [open $eco/frozen_cells.txt]]] "\n"] {
    dict set cells_before [lindex $line 0] [lrange $line 1 end]
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set fillers_before [split [string trim [read [open $eco/frozen_fillers.txt]]] "\n"]
  foreach filler $fillers_before {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: [llength $fillers_before] frozen fillers, $restored restored"
  set filler_masters {}
  foreach vt {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement -prefix ECO_FILLER_ $filler_masters
  check_placement -verbose
  global_connect

  report_design_area
  write_db $eco/final.odb
  write_def $eco/final.def
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_masters] $eco/final.v

  # Final timing with extracted parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/final.spef
  read_spef $eco/final.spef
  report_scenes $eco/reports/eco_slack.txt
  report_checks -path_delay max -scenes ss -group_path_count 10 > $eco/reports/eco_setup_paths.txt
  report_checks -path_delay min -scenes ff -group_path_count 10 > $eco/reports/eco_hold_paths.txt

} else {
  error "eco: ECO_STEP must be place or route, not $step"
}
