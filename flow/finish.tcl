# Falun-QTX finishing: fillers, supplies, final database, DEF and netlist
set ::clock_tree_built 1
source flow/scenes.tcl
# FINISH_FROM=route finishes the detailed route without post-route repair.
load_stage $::env(FINISH_FROM)
set block [ord::get_db_block]

# Buffers that drive nothing
# Post-route repair removes them ahead of its reroute. Removing one here
# would leave its input wire as a stub: r14's finishing removed
# load_slew5577 and left an M1 piece under the minimum area on its input
# net, which sign-off's routing and DRC checks both reported. So finishing
# only refuses such a layout. The tree's dummy loads (clkload) stay.
set unloaded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master] || [string match clkload* [$inst getName]]} continue
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
  lappend unloaded [$inst getName]
}
if {[llength $unloaded] > 0} {
  error "finish: buffers without loads: $unloaded"
}

# Slew misses after the reroute
# The post-route stage's reroute moves slews: in r17 one load pin,
# _078732_/A, came out at 344 ps at SS on a 110 um net from a port register,
# which was under the stage's 288 ps search limit before the reroute. The
# wires stay as routed here, so a driver may only take a cell with the same
# footprint and pins, which is the same cell in SLVT. A swap stays only if
# it clears the net and leaves the worst setup and hold slack no lower than
# before. The stage's extraction of these wires is read for this, and
# timing runs with scan_en free, so that both modes' paths count.
source flow/slew_repair.tcl
read_spef $build/$::env(FINISH_FROM).spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set violators [find_violators $reports/finish_electrical_before.txt]
set swapped 0
dict for {name iterms} [violations_by_net $violators] {
  set driver [driver_of [$block findNet $name]]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> stem]} continue
  set faster ${stem}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$faster] 0]
  if {[llength [net_violators $name $reports/finish_slew_net.txt]] > 0
      || [sta::worst_slack -max] < $setup_before || [sta::worst_slack -min] < $hold_before} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    puts "finish: [$inst getName] in SLVT does not clear $name or costs slack, kept as $master"
    continue
  }
  puts "finish: [$inst getName] $master to $faster"
  incr swapped
}
set remaining [find_violators $reports/finish_electrical_after.txt]
puts "finish: [llength $violators] slew or capacitance pins, $swapped drivers swapped to SLVT, [llength $remaining] pins left"

# Fillers
# Fillers carry only the rails, so they go in after routing. Decap is left
# out, because decap placed after routing can break spacing to the wires.
# Each Vt has its own fillers, which the placer matches to the implant of
# the cells on either side.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Net names apart from cell names
# The scan_en tree names each buffer and its output net alike, which a
# Verilog reader refuses, so such nets get a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: $renamed nets renamed"

# The netlist leaves out taps and fillers, which have no logic.
report_design_area
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v

# Final timing with extracted parasitics
# Extraction drops the router's patches, so it follows the writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The timer sees extracted parasitics only once they are read back.
write_spef $build/final.spef
read_spef $build/final.spef
report_scenes $reports/final_slack.txt final
report_clock_skew > $reports/final_skew.txt
