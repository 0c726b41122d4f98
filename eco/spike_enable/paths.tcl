# The worst paths through the spike enable's link and write logic at one
# corner, on sign-off's extraction: each bus's link paths through its
# partition's spk_valid and spk_ready pins, and the write paths into the
# enable bits, or on the base into the engine number, which the same decode
# loads.
set ::clock_tree_built 1
source flow/load.tcl
set corner $::env(CORNERS)
read_spef -corner $corner $::env(SPEF)
set_propagated_clock [all_clocks]

set file [open $::env(OUTPUT) w]
puts $file [format "%-34s %-6s %9s %9s" path check slack_ps endpoint]
proc row {name check paths} {
  global file
  if {![llength $paths]} {
    puts $file [format "%-34s %-6s %9s" $name $check none]
    return
  }
  set path [lindex $paths 0]
  puts $file [format "%-34s %-6s %9.1f %s" $name $check [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path pin]]]
}

foreach bus {0 1 2 3 4 5 6 7} {
  set part "gen_partition\\\[$bus\\\].u_partition"
  foreach {check delay} {setup max hold min} {
    row "bus $bus valid link" $check [find_timing_paths -through [get_pins $part/spk_valid] -path_delay $delay]
    row "bus $bus ready link" $check [find_timing_paths -to [get_pins $part/spk_ready] -path_delay $delay]
  }
}

# BITS names the enable flops of the patched top, and is empty on the base.
if {[llength $::env(BITS)]} {
  foreach name $::env(BITS) {
    foreach {check delay} {setup max hold min} {
      row "write $name" $check [find_timing_paths -to [get_pins $name/D] -path_delay $delay]
      row "from $name" $check [find_timing_paths -from [get_pins $name/CLK] -path_delay $delay]
    }
  }
} else {
  foreach {check delay} {setup max hold min} {
    row "write engine number" $check \
      [find_timing_paths -to [get_pins u_decoder.engine_pending*_reg/D] -path_delay $delay]
  }
}
close $file
puts [exec cat $::env(OUTPUT)]
