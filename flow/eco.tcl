set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed database is judged by its extraction (flow/extract.tcl), as
# sign-off judges it, since the last slew misses are on long nets whose
# estimate read low.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv_before.txt
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The top routes globally with M8 at no capacity, as its global-route stage
# does.
remove_fillers
if {$top eq "pawnee_npe"} {
  set_routing_layers -signal M2-M8
  set_global_routing_layer_adjustment M8 1.0
}
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# Only what sign-off would fail is repaired, to keep the change small.
repair_design -slew_margin 0 -cap_margin 0 -verbose

# New cells keep two sites from their neighbours. Abutted, one of them took
# the last access point of a flop's scan-enable pin (DRT-1231).
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 2 -right 2
}
detailed_placement
check_placement -verbose

# CHANGED NETS
# Every net of a new, resized or moved cell loses its wires, so that the
# global and detailed routers route it again.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# Nothing to route when the repair changed no cell.
if {$changed_cells == 0} {
  set summary [open $reports/eco_summary.txt w]
  puts $summary "changed_cells 0"
  puts $summary "rerouted_nets 0"
  puts $summary "router_violations 0"
  close $summary
  puts [exec cat $reports/eco_summary.txt]
  global_route -end_incremental
  filler_placement $tech(fill)
  global_connect
  write_stage $::env(OUTPUT)
  exit
}

# The nets of the cells within 2 um are routed again as well, so that the
# router is free to reach their pins.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu 2.0]
    lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set changed_nets [$net getName] $net
        }
      }
      break
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "eco: $changed_cells cells new, resized or moved, $neighbours cells beside them, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ROUTE
# The detailed router can stop on a pin with no access point (DRT-1231), on
# a net that was not touched, once a new cell or a rerouted neighbour takes
# the pin's last access. The nets of that pin's cell and of the cells within
# 2 um of it then lose their wires as well, and the route runs again, up to
# three times.
proc nets_near {inst reach_um} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu $reach_um]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set nets [dict create]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set b [$other getBBox]
    if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

set layers [join [dict get $routing_layers $top] -]
set access_retries 0
while 1 {
  set_routing_layers -signal $layers -clock $layers
  utl::teeStringBegin
  set route_failed [catch {
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  } route_error]
  set route_log [utl::teeStringEnd]
  if {!$route_failed} {
    break
  }
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]
      || $access_retries >= 3} {
    error "eco: detailed route failed: $route_error"
  }
  incr access_retries
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: DRT-1231 names $inst_name, which the database does not hold"
  }
  set more [nets_near $inst 2.0]
  utl::report "eco: DRT-1231 on $inst_name/$pin_name, [dict size $more] nets around it routed again (retry $access_retries)"
  if {$top eq "pawnee_npe"} {
    set_routing_layers -signal M2-M8
  }
  global_route -start_incremental
  foreach net [dict values $more] {
    dict set changed_nets [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}
filler_placement $tech(fill)
global_connect

# RESULT
# The final stage extracts the repaired database and reports its slew.

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set report [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
set summary [open $reports/eco_summary.txt w]
puts $summary "changed_cells $changed_cells"
puts $summary "rerouted_nets [dict size $changed_nets]"
puts $summary "access_retries $access_retries"
puts $summary "router_violations $violations"
close $summary
puts [exec cat $reports/eco_summary.txt]

if {$violations} {
  write_stage $level_dir/eco_failed.odb
  puts "CHECK FAILED eco: $violations router violations"
  exit 1
}
write_stage $::env(OUTPUT)
