# Falun-QTX slew and capacitance repair on extracted parasitics
# Sourced by the post-route stage, inside its incremental global route and
# ahead of its whole reroute, with the route stage's SPEF read. Global
# route's repair keeps 20% of margin, but extraction still puts load pins
# over the slew limit at the far end of long nets: 35 pins in r14's route
# stage. A larger driver clears most of them; the rest are nets of 140 to
# 153 um from a gate already at its largest size to a single load, which
# need a buffer.

# Slew and capacitance misses of every scene
# Every line of the report must be read, because a pin left out here would
# stay a miss without a word.
proc violator_pins {file} {
  set pins {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      close $in
      error "slew repair: unread line in $file: $line"
    }
    lappend pins $pin
  }
  close $in
  return [lsort -unique $pins]
}
proc find_violators {file} {
  file delete $file
  foreach corner $::scene_list {
    report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes $corner >> $file
  }
  return [violator_pins $file]
}
proc net_violators {name file} {
  file delete $file
  foreach corner $::scene_list {
    report_check_types -max_slew -max_capacitance -violators -no_line_splits -net [get_nets $name] \
      -scenes $corner >> $file
  }
  return [violator_pins $file]
}

# Report names keep bus brackets bare, the database escapes them.
proc pin_object {name} {
  set block [ord::get_db_block]
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $pattern]
    if {$pin ne ""} {
      return [sta::sta_to_db_pin $pin]
    }
    set port [$block findBTerm $pattern]
    if {$port ne "NULL"} {
      return $port
    }
  }
  error "slew repair: no pin or port $name"
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "slew repair: the timer has no pin $name"
  }
  return $pin
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Violating pins and ports by net
proc violations_by_net {pins} {
  set nets [dict create]
  foreach name $pins {
    set object [pin_object $name]
    set net [$object getNet]
    if {$net eq "NULL"} {
      error "slew repair: $name is on no net"
    }
    dict lappend nets [$net getName] $object
  }
  return $nets
}

# A changed port net gets no guides from the incremental global router, so
# cells on port nets are left alone.
proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Drivers first
# A larger driver changes no wire, so the extracted parasitics still hold
# and the timer judges each size exactly. The smallest size that clears the
# net is kept. Where none does, the driver keeps its cell and the net is
# buffered below, since the largest size would only load the net before it.
proc size_slew_drivers {violators reports} {
  set block [ord::get_db_block]
  set resized 0
  dict for {name iterms} [violations_by_net $violators] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[on_port_net $inst]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem size fast suffix]} continue
    set cleared ""
    foreach larger {2 3 4 5 6 8 10 12 16 24} {
      set cell $stem$larger$fast$suffix
      if {$larger <= $size || [[ord::get_db] findMaster $cell] eq "NULL"} continue
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
      if {[llength [net_violators $name $reports/postroute_slew_net.txt]] == 0} {
        set cleared $cell
        break
      }
    }
    if {$cleared eq ""} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      continue
    }
    puts "slew repair: [$inst getName] $master to $cleared"
    incr resized
  }
  return $resized
}

# Buffers on the nets that still miss
# The buffers go on the straight line from the driver to the failing loads,
# no more than 60 um apart, and only where that line lies in a row. Where
# it crosses a macro or the notch, one buffer goes at each edge. In a trial
# that snapped evenly spaced points to the nearest row, both buffers of a
# net landed on the same macro edge. Only the loads that miss move behind
# the buffers, unless the driver itself misses. Placement legalizes them
# afterwards.
proc in_row {rows x y} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
proc buffer_sites {rows x0 y0 x1 y1 spacing step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set sites {}
  set last 0.0
  set open ""
  for {set along $step} {$length - $last > $spacing && $along < $length} {set along [expr {$along + $step}]} {
    set x [expr {$x0 + ($x1 - $x0) * $along / $length}]
    set y [expr {$y0 + ($y1 - $y0) * $along / $length}]
    set usable [in_row $rows $x $y]
    if {$along - $last > $spacing} {
      if {$open ne ""} {
        lappend sites [lrange $open 1 2]
        set last [lindex $open 0]
        set open ""
      } elseif {$usable} {
        lappend sites [list $x $y]
        set last $along
        continue
      }
    }
    if {$usable} {
      set open [list $along $x $y]
    }
  }

  # A site within 10 um of the next one, as where the spacing runs out just
  # short of a macro edge, is left out.
  set kept {}
  foreach site $sites next [lrange $sites 1 end] {
    if {$next ne "" && abs([lindex $next 0] - [lindex $site 0]) + abs([lindex $next 1] - [lindex $site 1]) < 10 * $step} continue
    lappend kept $site
  }
  return $kept
}
proc buffer_slew_nets {violators} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
  set spacing [expr {60 * $dbu}]
  set added [dict create]
  set unrepaired {}
  dict for {name iterms} [violations_by_net $violators] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
      lappend unrepaired $name
      continue
    }
    set loads {}
    if {$driver in $iterms} {
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          lappend loads $iterm
        }
      }
    } else {
      set loads $iterms
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set load_x 0
    set load_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      set load_x [expr {$load_x + $x / double([llength $loads])}]
      set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set sites [buffer_sites $rows $driver_x $driver_y $load_x $load_y $spacing $dbu]

    # The buffer nearest the loads goes in first, then each next one before it.
    set pins {}
    foreach iterm $loads {
      lappend pins [sta_pin $iterm]
    }
    foreach site [lreverse $sites] {
      lassign $site x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {[llength $pins] == 1} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
          -buffer_name slew_buffer -net_name slew_net
      } else {
        insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pins \
          -location $location -buffer_name slew_buffer -net_name slew_net
      }
      set buffer NULL
      foreach inst [$block getInsts] {
        if {[string match slew_buffer* [$inst getName]] && ![dict exists $added [$inst getName]]} {
          set buffer $inst
        }
      }
      if {$buffer eq "NULL"} {
        error "slew repair: no new buffer on $name after insert_buffer"
      }
      dict set added [$buffer getName] 1
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          set pins [list [sta_pin $iterm]]
        }
      }
    }
    if {[llength $sites] == 0} {
      lappend unrepaired $name
      continue
    }
    set places {}
    foreach site $sites {
      lappend places [format "(%.1f, %.1f)" {*}[lmap value $site {expr {$value / double($dbu)}}]]
    }
    puts [format "slew repair: %s %.1f um from its driver, %d loads behind %d buffers at %s" $name \
      [expr {$distance / $dbu}] [llength $loads] [llength $sites] [join $places { }]]
  }
  if {[llength $unrepaired] > 0} {
    puts "slew repair: [llength $unrepaired] nets not buffered (port, clock or short nets): [join $unrepaired { }]"
  }
  return [dict size $added]
}
