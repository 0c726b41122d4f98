# MODE
# The flow reads this file alone, with scan_en free, so that shift paths get
# hold repair too. The sign-off modes set sdc_mode and source it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set core_period [dict get {flow 1000 func 1000 shift 10000} $sdc_mode]
set noc_period [dict get {flow 1250 func 1250 shift 10000} $sdc_mode]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_noc]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_noc}]

# SCAN ENABLE
if {$sdc_mode eq "func"} {
  # Functional mode: scan_en is held low outside the engine.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: scan_en is held high while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PARTITION PINS
# Each partition's inputs take an edge of at most 80 ps at SS and its outputs
# a load of at most 15 fF (specification, "Partition pin budgets"). The
# partition's views carry both as max_transition and max_capacitance on its
# pins, which the timer applies to these instance pins, so the repairs of
# every stage and sign-off's electrical check hold the top to them. The SDC
# has no command for a limit on an instance pin: OpenSTA's set_max_transition
# takes only clocks, ports and the design.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set noc_outside [at_mean_arrival clk_noc]

set event_inputs [get_ports {ev_valid ev_data[*]}]
set spike_outputs [get_ports {spk_valid spk_data[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

if {$sdc_mode eq "shift"} {
  set event_in [expr {0.2 * $noc_period}]
  set ready_out [expr {0.2 * $noc_period}]
  set spike_out [expr {0.2 * $noc_period}]
  set ready_in [expr {0.2 * $noc_period}]
  set tick_in [expr {0.2 * $core_period}]
  set done_out [expr {0.2 * $core_period}]
} else {
  set event_in 560
  set ready_out 500
  set spike_out 600
  set ready_in 560
  set tick_in 400
  set done_out 450
}

# NoC interface
set_input_delay {*}$noc_outside -max $event_in $event_inputs
set_input_delay {*}$noc_outside -min 0 $event_inputs
set_output_delay {*}$noc_outside -max $ready_out [get_ports ev_ready]
set_output_delay {*}$noc_outside -min 0 [get_ports ev_ready]
set_output_delay {*}$noc_outside -max $spike_out $spike_outputs
set_output_delay {*}$noc_outside -min 0 $spike_outputs
set_input_delay {*}$noc_outside -max $ready_in [get_ports spk_ready]
set_input_delay {*}$noc_outside -min 0 [get_ports spk_ready]

# Timestep controller
set_input_delay {*}$core_outside -max $tick_in [get_ports tick]
set_input_delay {*}$core_outside -min 0 [get_ports tick]
set_output_delay {*}$core_outside -max $done_out [get_ports done]
set_output_delay {*}$core_outside -min 0 [get_ports done]

# Scan ports
# Chains 0 to 4 shift on clk_core and chain 5 on clk_noc. scan_en is timed
# against clk_core, and its paths to clk_noc flops count as crossings.
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$noc_outside -max [expr {0.2 * $noc_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$noc_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$noc_outside -max [expr {0.2 * $noc_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$noc_outside -min 0 [get_ports {scan_out[5]}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# SCAN ENABLE IN THE FLOW
if {$sdc_mode eq "flow"} {
  # scan_en changes only between shift and capture, a shift period or more
  # ahead of the next edge, so the flow gives its paths a second cycle. The
  # partitions' views assume 20% of a cycle outside them, which a tree across
  # the die can't meet at 1 GHz.
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  # Hold stays at the launch edge, as without the multicycle above.
  set_multicycle_path -hold 1 -from [get_ports scan_en]
  # The same two core cycles into the clk_noc flops, whose paths would
  # otherwise fall under the crossing bound below. With a built tree that
  # bound counts the reference register's latency into the input delay.
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_noc]
}

# CLOCK CROSSINGS
# Every path between the two clocks ends on a synchronizer's first stage or
# on a FIFO word held for at least two cycles of the reader. One core period
# bounds the skew between the bits of a Gray pointer.
set crossing_bound [expr {min(1000, $core_period, $noc_period)}]

# NoC to core: the event FIFO's write pointer and words, the spike FIFO's
# read and taken pointers, and the NoC side's ready flag.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
# Hold means nothing between asynchronous clocks, while the setup bound stays.
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]

# Core to NoC: the spike FIFO's write pointer and words, the event FIFO's
# read pointer, and the core side's ready flag.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
# Hold means nothing between asynchronous clocks, while the setup bound stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]

# RESET PINS
# Both pins are asynchronous and feed only the two-stage synchronizers of
# both clocks. The bound keeps the pin's skew to the four first stages under
# one core period. The input delays only start the timer's paths, since the
# maximum delay below replaces every check from these pins.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$noc_outside 0 [get_ports rst_noc_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_noc_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_noc_n}]
