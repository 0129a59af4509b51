# Falun-QTX placement
source flow/setup.tcl
load_stage floorplan

# Port buffers
buffer_ports

# Global placement
# The target density leaves the selector band room for the late change.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Repair of slew and fanout, then legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Slow-corner timing with placement parasitics
estimate_parasitics -placement
report_tns > $reports/place_tns.txt
report_wns >> $reports/place_tns.txt
report_worst_slack -max >> $reports/place_tns.txt
report_worst_slack -min >> $reports/place_tns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold_paths.txt
check_setup -verbose > $reports/place_check_setup.txt
report_design_area

write_db $build/place.odb
