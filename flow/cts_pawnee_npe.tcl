source flow/load.tcl
source flow/endpoints.tcl

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, about M4 and below. The tree is
# routed on M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]

# PARTITION INSERTION DELAY
# The partition's slow view gives the least and greatest clock tree path to
# its registers. The top balances its registers against the middle of the
# two, since the partition's port budgets count from its mean arrival.
set view [open $abstract_dir/npe_partition_slow.lib]
set liberty [read $view]
close $view
foreach side {min max} {
  if {![regexp "timing_type : ${side}_clock_tree_path;\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)\[^\}\]*\}\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)" \
      $liberty -> rise fall]} {
    error "cts: the partition's slow view has no $side clock tree path"
  }
  set insertion($side) [expr {($rise + $fall) / 2.0}]
}
set insertion(middle) [expr {($insertion(min) + $insertion(max)) / 2.0}]
utl::report [format "cts: partition insertion delay %.1f to %.1f ps, middle %.1f ps" \
  $insertion(min) $insertion(max) $insertion(middle)]

# SINKS OFF THE TREE
# The tree builder put the partitions and the clock gates on one macro tree
# and clocked the registers 700 ps late, and it clocked the tick and done
# registers at the west end 130 ps after the others. Both come off the net
# while the register tree is built, and get branches of their own.
proc partition_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name==npe_partition"] -filter "lib_pin_name==clk_core"
}
proc west_pins {} {
  set registers [concat [get_fanout -from [get_ports tick] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports done] -startpoints_only -only_cells]]
  get_pins -of_objects $registers -filter "is_clock==1"
}
if {[llength [west_pins]] != 2} {
  error "cts: expected one register each behind tick and done"
}
foreach pin [concat [partition_pins] [west_pins]] {
  [sta::sta_to_db_pin $pin] disconnect
}

# REGISTER TREE
# Only the clock buffers of the technology set-up may drive clock nets, the
# long-wire repair's buffers too.
set buffers [lsearch -all -inline $tech(clock_buffers) BUF*]
set root [lsearch -inline $tech(clock_buffers) $::env(CTS_ROOT_BUFFER)_*]
set other_buffers {}
foreach cell [get_lib_cells {*/BUF* */INV* */CKINV*}] {
  set name [get_name $cell]
  if {$name ni $tech(clock_buffers) && $name ni $tech(dont_use) && $name ni $other_buffers} {
    lappend other_buffers $name
  }
}
set_dont_use $other_buffers
clock_tree_synthesis -buf_list $buffers -root_buf $root \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
unset_dont_use $other_buffers
set register_root [lmap iterm [[$clock_port getNet] getITerms] {$iterm getInst}]
if {[llength $register_root] != 1} {
  error "cts: clk_core drives [llength $register_root] cells after the tree, not one root buffer"
}

