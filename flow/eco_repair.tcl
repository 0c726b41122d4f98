# The ECO stage's repair, sourced by flow/eco.tcl at its top level: sign-off's
# parasitics, the pins over, their repair, the legalization of the changed
# cells, the stripping of their nets and the fill. It leaves over, nets,
# changed_cells and stripped for the route, and ends the session itself when
# nothing is over or the rounds are spent.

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
# Every pin with a limit is listed, whatever the report's default count, and
# those marked VIOLATED are taken. The report's -violators form left out
# partition outputs that its full list marks VIOLATED (on the scratch top
# after its first repair, gen_partition[4].u_partition/spk_valid at 11.81 fF
# against 11.2 at SS, which sign-off's electrical check failed). A line that
# names a violation and does not parse stops the stage.
proc pins_over {} {
  set over [dict create]
  foreach corner $::env(CORNERS) {
    foreach kind {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -$kind -max_count 100000000 -no_line_splits -digits 3 -scenes $corner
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
write_pins_over $over ${prefix}_drv.txt
utl::report "eco: round $round, [dict size $over] pins over their slew, capacitance or fanout limit on sign-off's parasitics"
puts [exec cat ${prefix}_drv.txt]

# Nothing over: the database goes on unchanged.
if {![dict size $over]} {
  write_summary {pins_over 0}
  write_stage $::env(OUTPUT)
  exit
}

# Each repair is judged on a new extraction in the next round, so pins still
# over in the round after the last repair fail the stage.
if {$round > $::env(ECO_ROUNDS)} {
  write_summary [list pins_over [dict size $over]]
  puts "CHECK FAILED eco: [dict size $over] pins over their limits after $::env(ECO_ROUNDS) rounds of repair"
  exit 1
}

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
global_route_settings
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
      report_check_types -$kind -max_count 100000000 -no_line_splits -digits 3 -scenes $corner -net $net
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

# insert_buffer adds a number to the name that it is given, so the report
# names the instance that the database holds.
set reported [dict create]
proc new_instance {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ${prefix}* $name] && ![dict exists $::before $name] && ![dict exists $::reported $name]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] new instances named ${prefix}*: $found"
  }
  dict set ::reported [lindex $found 0] 1
  return [lindex $found 0]
}

set resized 0
set buffers 0
set repairs [open ${prefix}_repairs.txt w]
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
    puts $repairs "$net_name buffered by [new_instance $name] beside [llength $loads] loads at $location"
  } else {
    set location [db_location [expr {$driver eq "NULL" ? [lrange [$net getBTerms] 0 0] : [list $driver]}]]
    insert_buffer -buffer_cell $eco_buffer -net $net_name -location $location -buffer_name $name -net_name $name
    puts $repairs "$net_name buffered by [new_instance $name] beside its driver at $location"
  }
}
close $repairs
puts [exec cat ${prefix}_repairs.txt]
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
# Only the nets of new, resized or moved cells lose their wires. Stripping
# the nets of every cell within 2 um as well handed the router the
# partition's port nets in the densest pin field of the top, where its route
# did not converge. Every stripped net is listed with its reason.
set stripped [dict create]
close [open ${prefix}_stripped.txt w]

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  set cell_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend cell_nets $net
    }
  }
  strip_nets $cell_nets "cell $name"
}
utl::report "eco: $changed_cells cells new, resized or moved, [dict size $stripped] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# FILL
# The route sees the rows filled, as the level's own route did, so that its
# pin access, which groups each run of abutting cells, works on the same
# rows: pawnee_npe route 5's own route scanned 85,935 instances, an ECO route
# on it without fill 14,679, and with fill 85,940.
filler_placement $tech(fill)
check_placement -verbose
global_connect
