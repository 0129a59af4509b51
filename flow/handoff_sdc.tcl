# Constraints of one mode, resolved on the final layout
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set mode $::env(SIGNOFF_MODE)

# Every corner, so that the reference register is the one nearest the mean
# clock arrival at all three
suppress_message STA 1212
foreach corner {SS TT FF} {
  set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${corner}_nldm_2\[12\]*]]
  if {[llength $libs] != 15} {
    error "handoff: [llength $libs] cell libraries found at $corner, 15 expected"
  }
  foreach file $libs {
    read_liberty $file
  }
  set scene_libs($corner) $libs
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(HANDOFF_ODB)
foreach corner {SS TT FF} {
  define_scene $corner -mode default -liberty [concat $scene_libs($corner) \
    $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram_256x128.lib]
}
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc flow/qtx.sdc

set sdc $::env(HANDOFF_DIR)/${level}_$mode.sdc
write_sdc -no_timestamp $sdc.body
set out [open $sdc w]
puts $out "# Falun-QTX mode $mode (ps, fF), written by flow/handoff_sdc.tcl from flow/qtx.sdc on the level's final database"
set in [open $sdc.body]
puts -nonewline $out [read $in]
close $in
close $out
file delete $sdc.body
