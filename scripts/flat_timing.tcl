# Run as: sta -no_splash -exit scripts/flat_timing.tcl, from the project's root, with TECH_SETUP
# Optional: PARTITION_OUT and TOP_OUT (sign-off output folders), FLAT_DIR (work folder).

set partition_out build/signoff/npe_partition
set top_out build/signoff/pawnee_npe
set work build/checks/flat_timing
foreach {name variable} {PARTITION_OUT partition_out TOP_OUT top_out FLAT_DIR work} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
set corners {slow typical fast}
set modes {func shift}
set session_seconds 3600

# Sign-off names its extractions by corner: SS, TT and FF.
proc spef_of {out corner} {
  return $out/parasitics/[dict get {slow SS typical TT fast FF} $corner].spef
}

# DRIVER
# Each corner and mode is timed in a session of its own, as sign-off does.
if {![info exists ::env(FLAT_CORNER)]} {
  set missing {}
  foreach path [list $partition_out/layout/final.v $top_out/layout/final.v] {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
  if {[llength $missing]} {
    puts "flat_timing: FAIL, no netlist [join $missing {, no netlist }]"
    exit 1
  }
  foreach corner $corners {
    foreach out [list $partition_out $top_out] {
      if {![file exists [spef_of $out $corner]]} {
        lappend missing [spef_of $out $corner]
      }
    }
  }
  if {[llength $missing]} {
    puts "missing parasitics: [join $missing {, }]; the sessions below run without them"
  }

  file mkdir $work
  set failed 0
  set summary {}
  foreach corner $corners {
    foreach mode $modes {
      set log $work/${mode}_$corner.log
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_MODE) $mode
      set status [catch {exec timeout $session_seconds sta -threads 4 -no_splash -exit [info script] >& $log} error]
      set result ""
      if {[file exists $log]} {
        set handle [open $log]
        foreach line [split [read $handle] \n] {
          if {[string match "flat *" $line]} {
            set result $line
          }
        }
        close $handle
      }
      if {$status || ![string match "flat * PASS*" $result]} {
        incr failed
        if {$result eq ""} {
          set result "flat $mode $corner: FAIL, the session ended without a result ([lindex [split $error \n] 0]); see $log"
        }
      }
      lappend summary $result
    }
  }
  unset ::env(FLAT_CORNER) ::env(FLAT_MODE)

  foreach line $summary {
    puts $line
  }
  if {$failed || [llength $missing]} {
    set reasons {}
    if {$failed} {
      lappend reasons "$failed of [llength $summary] sessions failed"
    }
    if {[llength $missing]} {
      lappend reasons "no parasitics [join $missing {, no parasitics }]"
    }
    puts "flat_timing: FAIL, [join $reasons {; }]"
    exit 1
  }
  puts "flat_timing: PASS, setup and hold met in [llength $summary] sessions"
  exit 0
}

# SESSION
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
suppress_msg 1212
source $::env(TECH_SETUP)

source scripts/liberty.tcl
read_corner_liberty $corner $work

# NETLISTS
read_verilog $partition_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design pawnee_npe
set partitions [get_cells -filter "ref_name == npe_partition"]
if {[llength $partitions] != 8} {
  puts "flat $mode $corner: FAIL, the top holds [llength $partitions] partitions, expected 8"
  exit 1
}

# PARASITICS
if {[file exists [spef_of $top_out $corner]]} {
  read_spef [spef_of $top_out $corner]
}
if {[file exists [spef_of $partition_out $corner]]} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [spef_of $partition_out $corner]
  }
}

# Drivers that no SPEF annotates are allowed only on nets with no load, such
# as unused macro outputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "flat $mode $corner: FAIL, report_parasitic_annotation names $name, which is neither pin nor port"
    exit 1
  }
  if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
    lappend unannotated $name
  }
}
puts "[llength $unannotated] loaded nets have no parasitics"

# CONSTRAINTS
set clock_tree_built 1
read_sdc constraints/pawnee_npe_$mode.sdc
# The partition's own SDC derates its macros by 10%, since their Liberty has
# a typical view only. The top's SDC has no macros of its own to name them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# SLACK
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set figures {}
set negative 0
foreach {side name} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {$worst > 1e29 || $worst < -1e29} {
    puts "flat $mode $corner: FAIL, no $name path was timed"
    exit 1
  }
  lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $name $worst $total]
  if {$worst < 0} {
    incr negative
  }
}
if {[llength $unannotated]} {
  lappend figures "[llength $unannotated] loaded nets without parasitics, such as [lindex $unannotated 0]"
  incr negative
}
if {$negative} {
  puts "flat $mode $corner: FAIL, [join $figures {, }]"
  exit 1
}
puts "flat $mode $corner: PASS, [join $figures {, }]"
