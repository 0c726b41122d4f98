# Stage margins against the slack that each checkpoint lost to the next, over
# the worst endpoints of the later one, from the endpoint files that the
# stages write (functional mode, scan_en low). Each margin must be met at its
# checkpoint (the checkpoint's worst slack is at least the margin) and must
# cover the loss that follows it (the 90th percentile of the loss is at most
# the margin). Setup is judged from placement on and hold from the tree on,
# where hold is first repaired. Run with tclsh from the project's root:
#   tclsh flow/margins.tcl REPORTS COUNT PLACE_MARGIN CTS_MARGIN GRT_MARGIN HOLD_MARGIN
if {[llength $argv] != 6} {
  puts "margins: FAIL, usage: tclsh flow/margins.tcl REPORTS COUNT PLACE_MARGIN CTS_MARGIN GRT_MARGIN HOLD_MARGIN"
  exit 1
}
lassign $argv reports count place_margin cts_margin grt_margin hold_margin

proc read_slack {path} {
  if {![file exists $path]} {
    puts "margins: FAIL, no $path"
    exit 1
  }
  set slack {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      puts "margins: FAIL, unparsed line in $path: $line"
      exit 1
    }
    dict set slack {*}$line
  }
  close $file
  if {[dict size $slack] == 0} {
    puts "margins: FAIL, no endpoint in $path"
    exit 1
  }
  return $slack
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc worst {slack} {
  return [tcl::mathfunc::min {*}[dict values $slack]]
}

# STEPS
# Each step compares the checkpoint's last figures with the next stage's first
# estimate on the same netlist, before that stage repairs anything. Hold after
# global route is compared with the correlation run's extraction.
proc losses {checkpoint later count} {
  set before [read_slack $checkpoint]
  set after [read_slack $later]
  set pairs {}
  dict for {pin slack} $after {
    if {[dict exists $before $pin]} {
      lappend pairs [list $slack [expr {[dict get $before $pin] - $slack}]]
    }
  }
  return [lmap entry [lrange [lsort -real -index 0 $pairs] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

set rows {}
foreach {step check margin checkpoint later} [list \
    placement setup $place_margin place_endpoints.txt cts_endpoints_tree.txt \
    clock_tree setup $cts_margin cts_endpoints.txt grt_endpoints_routed.txt \
    clock_tree hold $hold_margin cts_hold_endpoints.txt grt_hold_endpoints_routed.txt \
    global_route hold $hold_margin grt_hold_endpoints.txt correlation_hold_endpoints.txt] {
  lappend rows [list $step $check $margin [worst [read_slack $reports/$checkpoint]] \
    [losses $reports/$checkpoint $reports/$later $count]]
}

# Global-route setup against extraction, from the correlation run's table.
set setup_losses {}
set path $reports/correlation_endpoints.txt
if {![file exists $path]} {
  puts "margins: FAIL, no $path"
  exit 1
}
set file [open $path]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    puts "margins: FAIL, unparsed line in $path: $line"
    exit 1
  }
  lappend setup_losses [lindex $line 3]
}
close $file
lappend rows [list global_route setup $grt_margin [worst [read_slack $reports/grt_endpoints.txt]] $setup_losses]

set output [open $reports/margins.txt w]
puts $output [format "%-12s %-5s %8s %8s %9s %8s %8s %8s %8s  %s" step check margin wns_ps endpoints mean_ps median_ps p90_ps max_ps verdict]
set failed {}
foreach row [lsort -index 1 -decreasing $rows] {
  lassign $row step check margin wns losses
  if {[llength $losses] == 0} {
    puts "margins: FAIL, $step $check has no endpoint in both files"
    exit 1
  }
  set p90 [percentile $losses 0.9]
  set verdict met
  if {$wns < $margin} {
    set verdict "not met at the checkpoint"
    lappend failed "$step $check WNS [format %.1f $wns] ps under its margin of $margin ps"
  } elseif {$p90 > $margin} {
    set verdict "loss over the margin"
    lappend failed "$step $check p90 loss [format %.1f $p90] ps over its margin of $margin ps"
  }
  puts $output [format "%-12s %-5s %8s %+8.1f %9d %+8.1f %+8.1f %+8.1f %+8.1f  %s" $step $check $margin $wns \
    [llength $losses] [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}] [percentile $losses 0.5] $p90 \
    [percentile $losses 1.0] $verdict]
}
close $output
puts [exec cat $reports/margins.txt]
if {[llength $failed]} {
  puts "margins: FAIL, [join $failed {; }]"
  exit 1
}
puts "margins: PASS, each setup and hold margin met at its checkpoint and above the 90th percentile of the loss after it"
