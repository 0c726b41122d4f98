set ::clock_tree_built 1
source flow/load.tcl
source flow/endpoints.tcl

# ESTIMATE AT GLOBAL ROUTE
set estimate {}
set file [open $::env(ESTIMATE)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set estimate {*}$line
  }
}
close $file

# EXTRACTED
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
set spef $level_dir/correlate.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef

# The worst setup endpoints by extracted slack, each against its estimate,
# in the functional mode that sign-off times at 1 GHz (scan_en low), at the
# slow corner of the global-route stage's corners.
# Endpoints are grouped by what they end on, for the split by group.
proc endpoint_group {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} {
    return macro_input
  } elseif {[string match ICG* $master]} {
    return clock_gate_enable
  } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
    return flop_$port
  }
  return other_$port
}

func_mode_begin
set count $::env(ENDPOINTS)
set worst {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set slack [sta::endpoint_slack $pin clk_core max]
  if {[dict exists $estimate $name] && $slack < 1e6} {
    lappend worst [list $slack [dict get $estimate $name] $name [endpoint_group $pin]]
  }
}
set worst [lrange [lsort -real -index 0 $worst] 0 [expr {$count - 1}]]
if {[llength $worst] < $count} {
  error "correlate: only [llength $worst] endpoints are timed in both"
}

set bound $::env(BOUND_PS)
set within 0
set differences {}
set groups {}
set table [open $reports/correlation_endpoints.txt.tmp w]
puts $table "# endpoint extracted_ps global_route_ps difference_ps (functional mode, corners $::env(CORNERS))"
foreach entry $worst {
  lassign $entry extracted estimated name group
  set difference [expr {$estimated - $extracted}]
  lappend differences $difference
  dict lappend groups $group $difference
  if {abs($difference) <= $bound} {
    incr within
  }
  puts $table [format "%s %.1f %.1f %+.1f" $name $extracted $estimated $difference]
}
close $table

# SUMMARY
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}
set magnitudes [lmap value $differences {expr {abs($value)}}]
set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
set summary [open $reports/correlation.txt w]
puts $summary "mode func (scan_en low), corners $::env(CORNERS), worst setup endpoints of clk_core by extracted slack"
puts $summary [format "endpoints %d" $count]
puts $summary [format "within_%d_ps %d" $bound $within]
puts $summary [format "within_pct %.1f" [expr {100.0 * $within / $count}]]
puts $summary [format "mean_difference_ps %+.1f" $mean]
puts $summary [format "median_difference_ps %+.1f" [percentile $differences 0.5]]
puts $summary [format "p90_abs_difference_ps %.1f" [percentile $magnitudes 0.9]]
puts $summary [format "max_abs_difference_ps %.1f" [percentile $magnitudes 1.0]]
puts $summary [format "worst_extracted_ps %.1f" [lindex $worst 0 0]]
puts $summary [format "worst_global_route_ps %.1f" [tcl::mathfunc::min {*}[lmap entry $worst {lindex $entry 1}]]]
puts $summary "# group endpoints within_${bound}_ps mean_ps p90_abs_ps"
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set inside [llength [lsearch -all -inline -not [lmap value $values {expr {abs($value) <= $bound}}] 0]]
  puts $summary [format "group %s %d %d %+.1f %.1f" $group [llength $values] $inside \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [percentile [lmap value $values {expr {abs($value)}}] 0.9]]
}
close $summary
file rename -force $reports/correlation_endpoints.txt.tmp $reports/correlation_endpoints.txt
puts [exec cat $reports/correlation.txt]

# EXTRACTED HOLD
# Every endpoint's extracted hold slack, for the hold rows of the stage
# margins.
write_endpoint_slack $reports/correlation_hold_endpoints.txt min
