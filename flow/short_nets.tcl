# The global-route estimate of a level with its short nets estimated from
# their Steiner tree, as at placement: the fourth approach to the RC
# correlation, measured on a routed level without changing the flow.
# It reads the global-route checkpoint and its saved guides, estimates every
# net from them as the stage does, and then estimates each signal net whose
# pins span under SPAN_UM (half perimeter of the pin boxes) again from its
# Steiner tree. It writes both endpoint tables into OUT_DIR, so that the
# first can be held to the stage's own table.
# The est commands are OpenROAD's internal ones; a release without them stops
# this script.
set ::clock_tree_built 1
source flow/load.tcl
source flow/endpoints.tcl
set_routing_layers -clock M4-M6
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# GLOBAL ROUTE, FROM THE SAVED GUIDES
estimate_parasitics -global_routing
report_worst_slack -max
write_endpoint_slack $out_dir/grt_guides_endpoints.txt

# SHORT NETS
proc estimate_short_nets {span_um} {
  if {$span_um <= 0} {
    error "estimate_short_nets: span of $span_um um"
  }
  set block [ord::get_db_block]
  set span_limit [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set count 0
  est::set_parasitics_src placement
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getTermCount] < 2} {
      continue
    }
    set box [$db_net getTermBBox]
    if {[$box dx] + [$box dy] >= $span_limit} {
      continue
    }
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] != 1} {
      error "estimate_short_nets: no timing net for [$db_net getName]"
    }
    est::estimate_parasitic_net $net
    incr count
  }
  est::set_parasitics_src global_routing
  if {$count == 0} {
    error "estimate_short_nets: no signal net spans under $span_um um"
  }
  return $count
}
puts "short nets [estimate_short_nets $::env(SPAN_UM)] under $::env(SPAN_UM) um"
report_worst_slack -max
write_endpoint_slack $out_dir/grt_endpoints.txt
