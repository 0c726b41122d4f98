# Setup or hold slack of every timed endpoint of the core clock, one line
# each, for the margin and correlation tables. The figures are those of the functional
# mode, which sign-off times at 1 GHz: scan_en is held low while they are
# read, so that the enable's flow-only paths count in neither table. The
# flow's own repair still sees scan_en free.
proc func_mode_begin {} {
  set_case_analysis 0 [get_ports scan_en]
}

proc func_mode_end {} {
  unset_case_analysis [get_ports scan_en]
}

proc write_endpoint_slack {path {min_max max}} {
  func_mode_begin
  set file [open $path.tmp w]
  set check [dict get {max setup min hold} $min_max]
  puts $file "# $check slack (ps) of clk_core endpoints in the functional mode (scan_en low)"
  set count 0
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin clk_core $min_max]
    if {$slack < 1e6} {
      puts $file [format "%s %.2f" [get_full_name $pin] $slack]
      incr count
    }
  }
  close $file
  func_mode_end
  if {$count == 0} {
    error "write_endpoint_slack: no timed endpoint of clk_core"
  }
  file rename -force $path.tmp $path
}
