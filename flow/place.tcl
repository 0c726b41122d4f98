source flow/load.tcl
source flow/scan.tcl
source flow/endpoints.tcl

# SCAN CHAINS
scan_stitch_chains $::env(SCAN_CHAINS) 10.0
estimate_parasitics -placement

# REPAIR
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_drive_violations $reports/place_drv.txt
write_endpoint_slack $reports/place_endpoints.txt
sta::redirect_file_begin $reports/place_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

# CHECKS
source flow/checks.tcl

write_stage $::env(OUTPUT)
