set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# DATABASE, DEF AND NETLIST
global_connect
write_stage $::env(OUTPUT)
set base [file rootname $::env(OUTPUT)]
write_def $base.def
write_verilog -remove_cells [concat $tech(fill) $tech(tap)] $base.v

# GDS
exec $::env(KLAYOUT) -zz -rd design=$top -rd tech_file=$tech(platform)/KLayout/asap7.lyt \
  -rd lefs=[join $tech(lefs)] -rd gds_files=[join $tech(gds)] -rd empty_ok=[join $tech(macros)] \
  -rd in_def=$base.def -rd out_file=$base.tmp.gds -r flow/stream.py >@ stdout 2>@ stderr
file rename -force $base.tmp.gds $base.gds

# PARASITICS
# One set of extraction rules serves every corner, so the one SPEF is read
# for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $base.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base.spef
}

# TIMING BY CORNER
set summary [open $reports/final_timing.txt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    puts $summary [format "%s_%s_wns_ps %.1f" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $summary [format "%s_%s_tns_ps %.1f" $name $corner \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/final_hold_$corner.txt
  report_clock_skew -scenes $corner > $reports/final_skew_$corner.txt
}
report_drive_violations $reports/final_drv.txt

# CLOCK PIN SLEW
# The worst transition at a register's clock pin by corner, macros aside.
set clock_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend clock_pins $pin
  }
}
foreach corner $::env(CORNERS) {
  set scenes [list [sta::find_scene $corner]]
  set worst {0.0 none}
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 2]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  puts $summary [format "clock_pin_slew_%s_ps %.1f %s" $corner {*}$worst]
}
close $summary
puts [exec cat $reports/final_timing.txt]

# CHECKS
set stage final
source flow/checks.tcl
