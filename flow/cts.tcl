source flow/load.tcl
source flow/endpoints.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, above every layer from M3
# up. The tree is routed on M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6
set block [ord::get_db_block]

# SRAM CLOCK GATES
# The tree builder puts clock gates on a macro tree of its own and pads it
# with delay buffers to meet the registers, which clocked the SRAMs 300 ps
# after their registers. Each SRAM's gate comes off the tree while it is
# built and is then hung on the nearest leaf of the register tree. The gate
# moves next to its macro's clock pin and is upsized, because the pin loads
# it with 25 fF.
set stronger_gate [lsearch -inline $tech(clock_gates) ICGx4_*]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [get_full_name $pin] is not driven by a clock gate"
    }
    set box [$iterm getBBox]
    $gate setLocation [$box xCenter] [$box yCenter]
    $gate swapMaster [[ord::get_db] findMaster $stronger_gate]
    [$gate findITerm CLK] disconnect
    lappend sram_gates $gate
  }
}
utl::report "cts: [llength $sram_gates] SRAM clock gates taken off the tree"

# CLOCK TREE
# The register gates are sinks of the one tree. With insertion delay on, the
# tree builder put them on a macro tree of their own, which parted from the
# registers' tree at the clock port, so a path between a gated and a free
# register had no common clock path.
# A gate of up to 40 registers drives them itself, upsized, because the tree
# builder put two levels of buffers behind as few as 8 registers (65 ps at SS).
set clock_port_net [[$block findBTerm [get_full_name [get_property [get_clocks clk_core] sources]]] getNet]
set tree_nets [list [$clock_port_net getName]]
set unbuffered 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $sram_gates} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {[$gated_net getITermCount] - 1 > 40} {
    lappend tree_nets [$gated_net getName]
  } else {
    $inst swapMaster [[ord::get_db] findMaster $stronger_gate]
    incr unbuffered
  }
}
utl::report "cts: $unbuffered register gates drive their registers unbuffered"

set buffers [lsearch -all -inline $tech(clock_buffers) BUF*]
set root [lsearch -inline $tech(clock_buffers) $::env(CTS_ROOT_BUFFER)_*]
clock_tree_synthesis -buf_list $buffers -root_buf $root -clk_nets $tree_nets \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay

# Nets of the tree that clock registers directly, found from the clock port
# through buffers and not through gates.
proc register_leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaf_nets $output]
      }
    } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

# REGISTER GATES UP THE TREE
# On a leaf, a gate's registers come a gate and its own tree after the free
# registers (30 ps unbuffered, up to 125 ps behind a tree, at SS). Each gate
# is hung on the net up its own branch whose arrival, plus a tap buffer and
# that delay, comes nearest the free registers' mean arrival at SS. The trunk
# down to that net is then common to both.
proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc slow_arrival {iterm} {
  set arrivals [::clock_arrival::at_vertex [lindex [[iterm_pin $iterm] vertices] 0] rise 1]
  return [expr {1e12 * [dict get $arrivals clk_core slow]}]
}
proc clocked_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[clocked_pins [[$inst getFirstOutput] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc free_mean_arrival {net} {
  mean [lmap iterm [clocked_pins $net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    slow_arrival $iterm
  }]
}
proc gated_arrival {gate} {
  mean [lmap iterm [clocked_pins [[$gate findITerm GCLK] getNet]] {slow_arrival $iterm}]
}
# Gates that reach a net through the same branch buffer share one tap
# buffer beside it. Hung on the net one by one, 40 gates gave one branch net
# 42 loads, and its registers came 70 ps after the others.
set tap_master [[ord::get_db] findMaster [lsearch -inline $tech(clock_buffers) BUFx24_*]]
set tap_count 0
proc place_gates {} {
  global block gate_home gate_level tap_master tap_count
  dict for {gate level} $gate_level {
    [$gate findITerm CLK] disconnect
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_gate_* [$inst getName]]} {
      set net [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set taps {}
  dict for {gate level} $gate_level {
    lassign [dict get $gate_home $gate] net anchors
    if {$level > 0} {
      set anchor [lindex $anchors [expr {$level - 1}]]
      if {![dict exists $taps $anchor]} {
        set tap [odb::dbInst_create $block $tap_master clkbuf_gate_$tap_count]
        $tap setLocation {*}[[$anchor getInst] getLocation]
        $tap setPlacementStatus PLACED
        $tap setSourceType TIMING
        set net [odb::dbNet_create $block clknet_gate_$tap_count]
        $net setSigType CLOCK
        [$tap findITerm A] connect [$anchor getNet]
        [$tap findITerm Y] connect $net
        dict set taps $anchor $net
        incr tap_count
      }
      set net [dict get $taps $anchor]
    }
    [$gate findITerm CLK] connect $net
  }
  return [dict size $taps]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set clock_net [[$block findBTerm [get_full_name [get_property [get_clocks clk_core] sources]]] getNet]
set free_arrival [free_mean_arrival $clock_net]
utl::report [format "cts: free registers' mean arrival %.1f ps at SS" $free_arrival]

set register_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    lappend register_gates $inst
  }
}
# A tap with its gates takes about 30 ps at SS.
set tap_delay 30.0
set gate_home {}
set gate_level {}
set level_arrivals {}
foreach gate $register_gates {
  set clock_pin [$gate findITerm CLK]
  set anchors {}
  set arrivals [list [slow_arrival $clock_pin]]
  set iterm $clock_pin
  while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
    set iterm [[$driver getInst] findITerm A]
    lappend anchors $iterm
    lappend arrivals [expr {[slow_arrival $iterm] + $tap_delay}]
  }
  dict set gate_home $gate [list [$clock_pin getNet] $anchors]
  dict set level_arrivals $gate $arrivals
  set late [expr {[gated_arrival $gate] - $free_arrival}]
  set best 0
  for {set level 1} {$level < [llength $arrivals]} {incr level} {
    set shift [expr {[lindex $arrivals $level] - [lindex $arrivals 0]}]
    if {abs($late + $shift) < abs($late + [lindex $arrivals $best] - [lindex $arrivals 0])} {
      set best $level
    }
  }
  dict set gate_level $gate $best
}
set taps [place_gates]

# The taps and the gates' wires change the arrivals, so each gate moves a
# level up or down while that brings its registers nearer the mean.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set free_arrival [free_mean_arrival $clock_net]
  set moves {}
  foreach gate $register_gates {
    set level [dict get $gate_level $gate]
    set arrivals [dict get $level_arrivals $gate]
    set late [expr {[gated_arrival $gate] - $free_arrival}]
    set best $level
    foreach other [list [expr {$level - 1}] [expr {$level + 1}]] {
      if {$other < 0 || $other >= [llength $arrivals]} {
        continue
      }
      set shift [expr {[lindex $arrivals $other] - [lindex $arrivals $level]}]
      if {abs($late + $shift) < abs($late + [lindex $arrivals $best] - [lindex $arrivals $level])} {
        set best $other
      }
    }
    if {$best != $level} {
      lappend moves [list $gate $best]
    }
  }
  foreach move $moves {
    dict set gate_level {*}$move
  }
  set taps [place_gates]
  utl::report "cts: pass $pass moved [llength $moves] gates, $taps taps, free registers' mean arrival [format %.1f $free_arrival] ps"
  if {![llength $moves]} {
    break
  }
}

