source $::env(TECH_SETUP)
set top $::env(TOP)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

suppress_message STA 1212

# LIBRARIES
# Standard cells first: the first Liberty sets the session's units (ps, fF).
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $tech(libs,$corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[string match *.v $::env(INPUT)]} {
  foreach lef $tech(lefs) {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $top
} else {
  read_db $::env(INPUT)
}

# Routing layers need the tracks, which the floorplan stage makes.
source flow/layers.tcl
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set layers [join [dict get $routing_layers $top] -]
  set_routing_layers -signal $layers -clock $layers
}

# The messages of read_sdc are kept, so that a later stage can refuse a
# constraint that matched nothing.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $::env(FLOW_SDC)} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
source $tech(rc)
set_dont_use $tech(dont_use)

proc write_stage {path} {
  write_db $path.tmp
  file rename -force $path.tmp $path
}

# Pins over their slew, capacitance or fanout limit, taken from the full list
# of each check: its -violators form leaves out partition outputs that the
# full list marks VIOLATED.
proc report_drive_violations {path} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 100000000 -no_line_splits
  set text [sta::redirect_string_end]
  set file [open $path w]
  set count 0
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      puts $file $line
      incr count
    }
  }
  puts $file "pins over: $count"
  close $file
}
