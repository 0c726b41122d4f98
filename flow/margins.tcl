# Stage margins against the slack that each checkpoint lost to the next, over
# the worst endpoints of the later one, from the endpoint files that the
# stages write (functional mode, scan_en low). Each margin must be met at its
# checkpoint (the checkpoint's worst slack is at least the margin) and must
# cover the loss that follows it (the 90th percentile of the loss is at most
# the margin). Run with tclsh from the project's root:
#   tclsh flow/margins.tcl REPORTS COUNT PLACE_MARGIN CTS_MARGIN GRT_MARGIN
if {[llength $argv] != 5} {
  puts "margins: FAIL, usage: tclsh flow/margins.tcl REPORTS COUNT PLACE_MARGIN CTS_MARGIN GRT_MARGIN"
  exit 1
}
lassign $argv reports count place_margin cts_margin grt_margin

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
# estimate on the same netlist, before that stage repairs anything.
set rows {}
foreach {step margin checkpoint later} [list \
    placement $place_margin place_endpoints.txt cts_endpoints_tree.txt \
    clock_tree $cts_margin cts_endpoints.txt grt_endpoints_routed.txt] {
  set before [read_slack $reports/$checkpoint]
  set after [read_slack $reports/$later]
  set pairs {}
  dict for {pin slack} $after {
    if {[dict exists $before $pin]} {
      lappend pairs [list $slack [expr {[dict get $before $pin] - $slack}]]
    }
  }
  set losses [lmap entry [lrange [lsort -real -index 0 $pairs] 0 [expr {$count - 1}]] {lindex $entry 1}]
  lappend rows [list $step $margin [worst $before] $losses]
}

# Global route against extraction, from the correlation run.
set losses {}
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
  lappend losses [lindex $line 3]
}
close $file
lappend rows [list global_route $grt_margin [worst [read_slack $reports/grt_endpoints.txt]] $losses]

set output [open $reports/margins.txt w]
puts $output [format "%-12s %8s %8s %9s %8s %8s %8s %8s  %s" step margin wns_ps endpoints mean_ps median_ps p90_ps max_ps verdict]
set failed {}
foreach row $rows {
  lassign $row step margin wns losses
  if {[llength $losses] == 0} {
    puts "margins: FAIL, $step has no endpoint in both files"
    exit 1
  }
  set p90 [percentile $losses 0.9]
  set verdict met
  if {$wns < $margin} {
    set verdict "not met at the checkpoint"
    lappend failed "$step WNS [format %.1f $wns] ps under its margin of $margin ps"
  } elseif {$p90 > $margin} {
    set verdict "loss over the margin"
    lappend failed "$step p90 loss [format %.1f $p90] ps over its margin of $margin ps"
  }
  puts $output [format "%-12s %8s %+8.1f %9d %+8.1f %+8.1f %+8.1f %+8.1f  %s" $step $margin $wns [llength $losses] \
    [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}] [percentile $losses 0.5] $p90 \
    [percentile $losses 1.0] $verdict]
}
close $output
puts [exec cat $reports/margins.txt]
if {[llength $failed]} {
  puts "margins: FAIL, [join $failed {; }]"
  exit 1
}
puts "margins: PASS, each margin met at its checkpoint and above the 90th percentile of the loss after it"
