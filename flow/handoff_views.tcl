source $::env(TECH_SETUP)
set_thread_count 3
suppress_message STA 1212

set level $::env(LEVEL)
set view $::env(VIEW)
set output $::env(OUTPUT)

# LAYOUT VIEWS
if {$view in {lef netlist}} {
  foreach lib $tech(libs,slow) {
    read_liberty $lib
  }
  read_db $::env(INPUT)
  if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output.tmp
  } else {
    # The same cells as the flow's own netlist, which leaves out fill and taps.
    write_verilog -include_pwr_gnd -remove_cells [concat $tech(fill) $tech(tap)] $output.tmp
  }
  file rename -force $output.tmp $output
  exit
}

# CONSTRAINTS
# As for the partition's views: write_timing_model adds the input driver's
# delay to every arc, so set_driving_cell is left out, and so are the flow's
# multicycle paths on scan_en, which the user of the view applies once.
set work_dir $::env(WORK_DIR)
file mkdir $work_dir
set source [open constraints/$level.sdc]
set lines {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_multicycle_path)\M} $line]} {
    lappend lines $line
  }
}
close $source
set view_sdc $work_dir/${level}_$view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [join $lines \n]
close $handle

# TIMING VIEW
foreach lib $tech(libs,[dict get {SS slow TT typical FF fast} $view]) {
  read_liberty $lib
}
read_db $::env(INPUT)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 > $work_dir/${level}_$view.checks.txt
write_timing_model -library_name ${level}_$view -cell_name $level $output.tmp
file rename -force $output.tmp $output
