# Run as: openroad -exit -no_splash scripts/clock_tree.tcl, from the project's root, with TECH_SETUP
# Optional: LEVELS, PARTITION_OUT and TOP_OUT (sign-off output folders),
# SDC_DIR (default constraints), TREE_DIR (work folder).

set outs [dict create npe_partition build/signoff/npe_partition pawnee_npe build/signoff/pawnee_npe]
foreach {name level} {PARTITION_OUT npe_partition TOP_OUT pawnee_npe} {
  if {[info exists ::env($name)]} {
    dict set outs $level $::env($name)
  }
}
set levels [dict keys $outs]
if {[info exists ::env(LEVELS)]} {
  set levels $::env(LEVELS)
}
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)]} {
  set sdc_dir $::env(SDC_DIR)
}
set work build/checks/clock_tree
if {[info exists ::env(TREE_DIR)]} {
  set work $::env(TREE_DIR)
}
set corners {slow typical fast}
# Sign-off names its extractions by corner.
set spef_names {slow SS typical TT fast FF}
set modes {func shift}
set session_seconds 1800

# DRIVER
# One session for each level, corner and mode.
if {![info exists ::env(TREE_LEVEL)]} {
  set needed {}
  set missing {}
  foreach level $levels {
    set out [dict get $outs $level]
    lappend needed $out/layout/final.odb
    foreach corner $corners {
      lappend needed $out/parasitics/[dict get $spef_names $corner].spef
    }
    foreach mode $modes {
      lappend needed $sdc_dir/${level}_$mode.sdc
    }
  }
  foreach path $needed {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
  if {[llength $missing]} {
    puts "clock_tree: FAIL, missing [join $missing {, }]"
    exit 1
  }

  file mkdir $work
  set failed 0
  set summary {}
  foreach level $levels {
    foreach corner $corners {
      foreach mode $modes {
        set log $work/${level}_${mode}_$corner.log
        set ::env(TREE_LEVEL) $level
        set ::env(TREE_OUT) [dict get $outs $level]
        set ::env(TREE_CORNER) $corner
        set ::env(TREE_MODE) $mode
        set status [catch {exec timeout $session_seconds openroad -threads 4 -no_splash -exit [info script] >& $log} error]
        set lines {}
        set result ""
        if {[file exists $log]} {
          set handle [open $log]
          foreach line [split [read $handle] \n] {
            if {[string match "  *" $line] && $result eq "" && [llength $lines] < 20 && [regexp {latency|slew} $line]} {
              lappend lines $line
            }
            if {[string match "tree *" $line]} {
              set result $line
            }
          }
          close $handle
        }
        if {$status || ![string match "tree * PASS*" $result]} {
          incr failed
          if {$result eq ""} {
            set result "tree $level $mode $corner: FAIL, the session ended without a result ([lindex [split $error \n] 0]); see $log"
          }
        }
        lappend summary $result {*}$lines
      }
    }
  }
  foreach line $summary {
    puts $line
  }
  if {$failed} {
    puts "clock_tree: FAIL, $failed sessions failed"
    exit 1
  }
  puts "clock_tree: PASS, every session"
  exit 0
}

# SESSION
set level $::env(TREE_LEVEL)
set out $::env(TREE_OUT)
set corner $::env(TREE_CORNER)
set mode $::env(TREE_MODE)
set tag "tree $level $mode $corner"
suppress_message STA 1212
source $::env(TECH_SETUP)
source scripts/liberty.tcl
read_corner_liberty $corner $work
if {$level eq "pawnee_npe"} {
  read_liberty build/abstract/npe_partition_$corner.lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/[dict get $spef_names $corner].spef

# CONSTRAINTS
# Each set_max_transition -clock_path is recorded as the SDC is read.
set clock_limits {}
rename ::set_max_transition ::checks_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set clocks {}
    foreach arg $args {
      if {[string match -* $arg]} {
        continue
      }
      if {$value eq "" && [string is double -strict $arg]} {
        set value $arg
        continue
      }
      foreach object $arg {
        lappend clocks [get_name $object]
      }
    }
    lappend ::clock_limits [list $value $clocks]
  }
  uplevel 1 [list ::checks_set_max_transition {*}$args]
}
set clock_tree_built 1
read_sdc $sdc_dir/${level}_$mode.sdc
set_propagated_clock [all_clocks]

proc limit_of {clock} {
  set limit ""
  foreach entry $::clock_limits {
    lassign $entry value clocks
    if {$clock in $clocks && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  return $limit
}

# TREE
# Walked from each clock's source: every load pin of a clock net is a tree
# pin, and a cell whose outputs carry no clock is a sink.
proc net_of {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return [get_nets -quiet [get_full_name $pin]]
  }
  return [get_nets -quiet -of_objects $pin]
}

set problems {}
set slew_limits 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit [limit_of $name]
  if {$limit ne ""} {
    incr slew_limits
  }
  set queue [get_property $clock sources]
  set seen [dict create]
  set tree_pins 0
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set latencies {}
  set unclocked 0
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set pins [list $driver]
    set net [net_of $driver]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {[dict exists $seen $pin_name]} {
        continue
      }
      dict set seen $pin_name 1
      incr tree_pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin_name
      }
      if {$limit ne "" && $slew > $limit} {
        incr over
        if {$over <= 5} {
          puts [format "  over: %s slew %.1f ps, limit %s ps" $pin_name $slew $limit]
        }
      }
      if {$pin eq $driver} {
        continue
      }
      set clocked {}
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[get_property $output clocks] ne ""} {
          lappend clocked $output
        }
      }
      if {[llength $clocked]} {
        lappend queue {*}$clocked
      } else {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
          lappend latencies $arrival
        } else {
          incr unclocked
        }
      }
    }
  }

  if {$unclocked} {
    lappend problems "$unclocked sinks of $name have no clock arrival"
  }
  if {![llength $latencies]} {
    lappend problems "$name reaches no sink"
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "  %s: latency %.1f to %.1f ps (mean %.1f), skew %.1f ps, %d sinks" \
    $name $low $high $mean [expr {$high - $low}] [llength $latencies]]
  if {$limit eq ""} {
    puts [format "  %s: slew worst %.1f ps at %s over %d tree pins, no clock-path limit in the SDC" \
      $name $worst_slew $worst_pin $tree_pins]
  } else {
    puts [format "  %s: slew worst %.1f ps at %s over %d tree pins, limit %s ps, %d over" \
      $name $worst_slew $worst_pin $tree_pins $limit $over]
    if {$over} {
      lappend problems "$over pins of $name over $limit ps"
    }
  }
}

report_clock_skew

set note [expr {$slew_limits ? "" : ", no set_max_transition -clock_path in the SDC"}]
if {[llength $problems]} {
  puts "$tag: FAIL, [join $problems {; }]$note"
  exit 1
}
puts "$tag: PASS$note"
