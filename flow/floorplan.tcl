# Falun-QTX floorplan
source flow/setup.tcl

read_verilog $build/synth.v
link_design qtx
design_settings
source flow/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The outline is frozen with the RTL. It came from the synthesized netlist at
# 54% utilization over the L, with taps at 1.5% of the cell area, in the
# plan's 460 by 233 shape.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set leg_width 244.188
set leg_height 123.660
set die_width [expr {2 * $leg_width}]
set die_height [expr {2 * $leg_height}]
set l_area [expr {3 * $leg_width * $leg_height}]
set utilization [expr {100.0 * (1.015 * $cell_area + $macro_area) / $l_area}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, L %.0f um2, box %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $l_area $die_width $die_height $utilization]

set margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Notch geometry
set notch_x $leg_width
set notch_y $leg_height
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]

# Rows in the notch
# Rows that reach into the notch are cut back to its west edge, so no cell,
# tap or filler can land there. The row just below the notch goes too,
# because its top rail would lie on the notch edge, where the blockage takes
# its vias and leaves the cells on it without a supply.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $notch_box 1]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set keep [expr {([lindex $notch_box 0] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $keep [$site getWidth]
}

# Notch blockages on every layer
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} continue
  odb::dbObstruction_create $block $layer {*}$notch_box
}

# Macro groups by master and owning memory
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match -nocase $pattern [$inst getName]]} continue
    lappend found [$inst getName]
  }
  return [lsort -dictionary $found]
}

proc expect_count {group names count} {
  if {[llength $names] != $count} {
    error "floorplan: found [llength $names] $group banks, expected $count: $names"
  }
}

set context [macros_of fakeram7_256x256 {*context*}]
set staging [macros_of fakeram7_256x256 {stage*}]
set control [macros_of fakeram_256x128 {*control*}]
set stream [macros_of fakeram_256x128 {*stream*}]
set retransmit [macros_of fakeram_256x128 {*retx*}]
expect_count context $context 4
expect_count staging $staging 4
expect_count control $control 2
expect_count stream $stream 4
expect_count retransmission $retransmit 4

# Mirrored pairs
# Each pair puts its left macro in MY and its right one in R0, so the M4 pins
# of both face the channel between them. Pairs stand back to back with no gap,
# because a row stub narrower than 14 um between two macros gets no tap.
proc place_pairs {names x y {channel 14.0}} {
  foreach {left right} $names {
    set width [expr {[[[[ord::get_db_block] findInst $left] getMaster] getWidth] / 1000.0}]
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    set x [expr {$x + $width + $channel}]
    place_macro -macro_name $right -location [list $x $y] -orientation R0
    set x [expr {$x + $width}]
  }
  return $x
}

# Arm row along the north edge: context, then control and ACK
# place_macro moves a macro onto the 48 nm M4 track grid, up or down, so rows
# are set one track pitch clear of the core edge and of the notch.
set macro_height 84.0
set track 0.048
set arm_y [expr {$die_height - $margin - $macro_height - $track}]
set arm_end [place_pairs [concat $context $control] $margin $arm_y]

# South row of the west part: stream and retransmission
set south_end [place_pairs [concat $stream $retransmit] $margin $margin]

# Staging under the notch, clear of the east edge by the output band
# Each staging channel takes the 1,050 pins of two wide banks, and at 14 um
# its vertical tracks could not carry them, so global routing sent the rest
# west over bank 0 on M6 and overflowed there. The channels are 24 um, taken
# from the bands west and east of the row.
set staging_x [expr {$notch_x + 30.0}]
set staging_y [expr {$notch_y - $macro_height - $track}]
set staging_end [place_pairs $staging $staging_x $staging_y 24.0]
puts [format "floorplan: arm row ends at %.2f, south row at %.2f, staging at %.2f of %.2f um" \
  $arm_end $south_end $staging_end $die_width]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins by edge
set half_width [format %.3f $leg_width]
set half_height [format %.3f $leg_height]
set_io_pin_constraint -pin_names [concat [get_ports desc_*] [get_ports slot_*]] -region left:*
set_io_pin_constraint -pin_names [get_ports dma_*] -region bottom:$half_width-*
set_io_pin_constraint -pin_names [get_ports pkt_*] -region right:0-$half_height
# The north pins stop a micron short of the notch, since the placer lets a pin
# at the end of its region straddle the region's edge.
set north_end [format %.3f [expr {$leg_width - 1.0}]]
set_io_pin_constraint -pin_names [concat [get_ports clk] [get_ports rst_n] [get_ports scan_*]] \
  -region top:[format %.3f $arm_end]-$north_end

# Sent records on the notch's inner edges
# The placer only uses the die boundary, so these go by hand. The data is split
# between the two inner edges, starting 2 um from the inner corner and eight
# tracks apart. At four tracks from 1 um, the reroute after post-route repair
# left an M2 spacing marker against the notch where the pins crowd the corner.
set sent_pins {}
foreach port [get_ports sent_*] {
  lappend sent_pins [get_name $port]
}
set sent_pins [lsort -dictionary $sent_pins]
# Each pin is centred on a track of its layer (M4 and M5 tracks start at 12 nm
# with a 48 nm pitch), because the router cannot reach an M4 pin that lies
# between two tracks.
proc on_track {value} {
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}
set pitch [expr {8 * 0.048}]
set offset 2.0
set index 0
foreach name $sent_pins {
  set step [expr {$offset + ($index / 2) * $pitch}]
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M5 -location [list [on_track [expr {$notch_x + $step}]] [expr {$notch_y - 0.2}]] -pin_size {0.024 0.4}
  } else {
    place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - 0.2}] [on_track [expr {$notch_y + $step}]]] -pin_size {0.4 0.024}
  }
  incr index
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:$half_width-* -exclude right:$half_height-*

# Taps, with rows cut around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

source flow/pdn.tcl

report_design_area
write_db $build/floorplan.odb