# A leaf buffer that drove only gates is left without loads.
set removed 0
set idle 1
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [$output getITermCount] == 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set idle 1
    }
  }
}
utl::report "cts: $removed clock buffers without loads removed"

estimate_parasitics -placement
sta::worst_slack_cmd max
set free_arrival [free_mean_arrival $clock_net]
foreach gate $register_gates {
  utl::report [format "cts: gate %s level %d, clock %.1f ps, registers %+.1f ps from the free mean" [$gate getName] \
    [dict get $gate_level $gate] [slow_arrival [$gate findITerm CLK]] [expr {[gated_arrival $gate] - $free_arrival}]]
}
utl::report [format "cts: free registers' mean arrival %.1f ps at SS" $free_arrival]

set leaves {}
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  foreach leaf [register_leaf_nets [[$block findBTerm $source] getNet]] {
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL"} {
      lappend leaves [list $leaf [$driver getBBox]]
    }
  }
}
foreach gate $sram_gates {
  set box [[$gate findITerm CLK] getBBox]
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net driver
    set distance [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  [$gate findITerm CLK] connect [lindex $nearest 1]
  utl::report "cts: [$gate getName] on [[lindex $nearest 1] getName], [format %.1f [ord::dbu_to_microns [lindex $nearest 0]]] um away"
}

# CONSTRAINTS AGAIN
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
append sdc_messages [sta::redirect_string_end]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_before_repair.txt
report_worst_slack -max
report_worst_slack -min
write_endpoint_slack $reports/cts_endpoints_tree.txt

# SETUP, THEN HOLD
# Delay cells are freed only while hold is repaired, and hold repair keeps the
# setup margin, so that no delay cell lands on the shared part of a path that
# setup needs. Legalizing the hold buffers cost up to 10 ps of hold, so hold is
# repaired once more on the legal placement.
set margins [list -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)]
repair_design -verbose
repair_timing -setup {*}$margins -repair_tns 100 -verbose
unset_dont_use $tech(hold_cells)
repair_timing -hold {*}$margins -verbose
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
repair_timing -hold {*}$margins -verbose
detailed_placement
set_dont_use $tech(hold_cells)
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew > $reports/cts_skew.txt
report_clock_min_period >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
write_endpoint_slack $reports/cts_endpoints.txt
sta::redirect_file_begin $reports/cts_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

# CHECKS
set stage cts
source flow/checks.tcl

write_stage $::env(OUTPUT)
