# Views and settings shared by the OpenROAD stages
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef

# Timing views at the slow corner
# The kit's Liberty has output-port timing groups that OpenSTA reports and skips.
suppress_message STA 1212
foreach lib [glob $build/lib/*.lib] {
  read_liberty $lib
}

set_thread_count 8

# Settings that need a linked design
# QTX_SDC lets a scratch copy of the constraints stand in, to try the checks.
proc design_settings {} {
  set sdc flow/qtx.sdc
  if {[info exists ::env(QTX_SDC)]} {
    set sdc $::env(QTX_SDC)
  }
  read_sdc $sdc

  # DFFHQx4 has no scan twin, and the fractional sizes are weak.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

  # Wire parasitics for estimates
  # M2 to M7 and the placement value are fitted to the extraction of the r08
  # route database, which read 44% more capacitance per um on M7 than the
  # kit's values (run record "r09: wire RC correlation of the r08 route
  # database"). M1 and the vias keep the kit's values.
  set_layer_rc -layer M1 -resistance 7.04175e-2 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 2.998e-2 -capacitance 1.776e-1
  set_layer_rc -layer M3 -resistance 3.145e-2 -capacitance 1.478e-1
  set_layer_rc -layer M4 -resistance 1.834e-2 -capacitance 2.053e-1
  set_layer_rc -layer M5 -resistance 1.900e-2 -capacitance 1.697e-1
  set_layer_rc -layer M6 -resistance 1.197e-2 -capacitance 1.943e-1
  set_layer_rc -layer M7 -resistance 1.260e-2 -capacitance 2.121e-1
  set_layer_rc -via V1 -resistance 1.72e-2
  set_layer_rc -via V2 -resistance 1.72e-2
  set_layer_rc -via V3 -resistance 1.72e-2
  set_layer_rc -via V4 -resistance 1.18e-2
  set_layer_rc -via V5 -resistance 1.18e-2
  set_layer_rc -via V6 -resistance 8.20e-3
  set_layer_rc -via V7 -resistance 8.20e-3
  set_layer_rc -via V8 -resistance 6.30e-3
  set_wire_rc -signal -resistance 2.325e-2 -capacitance 1.842e-1
  # The kit leaves M8 and M9 without resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  design_settings

  # Signals stay at or below M7, since M8 and M9 carry the grid. The clock
  # keeps to M4 and above, whose resistance is near the M5 estimate that the
  # tree was built with. On M2 to M7, global routing put clock wires on M2
  # and M3 at twice that, and hold missed by up to 190 ps.
  set_routing_layers -signal M2-M7 -clock M4-M7
}
