# Runs the detailed router on a routed database, as the ECO stage does, to
# show which wires it keeps. Optionally strips every STRIP_EVERY-th signal
# net without a non-default rule, and takes the tree's rule off the nets that
# keep their wires (RELEASE_RULES=1). Writes the DEF before the stripping and
# after the route, for scripts/def_net_diff.py. Environment as for a flow
# stage, plus STRIP_EVERY (0 for none), RELEASE_RULES and ITERATIONS.
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
write_def $level_dir/before.def

set stripped {}
if {$::env(STRIP_EVERY) > 0} {
  set index 0
  foreach net [$block getNets] {
    incr index
    if {$index % $::env(STRIP_EVERY) || [$net getSigType] in {POWER GROUND CLOCK}
        || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend stripped [$net getName]
  }
}
# The names hold brackets and braces, which the logger would read as format
# fields, so they are printed plainly.
puts "route_keep: [llength $stripped] nets stripped: [join $stripped { }]"

set released 0
if {$::env(RELEASE_RULES)} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
}
utl::report "route_keep: non-default rule taken off $released nets"

set start [clock seconds]
detailed_route -output_drc $level_dir/route_keep_drc.rpt -droute_end_iter $::env(ITERATIONS) -verbose 1
utl::report "route_keep: route took [expr {[clock seconds] - $start}] s"
write_def $level_dir/after.def
