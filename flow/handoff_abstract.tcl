# Abstract LEF of the final layout for the chip floorplan
set level $::env(HANDOFF_LEVEL)
set lef $::env(HANDOFF_DIR)/$level.lef
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $lef

# Notch
# write_abstract_lef blocks every used layer over the whole box, notch
# included. Each of those rectangles is replaced by the two that cover the L,
# so the loss-recovery block can sit in the notch. The kit declares no
# OVERLAP layer, so the L cannot be drawn as the macro's own outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "handoff: no notch blockage in the northeast corner"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [um [$notch xMin]]
set notch_y [um [$notch yMin]]

set file [open $lef]
set lines [split [read $file] \n]
close $file
set out {}
set in_obs 0
set layers 0
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER } $line]} {
    incr layers
  } elseif {$in_obs && [regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent right top]} {
    if {$right != $width || $top != $height} {
      error "handoff: obstruction $line is not the whole box"
    }
    lappend out "${indent}RECT  0 0 $width $notch_y ;"
    lappend out "${indent}RECT  0 $notch_y $notch_x $height ;"
    incr replaced
    continue
  }
  lappend out $line
}
if {$layers == 0 || $replaced != $layers} {
  error "handoff: $replaced of $layers obstruction layers were cut to the L"
}
set file [open $lef w]
puts -nonewline $file [join $out \n]
close $file
puts "handoff: $lef with the notch at x >= $notch_x, y >= $notch_y um open on $layers layers"
