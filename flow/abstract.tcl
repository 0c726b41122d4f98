# CONSTRAINTS
# write_timing_model adds the input driver's delay to every arc, so the views
# come from a copy of the partition's flow SDC without set_driving_cell. The
# flow's two cycles on scan_en are left out too, so that the view gives the
# enable's true setup figure and the top applies its own two cycles once.
set views_dir [file dirname $::env(OUTPUT)]
set source [open $::env(PARTITION_SDC)]
set lines {}
set budgets {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set\s+(input_transition_budget|output_load_budget)\s+([0-9.]+)\s*$} $line -> name value]} {
    dict set budgets $name $value
  }
  if {![regexp {^\s*(set_driving_cell|set_multicycle_path)\M} $line]} {
    lappend lines $line
  }
}
close $source
foreach name {input_transition_budget output_load_budget} {
  if {![dict exists $budgets $name]} {
    error "abstract: $::env(PARTITION_SDC) sets no $name"
  }
}
set ::env(FLOW_SDC) $views_dir/npe_partition_$::env(VIEW).sdc
set sdc [open $::env(FLOW_SDC).tmp w]
puts -nonewline $sdc [join $lines \n]
close $sdc
file rename -force $::env(FLOW_SDC).tmp $::env(FLOW_SDC)

# A built tree leaves only its root buffers on the clock port's net. Before
# that the clock stays ideal, and the SDC's at_mean_arrival follows this flag.
set ::env(INPUT) $::env(PARTITION_DB)
set db [odb::dbDatabase_create]
odb::read_db $db $::env(INPUT)
set clock_net [[[[$db getChip] getBlock] findBTerm clk_core] getNet]
set clock_loads [llength [$clock_net getITerms]]
odb::dbDatabase_destroy $db
set ::clock_tree_built [expr {$clock_loads <= 16}]

source flow/load.tcl

# LEF
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).tmp
  file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
  exit
}

# PARASITICS
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech(rcx_rules)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TIMING VIEW
# One corner a session: with several loaded, every view takes the slow
# corner's clock to output.
report_checks -path_delay max -group_path_count 3 > $reports/abstract_$::env(VIEW).txt
write_timing_model -library_name npe_partition_$::env(VIEW) -cell_name npe_partition $::env(OUTPUT).tmp

# PIN BUDGETS
# Every input but the clock takes the SDC's edge budget as its max_transition
# (ps), and every output its load budget as its max_capacitance (fF), so that
# the top's repair and sign-off hold the top to the edge at which these
# scalar figures were taken. Every corner's view is taken at that edge, so
# the one limit serves all three. Supply pins have no direction line of their
# own timing and are left alone.
set handle [open $::env(OUTPUT).tmp]
set text [split [read $handle] \n]
close $handle
set output_lines {}
set pin ""
set inputs 0
set outputs 0
foreach line $text {
  lappend output_lines $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
    if {$direction eq "input" && $pin ni {clk_core VDD VSS}} {
      lappend output_lines "${indent}max_transition : [dict get $budgets input_transition_budget];"
      incr inputs
    } elseif {$direction eq "output"} {
      lappend output_lines "${indent}max_capacitance : [dict get $budgets output_load_budget];"
      incr outputs
    }
  }
  set pin ""
}
if {$inputs == 0 || $outputs == 0} {
  error "abstract: no pin budget written ($inputs inputs, $outputs outputs)"
}
puts "pin budgets: max_transition on $inputs inputs, max_capacitance on $outputs outputs"
set handle [open $::env(OUTPUT).tmp w]
puts -nonewline $handle [join $output_lines \n]
close $handle
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
