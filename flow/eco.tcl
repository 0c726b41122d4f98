set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set prefix $reports/eco_round$round

# The round's summary and the stripped nets' list are written by the repair
# and by a resumed route alike.
proc write_summary {figures} {
  set summary [open ${::prefix}_summary.txt w]
  puts $summary "round $::round"
  foreach {name value} $figures {
    puts $summary "$name $value"
  }
  close $summary
}

# Every stripped net is listed with its reason.
proc strip_nets {nets reason} {
  set report [open ${::prefix}_stripped.txt a]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::stripped [$net getName] $reason
    puts $report [format "%-60s %s" [$net getName] $reason]
  }
  close $report
}

# The top routes globally with M8 at no capacity, as its global-route stage
# does.
proc global_route_settings {} {
  if {$::top eq "pawnee_npe"} {
    set_routing_layers -signal M2-M8
    set_global_routing_layer_adjustment M8 1.0
  }
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# REPAIR OR RESUMED ROUTE
# A route after a DRT-1231 stop runs in a session of its own (see ROUTE), which
# starts here with the figures of the session that stopped.
if {[info exists ::env(ECO_RESUME)]} {
  set repair_figures $::env(ECO_FIGURES)
  set released_rules $::env(ECO_RULES_RELEASED)
  set retries $::env(ECO_RETRIES)
  set stripped [dict create]
  set listed [open ${prefix}_stripped.txt]
  foreach line [split [read $listed] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> name reason]} {
      dict set stripped $name $reason
    }
  }
  close $listed

  # The pin is named as the router printed it. The top's names keep their
  # escaped brackets in the database, so the name is looked up as printed
  # first.
  if {![regexp {^(.+)/([^/]+)$} $::env(ECO_STRIP_PIN) -> inst_name pin_name]} {
    error "eco: unparsed pin $::env(ECO_STRIP_PIN)"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: DRT-1231 names $inst_name/$pin_name, which has no net in the database"
  }
  global_route_settings
  global_route -start_incremental
  strip_nets [list [$iterm getNet]] "DRT-1231 $inst_name/$pin_name, retry $retries"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  utl::report "eco: route resumed after retry $retries, [dict size $stripped] nets stripped"
} else {
  source flow/eco_repair.tcl
  set repair_figures [list pins_over [dict size $over] nets_mended [dict size $nets] changed_cells $changed_cells]
  set released_rules 0
  set retries 0
}

# KEPT CLOCK WIRES
# The tree's nets carry a non-default rule of double spacing, and the level's
# route drew their pin stubs tapered to the default rule. The router reads a
# kept wire back without its taper and then finds the stubs too close to the
# rails (177 metal-spacing markers on npe_partition route 7 with nothing
# stripped, none with the rule taken off); its repair passes cannot clear
# them, and they kept an ECO route from converging. A kept wire therefore
# loses the rule before each route. Its geometry, which passes the
# technology's own spacing, stays as it is, and a stripped net keeps the rule
# for its new wire. The rules taken off are listed, also across a resumed
# session, and put back once the route has ended.
proc release_kept_rules {} {
  set count 0
  set listing [open ${::prefix}_rules.txt a]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      puts $listing "[$net getName] [$rule getName]"
      $net setNonDefaultRule NULL
      incr count
    }
  }
  close $listing
  return $count
}

proc restore_kept_rules {} {
  set block [ord::get_db_block]
  set count 0
  if {![file exists ${::prefix}_rules.txt]} {
    return 0
  }
  set listing [open ${::prefix}_rules.txt]
  foreach line [split [read $listing] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> name rule_name]} {
      continue
    }
    set net [$block findNet $name]
    set rule [$block findNonDefaultRule $rule_name]
    if {$net eq "NULL" || $rule eq "NULL"} {
      error "eco: cannot put the rule $rule_name back on $name"
    }
    $net setNonDefaultRule $rule
    incr count
  }
  close $listing
  return $count
}

# ROUTE
# Two kinds of stop lead to another route, up to ECO_ROUTE_RETRIES in all,
# each time after the nets concerned have lost their wires. The router can
# stop on a pin with no access point (DRT-1231) on a net that was not
# touched, and then that pin's net is routed again. It can end with
# violations that its repair passes do not clear, and then the nets named in
# its report are routed again in the same session, which keeps the wires
# that the router wrote back. A DRT-1231 stop leaves the session's database
# with no wire at all, since the router takes the wires out of it when it
# starts and writes them back only at its end; a route after such a stop
# laid the whole top again (6,091 violations after its first pass, as many
# as a route from the global route). So the database is written as the
# router gets it before each route, and after a DRT-1231 stop a new session
# reads that file, strips the pin's net and routes; this session ends with
# that session's status.
proc route_markers {path} {
  if {![file exists $path]} {
    error "eco: the detailed router wrote no report ($path)"
  }
  set block [ord::get_db_block]
  set report [open $path]
  set text [read $report]
  close $report
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: the router's report names $name, which the database does not hold"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list [regexp -all -line {^violation type:} $text] [dict values $nets]]
}

set layers [join [dict get $routing_layers $top] -]
set drc_report ${prefix}_drc.rpt
set resume_db $level_dir/eco_round${round}_resume.odb
while 1 {
  set_routing_layers -signal $layers -clock $layers
  set released [release_kept_rules]
  incr released_rules $released
  utl::report "eco: non-default rule taken off $released kept nets"
  write_stage $resume_db
  file delete $drc_report
  utl::teeStringBegin
  set route_failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  } route_error]
  set route_log [utl::teeStringEnd]

  if {$route_failed} {
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
      error "eco: detailed route failed: $route_error"
    }
  } else {
    lassign [route_markers $drc_report] violations marker_nets
    if {!$violations} {
      break
    }
  }
  if {$retries >= $::env(ECO_ROUTE_RETRIES)} {
    break
  }
  incr retries

  if {$route_failed} {
    set openroad [auto_execok openroad]
    if {$openroad eq ""} {
      error "eco: no openroad on PATH for the resumed route"
    }
    utl::report "eco: DRT-1231 $inst_name/$pin_name, retry $retries in a new session"
    array set ::env [list ECO_RESUME 1 INPUT $resume_db ECO_FIGURES $repair_figures \
      ECO_RULES_RELEASED $released_rules ECO_RETRIES $retries ECO_STRIP_PIN $inst_name/$pin_name]
    set status [catch {exec {*}$openroad -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr}]
    exit $status
  }
  if {![llength $marker_nets]} {
    break
  }
  utl::report "eco: router violation, retry $retries, [llength $marker_nets] nets routed again"
  global_route_settings
  global_route -start_incremental
  strip_nets $marker_nets "router violation, retry $retries"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}

# RESULT
# The next round judges the routed database on a new extraction.
set figures [concat $repair_figures \
  [list stripped_nets [dict size $stripped] rules_released $released_rules route_retries $retries]]
if {$route_failed} {
  write_summary [concat $figures router_violations stopped]
  puts "CHECK FAILED eco: detailed route stopped on DRT-1231 at $inst_name/$pin_name after $retries retries"
  exit 1
}
write_summary [concat $figures router_violations $violations]
puts [exec cat ${prefix}_summary.txt]
if {$violations} {
  write_stage $level_dir/eco_failed.odb
  puts "CHECK FAILED eco: route ended with $violations router violations after $retries retries"
  exit 1
}
utl::report "eco: non-default rule put back on [restore_kept_rules] kept nets"
global_connect
write_stage $::env(ROUND_OUTPUT)
