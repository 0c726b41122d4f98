set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The routed database is judged on sign-off's own extraction of it, one SPEF
# for each corner, named as sign-off names its corners. Nothing in this
# session estimates a wire, so the misses below are sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PARASITICS)/[dict get {slow SS typical TT fast FF} $corner].spef
}
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# PINS OVER
# Every violator is listed, whatever the report's default count.
# A line that names a violation and does not parse stops the stage.
proc pins_over {} {
  set over [dict create]
  foreach corner $::env(CORNERS) {
    foreach kind {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -$kind -violators -max_count 1000000 -no_line_splits -digits 3 -scenes $corner
      set text [sta::redirect_string_end]
      foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
          continue
        }
        if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
          error "eco: unparsed $kind line at $corner: $line"
        }
        dict lappend over $pin [list $kind $corner $limit $value $slack]
      }
    }
  }
  return $over
}

proc write_pins_over {over path} {
  set file [open $path w]
  dict for {pin rows} $over {
    foreach row $rows {
      puts $file [format "%-50s %-16s %-8s limit %8s value %8s slack %8s" $pin {*}$row]
    }
  }
  close $file
}

set over [pins_over]
write_pins_over $over $reports/eco_drv_before.txt
utl::report "eco: [dict size $over] pins over their slew, capacitance or fanout limit on sign-off's parasitics"
puts [exec cat $reports/eco_drv_before.txt]

# Nothing over: the routed database goes on unchanged.
if {![dict size $over]} {
  set summary [open $reports/eco_summary.txt w]
  puts $summary "pins_over 0"
  puts $summary "changed_cells 0"
  puts $summary "rerouted_nets 0"
  puts $summary "router_violations 0"
  close $summary
  puts [exec cat $reports/eco_summary.txt]
  write_stage $::env(OUTPUT)
  exit
}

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

# Each net with a pin over is mended once. A driving cell is first upsized
# within its Vt, each size judged on the net's extracted parasitics, which a
# new driver keeps. Where no size serves, or the driver is a partition or a
# port, a buffer goes beside the driver for a capacitance, fanout or driver
# slew miss, and beside the loads for a slew miss at a load.
set eco_buffer BUFx4f_ASAP7_75t_R

proc net_over {net} {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    foreach kind {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -$kind -violators -max_count 1000000 -no_line_splits -digits 3 -scenes $corner -net $net
      set text [sta::redirect_string_end]
      foreach {-> slack} [regexp -all -inline {(-?[\d.]+)\s*\(VIOLATED\)} $text] {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc db_location {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter] / double([llength $iterms])}]
    set y [expr {$y + [$box yCenter] / double([llength $iterms])}]
  }
  return [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}

# The kit names each size of a function by its drive after the last x
# (NAND2xp5, NAND2x1, NAND2x1p5), so the sizes of a cell are the masters of
# its stem in its own Vt, with the same pins.
proc larger_sizes {inst} {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)x[0-9p]+f?_ASAP7_75t_(\w+)$} [$master getName] -> stem vt]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${stem}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name] || $name in $::tech(dont_use)
          || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set other_area [expr {[$other getWidth] * [$other getHeight]}]
      if {$other_area > $area} {
        lappend sizes [list $name $other_area]
      }
    }
  }
  return [lmap size [lsort -integer -index 1 $sizes] {lindex $size 0}]
}

set nets [dict create]
dict for {pin rows} $over {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [[$iterm getNet] getName]
  if {[$iterm isOutputSignal]} {
    dict lappend nets $net driver
  } else {
    dict lappend nets $net $iterm
  }
}

set resized 0
set buffers 0
set repairs [open $reports/eco_repairs.txt w]
dict for {net_name problems} $nets {
  set net [[ord::get_db_block] findNet $net_name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set sta_net [get_nets $net_name]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    foreach size [larger_sizes $inst] {
      replace_cell [get_cells [$inst getName]] $size
      if {[net_over $sta_net] >= 0.0} {
        break
      }
    }
    if {[net_over $sta_net] >= 0.0} {
      puts $repairs "$net_name resized [$inst getName] $original [[$inst getMaster] getName]"
      incr resized
      continue
    }
    replace_cell [get_cells [$inst getName]] $original
  }
  set name eco_buffer_$buffers
  incr buffers
  set loads [lsearch -all -inline -not -exact $problems driver]
  if {[llength $loads] == [llength $problems]} {
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set location [db_location $loads]
    insert_buffer -buffer_cell $eco_buffer -net $net_name -load_pins $pins -location $location \
      -buffer_name $name -net_name $name
    puts $repairs "$net_name buffered by $name beside [llength $loads] loads at $location"
  } else {
    set location [db_location [expr {$driver eq "NULL" ? [lrange [$net getBTerms] 0 0] : [list $driver]}]]
    insert_buffer -buffer_cell $eco_buffer -net $net_name -location $location -buffer_name $name -net_name $name
    puts $repairs "$net_name buffered by $name beside its driver at $location"
  }
}
close $repairs
puts [exec cat $reports/eco_repairs.txt]
utl::report "eco: [dict size $nets] nets mended, $resized drivers upsized, $buffers buffers"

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

# Only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
  # The top's names keep their escaped brackets in the database, as the
  # router prints them, so the name is looked up as printed first.
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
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
puts $summary "pins_over [dict size $over]"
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
