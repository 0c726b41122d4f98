# The detailed router's own DRC check on a routed database, counted by rule
# and layer, for comparison with the sign-off command's DRC of the GDS.
# Usage: INPUT=DB OUT=REPORT THREADS=N openroad -no_init -exit scripts/router_drc.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
drt::check_drc -output_file $::env(OUT)

set file [open $::env(OUT)]
set text [read $file]
close $file
set counts {}
set total 0
set parsed 0
foreach entry [lrange [split [string map [list "violation type: " \x01] $text] \x01] 1 end] {
  incr total
  if {[regexp {^([^\n]+)\n.*on Layer (\S+)} $entry match rule layer]} {
    dict incr counts "$rule $layer"
    incr parsed
  }
}
if {$parsed != $total} {
  error "router_drc: $total violations, $parsed parsed"
}
puts "router_drc $::env(INPUT): $total violations"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "  %-28s %5d" $key $count]
}
