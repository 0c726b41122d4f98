source flow/load.tcl
source flow/endpoints.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, above every layer from M3
# up. The tree is routed on M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6
set block [ord::get_db_block]

# SRAM CLOCK GATES
# The tree builder puts clock gates on a macro tree of its own and pads it
# with delay buffers to meet the registers, which clocked the SRAMs 300 ps
# after their registers. Each SRAM's gate comes off the tree while it is
# built and is then hung on the nearest leaf of the register tree. The gate
# moves next to its macro's clock pin and is upsized, because the pin loads
# it with 25 fF.
set stronger_gate [lsearch -inline $tech(clock_gates) ICGx4_*]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [get_full_name $pin] is not driven by a clock gate"
    }
    set box [$iterm getBBox]
    $gate setLocation [$box xCenter] [$box yCenter]
    $gate swapMaster [[ord::get_db] findMaster $stronger_gate]
    [$gate findITerm CLK] disconnect
    lappend sram_gates $gate
  }
}
utl::report "cts: [llength $sram_gates] SRAM clock gates taken off the tree"

# CLOCK TREE
set buffers [lsearch -all -inline $tech(clock_buffers) BUF*]
set root [lsearch -inline $tech(clock_buffers) $::env(CTS_ROOT_BUFFER)_*]
clock_tree_synthesis -buf_list $buffers -root_buf $root \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Nets of the tree that clock registers directly, found from the clock port
# through buffers and not through gates.
proc register_leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaf_nets $output]
      }
    } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

set leaves {}
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  foreach leaf [register_leaf_nets [[$block findBTerm $source] getNet]] {
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL"} {
      lappend leaves [list $leaf [$driver getBBox]]
    }
  }
}
foreach gate $sram_gates {
  set box [[$gate findITerm CLK] getBBox]
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net driver
    set distance [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  [$gate findITerm CLK] connect [lindex $nearest 1]
  utl::report "cts: [$gate getName] on [[lindex $nearest 1] getName], [format %.1f [ord::dbu_to_microns [lindex $nearest 0]]] um away"
}

# CONSTRAINTS AGAIN
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
append sdc_messages [sta::redirect_string_end]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_before_repair.txt
report_worst_slack -max
report_worst_slack -min
write_endpoint_slack $reports/cts_endpoints_tree.txt

# SETUP, THEN HOLD
# Delay cells are freed only while hold is repaired, and hold repair keeps the
# setup margin, so that no delay cell lands on the shared part of a path that
# setup needs. Legalizing the hold buffers cost up to 10 ps of hold, so hold is
# repaired once more on the legal placement.
set margins [list -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)]
repair_design -verbose
repair_timing -setup {*}$margins -repair_tns 100 -verbose
unset_dont_use $tech(hold_cells)
repair_timing -hold {*}$margins -verbose
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# Each round of hold repair on the legal placement loses a few ps when its
# buffers are legalized in turn (19.1 ps repaired, 17.8 ps legal on route 6),
# so repair runs again until the legal placement keeps the margin.
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -hold {*}$margins -verbose
  detailed_placement
  estimate_parasitics -placement
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(HOLD_MARGIN)} {
    break
  }
}
set_dont_use $tech(hold_cells)
check_placement -verbose

# REPORTS
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew > $reports/cts_skew.txt
report_clock_min_period >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/cts_hold.txt
report_drive_violations $reports/cts_drv.txt
write_endpoint_slack $reports/cts_endpoints.txt
write_endpoint_slack $reports/cts_hold_endpoints.txt min
sta::redirect_file_begin $reports/cts_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

# CHECKS
set stage cts
source flow/checks.tcl

write_stage $::env(OUTPUT)
