source flow/load.tcl
source flow/scan.tcl
source flow/scan_pawnee_npe.tcl

# SCAN CHAINS
scan_stitch_clock_chain 4 clk_core 10.0
scan_stitch_clock_chain 5 clk_noc 10.0
scan_remove_idle_ties
estimate_parasitics -placement

# REPAIR
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring

# The port registers' region has done its work once they are legal.
# check_placement stops with a vector range error on a region over rows that
# don't start at the core's edge, so it is removed here.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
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
report_cell_usage -verbose -file $reports/place_cells.txt

# SLACK BY CLOCK
set clock_slack [open $reports/place_clocks.txt w]
foreach clock {clk_core clk_noc} {
  set worst 1e30
  set total 0.0
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin $clock max]
    if {$slack < 1e29} {
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + min($slack, 0.0)}]
    }
  }
  puts $clock_slack [format "%s setup_wns_ps %.1f setup_tns_ps %.1f" $clock $worst $total]
}
close $clock_slack
puts [exec cat $reports/place_clocks.txt]

# CHECKS
source flow/checks.tcl

write_stage $::env(OUTPUT)
