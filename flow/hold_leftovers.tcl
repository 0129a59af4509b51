# Hold endpoints that repair_timing leaves
# repair_timing ends with RSZ-0064 where it cannot bring every endpoint to
# the margin. Each endpoint still under the margin then gets one hold delay
# cell on its own pin, in a few rounds. An endpoint gets no cell where its
# setup slack is under setup_room, nor on a port. Returns the number of
# cells inserted.
proc hold_leftovers {margin setup_room rounds prefix} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Path ends last only until the next timing query, so the endpoints are
    # taken first.
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    set pins {}
    foreach pin $ends {
      if {[string first / [get_full_name $pin]] < 0} continue
      if {[get_property $pin slack_max] < $setup_room} {
        puts "hold_leftovers: [get_full_name $pin] left, setup slack [get_property $pin slack_max]"
        continue
      }
      lappend pins $pin
    }
    puts "hold_leftovers: round $round, [llength $pins] endpoints under $margin ps"
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name ${prefix}_$count
      incr count
    }
  }
  return $count
}
