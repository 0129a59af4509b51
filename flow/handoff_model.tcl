# Timing model of the final layout at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# This corner's Liberty alone
# The SRAMs have only a typical view, which every corner reads.
suppress_message STA 1212
set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${corner}_nldm_2\[12\]*]]
if {[llength $libs] != 15} {
  error "handoff: [llength $libs] cell libraries found at $corner, 15 expected"
}
foreach file $libs {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(HANDOFF_ODB)

# Constraints, then parasitics
# The SDC asks for clock arrivals, and the timer then keeps each net's
# reduced model. The parasitics are read after it, so that the loads that
# write_timing_model sweeps reach the nets.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_WORK)/model.sdc
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${level}_$corner $::env(HANDOFF_DIR)/${level}_$corner.lib
