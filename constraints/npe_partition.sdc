# MODE
# The flow reads this file alone, with scan_en free, so that shift paths get
# hold repair too. The sign-off modes set sdc_mode and source it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set period [dict get {flow 1000 func 1000 shift 10000} $sdc_mode]

# CLOCK
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# SCAN ENABLE
if {$sdc_mode eq "func"} {
  # Functional mode: scan_en is held low outside the partition.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: scan_en is held high while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Pin budgets of the partition at the top level (specification, "Partition
# pin budgets"): the top delivers every input but the clock with an edge of
# at most 80 ps at SS, and loads every output with at most 15 fF. The views
# carry both as Liberty limits on the pins, which the top's repair and
# sign-off's electrical check read. The flow times setup at that edge with
# no driver, so that the views' scalar setup figures are taken at it. Hold is
# timed from the specification's BUFx4 driver, whose edge at FF is faster
# than the budget, as in the sign-off modes.
set input_transition_budget 80
set output_load_budget 15
set clock_inputs [get_ports clk_core]
set data_inputs [get_ports {rst_n ev_valid ev_data[*] spk_ready scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_inputs
set_input_transition $input_transition_budget $data_inputs
if {$sdc_mode eq "flow"} {
  set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
set_load $output_load_budget [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram Liberty has a typical view only, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# PORT BUDGETS
# Each port meets a registered spine stage of the top level. The top's share
# is 30% of the period in both directions, the scan ports get 20%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set functional_inputs [get_ports {rst_n ev_valid ev_data[*] spk_ready}]
set functional_outputs [get_ports {ev_ready spk_valid spk_neuron[*] step_done}]

set_input_delay {*}$outside -max [expr {0.30 * $period}] $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

set_input_delay {*}$outside -max [expr {0.20 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.20 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# SCAN ENABLE IN THE FLOW
if {$sdc_mode eq "flow"} {
  # scan_en changes only between shift and capture, at least 2 ns ahead of
  # the next clock edge: the scan-shift bench fails on any change closer
  # than that, and the engine's bench holds scan_en low in every functional
  # run. Sign-off holds it constant in both modes. The flow gives its paths
  # a second cycle, as the top's flow does, so that the enable tree is not
  # built for 1 GHz. The views are written without this line, so that the
  # top applies its own two cycles once.
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  # Hold stays at the launch edge, as without the multicycle above.
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}