# BRANCHES
# insert_buffer appends a number to the net name that it is given, so each
# new net is found from its loads.
set branch_buffer [lsearch -inline $tech(clock_buffers) BUFx12f_*]
set delay_buffer [lsearch -inline $tech(clock_buffers) BUFx4_*]
proc branch_buffer {name net pins location} {
  insert_buffer -buffer_cell $::branch_buffer -net $net -load_pins $pins -location $location \
    -buffer_name $name -net_name $name
  return [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
}
proc mean_x {pins} {
  set x 0.0
  foreach pin $pins {
    set x [expr {$x + [[[sta::sta_to_db_pin $pin] getBBox] xCenter] / double([llength $pins])}]
  }
  return [ord::dbu_to_microns [expr {round($x)}]]
}

set spine_middle 0.0
foreach pin [partition_pins] {
  set spine_middle [expr {$spine_middle + [[[sta::sta_to_db_pin $pin] getBBox] yCenter] / 8.0}]
}
set spine_middle [ord::dbu_to_microns [expr {round($spine_middle)}]]
foreach pin [concat [partition_pins] [west_pins]] {
  [sta::sta_to_db_pin $pin] connect [$clock_port getNet]
}

# Partition trunk along the middle of the spine: a root buffer at the centre,
# a branch buffer for each half and a tap for each column of partitions,
# which drives the south partition's pin and the mirrored north one's.
set columns {}
foreach pin [partition_pins] {
  dict lappend columns [[[sta::sta_to_db_pin $pin] getBBox] xCenter] $pin
}
set trunk_root_net [branch_buffer clk_core_trunk [[$clock_port getNet] getName] [partition_pins] \
  [list [mean_x [partition_pins]] $spine_middle]]
set trunk_root [[$block findNet $trunk_root_net] getFirstOutput]
set xs [lsort -integer [dict keys $columns]]
foreach half {west east} range {{0 1} {2 3}} {
  set pins [concat {*}[lmap index $range {dict get $columns [lindex $xs $index]}]]
  set branch [branch_buffer clk_core_trunk_$half $trunk_root_net $pins [list [mean_x $pins] $spine_middle]]
  foreach index $range {
    set pins [dict get $columns [lindex $xs $index]]
    branch_buffer clk_core_tap_$index $branch $pins [list [mean_x $pins] $spine_middle]
  }
}

# West branch: a buffer beside the tick and done registers, a repeater
# halfway along the spine and its root at the centre.
set west_x [mean_x [west_pins]]
set centre_x [mean_x [partition_pins]]
set pins [west_pins]
foreach name {clk_core_west clk_core_west_middle clk_core_west_root} \
    x [list $west_x [expr {($west_x + $centre_x) / 2.0}] $centre_x] {
  set net [branch_buffer $name [[$clock_port getNet] getName] $pins [list $x $spine_middle]]
  set driver [[[$block findNet $net] getFirstOutput] getInst]
  set pins [get_pins [$driver getName]/A]
}
set west_root $driver

# BALANCE
# A chain of clock buffers ahead of a branch's first buffer delays it until
# its mean arrival at the slow corner meets the target, to within half a
# buffer's delay. The registers are balanced against the partitions' pins
# plus the middle insertion delay, then the west branch against the
# registers.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
append sdc_messages [sta::redirect_string_end]
estimate_parasitics -placement

# Arrival at a pin midway between early and late, as the port budgets take
# it for the registers.
proc pin_arrival {pin scene} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {1e12 * [dict get $arrivals clk_core $scene]}]
}
proc mean_arrival {pins scene} {
  mean_clock_arrival clk_core $scene
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc delay_branch {name first measure target} {
  set step 0.0
  set delays 0
  set arrival [uplevel #0 $measure]
  set start $arrival
  while {$arrival < $target - $step / 2.0} {
    set input [$first getFirstInput]
    insert_buffer -buffer_cell $::delay_buffer -net [[$input getNet] getName] \
      -load_pins [get_pins "[$first getName]/[[$input getMTerm] getName]"] \
      -location [lmap value [$first getLocation] {ord::dbu_to_microns $value}] \
      -buffer_name ${name}_delay_$delays -net_name ${name}_delay_$delays
    incr delays
    estimate_parasitics -placement
    set previous $arrival
    set arrival [uplevel #0 $measure]
    set step [expr {$arrival - $previous}]
    if {$step <= 0.0} {
      error "cts: a delay buffer moved the $name branch by $step ps"
    }
  }
  utl::report [format "cts: %s branch %.1f ps, %d delay buffers, %.1f ps against a target of %.1f ps" \
    $name $start $delays $arrival $target]
}

set partition_arrival [mean_arrival [partition_pins] slow]
delay_branch registers $register_root {mean_clock_arrival clk_core slow} \
  [expr {$partition_arrival + $insertion(middle)}]
delay_branch west $west_root {mean_arrival [west_pins] slow} [mean_clock_arrival clk_core slow]
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
append sdc_messages [sta::redirect_string_end]

# Arrival at the partitions' clock pins and spread of the top's registers,
# by corner, and the registers on port paths furthest from their clock's
# mean. Scan ports are left out, since shift mode allows 500 ps.
proc report_clock_balance {path} {
  global insertion
  set ports [get_ports -filter "direction==input" {tick ev_* spk_ready}]
  set registers [concat [get_fanout -from $ports -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction==output" {done ev_ready spk_*}] -startpoints_only -only_cells]]
  set port_pins {}
  foreach pin [get_pins -of_objects $registers -filter "is_clock==1"] {
    dict set port_pins [get_full_name $pin] 1
  }
  set file [open $path w]
  puts $file [format "slow view insertion %.1f to %.1f ps, middle %.1f ps" $insertion(min) $insertion(max) $insertion(middle)]
  foreach scene {slow fast} {
    foreach clock {clk_core clk_noc} {
      lassign [::clock_arrival::measure $clock] name pins
      set mean [mean_clock_arrival $clock $scene]
      set arrivals {}
      set worst {0.0 none}
      dict for {pin corners} $pins {
        set arrival [expr {1e12 * [dict get $corners $scene]}]
        lappend arrivals $arrival
        if {[dict exists $port_pins [get_full_name $pin]] && abs($arrival - $mean) > [lindex $worst 0]} {
          set worst [list [expr {abs($arrival - $mean)}] [get_full_name $pin]]
        }
      }
      puts $file [format "%s %s: %d registers, %.1f to %.1f ps, mean %.1f ps, port register %.1f ps off (%s)" \
        $scene $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        $mean {*}$worst]
    }
    puts $file [format "%s partition pins: mean %.1f ps" $scene [mean_arrival [partition_pins] $scene]]
  }
  close $file
  puts [exec cat $path]
}
report_clock_balance $reports/cts_balance_tree.txt
report_clock_skew > $reports/cts_skew_before_repair.txt
report_worst_slack -max
report_worst_slack -min

# SETUP, THEN HOLD
# Delay cells are freed only while hold is repaired, and hold repair keeps the
# setup margin. The top's scan chains run from flop to flop with no logic
# between, so nearly every scan input takes a hold buffer, more than the
# repair's default share of 20% of the cells.
set margins [list -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)]
# Capacitance keeps 20% in hand. The partitions' outputs may take 15 fF, and
# route 6 left their nets up to 14.8 fF on the estimate, which extracted up
# to 14% higher (spk_neuron[5] of partition 7: 16.1 fF against 14.4 fF).
repair_design -cap_margin 20 -verbose
repair_timing -setup {*}$margins -repair_tns 100 -verbose
unset_dont_use $tech(hold_cells)
repair_timing -hold {*}$margins -max_buffer_percent 40 -verbose
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
repair_timing -hold {*}$margins -max_buffer_percent 40 -verbose
detailed_placement
set_dont_use $tech(hold_cells)
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_balance $reports/cts_balance.txt
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/cts_hold.txt
report_drive_violations $reports/cts_drv.txt
write_endpoint_slack $reports/cts_endpoints.txt
sta::redirect_file_begin $reports/cts_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

# CHECKS
set stage cts
source flow/checks.tcl

write_stage $::env(OUTPUT)
