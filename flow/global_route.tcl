set ::clock_tree_built 1
source flow/load.tcl
source flow/endpoints.tcl
set_routing_layers -clock M4-M6
set block [ord::get_db_block]

# GLOBAL ROUTE
# The global router gives the top routing layer no room wherever the layer
# under it is blocked, so the top's M7 would not cross the partitions, whose
# views block M1 to M6. The top's port and spine nets then ran 240 um on M3
# to M5 through the channels. The top routes globally with M8 as well, at no
# capacity, which leaves M7 open over the partitions. The detailed router
# keeps to M7.
if {$top eq "pawnee_npe"} {
  set_routing_layers -signal M2-M8
  set_global_routing_layer_adjustment M8 1.0
}
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_endpoint_slack $reports/grt_endpoints_routed.txt
write_endpoint_slack $reports/grt_hold_endpoints_routed.txt min

# REPAIR
# Every repair is followed by an incremental route of the nets it touched.
# Hold is repaired twice, the second time on the legal placement.
proc reroute_after {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/grt_congestion_incremental.rpt
  estimate_parasitics -global_routing
}

set_placement_padding -global -left 0 -right 0
# Slew keeps 35% in hand. One AOI22xp33 drives a 28 um net through a slot
# macros' pin channel, whose routed wire came out 45% above the estimate
# (351 ps of slew extracted, 215 ps estimated, against a limit of 320). The
# top keeps 50%, since its 140 um spine buses extracted up to 1.65 times the
# estimated slew (an INVx2 into a partition's ev_data[12]: 321 ps against
# 194 ps).
set slew_margin [expr {$top eq "pawnee_npe" ? 50 : 35}]
reroute_after {
  repair_design -slew_margin $slew_margin -cap_margin 15 -verbose
}
set margins [list -setup_margin $::env(GRT_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)]
reroute_after {
  repair_timing -setup {*}$margins -repair_tns 100 -verbose
  unset_dont_use $tech(hold_cells)
  repair_timing -hold {*}$margins -verbose
  set_dont_use $tech(hold_cells)
}
reroute_after {
  unset_dont_use $tech(hold_cells)
  repair_timing -hold {*}$margins -verbose
  set_dont_use $tech(hold_cells)
}
check_placement -verbose

# CHECKPOINT ESTIMATE
# The incremental routes of the repairs read up to 18 ps optimistic on the
# scan-enable tree against extraction, so the stage ends on a fresh route of
# the repaired netlist, whose guides the detailed router follows. The fresh
# route read 13 ps less hold on route 6, and 7 ps less again after one more
# round, on the slot macros' data inputs, so a margin that it misses gets
# another round of repair and a fresh route, up to three times.
proc fresh_route {} {
  global_route -congestion_iterations 50 -congestion_report_file $::reports/grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
}

fresh_route
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $::env(GRT_SETUP_MARGIN)
      && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(HOLD_MARGIN)} {
    break
  }
  reroute_after {
    repair_timing -setup {*}$margins -repair_tns 100 -verbose
    unset_dont_use $tech(hold_cells)
    repair_timing -hold {*}$margins -verbose
    set_dont_use $tech(hold_cells)
  }
  fresh_route
}

# REPORTS
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew > $reports/grt_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/grt_hold.txt
report_drive_violations $reports/grt_drv.txt

# ENDPOINT SLACK
# The routed level is held to these figures by the correlation run.
write_endpoint_slack $reports/grt_endpoints.txt
write_endpoint_slack $reports/grt_hold_endpoints.txt min

# CHECKS
set stage grt
source flow/checks.tcl

write_stage $::env(OUTPUT)
